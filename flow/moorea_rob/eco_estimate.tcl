# Revision 2: slack of the paths through the changed nets before routing, on placement parasitics

source [file join [file dirname [info script]] libraries.tcl]
read_top_libraries
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. parasitics.tcl]
estimate_parasitics -placement

proc worst { paths } {
  if { [llength $paths] == 0 } {
    return "untimed"
  }
  return [format "%.1f" [expr { [[lindex $paths 0] slack] * 1e12 }]]
}

set list [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  set net [get_nets [string map {\[ \\[ \] \\]} $name]]
  set setup [worst [find_timing_paths -through $net -path_delay max -scenes slow]]
  set hold [worst [find_timing_paths -through $net -path_delay min -scenes fast]]
  puts "eco estimate: $name setup_ss $setup hold_ff $hold"
}
close $list
