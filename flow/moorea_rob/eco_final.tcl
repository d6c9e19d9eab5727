# Revision 2: the patched database with the changed nets' wiring, for the final stage

read_db $::env(ECO_DB)
source $::env(ECO_WIRES)
set block [ord::get_db_block]

# Filler cells
# The change moves no cell, so the rows stay full and the filler step must add nothing.
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set added [expr { [llength [$block getInsts]] - $before }]
puts "eco final: filler cells added $added"
if { $added != 0 } {
  error "eco final: the filler step added $added cells to rows that the change should have left full"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
