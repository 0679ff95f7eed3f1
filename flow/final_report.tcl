set block [ord::get_db_block]

# threshold voltage mix of the standard cells, taps, fill and decap left out
set mix {SL 0 L 0 R 0}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    dict incr mix $vt
    incr total
  }
}
foreach { vt label } {SL slvt L lvt R rvt} {
  set share [expr { $total ? 100.0 * [dict get $mix $vt] / $total : 0.0 }]
  utl::metric_float "design__instance__vt_share__$label" $share
  utl::info FLW 180 [format "%s: %d cells, %.1f %%" [string toupper $label] [dict get $mix $vt] $share]
}

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    incr unrouted
  }
}
utl::metric_int "route__net__unrouted" $unrouted
utl::info FLW 181 "$unrouted signal nets without wires"
