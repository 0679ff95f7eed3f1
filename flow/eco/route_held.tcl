# routing of an edit's nets alone, in a session of its own read from DEF
#
# The router also moves wires of nets it was not asked to route, whatever their wire type.  Here every other net
# becomes a special net whose shapes are special wires, which the router leaves alone; the changed nets are then
# the only regular nets.  Read from the database, this session stops in the router, so it starts from the DEF.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

set channel [open $::env(ECO_NETS)]
set to_route [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set to_route $name 1
}
close $channel

# held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $to_route [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      utl::error ECO 60 "[$net getName] is to be routed but has wires"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error ECO 61 "[$net getName] has no wires and is not among the nets to route"
  }
  $net setSpecial
  incr held
}
utl::info ECO 62 "$held nets held as $boxes special shapes, [dict size $to_route] nets to route"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M4-M7 0.10
global_route -verbose
set report $out/metal_drc.rpt
file delete $report
detailed_route -output_drc $report -droute_end_iter 64 -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![file exists $report]} {
  utl::error ECO 20 "the router wrote no report of violations"
}
if {[file size $report] != 0} {
  utl::error ECO 22 "routing violations are left, see $report"
}
dict for {name flag} $to_route {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error ECO 63 "$name was not routed"
  }
}
write_def $::env(ECO_DEF_OUT)
