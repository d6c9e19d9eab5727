# Scan chains of rob_bank, stitched in placement order after placement
#
# The flops are cut into eight vertical strips of equal count, left to right.
# Each segment runs down the left half of its strip and back up the right
# half, so it starts and ends near the top edge, where the scan pins are. A
# DLLx1 lockup latch on clk, transparent while clk is low, closes every
# segment and drives its scan_out.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set segments 8
set hop_limit [expr {[info exists ::env(SCAN_HOP_LIMIT)] ? $::env(SCAN_HOP_LIMIT) : 25.0}]
set synchronizer_pattern {*sync*}
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc output_net {inst pin base} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $base]
    $iterm connect $net
  }
  return $net
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set count [llength $flops]
if {$count < $segments} {
  error "scan_stitch: only $count scan flops"
}
set flops [lsort -real -index 1 $flops]

# Order
set order {}
set first 0
for {set k 0} {$k < $segments} {incr k} {
  set length [expr {$count / $segments + ($k < $count % $segments ? 1 : 0)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  set half [expr {($length + 1) / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
  lappend order [concat $down $up]
  incr first $length
}

# Hops around a gap
# Beside the SRAMs a strip can hold no flops over part of its height, and the
# turn at its foot then jumps the gap. Such a segment is reordered by 2-opt
# moves on its wire length, which keep its first and last flop and so its
# ends near the scan pins. A segment without a long hop keeps its order.
proc hop_length {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc longest_hop {segment} {
  set longest 0.0
  for {set i 1} {$i < [llength $segment]} {incr i} {
    set longest [expr {max($longest, [hop_length [lindex $segment [expr {$i - 1}]] [lindex $segment $i]])}]
  }
  return $longest
}

proc shorten {segment} {
  set last [expr {[llength $segment] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $last - 2} {incr i} {
      set a [lindex $segment $i]
      set b [lindex $segment [expr {$i + 1}]]
      set ab [hop_length $a $b]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set c [lindex $segment $j]
        set d [lindex $segment [expr {$j + 1}]]
        if {[hop_length $a $c] + [hop_length $b $d] < $ab + [hop_length $c $d] - 1e-6} {
          set segment [concat [lrange $segment 0 $i] [lreverse [lrange $segment [expr {$i + 1}] $j]] \
                         [lrange $segment [expr {$j + 1}] end]]
          set b [lindex $segment [expr {$i + 1}]]
          set ab [hop_length $a $b]
          set improved 1
        }
      }
    }
  }
  return $segment
}

# Then each longest hop that a 2-opt move can replace by two shorter ones
proc split_longest {segment} {
  set last [expr {[llength $segment] - 1}]
  while {1} {
    set worst -1
    set longest 0.0
    for {set i 0} {$i < $last} {incr i} {
      set hop [hop_length [lindex $segment $i] [lindex $segment [expr {$i + 1}]]]
      if {$hop > $longest} {
        set longest $hop
        set worst $i
      }
    }
    set best {}
    set best_hop $longest
    set a [lindex $segment $worst]
    set b [lindex $segment [expr {$worst + 1}]]
    for {set j 0} {$j < $last} {incr j} {
      if {abs($j - $worst) < 2} {
        continue
      }
      set c [lindex $segment $j]
      set d [lindex $segment [expr {$j + 1}]]
      if {$j > $worst} {
        set hop [expr {max([hop_length $a $c], [hop_length $b $d])}]
      } else {
        set hop [expr {max([hop_length $c $a], [hop_length $d $b])}]
      }
      if {$hop < $best_hop - 1e-6} {
        set best_hop $hop
        set best $j
      }
    }
    if {$best eq ""} {
      return $segment
    }
    if {$best > $worst} {
      set from [expr {$worst + 1}]
      set to $best
    } else {
      set from [expr {$best + 1}]
      set to $worst
    }
    set segment [concat [lrange $segment 0 [expr {$from - 1}]] [lreverse [lrange $segment $from $to]] \
                   [lrange $segment [expr {$to + 1}] end]]
  }
}

for {set k 0} {$k < $segments} {incr k} {
  set segment [lindex $order $k]
  if {[longest_hop $segment] > $hop_limit} {
    set shorter [split_longest [shorten $segment]]
    puts [format "segment %d: reordered, longest hop %.1f um before and %.1f um after" \
            $k [longest_hop $segment] [longest_hop $shorter]]
    lset order $k $shorter
  }
}

# Stitching
set clock_net [$block findNet clk]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set chains {}
for {set k 0} {$k < $segments} {incr k} {
  set segment [lindex $order $k]
  set names [lmap item $segment {[lindex $item 0] getName}]
  if {[string match $synchronizer_pattern [lindex $names end]]} {
    error "scan_stitch: segment $k would end on the synchronizer stage [lindex $names end]"
  }

  # Input buffer
  # The port meets a buffer beside its pin, as the placement step gave the
  # other inputs, since the first flop's scan input may lie anywhere. Repair
  # must leave it in place: at 1,066.7 MHz setup repair once took all eight out.
  set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
  set previous [odb::dbNet_create $block scan_in_${k}_buffered]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $previous
  set pin [[$block findBTerm "scan_in\[$k\]"] getBBox]
  $in_buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin]))}]
  [$in_buffer findITerm VDD] connect $vdd
  [$in_buffer findITerm VSS] connect $vss
  $in_buffer setPlacementStatus PLACED
  $in_buffer setDoNotTouch 1

  set longest 0.0
  set last_place {}
  foreach item $segment {
    lassign $item inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN scan_chain_${k}_[llength $last_place]]
    if {[llength $last_place]} {
      set hop [expr {abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
      set longest [expr {max($longest, $hop)}]
    }
    set last_place [list $x $y]
  }

  # Lockup latch
  # The tie cell that held scan_out low goes, and the latch takes its net.
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy $driver
    }
  }
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$k]
  set latch_net [odb::dbNet_create $block scan_lockup_${k}_q]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $latch_net
  $latch setLocation [expr {round([lindex $last_place 0] * $dbu)}] [expr {round([lindex $last_place 1] * $dbu)}]

  # Port buffer
  # Every output port is driven by a buffer beside its pin, as the placement
  # step gave the others.
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$buffer findITerm A] connect $latch_net
  [$buffer findITerm Y] connect $out_net
  set pin [[$block findBTerm "scan_out\[$k\]"] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y

  foreach inst [list $latch $buffer] {
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }

  dict set chains $k [dict create names $names longest $longest]
}

# Legal places for the latches
detailed_placement
check_placement

# Hops
# Measured again from legal places, the latch included.
set failures 0
dict for {k chain} $chains {
  set insts [lmap name [dict get $chain names] {$block findInst $name}]
  lappend insts [$block findInst scan_lockup_$k]
  set longest 0.0
  set previous {}
  foreach inst $insts {
    set place [center $inst]
    if {[llength $previous]} {
      set hop [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
      set longest [expr {max($longest, $hop)}]
    }
    set previous $place
  }
  dict set chains $k longest $longest
  puts [format "segment %d: %d flops, longest hop %.1f um" $k [llength [dict get $chain names]] $longest]
  if {$longest > $hop_limit} {
    puts "scan_stitch: segment $k has a hop of [format %.1f $longest] um, over $hop_limit"
    incr failures
  }
}
if {$failures} {
  error "scan_stitch: $failures segments with hops over $hop_limit um"
}

# Chain file
# Every SDFH drives only QN, so each flop inverts the shifted bit. The bit
# that enters flop i (from 0) has passed i inversions, and scan_out sees the
# segment's full count. The final stage writes this file again from the
# routed database, whose repairs may add inverters.
file mkdir [file dirname $::env(CHAINS_JSON)]
set entries {}
dict for {k chain} $chains {
  set names [dict get $chain names]
  set inversions [llength $names]
  set quoted [lmap name $names {format {"%s"} [string map {\\ {}} $name]}]
  set index 0
  set fields [list \
    "\"segment\": $k" \
    "\"scan_in\": \"scan_in\[$k\]\"" \
    "\"scan_out\": \"scan_out\[$k\]\"" \
    "\"lockup_latch\": \"scan_lockup_$k\"" \
    "\"length\": $inversions" \
    "\"inversions\": $inversions" \
    "\"inverted\": [expr {$inversions % 2 ? "true" : "false"}]" \
    "\"longest_hop_um\": [format %.2f [dict get $chain longest]]" \
    "\"flops\": \[\n      [join $quoted ",\n      "]\n    \]" \
    "\"si_inverted\": \[[join [lmap name $names {expr {[incr index] % 2 == 0}}] ", "]\]"]
  lappend entries "  \x7b\n    [join $fields ",\n    "]\n  \x7d"
}
set out [open $::env(CHAINS_JSON) w]
puts $out "\x7b\"design\": \"rob_bank\", \"segments\": \[\n[join $entries ",\n"]\n\]\x7d"
close $out

write_db $::env(STAGE_DB_OUT)
write_def $::env(STAGE_DEF_OUT)
puts "scan_stitch: $count flops in $segments segments"
