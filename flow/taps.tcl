set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

# Rows stop 1 um short of a macro's side, which leaves the M4 pins of the SRAMs room for their escapes, and two
# rows short of its top and bottom.  Taps stand 50 um apart in each row, 25 um offset from one row to the next, so
# every site lies within 25 um of a tap in its own row, under the 30 um that the tap rule allows.
set halo_x 1.0
set halo_y 0.54
set distance 25.0
set reach [expr { round($distance * $dbu) }]

# orientation of the rows by height, before they are cut
set orient {}
set site ""
foreach row [$block getRows] {
  dict set orient [lindex [$row getOrigin] 1] [$row getOrient]
  set site [$row getSite]
}
set site_width [$site getWidth]
set row_height [$site getHeight]

tapcell -distance $distance -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $halo_x -halo_width_y $halo_y

# free stretches of each row height between the macros and their halos
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [expr { [$box xMin] - round($halo_x * $dbu) }] [expr { [$box yMin] - round($halo_y * $dbu) }] \
    [expr { [$box xMax] + round($halo_x * $dbu) }] [expr { [$box yMax] + round($halo_y * $dbu) }]]
}
proc free_stretches { y0 y1 x0 x1 blocked } {
  set cuts {}
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if { $by1 > $y0 && $by0 < $y1 } {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set stretches {}
  set x $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if { $c0 > $x } {
      lappend stretches [list $x [expr { min($c0, $x1) }]]
    }
    set x [expr { max($x, $c1) }]
  }
  if { $x < $x1 } {
    lappend stretches [list $x $x1]
  }
  return $stretches
}

# rows that the cutter dropped come back
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
dict for { y row_orient } $orient {
  set stretches [free_stretches $y [expr { $y + $row_height }] [$core xMin] [$core xMax] $blocked]
  foreach stretch $stretches {
    lassign $stretch x0 x1
    set x0 [expr { [$core xMin] + (($x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width }]
    set sites [expr { ($x1 - $x0) / $site_width }]
    if { $sites < 4 } {
      continue
    }
    set covered 0
    if { [dict exists $rows_at $y] } {
      foreach piece [dict get $rows_at $y] {
        if { [lindex $piece 0] < $x0 + $sites * $site_width && [lindex $piece 1] > $x0 } {
          set covered 1
        }
      }
    }
    if { !$covered } {
      odb::dbRow_create $block "ROW_RESTORED_$restored" $site $x0 $y $row_orient HORIZONTAL $sites $site_width
      incr restored
    }
  }
}

# every row piece gets a tap within reach of each of its sites
set taps_at {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set here {}
  if { [dict exists $taps_at $y] } {
    foreach x [dict get $taps_at $y] {
      if { $x >= $x0 && $x < $x1 } {
        lappend here $x
      }
    }
  }
  set here [lsort -integer $here]
  set edges [concat [list [expr { $x0 - $reach }]] $here [list [expr { $x1 + $reach }]]]
  for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
    set left [lindex $edges $i]
    set right [lindex $edges [expr { $i + 1 }]]
    while { $right - $left > 2 * $reach } {
      set x [expr { min($left + 2 * $reach, $x1 - $tap_width) }]
      set x [expr { $x0 + (($x - $x0) / $site_width) * $site_width }]
      if { $x <= $left } {
        break
      }
      set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
      incr added
      set left $x
    }
  }
}
utl::info FLW 140 "restored $restored row pieces, added $added taps"
