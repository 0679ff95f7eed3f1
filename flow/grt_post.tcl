# Hold repair leaves scan hops (a flop's QN straight into the next SI) about 1 ps over zero whatever margin it is
# given, and extraction after detailed routing took up to 3 ps from some of them.  Every SI still under the hold
# margin gets a buffer in front of it, which only the scan path passes.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set short {}
foreach pin [get_pins -hierarchical */SI] {
  set slack [get_property $pin slack_min]
  if { [string is double -strict $slack] && $slack < $::env(HOLD_SLACK_MARGIN) } {
    lappend short [get_full_name $pin]
  }
}

global_route -start_incremental
set added 0
foreach name $short {
  regexp {^(.*)/SI$} $name -> inst_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst == "NULL" } {
    utl::warn FLW 191 "no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master "scan_hold_$added"]
  set output [odb::dbNet_create $block "scan_hold_${added}_net"]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
detailed_placement
global_route -end_incremental
utl::info FLW 190 "[llength $short] scan inputs under the hold margin, $added buffered"
