set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]

proc master_area { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}

# target figures
# The outline is that of the RTL at its freeze, which filled it to 63%.  Later RTL keeps it and fills it further.
set frozen_cell_area 27320.0
set utilization 0.63
set aspect 1.6
set min_channel 12.0
set tap_pitch 25.0

# cell and macro area
# Flops are counted at the area of their scan twin, because the swap comes after the outline is fixed.
set db [ord::get_db]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} $name -> drive suffix] } {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if { $twin != "NULL" } {
      set master $twin
    }
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# ring macros by slice and bank
set ring {}
foreach inst $macros {
  if { [[$inst getMaster] getName] != "fakeram7_2048x39" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {(slice|pair)[^0-9]*([0-9]+)} $name -> - slice] || ![regexp {bank[^0-9]*([0-9]+)} $name -> bank] } {
    utl::error FLW 101 "ring macro $name has no slice and bank index"
  }
  utl::info FLW 112 "slice $slice bank $bank: $name"
  dict set ring $slice $bank $inst
}
set pairs [dict size $ring]
if { $pairs != 7 } {
  utl::error FLW 102 "expected 7 ring slices, found $pairs"
}
set ring_master [[ord::get_db] findMaster fakeram7_2048x39]
set ring_width [expr { [$ring_master getWidth] / double($dbu) }]
set ring_height [expr { [$ring_master getHeight] / double($dbu) }]

# outline
# Taps are estimated at one per tap pitch along each row, at the density that the tap script gives.
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set fixed_area [expr { $macro_area + $frozen_cell_area }]
set core_area [expr { $fixed_area / $utilization }]
for { set i 0 } { $i < 3 } { incr i } {
  set height [expr { sqrt($core_area / $aspect) }]
  set width [expr { $aspect * $height }]
  set free_row_length [expr { ($core_area - $macro_area) / $row_height }]
  set taps [expr { $free_row_length / $tap_pitch + 2 * $height / $row_height }]
  set core_area [expr { ($fixed_area + $taps * $tap_area) / $utilization }]
}
set height [expr { sqrt($core_area / $aspect) }]
set width [expr { $aspect * $height }]

# The width is a whole number of sites and leaves the seven channels a whole number of nanometres each.  The
# height is a whole number of rows, chosen among the nearest counts so that the ring's lower edge falls as close
# as the rows allow to the M4 track grid, which place_macro then snaps to.
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set ring_width_dbu [$ring_master getWidth]
set ring_height_dbu [$ring_master getHeight]
set m4_pitch_dbu [expr { round(0.048 * $dbu) }]
set sites [expr { round($width / $site_width) }]
while { ($sites * $site_dbu - 2 * $pairs * $ring_width_dbu) % $pairs != 0 } {
  incr sites
}
set width_dbu [expr { $sites * $site_dbu }]
set channel_dbu [expr { ($width_dbu - 2 * $pairs * $ring_width_dbu) / $pairs }]
set channel [expr { $channel_dbu / double($dbu) }]
if { $channel < $min_channel } {
  utl::error FLW 103 "channel of [format %.3f $channel] um is under $min_channel um"
}
set target_rows [expr { round($core_area / ($width_dbu / double($dbu)) / $row_height) }]
set best_rows $target_rows
set best_miss $m4_pitch_dbu
for { set rows [expr { $target_rows - 8 }] } { $rows <= $target_rows + 8 } { incr rows } {
  set residue [expr { ($rows * $row_dbu - $ring_height_dbu) % $m4_pitch_dbu }]
  set miss [expr { min($residue, $m4_pitch_dbu - $residue) }]
  if { $miss < $best_miss || ($miss == $best_miss && abs($rows - $target_rows) < abs($best_rows - $target_rows)) } {
    set best_rows $rows
    set best_miss $miss
  }
}
set width [expr { $width_dbu / double($dbu) }]
set height [expr { $best_rows * $row_dbu / double($dbu) }]
set ring_bottom [expr { $height - $ring_height }]
utl::info FLW 110 [format "outline %.3f x %.3f um, aspect %.3f, channels %.3f um" $width $height \
  [expr { $width / $height }] $channel]
utl::info FLW 111 [format "macros %.1f um2, cells %.1f um2 with scan flops (%.1f at the freeze), taps about %.0f" \
  $macro_area $cell_area $frozen_cell_area $taps]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ring along the north edge
# Pair k holds slice k.  Bank 0 is mirrored on the west, bank 1 on the east, so both pin edges face the pair's
# channel and neighbouring pairs meet back to back.
set pair_pitch [expr { 2 * $ring_width + $channel }]
for { set k 0 } { $k < $pairs } { incr k } {
  set x0 [expr { $k * $pair_pitch }]
  set x1 [expr { $x0 + $ring_width + $channel }]
  place_macro -macro_name [[dict get $ring $k 0] getName] -location [list $x0 $ring_bottom] -orientation MY
  place_macro -macro_name [[dict get $ring $k 1] getName] -location [list $x1 $ring_bottom] -orientation R0
}

# place_macro snaps the ring onto the M4 tracks, so the macros below it go under its real lower edge
set ring_bottom [expr { [[[dict get $ring 0 0] getBBox] yMin] / double($dbu) }]

# junction j lies between pair j-1 and pair j
proc junction_x { j } {
  upvar pair_pitch pair_pitch
  return [expr { $j * $pair_pitch }]
}

# weights and estimates under the two central junctions
# The matrix engine's logic lies west of the centre and the estimator's east of it, and each 64x256 has its 521
# signal pins on its west edge.  With the estimates under junction 3, its pins faced away from the estimator and
# every one of its nets crossed the macro on M6, the only free layer across it, which overflowed.
proc unit_macros { macros unit master } {
  set found {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master && [string match "${unit}*" [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}
set central [expr { $pairs / 2 }]
set placements [list \
  [list u_mtx_engine $central] \
  [list u_chan_est [expr { $central + 1 }]]]
foreach placement $placements {
  lassign $placement unit junction
  set insts [unit_macros $macros $unit fakeram7_64x256]
  if { [llength $insts] != 1 } {
    utl::error FLW 104 "expected one fakeram7_64x256 under $unit, found [llength $insts]"
  }
  set inst [lindex $insts 0]
  set master [$inst getMaster]
  set w [expr { [$master getWidth] / double($dbu) }]
  set h [expr { [$master getHeight] / double($dbu) }]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr { [junction_x $junction] - $w / 2 }] [expr { $ring_bottom - $h }]]
}

# IDFT store as two back-to-back pairs under the next two junctions east
set store [unit_macros $macros u_idft fakeram7_256x32]
if { [llength $store] != 4 } {
  utl::error FLW 105 "expected four fakeram7_256x32 under u_idft, found [llength $store]"
}
set store_master [[lindex $store 0] getMaster]
set store_width [expr { [$store_master getWidth] / double($dbu) }]
set store_height [expr { [$store_master getHeight] / double($dbu) }]
# The store's top supply stripe on M4 faces the ring's lowest stripe, which is of the other net, so two M4
# tracks are left between them for the 0.072 um spacing of wide M4.
set store_gap 0.096
for { set p 0 } { $p < 2 } { incr p } {
  set x [junction_x [expr { $central + 2 + $p }]]
  set y [expr { $ring_bottom - $store_height - $store_gap }]
  place_macro -macro_name [[lindex $store [expr { 2 * $p }]] getName] -orientation R0 \
    -location [list [expr { $x - $store_width }] $y]
  place_macro -macro_name [[lindex $store [expr { 2 * $p + 1 }]] getName] -orientation MY \
    -location [list $x $y]
}

foreach inst $macros {
  if { [$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED" } {
    utl::error FLW 106 "macro [$inst getName] is not placed"
  }
  $inst setPlacementStatus FIRM
}

