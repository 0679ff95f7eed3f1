# threshold voltage mix of the placed cells, taps left out
set mix {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] } {
    dict incr mix $vt
    incr total
  }
}
dict for { vt count } $mix {
  utl::info FLW 170 [format "%s: %d cells, %.1f %%" [dict get {SL SLVT L LVT R RVT} $vt] $count [expr { 100.0 * $count / $total }]]
}
# where each unit landed, west to east
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] || ![regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [dict exists $units $unit] } {
    lassign [dict get $units $unit] count sum_x sum_y
  } else {
    lassign {0 0 0} count sum_x sum_y
  }
  dict set units $unit [list [incr count] [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
}
set centres {}
dict for { unit totals } $units {
  lassign $totals count sum_x sum_y
  lappend centres [list $unit $count [expr { $sum_x / $count / double($dbu) }] [expr { $sum_y / $count / double($dbu) }]]
}
foreach centre [lsort -real -index 2 $centres] {
  lassign $centre unit count x y
  utl::info FLW 171 [format "%-14s %6d cells centred at %6.1f %6.1f um" $unit $count $x $y]
}

