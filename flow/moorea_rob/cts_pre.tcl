# Clock tree settings

# The platform estimates clock wires at 51 ohm/um, while the tree's upper levels run on M5
# at about 19, so the tree would be built for wires three times as slow as it gets
set_wire_rc -clock -layer M5
