# Spare cell sets after placement, at the sites of the spare plan

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Root of a register's clock: back through clock gates to the ungated net
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return "NULL"
}

# Scan flops and supplies
set registers {}
foreach inst [$block getInsts] {
  if { [string match "SDF*" [[$inst getMaster] getName]] } {
    lappend registers [list $inst {*}[center $inst]]
  }
}
if { [llength $registers] == 0 } {
  error "spares: no scan flop to take a clock and scan enable from"
}
set supplies {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    dict set supplies [$net getSigType] $net
  }
}

proc nearest_register { x y } {
  global registers
  set best ""
  set best_distance 0
  foreach item $registers {
    lassign $item inst rx ry
    set distance [expr { abs($rx - $x) + abs($ry - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    error "spares: net $name exists already"
  }
  return $net
}

# Cells of the plan
set plan [open $::env(SPARE_PLAN)]
set sets [dict create]
while { [gets $plan line] >= 0 } {
  lassign [split $line "\t"] set_name kind master_name x y tie
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master ${set_name}_$kind]
  if { $inst eq "NULL" } {
    error "spares: instance ${set_name}_$kind exists already"
  }
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [dict exists $supplies $type] } {
      $iterm connect [dict get $supplies $type]
    }
  }
  dict lappend sets $set_name [list $inst $kind $tie]
}
close $plan

# Ties, clock and scan enable of each set
set regions [$block getRegions]
set flops 0
set gates 0
dict for {set_name members} $sets {
  set ties [dict create]
  foreach member $members {
    lassign $member inst kind
    if { $kind eq "tiehi" } {
      set net [new_net ${set_name}_one]
      [$inst findITerm H] connect $net
      dict set ties 1 $net
    } elseif { $kind eq "tielo" } {
      set net [new_net ${set_name}_zero]
      [$inst findITerm L] connect $net
      dict set ties 0 $net
    }
  }
  if { [dict size $ties] != 2 } {
    error "spares: $set_name has no tie high and tie low pair"
  }

  foreach member $members {
    lassign $member inst kind tie
    if { $kind in {tiehi tielo} } {
      $inst setDoNotTouch 1
      continue
    }
    if { [[$inst getMaster] isSequential] } {
      # The flop hangs on the clock root of its nearest register, so the tree builder takes it
      # as a sink, and on the same scan enable. SI loops to QN, as after the scan swap, until
      # the chains take it: the tie net is kept from changes, the stitching's too.
      lassign [center $inst] x y
      set register [nearest_register $x $y]
      set root [clock_root $register]
      if { $root eq "NULL" } {
        error "spares: no clock root behind [$register getName]"
      }
      [$inst findITerm CLK] connect $root
      [$inst findITerm SE] connect [[$register findITerm SE] getNet]
      [$inst findITerm D] connect [dict get $ties 0]
      set loop [new_net "[$inst getName]_scan_loop"]
      [$inst findITerm QN] connect $loop
      [$inst findITerm SI] connect $loop
      puts "spares: [$inst getName] on clock [$root getName] from [$register getName]"
      incr flops
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [dict get $ties $tie]
      }
    }
    $inst setDoNotTouch 1
    incr gates
  }
  dict for {value net} $ties {
    $net setDoNotTouch 1
  }

  # A set inside a placement region joins it, or legalization would push it out
  lassign [center [lindex [lindex $members 0] 0]] x y
  foreach region $regions {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        foreach member $members {
          $region addInst [lindex $member 0]
        }
        puts "spares: $set_name joins region [$region getName]"
      }
    }
  }
}
puts "spares: [dict size $sets] sets, $gates gates, $flops flops"

# Legal places
detailed_placement
check_placement

# Spread of each set after legalization
set widest 0.0
dict for {set_name members} $sets {
  set xs {}
  set ys {}
  foreach member $members {
    lassign [center [lindex $member 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr { max(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]), \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu) }]
  set widest [expr { max($widest, $spread) }]
}
puts [format "spares: widest set %.2f um after legalization" $widest]

write_db $::env(STAGE_DB_OUT)
write_def $::env(STAGE_DEF_OUT)
