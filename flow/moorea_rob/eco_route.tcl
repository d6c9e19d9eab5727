# Revision 2: routes the changed nets alone, in a scratch session
#
# The detailed router also moves the wires of neighbouring nets and the clock trunks, which the
# partitions' clock schedule rests on, and fixed or dont_touch wires do not stop it. So every
# net that the change leaves alone becomes a special net here, its wires copied shape by shape
# into special wires, which the router takes as fixed. Only the changed nets' wiring is kept
# from this session (scripts/eco_splice.py).

read_db $::env(ECO_DB)
set block [ord::get_db_block]

set changed {}
set list [open $::env(CHANGED_NETS)]
foreach name [split [read $list] "\n"] {
  if { $name ne "" } {
    dict set changed $name 1
  }
}
close $list

# Held nets as special nets
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [dict exists $changed [$net getName]] || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        error "eco route: net [$net getName] has a via that is not a technology via"
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes"

# Routing of the changed nets, with the layers and seed of the top's routing stage
source $::env(MOOREA_ROB_FLOW)/fastroute.tcl
global_route -verbose
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

write_def $::env(OUT_DEF)
