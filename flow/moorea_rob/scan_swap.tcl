# Scan flop swap after the floorplan

# ASAP7 pairs each DFFHQN and DFFLQN with an SDFH and SDFL of the same drive and the same
# inverting output. The new flop takes SE from scan_en and, until the chains are stitched
# after global placement, SI from its own QN, which keeps every input driven.
set block [ord::get_db_block]
set db [ord::get_db]

# SE hangs behind the port buffer of scan_en, where the clock gates already are, so that the
# port keeps one load and repair builds the tree from the buffer
set scan_port [$block findBTerm scan_en]
if { $scan_port eq "NULL" || [$scan_port getNet] eq "NULL" } {
  error "no scan_en port in the top"
}
set scan_enable [$scan_port getNet]
set loads [$scan_enable getITerms]
if { [llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if { [$iterm isOutputSignal] } {
      set scan_enable [$iterm getNet]
    }
  }
}
puts "scan swap: SE on net [$scan_enable getName]"

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor] } {
    if { [[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential] && ![string match "SDF*" $master_name] } {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
  if { $scan_master eq "NULL" } {
    error "no scan twin of $master_name"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops"
dict for {master count} $kept {
  puts "scan swap: kept $count $master"
}
