# Cells of one layout database with the nets they drive, the pins of their masters and ports, and the partition's budget groups

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set channel [open $::env(HOLD_DUMP) w]

# Cells, with clock where an output drives a clock net
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  set drives data
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set drives clock
    }
  }
  puts $channel "cell\t[$inst getName]\t[$master getName]\t$drives"
}
dict for {name master} $masters {
  puts $channel "master\t$name\t[$master getType]"
  foreach mterm [$master getMTerms] {
    puts $channel "pin\t$name\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]"
  }
}

foreach bterm [$block getBTerms] {
  puts $channel "port\t[$bterm getName]\t[$bterm getIoType]\t[$bterm getSigType]"
}

if {[info exists ::env(BANK_SDC_FILE)]} {
  source $::env(MOOREA_ROB_FLOW)/partition_hold.tcl
  foreach {group patterns budget} [partition_hold_budgets $::env(BANK_SDC_FILE)] {
    puts $channel "budget\t$group\t[join $patterns { }]"
  }
}

# A dump without this line was cut short
puts $channel "instances\t[llength [$block getInsts]]"
close $channel
