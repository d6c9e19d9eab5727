# Both levels' final netlists in one session, for flat timing, the SDF and the SRAM clocks

# The Liberty of each corner (SS_LIBS, FF_LIBS, TT_LIBS), the netlists with the partition's first,
# so that every register inside it is timed, and the parasitics: the level's own, and one copy of
# the partition's for each partition instance. spefs and partition_spefs give a file for each
# corner (ss, ff or tt), and their keys name the session's corners in order.
# Returns the parasitics files that are missing, which the caller fails on.
proc read_flat_design {top netlists spefs partition_spefs partitions} {
  set corners [dict keys $spefs]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top

  set missing {}
  foreach corner $corners {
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
