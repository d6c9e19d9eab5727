# Cells kept out at the floorplan

# The floorplan stage sizes cells and removes buffers before any later stage sets the level's
# list, so without this it brings in cells that synthesis kept out (454 thin INV, NAND2 and NOR2
# cells at the 1,066.7 MHz top).
set_dont_use $::env(DONT_USE_CELLS)
