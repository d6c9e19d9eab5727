# Both levels' final netlists in one session, for flat timing and the SDF

# The Liberty of SS and FF (SS_LIBS, FF_LIBS), the netlists with the partition's first, so that
# every register inside it is timed, and the parasitics: the level's own, and one copy of the
# partition's for each partition instance. spefs and partition_spefs give a file for ss and ff.
# Returns the parasitics files that are missing, which the caller fails on.
proc read_flat_design {top netlists spefs partition_spefs partitions} {
  define_corners ss ff
  foreach lib $::env(SS_LIBS) { read_liberty -corner ss $lib }
  foreach lib $::env(FF_LIBS) { read_liberty -corner ff $lib }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top

  set missing {}
  foreach corner {ss ff} {
    set spef [dict get $spefs $corner]
    if {[file exists $spef]} {
      read_spef -corner $corner $spef
    } elseif {"$spef is missing" ni $missing} {
      lappend missing "$spef is missing"
    }
    if {![llength $partitions]} continue
    set partition_spef [dict get $partition_spefs $corner]
    if {[file exists $partition_spef]} {
      foreach instance $partitions {
        read_spef -corner $corner -path $instance $partition_spef
      }
    } elseif {"$partition_spef is missing" ni $missing} {
      lappend missing "$partition_spef is missing"
    }
  }
  return $missing
}
