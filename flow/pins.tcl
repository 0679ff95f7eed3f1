set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply pins on M7 alone
# The grid also makes pin shapes where rails and M6 straps meet the east and west edges, which abut other blocks.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M7" } {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer M5]
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set mid [expr { [$die xMin] / double($dbu) + $width / 2 }]

# port groups from west to east
set west_groups {s_desc_ s_re_}
set centre_group {clk_core aclk rst_core_n aresetn}
set east_groups {m_sym_ m_rpt_ s_axil_ scan_}

proc port_order { a b } {
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> base_b - index_b
  set by_base [string compare $base_a $base_b]
  if { $by_base != 0 } {
    return $by_base
  }
  if { $index_a == "" } { set index_a -1 }
  if { $index_b == "" } { set index_b -1 }
  return [expr { $index_a - $index_b }]
}

set names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lappend names [$bterm getName]
}
set placed {}
proc take_group { names prefix } {
  upvar placed placed
  set group {}
  foreach name $names {
    if { [string match "${prefix}*" $name] && $name ni $placed } {
      lappend group $name
    }
  }
  set group [lsort -command port_order $group]
  lappend placed {*}$group
  return $group
}
set west {}
foreach prefix $west_groups {
  lappend west {*}[take_group $names $prefix]
}
set centre {}
foreach name $centre_group {
  lappend centre {*}[take_group $names $name]
}
set east {}
foreach prefix $east_groups {
  lappend east {*}[take_group $names $prefix]
}
foreach name $names {
  if { $name ni $placed } {
    utl::error FLW 120 "port $name belongs to no pin group"
  }
}

# free M5 tracks along the south edge
# A pin may not touch the M5 straps of the power grid, which run down to the edge.
set pin_width [expr { [$layer getWidth] / double($dbu) }]
set spacing [expr { [$layer getSpacing] / double($dbu) }]
set blocked {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != $layer || [$box yMin] > [$die yMin] } {
        continue
      }
      lappend blocked [list [expr { [$box xMin] / double($dbu) - $spacing - $pin_width / 2 }] \
        [expr { [$box xMax] / double($dbu) + $spacing + $pin_width / 2 }]]
    }
  }
}
set tracks {}
foreach x_dbu [[$block findTrackGrid $layer] getGridX] {
  set x [expr { $x_dbu / double($dbu) }]
  if { $x < 1.0 || $x > $width - 1.0 } {
    continue
  }
  set free 1
  foreach interval $blocked {
    if { $x > [lindex $interval 0] && $x < [lindex $interval 1] } {
      set free 0
      break
    }
  }
  if { $free } {
    lappend tracks $x
  }
}

# Each pin goes to the free track nearest its evenly spaced position.  place_pin then moves it onto the nearest
# track that it finds free for pin access, which a few pins beside the straps need.
proc place_row { ports x_start x_end } {
  upvar tracks tracks
  upvar used used
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set step [expr { $count > 1 ? ($x_end - $x_start) / ($count - 1) : 0 }]
  set i 0
  foreach port $ports {
    set target [expr { $x_start + $i * $step }]
    set best ""
    foreach x $tracks {
      if { [dict exists $used $x] } {
        continue
      }
      if { $best == "" || abs($x - $target) < abs($best - $target) } {
        set best $x
      }
    }
    dict set used $best 1
    place_pin -pin_name $port -layer M5 -location [list $best 0] -force_to_die_boundary
    incr i
  }
}
set used {}
set centre_pitch 2.0
set centre_half [expr { ([llength $centre] - 1) * $centre_pitch / 2 + 4.0 }]
place_row $centre [expr { $mid - $centre_half + 4.0 }] [expr { $mid + $centre_half - 4.0 }]
place_row $west 2.0 [expr { $mid - $centre_half }]
place_row $east [expr { $mid + $centre_half }] [expr { $width - 2.0 }]
utl::info FLW 121 "placed [llength $west] pins west, [llength $centre] at mid-edge, [llength $east] east on M5"
