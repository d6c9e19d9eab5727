# Scan flops for rob_bank: each DFFHQN becomes the SDFH of the same drive and Vt

# SDFH has only QN, like DFFHQN, so the functional value keeps its polarity and
# the scan path inverts at each flop. Flops with an asynchronous reset
# (DFFASRHQN) have no scan twin and stay. SI takes the flop's own D net until
# the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan_swap: $swapped flops now SDFH"
