# Scan chains of the routed rob_bank, traced from each scan_in, written as the chain file
#
# Repair puts buffers and inverters into the chains after stitching, so the
# parity of every flop is taken from the routed database. Each SDFH inverts
# (it drives only QN), and so does every inverter on the way.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

proc kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    return flop
  } elseif {[string match DLL* $name]} {
    return latch
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[string match INV* $name]} {
    return inverter
  }
  return other
}

# Next element of a chain from a net: {kind instance-or-port output-net inversions},
# through buffers and inverters only.
proc next_element {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName] NULL 0]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [kind $inst] eq "flop"} {
      return [list flop $inst [[$inst findITerm QN] getNet] 1]
    }
    if {$pin eq "D" && [kind $inst] eq "latch"} {
      return [list latch $inst [[$inst findITerm Q] getNet] 0]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || [kind $inst] ni {buffer inverter}} {
      continue
    }
    set found [next_element [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {[llength $found]} {
      lset found 3 [expr {[lindex $found 3] + ([kind $inst] eq "inverter")}]
      return $found
    }
  }
  return {}
}

set entries {}
set failures 0
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set inversions 0
  set flops {}
  set parities {}
  set latch ""
  set port ""
  while {$net ne "NULL"} {
    set found [next_element $net 0]
    if {![llength $found]} {
      break
    }
    lassign $found kind element net count
    if {$kind eq "flop"} {
      # The bit at this SI has passed every inversion so far, the flop's own not yet.
      lappend flops [string map {\\ {}} [$element getName]]
      lappend parities [expr {($inversions + $count - 1) % 2}]
      incr inversions $count
      continue
    }
    incr inversions $count
    if {$kind eq "latch"} {
      set latch [$element getName]
    } else {
      set port $element
      break
    }
  }
  if {$port ne "scan_out\[$k\]" || $latch eq "" || ![llength $flops]} {
    puts "scan_trace: scan_in\[$k\] reaches [expr {$port eq "" ? "no scan_out" : $port}] after [llength $flops] flops"
    incr failures
    continue
  }
  puts "segment $k: [llength $flops] flops, $inversions inversions, lockup latch $latch"
  set quoted [lmap name $flops {format {"%s"} $name}]
  set fields [list \
    "\"segment\": $k" \
    "\"scan_in\": \"scan_in\[$k\]\"" \
    "\"scan_out\": \"$port\"" \
    "\"lockup_latch\": \"$latch\"" \
    "\"length\": [llength $flops]" \
    "\"inversions\": $inversions" \
    "\"inverted\": [expr {$inversions % 2 ? "true" : "false"}]" \
    "\"flops\": \[\n      [join $quoted ",\n      "]\n    \]" \
    "\"si_inverted\": \[[join $parities ", "]\]"]
  lappend entries "  \x7b\n    [join $fields ",\n    "]\n  \x7d"
}
if {$failures} {
  error "scan_trace: $failures segments do not run from scan_in to scan_out"
}

# si_inverted[i] is 1 where the bit at flop i's SI is the complement of the
# bit that was applied at scan_in.
file mkdir [file dirname $::env(CHAINS_JSON)]
set out [open $::env(CHAINS_JSON) w]
puts $out "\x7b\"design\": \"rob_bank\", \"source\": \"$::env(STAGE_DB)\", \"segments\": \[\n[join $entries ",\n"]\n\]\x7d"
close $out
