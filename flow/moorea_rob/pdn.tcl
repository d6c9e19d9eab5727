# Power grid of the top: rails to M9, bumps on M9

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M8 and M9 carry power alone. Each rail has a 1.9 um strap every 10 um (the widest that
# the rules allow is 2 um), the other rail 5 um away, so that a VDD bump at (25 + 50i, 25 + 50j)
# and a VSS bump at (50 + 50i, 50 + 50j) each sit on a crossing of their own rail's straps.
# Both layers read 0.4 ohm a square in the drop analysis, and one 1.6 um strap every 50 um
# dropped 27 mV between a bump and the nearest partition. M7 has a pair every 5.4 um, so that
# no partition pin is more than a few um of the thin M7 from an M8 crossing.
# Offsets count from the core's corner, 1.08 um in, so 3.92 puts the first VDD strap's centre
# at 5 um.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The speed grade sets the M7 pitch and the M8 and M9 width (TOP_GRID_M7_PITCH,
# TOP_GRID_UPPER_WIDTH): 5.4 and 1.9 um at 937.5 MHz; 2.7 and 2.0 um at 1,066.7 MHz, whose
# 14% more current read 1.88% of drop on the first pair. The strap centres stay put.
set m7_pitch $::env(TOP_GRID_M7_PITCH)
set upper_width $::env(TOP_GRID_UPPER_WIDTH)
set m7_spacing [format %.3f [expr {$m7_pitch / 2.0 - 0.544}]]
set upper_spacing [format %.3f [expr {5.0 - $upper_width}]]
set upper_offset [format %.3f [expr {3.92 + (1.9 - $upper_width) / 2.0}]]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_spacing -pitch 10 -offset $upper_offset
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_spacing -pitch 10 -offset $upper_offset

# Cut pitches keep the stacked vias of the wide straps at the spacing that the rules want
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: supply pins on M6, joined by the M7 straps that pass over them
define_pdn_grid -name partition -macro -cells rob_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: supply pins on M4, joined by M5 straps of their own
# The top's M5 pitch of 5.4 um leaves one pair over the 8.4 um wide SRAM, and its current then
# crowds into that pair, so the SRAM gets seven pairs at 1.08 um in its place. They stop 1.1 um
# short of the pin edge (the right edge, since the column stands mirrored), where the router
# reaches the pins. The grid takes no halo, because the top's straps beside the SRAM and in
# the channel between the two would be cut over it and leave the rails there without vias.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo {0 0 0 0} -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.516 -number_of_straps 7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

