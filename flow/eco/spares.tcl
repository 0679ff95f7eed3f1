# spare cells on the closed, routed layout: clusters in the free sites, every other cell
# locked; route_held.tcl then routes their tie nets alone

source [file join [file dirname [info script]] load.tcl]

set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# free space: runs of fill between cells, per row
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}
set fill_by_row [dict create]
set standard_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set box [$inst getBBox]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  } elseif {![regexp {^TAP} $name]} {
    lappend standard_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [lindex [split [$inst getName] .] 0]]
  }
}

# a gap is a run of abutting fill cells: row, left, right, its fill, and the next free site
set gaps {}
dict for {y fills} $fill_by_row {
  set run {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill left right inst
    if {[llength $run] && $left == [lindex $run 2]} {
      lset run 2 $right
      lset run 3 [concat [lindex $run 3] [list $inst]]
    } else {
      if {[llength $run]} {
        lappend gaps $run
      }
      set run [list $y $left $right [list $inst]]
    }
  }
  lappend gaps $run
}
set bucket_size [expr {5 * $dbu}]
set gap_buckets [dict create]
set index 0
foreach gap $gaps {
  lassign $gap y left right
  set free_left($index) $left
  set gap_row($index) $y
  set gap_right($index) $right
  set gap_fill($index) [lindex $gap 3]
  dict lappend gap_buckets "[expr {($left + $right) / 2 / $bucket_size}],[expr {$y / $bucket_size}]" $index
  incr index
}
utl::info ECO 40 "[llength $standard_cells] standard cells, [llength $gaps] runs of fill"

# M2 over the rows: the wires and via pads of the routed layout, per track and bucket, since a spare under busy M2
# tracks has no room left for its pins' wires once every other wire is held
set m2 [[$db getTech] findLayer M2]
set track_ys [lsort -integer [[$block findTrackGrid $m2] getGridY]]
set occupied [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "M2" && [[$via getTopLayer] getName] ne "M2")} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set first [lsearch -sorted -integer -bisect $track_ys [expr {[$shape yMin] - 1}]]
    for {set track [expr {$first + 1}]} {$track < [llength $track_ys] && [lindex $track_ys $track] <= [$shape yMax]} {incr track} {
      for {set column [expr {[$shape xMin] / $bucket_size}]} {$column <= [$shape xMax] / $bucket_size} {incr column} {
        dict lappend occupied $track,$column [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

# and the M2 shapes inside the cells, the flops' among them
set master_m2 [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_m2 [$master getName]]} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set master_m2 [$master getName] $boxes
  }
  set boxes [dict get $master_m2 [$master getName]]
  if {[llength $boxes] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set first [lsearch -sorted -integer -bisect $track_ys [expr {$y + $y0 - 1}]]
    for {set track [expr {$first + 1}]} {$track < [llength $track_ys] && [lindex $track_ys $track] <= $y + $y1} {incr track} {
      for {set column [expr {($x + $x0) / $bucket_size}]} {$column <= ($x + $x1) / $bucket_size} {incr column} {
        dict lappend occupied $track,$column [list [expr {$x + $x0}] [expr {$x + $x1}]]
      }
    }
  }
}

# free M2 tracks over a cell's footprint, the rails left out
proc track_free {track left right} {
  global occupied bucket_size
  for {set column [expr {$left / $bucket_size}]} {$column <= $right / $bucket_size} {incr column} {
    if {![dict exists $occupied $track,$column]} {
      continue
    }
    foreach interval [dict get $occupied $track,$column] {
      if {[lindex $interval 1] > $left && [lindex $interval 0] < $right} {
        return 0
      }
    }
  }
  return 1
}
proc free_tracks {left right y} {
  global track_ys
  set free 0
  set first [lsearch -sorted -integer -bisect $track_ys [expr {$y + 20}]]
  for {set track [expr {$first + 1}]} {$track < [llength $track_ys] && [lindex $track_ys $track] < $y + 250} {incr track} {
    incr free [track_free $track [expr {$left - 36}] [expr {$right + 36}]]
  }
  return $free
}

# every signal pin of a cell placed at x, y needs a free M2 track across its M1 shape, with room for a via and a
# stub beside it, and the cell's own M2 shapes must clear every wire; the shapes are kept per master and orientation
set pin_shapes [dict create]
proc pins_reachable {master orient x y} {
  global pin_shapes track_ys
  set key [$master getName],$orient
  if {![dict exists $pin_shapes $key]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M1"} {
            continue
          }
          set low [$box yMin]
          set high [$box yMax]
          if {$orient eq "MX"} {
            set low [expr {[$master getHeight] - [$box yMax]}]
            set high [expr {[$master getHeight] - [$box yMin]}]
          }
          lappend boxes [list [$box xMin] $low [$box xMax] $high]
        }
      }
      lappend pins $boxes
    }
    # a cell's own M2 shapes need every track that they come near free
    set own {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] ne "M2"} {
        continue
      }
      set low [$box yMin]
      set high [$box yMax]
      if {$orient eq "MX"} {
        set low [expr {[$master getHeight] - [$box yMax]}]
        set high [expr {[$master getHeight] - [$box yMin]}]
      }
      lappend own [list [$box xMin] $low [$box xMax] $high]
    }
    dict set pin_shapes $key [list $pins $own]
  }
  lassign [dict get $pin_shapes $key] pins own
  foreach box $own {
    lassign $box x0 y0 x1 y1
    set first [lsearch -sorted -integer -bisect $track_ys [expr {$y + $y0 - 37}]]
    for {set track [expr {$first + 1}]} {$track < [llength $track_ys] && [lindex $track_ys $track] <= $y + $y1 + 36} {incr track} {
      if {![track_free $track [expr {$x + $x0 - 36}] [expr {$x + $x1 + 36}]]} {
        return 0
      }
    }
  }
  foreach boxes $pins {
    set reachable 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set first [lsearch -sorted -integer -bisect $track_ys [expr {$y + $y0 - 1}]]
      for {set track [expr {$first + 1}]} {$track < [llength $track_ys] && [lindex $track_ys $track] <= $y + $y1} {incr track} {
        if {[track_free $track [expr {$x + $x0 - 54}] [expr {$x + $x1 + 54}]]} {
          set reachable 1
          break
        }
      }
      if {$reachable} {
        break
      }
    }
    if {!$reachable} {
      return 0
    }
  }
  return 1
}

# cells of a spare group go into the nearest gaps with room where every pin can be reached, from the nearest
# outwards, a gap under busy M2 counting as further away by a penalty per track that the cell's pins lack
set used_gaps [dict create]
set penalty [expr {round($::env(SPARE_TRACK_PENALTY) * $dbu)}]
proc place_near {inst x y} {
  global bucket_size gap_buckets free_left gap_right gap_row row_orient used_gaps penalty
  set width [[$inst getMaster] getWidth]
  set needed 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr needed
    }
  }
  set column [expr {$x / $bucket_size}]
  set line [expr {$y / $bucket_size}]
  set best ""
  set best_cost 0
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $line)) != $ring || ![dict exists $gap_buckets $i,$j]} {
          continue
        }
        foreach gap [dict get $gap_buckets $i,$j] {
          if {$gap_right($gap) - $free_left($gap) < $width} {
            continue
          }
          set cost [expr {abs($free_left($gap) + $width / 2 - $x) + abs($gap_row($gap) - $y)}]
          if {$best ne "" && $cost >= $best_cost} {
            continue
          }
          if {![pins_reachable [$inst getMaster] [dict get $row_orient $gap_row($gap)] $free_left($gap) $gap_row($gap)]} {
            continue
          }
          set free [free_tracks $free_left($gap) [expr {$free_left($gap) + $width}] $gap_row($gap)]
          set cost [expr {$cost + $penalty * max(0, $needed - $free)}]
          if {$best eq "" || $cost < $best_cost} {
            set best $gap
            set best_cost $cost
          }
        }
      }
    }
    # a gap one ring further out can still cost less than the best so far
    if {$best ne "" && $best_cost <= $ring * $bucket_size} {
      break
    }
  }
  if {$best eq ""} {
    utl::error ECO 41 "no free sites within 200 um of [$inst getName]"
  }
  $inst setOrient [dict get $row_orient $gap_row($best)]
  $inst setLocation $free_left($best) $gap_row($best)
  $inst setPlacementStatus PLACED
  incr free_left($best) $width
  dict set used_gaps $best 1
}

proc master_of {base vt} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error ECO 42 "no master ${base}_ASAP7_75t_$vt"
  }
  return $master
}

# a cluster: its tie cell and its spares, every input on the tie net and every output open
set spares {}
proc make_cluster {name vt bases x y} {
  global block spares
  set tie [odb::dbInst_create $block [master_of $::env(SPARE_TIE) $vt] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  place_near $tie $x $y
  lappend spares $tie
  # the rest follow the tie cell, so that a cluster whose grid point falls on a macro stays on one side of it
  lassign [$tie getLocation] x y
  set count [dict create]
  foreach base $bases {
    dict incr count $base
    set inst [odb::dbInst_create $block [master_of $base $vt] ${name}_[string tolower $base]_[dict get $count $base]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    place_near $inst $x $y
    lappend spares $inst
  }
}

# clusters spread over bins in proportion to the cells in each, on a regular grid inside each bin
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set bins [dict create]
set units [dict create]
foreach cell $standard_cells {
  lassign $cell x y unit
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  dict incr bins $key
  dict incr units $key,$unit
}
set cluster_bases $::env(SPARE_CLUSTER)
set target [expr {round($::env(SPARE_FRACTION) * [llength $standard_cells])}]
set clusters [expr {round(double($target) / [llength $cluster_bases])}]
set shares {}
set given 0
dict for {key count} $bins {
  set exact [expr {double($clusters) * $count / [llength $standard_cells]}]
  set whole [expr {int($exact)}]
  lappend shares [list $key $whole [expr {$exact - $whole}]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set i 0} {$i < $clusters - $given} {incr i} {
  lset shares $i 1 [expr {[lindex $shares $i 1] + 1}]
}
# clusters whose tie nets an earlier round could not route
set left_out {}
if {[info exists ::env(SPARE_LEFT_OUT)]} {
  set left_out $::env(SPARE_LEFT_OUT)
}
set number 0
set placed_clusters 0
set fast_clusters 0
foreach share [lsort -index 0 $shares] {
  lassign $share key count
  if {$count == 0} {
    continue
  }
  lassign [split $key ,] column line
  # the unit with the most cells in the bin decides the flavour
  set best_unit ""
  set best_count 0
  dict for {unit_key unit_count} $units {
    if {[string match $key,* $unit_key] && $unit_count > $best_count} {
      set best_unit [lindex [split $unit_key ,] 2]
      set best_count $unit_count
    }
  }
  set vt [expr {$best_unit eq $::env(SPARE_FAST_UNIT) ? "SL" : "L"}]
  set across [expr {int(ceil(sqrt($count)))}]
  set down [expr {int(ceil(double($count) / $across))}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$column * $bin + round(($i % $across + 0.5) * $bin / $across)}]
    set y [expr {$line * $bin + round(($i / $across + 0.5) * $bin / $down)}]
    set name [format spare_c%04d $number]
    incr number
    if {$name in $left_out} {
      continue
    }
    make_cluster $name $vt $cluster_bases $x $y
    incr placed_clusters
    if {$vt eq "SL"} {
      incr fast_clusters
    }
  }
}
utl::info ECO 45 "$placed_clusters clusters of [llength $cluster_bases] spares, $fast_clusters of them SLVT, [llength $spares] cells with the ties"
if {[llength $left_out] > 0} {
  utl::info ECO 48 "[llength $left_out] clusters left out: [join $left_out {, }]"
}

# fill of every gap that took a spare is cleared, the placement is checked with every other cell locked, and the fill
# is laid again
set cleared 0
dict for {gap flag} $used_gaps {
  foreach fill $gap_fill($gap) {
    odb::dbInst_destroy $fill
    incr cleared
  }
}
set statuses [dict create]
set spare_names [lmap inst $spares {$inst getName}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
check_placement -verbose
filler_placement -prefix FILLER_SPARE_ $::env(ECO_FILL_CELLS)
dict for {name status} $statuses {
  if {[set inst [$block findInst $name]] ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
check_placement
utl::info ECO 46 "[llength $spares] cells placed in [dict size $used_gaps] runs of fill, $cleared fill cells cleared"

# supplies now, since the global connection skips dont_touch cells; dont_touch itself is set once the tie nets are
# routed and spliced in, as a DEF does not carry it
global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error ECO 47 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

set channel [open $out/spares.tsv w]
puts $channel "instance\tmaster\tx_um\ty_um"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[expr {double($x) / $dbu}]\t[expr {double($y) / $dbu}]"
}
close $channel

# the tie nets, for routing with every other net held
set channel [open $out/fix_nets.txt w]
foreach inst $spares {
  if {[string match *_tie [$inst getName]]} {
    puts $channel [[[$inst findITerm L] getNet] getName]
  }
}
close $channel
set channel [open $out/fix_cells.txt w]
close $channel
write_db $::env(ECO_ODB)
write_def [file rootname $::env(ECO_ODB)].def
