# One read-back session of hand-off views

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}

# Warnings of the kit's own files come before this line and are not counted
puts "readback: views"
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Cells without a timing view
set cells 0
set unlinked 0
foreach inst [get_cells *] {
  incr cells
  if { [$inst liberty_cell] eq "NULL" } {
    incr unlinked
    if { $unlinked <= 10 } {
      puts "readback-fault: [get_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
    }
  }
}
puts "readback: $cells cells, $unlinked without a Liberty cell"

switch $::env(CHECK) {
  netlist {
    # A driver whose net has no load has no wire, so the parasitics have nothing for it
    read_spef $::env(SPEF)
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set unloaded 0
    foreach line [split $text "\n"] {
      set name [string trim $line]
      if { $name eq "" || [string match "Found*" $name] } {
        continue
      }
      incr unannotated
      set pin [get_pins -quiet $name]
      if { [llength $pin] == 1 } {
        # A spare gate's output has no net at all
        set net [$pin net]
        if { $net eq "NULL" } {
          incr unloaded
          continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if { [llength $loads] + [llength $outputs] == 0 } {
          incr unloaded
          continue
        }
      }
      puts "readback-fault: $name drives a load without parasitics"
    }
    puts "readback: $unannotated drivers without parasitics, $unloaded of them with no load"
  }
  block {
    # LEF pins and Liberty pins of the block against the ports of the netlist it came from
    set block $::env(BLOCK)
    set master [[ord::get_db] findMaster $block]
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        lappend lef_pins [$mterm getName]
      }
    }
    set liberty [lindex [get_lib_cells */$block] 0]
    set ports 0
    foreach port [get_ports *] {
      incr ports
      set name [get_name $port]
      if { [lsearch -exact $lef_pins $name] < 0 } {
        puts "readback-fault: port $name has no LEF pin"
      }
      if { [$liberty find_liberty_port $name] eq "NULL" } {
        puts "readback-fault: port $name has no Liberty pin"
      }
    }
    if { [llength $lef_pins] != $ports } {
      puts "readback-fault: [llength $lef_pins] LEF signal pins against $ports ports"
    }
    puts "readback: $ports ports, [llength $lef_pins] LEF signal pins, [$master getWidth] x [$master getHeight] dbu"
  }
  sdc {
    puts "readback: constraints"
    read_sdc $::env(SDC)
    foreach clock [all_clocks] {
      puts "readback: clock [get_name $clock] period [get_property $clock period]"
    }
  }
}
