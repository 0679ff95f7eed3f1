# new cells of an edit: fill near them is cleared, only they are legalized, the fill is laid again and the
# touched nets are routed anew; global_route -start_incremental must come before the edit
proc place_and_route {new_names touched_nets fill_log} {
  global block out
  set dbu [$block getDbUnitsPerMicron]
  set window [expr {round($::env(ECO_FILL_WINDOW) * $dbu)}]

  # fill around the place that each new cell was given
  set removed {}
  foreach name $new_names {
    lassign [[$block findInst $name] getLocation] x y
    foreach inst [$block getInsts] {
      if {![string match FILLER_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
  }
  set channel [open $fill_log w]
  puts $channel [join $removed "\n"]
  close $channel

  # every other cell is locked while the new ones find sites
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement
  filler_placement -prefix FILLER_ECO_ $::env(ECO_FILL_CELLS)
  global_connect

  foreach net_name [lsort -unique $touched_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # the router leaves its report empty when no violation is left
  set report [file rootname $fill_log]_drc.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 64 -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  if {![file exists $report]} {
    utl::error ECO 20 "the router wrote no report of violations"
  }
  if {[file size $report] != 0} {
    utl::error ECO 22 "routing violations are left after the edit, see $report"
  }
  utl::info ECO 21 "[llength $new_names] cells placed, [llength $removed] fill cells cleared, [llength [lsort -unique $touched_nets]] nets routed anew"
}

# parasitics of the routed layout, as the final report extracts them
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX)
  write_spef $spef
}
