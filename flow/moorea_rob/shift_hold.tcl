# Hold repair of the clock tree stage under the shift constraints

# The tester runs all three clocks in phase at 10 ns, so the paths between domains, which the
# functional constraints leave without a hold check, are timed for hold in shift. The flow's
# session keeps its exceptions, so this repair runs in a session of its own with the shift
# constraints alone.
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_top_libraries
read_db $::env(STAGE_DB)

set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. parasitics.tcl]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE)

set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# The crossings between the three clocks are timed for hold in shift alone, so the later
# stages, which time the functional constraints, see no need for these buffers and sized them
# down (eight BUFx4 on the TAP's start request into clk became BUFx2, 35 ps less at FF).
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set_dont_touch [$inst getName]
    incr kept
  }
}
puts "shift hold: $kept new buffers kept as they are"
check_placement -verbose
report_worst_slack -min -digits 1

write_db $::env(STAGE_DB)
