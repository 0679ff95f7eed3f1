# usage: PLACED_DEF=3_place.odb.def [START_DEF=2_floorplan.odb.def] openroad -no_init -exit scripts/check_floorplan.tcl
# START_DEF defaults to 2_floorplan.odb.def beside PLACED_DEF.  Prints one line per item and exits 1 on any miss.
set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

# misses listed in signoff/pending under floorplan_ITEM are reported, not failed
set pending {}
set pending_file [file join $project signoff pending]
if { [file exists $pending_file] } {
  set channel [open $pending_file r]
  foreach line [split [read $channel] \n] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if { [string match floorplan_* $key] } {
      lappend pending $key
    }
  }
  close $channel
}

proc report { ok item detail } {
  global failures pending
  if { $ok } {
    puts "PASS $item: $detail"
  } elseif { "floorplan_$item" in $pending } {
    puts "OPEN $item: $detail (pending)"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "floorplan check: $failures items missed"
    exit 1
  }
  puts "floorplan check: all items met"
  exit 0
}

# targets and tolerances
set outline_target {449.820 281.610}
set utilization_target 63.0
set utilization_tolerance 1.0
set aspect_target 1.6
set aspect_tolerance 0.05
set min_channel 12.0
set channel_spread 0.01
set flush_tolerance 0.05
set halo_x 1.0
set halo_y 0.54
set tap_limit 30.0
set chain_count 16
set chain_spread 0.10
set pin_groups {
  {s_desc_}
  {s_re_}
  {clk_core aclk rst_core_n aresetn}
  {m_sym_}
  {m_rpt_}
  {s_axil_}
  {scan_}
}

# inputs
if { ![info exists ::env(PLACED_DEF)] || ![file exists $::env(PLACED_DEF)] } {
  report 0 inputs "PLACED_DEF is not set or names no file"
  finish
}
set placed_def $::env(PLACED_DEF)
set start_def [file join [file dirname $placed_def] 2_floorplan.odb.def]
if { [info exists ::env(START_DEF)] } {
  set start_def $::env(START_DEF)
}
if { ![file exists $start_def] } {
  report 0 inputs "floorplan DEF $start_def is missing"
  finish
}
set config [file join $project flow config.mk]
set limits [file join $project signoff pucch_rx.limits.toml]
foreach file [list $config $limits] {
  if { ![file exists $file] } {
    report 0 inputs "$file is missing"
    finish
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# starting utilization, from the floorplan with taps and scan flops
# The placed design is loaded below, so the floorplan's components and rows are read from the DEF text.
set db [ord::get_db]
set handle [open $start_def]
set section ""
set used 0.0
set core_box {}
set dbu_start 1000
while { [gets $handle line] >= 0 } {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu_start] } {
    continue
  }
  if { [regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site_name x y nx ny sx sy] } {
    set site_height 0
    foreach lib [$db getLibs] {
      set site [$lib findSite $site_name]
      if { $site != "NULL" } {
        set site_height [$site getHeight]
      }
    }
    set x1 [expr { $x + $nx * $sx }]
    set y1 [expr { $y + $site_height }]
    if { $core_box == {} } {
      set core_box [list $x $y $x1 $y1]
    } else {
      lassign $core_box cx0 cy0 cx1 cy1
      set core_box [list [expr { min($cx0, $x) }] [expr { min($cy0, $y) }] [expr { max($cx1, $x1) }] [expr { max($cy1, $y1) }]]
    }
    continue
  }
  if { [regexp {^COMPONENTS} $line] } {
    set section components
    continue
  }
  if { [regexp {^END COMPONENTS} $line] } {
    break
  }
  if { $section == "components" && [regexp {^\s*- \S+ (\S+)} $line -> master_name] } {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      report 0 inputs "cell $master_name of the floorplan DEF is in no LEF"
      finish
    }
    set used [expr { $used + [$master getWidth] * double([$master getHeight]) }]
  }
}
close $handle
lassign $core_box cx0 cy0 cx1 cy1
set utilization [expr { 100.0 * $used / (double($cx1 - $cx0) * ($cy1 - $cy0)) }]
report [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] utilization \
  [format "%.2f %% of the core at the floorplan (target %.0f +- %.1f)" $utilization $utilization_target $utilization_tolerance]

# the placed design
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
lassign $outline_target target_width target_height
set width_dbu [expr { round($target_width * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
set height_dbu [expr { round($target_height * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
report [expr { [$die dx] == $width_dbu && [$die dy] == $height_dbu && [$core dx] == $width_dbu && [$core dy] == $height_dbu }] \
  outline [format "die and core %.3f x %.3f um (the frozen outline %.3f x %.3f um)" [um [$die dx]] [um [$die dy]] \
    $target_width $target_height]
set aspect [expr { double([$core dx]) / [$core dy] }]
report [expr { abs($aspect - $aspect_target) <= $aspect_tolerance }] aspect \
  [format "core %.3f x %.3f um, %.3f to 1 (target %.1f +- %.2f)" [um [$core dx]] [um [$core dy]] $aspect \
    $aspect_target $aspect_tolerance]

# pins
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supply_pins $bterm
  } else {
    lappend signal_pins $bterm
  }
}
set off_edge {}
set group_ranges {}
set ungrouped {}
foreach bterm $signal_pins {
  set name [$bterm getName]
  set box ""
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set box $pin_box
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  if { $box == "" || $layer != "M5" || [$box yMin] != [$die yMin] } {
    lappend off_edge $name
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set group -1
  for { set g 0 } { $g < [llength $pin_groups] } { incr g } {
    foreach pattern [lindex $pin_groups $g] {
      if { $group < 0 && ([string match "${pattern}*" $name] && [string index $pattern end] == "_" || $name == $pattern) } {
        set group $g
      }
    }
  }
  if { $group < 0 } {
    lappend ungrouped $name
    continue
  }
  if { [dict exists $group_ranges $group] } {
    lassign [dict get $group_ranges $group] low high
    dict set group_ranges $group [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
  } else {
    dict set group_ranges $group [list $x $x]
  }
}
report [expr { [llength $off_edge] == 0 }] pin_edge \
  "[expr { [llength $signal_pins] - [llength $off_edge] }] of [llength $signal_pins] signal pins on M5 at the south edge[expr { [llength $off_edge] ? ", not: [lrange $off_edge 0 5]" : "" }]"
set in_order [expr { [llength $ungrouped] == 0 && [dict size $group_ranges] == [llength $pin_groups] }]
for { set g 1 } { $g < [llength $pin_groups] } { incr g } {
  if { [dict exists $group_ranges $g] && [dict exists $group_ranges [expr { $g - 1 }]] } {
    if { [lindex [dict get $group_ranges [expr { $g - 1 }]] 1] >= [lindex [dict get $group_ranges $g] 0] } {
      set in_order 0
    }
  }
}
set order_text {}
for { set g 0 } { $g < [llength $pin_groups] } { incr g } {
  if { [dict exists $group_ranges $g] } {
    lassign [dict get $group_ranges $g] low high
    lappend order_text [format "%s %.1f-%.1f" [lindex [lindex $pin_groups $g] 0] [um $low] [um $high]]
  }
}
report $in_order pin_order "west to east: [join $order_text {, }][expr { [llength $ungrouped] ? "; in no group: $ungrouped" : "" }]"
if { [dict exists $group_ranges 2] } {
  lassign [dict get $group_ranges 2] low high
  set centre [expr { ($low + $high) / 2.0 - [$die xMin] }]
  set offset [expr { abs($centre / double([$die dx]) - 0.5) }]
  report [expr { $offset <= 0.05 }] pin_clocks [format "clocks and resets centred %.1f %% of the width from mid-edge" \
    [expr { 100 * $offset }]]
}
set supply_layers {}
foreach bterm $supply_pins {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      dict incr supply_layers [[$pin_box getTechLayer] getName]
    }
  }
}
report [expr { [dict keys $supply_layers] == "M7" }] pin_supply "supply pin shapes by layer: $supply_layers"

# macros
set ring {}
set small {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { $master == "fakeram7_2048x39" && [regexp {(slice|pair)[^0-9]*([0-9]+)} [$inst getName] -> - slice] &&
       [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank] } {
    dict set ring $slice $bank $inst
  } else {
    lappend small $inst
  }
}
set ring_ok [expr { [dict size $ring] == 7 }]
set ring_notes {}
set channels {}
set junctions {}
set ring_bottom ""
for { set k 0 } { $k < 7 && [dict size $ring] == 7 } { incr k } {
  if { ![dict exists $ring $k 0] || ![dict exists $ring $k 1] } {
    set ring_ok 0
    lappend ring_notes "pair $k incomplete"
    break
  }
  set west [dict get $ring $k 0]
  set east [dict get $ring $k 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if { [$west getOrient] != "MY" || [$east getOrient] != "R0" } {
    set ring_ok 0
    lappend ring_notes "pair $k oriented [$west getOrient] [$east getOrient]"
  }
  foreach box [list $west_box $east_box] {
    if { [um [expr { [$die yMax] - [$box yMax] }]] > $flush_tolerance } {
      set ring_ok 0
      lappend ring_notes "pair $k not flush with the north edge"
    }
    set ring_bottom [$box yMin]
  }
  lappend channels [um [expr { [$east_box xMin] - [$west_box xMax] }]]
  if { $k == 0 && [$west_box xMin] != [$core xMin] } {
    set ring_ok 0
    lappend ring_notes "pair 0 leaves the west edge"
  }
  if { $k == 6 && [$east_box xMax] != [$core xMax] } {
    set ring_ok 0
    lappend ring_notes "pair 6 leaves the east edge"
  }
  if { $k > 0 } {
    set previous_east [[dict get $ring [expr { $k - 1 }] 1] getBBox]
    if { [$previous_east xMax] != [$west_box xMin] } {
      set ring_ok 0
      lappend ring_notes "pairs [expr { $k - 1 }] and $k do not abut"
    }
    lappend junctions [$west_box xMin]
  }
  foreach inst [list $west $east] {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
      set ring_ok 0
      lappend ring_notes "[$inst getName] is not fixed"
    }
  }
}
report $ring_ok ring "7 pairs along the north edge, west bank mirrored, pairs back to back[expr { [llength $ring_notes] ? ": [join $ring_notes {, }]" : "" }]"
if { [llength $channels] == 7 } {
  set narrowest [tcl::mathfunc::min {*}$channels]
  set widest [tcl::mathfunc::max {*}$channels]
  report [expr { $narrowest >= $min_channel && $widest - $narrowest <= $channel_spread }] channels \
    [format "7 channels %.3f to %.3f um (at least %.0f, equal within %.2f)" $narrowest $widest $min_channel $channel_spread]
}

# small SRAMs under the junctions
proc pin_edge_x { inst } {
  set box [$inst getBBox]
  if { [$inst getOrient] in {MY R180} } {
    return [$box xMax]
  }
  return [$box xMin]
}
proc faces_rows { block inst halo_x } {
  set box [$inst getBBox]
  set edge [pin_edge_x $inst]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set reach [expr { round(($halo_x + 1.0) * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] <= $y && [$row_box yMax] > $y } {
      if { $edge == [$box xMin] && [$row_box xMax] <= $edge && $edge - [$row_box xMax] <= $reach } {
        return 1
      }
      if { $edge == [$box xMax] && [$row_box xMin] >= $edge && [$row_box xMin] - $edge <= $reach } {
        return 1
      }
    }
  }
  return 0
}
set small_ok 1
set small_notes {}
set expected {
  {u_mtx_engine fakeram7_64x256 {3} {R0}}
  {u_chan_est fakeram7_64x256 {4} {R0}}
  {u_idft fakeram7_256x32 {5 5 6 6} {R0 MY R0 MY}}
}
if { [llength $junctions] != 6 } {
  set expected {}
  set small_ok 0
  lappend small_notes "the ring gives no junctions to check against"
}
foreach entry $expected {
  lassign $entry unit master spots orients
  set found {}
  foreach inst $small {
    if { [[$inst getMaster] getName] == $master && [string match "${unit}*" [$inst getName]] } {
      lappend found $inst
    }
  }
  set found [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $found]
  if { [llength $found] != [llength $spots] } {
    set small_ok 0
    lappend small_notes "$unit has [llength $found] $master"
    continue
  }
  foreach inst $found spot $spots orient $orients {
    set box [$inst getBBox]
    set junction [lindex $junctions [expr { $spot - 1 }]]
    set side_ok [expr { [$box xMin] == $junction || [$box xMax] == $junction ||
      abs(([$box xMin] + [$box xMax]) / 2 - $junction) <= 1 }]
    if { !$side_ok || [$inst getOrient] != $orient || $ring_bottom - [$box yMax] < 0 ||
         [um [expr { $ring_bottom - [$box yMax] }]] > 0.5 } {
      set small_ok 0
      lappend small_notes "[$inst getName] off its junction"
    }
    if { ![faces_rows $block $inst $halo_x] } {
      set small_ok 0
      lappend small_notes "[$inst getName] pin edge faces no rows"
    }
    for { set k 0 } { $k < 7 } { incr k } {
      set mouth_low [[[dict get $ring $k 0] getBBox] xMax]
      set mouth_high [[[dict get $ring $k 1] getBBox] xMin]
      if { [$box xMax] > $mouth_low && [$box xMin] < $mouth_high } {
        set small_ok 0
        lappend small_notes "[$inst getName] blocks channel $k"
      }
    }
  }
}
report $small_ok small_srams "weights and estimates under junctions 3 and 4, IDFT store back to back under 5 and 6, pin edges to open rows, channel mouths clear[expr { [llength $small_notes] ? ": [join $small_notes {, }]" : "" }]"

# keep-outs around the macros
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set intruders 0
set halo_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr { [$box xMin] - round($halo_x * $dbu) }] [expr { [$box yMin] - round($halo_y * $dbu) }] \
      [expr { [$box xMax] + round($halo_x * $dbu) }] [expr { [$box yMax] + round($halo_y * $dbu) }]]
  }
}
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  incr cells
  set box [$inst getBBox]
  foreach halo $halo_boxes {
    lassign $halo x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr intruders
      break
    }
  }
}
report [expr { $intruders == 0 }] keepouts [format "%d of %d cells inside the macro keep-outs of %.2f um at the sides, %.2f at top and bottom" \
  $intruders $cells $halo_x $halo_y]

# routing layers in the settings and the limits
set settings {}
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(\S*)} $line -> key value] } {
    dict set settings $key $value
  }
}
close $handle
set handle [open $limits]
set top_layer ""
regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> top_layer
close $handle
set min_layer [expr { [dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "" }]
set max_layer [expr { [dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "" }]
report [expr { $min_layer in {M1 M2} && $max_layer == "M7" && $top_layer == "M7" }] routing_layers \
  "settings $min_layer to $max_layer, limit's top layer $top_layer (signals within M1 to M7)"

# taps: one in every channel row, and every site within reach of a tap in its row
set taps_at {}
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
set channel_rows 0
set channel_rows_without 0
set far_rows 0
set reach [expr { round($tap_limit * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  set here {}
  if { [dict exists $taps_at [$box yMin]] } {
    foreach x [dict get $taps_at [$box yMin]] {
      if { $x >= [$box xMin] && $x <= [$box xMax] } {
        lappend here $x
      }
    }
  }
  set here [lsort -integer $here]
  set in_channel 0
  for { set k 0 } { $k < [dict size $ring] } { incr k } {
    set low [[[dict get $ring $k 0] getBBox] xMax]
    set high [[[dict get $ring $k 1] getBBox] xMin]
    if { [$box xMin] >= $low && [$box xMax] <= $high && [$box yMin] >= $ring_bottom } {
      set in_channel 1
    }
  }
  if { $in_channel } {
    incr channel_rows
    if { [llength $here] == 0 } {
      incr channel_rows_without
    }
  }
  set far 0
  if { [llength $here] == 0 } {
    set far 1
  } else {
    if { [lindex $here 0] - [$box xMin] > $reach || [$box xMax] - [lindex $here end] > $reach } {
      set far 1
    }
    for { set i 1 } { $i < [llength $here] } { incr i } {
      if { [lindex $here $i] - [lindex $here [expr { $i - 1 }]] > 2 * $reach } {
        set far 1
      }
    }
  }
  incr far_rows $far
}
report [expr { $channel_rows > 0 && $channel_rows_without == 0 }] channel_taps \
  "$channel_rows channel rows, $channel_rows_without without a tap"
report [expr { $far_rows == 0 }] tap_reach [format "%d of %d rows have sites over %.0f um from a tap in the row" \
  $far_rows [llength [$block getRows]] $tap_limit]

# scan chains, once stitched
proc scan_loads { net } {
  set found {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(DLL|DHL)} $master] && $pin == "D" } {
        lappend found [list latch $inst]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set iterm ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        foreach input [[$candidate getInst] getITerms] {
          if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
            set iterm $input
          }
        }
      }
    }
    if { $iterm == "" } {
      return ""
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set lengths {}
set chain_notes {}
set latch_notes {}
set chained 0
set crossings 0
set latched_crossings 0
set chain_latches 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    lappend chain_notes "scan_in\[$k\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set domain ""
  set changes 0
  set latch ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if { $kind == "port" } {
      set end $object
      break
    }
    if { $kind == "flop" } {
      incr length
      set output [$object findITerm QN]
      set root [clock_root [$object findITerm CLK]]
      if { $domain != "" && $root != $domain } {
        incr changes
        if { $latch == "" } {
          lappend latch_notes "chain $k changes clock without a lockup latch"
        } else {
          incr latched_crossings
        }
      } elseif { $latch != "" } {
        lappend latch_notes "chain $k has [$latch getName] where the clock stays $root"
      }
      set domain $root
      set latch ""
    } else {
      # a lockup latch is open while its launching clock is low, so it holds the bit through the next rising edge
      incr chain_latches
      set master [[$object getMaster] getName]
      set latch_root [clock_root [$object findITerm CLK]]
      if { $latch != "" } {
        lappend latch_notes "chain $k has two latches in a row"
      }
      if { ![string match DLL* $master] } {
        lappend latch_notes "[$object getName] is $master, not a negative-level latch"
      }
      if { $latch_root != $domain } {
        lappend latch_notes "[$object getName] is clocked from '$latch_root', not from the launching '$domain'"
      }
      if { [$object getPlacementStatus] ni {PLACED FIRM LOCKED FIXED} } {
        lappend latch_notes "[$object getName] is not placed"
      }
      set latch $object
      set output [$object findITerm Q]
    }
    set net [$output getNet]
    if { $net == "NULL" || $length > $scan_flops } {
      set end "open after $length flops"
      break
    }
  }
  if { $changes > 1 } {
    lappend chain_notes "chain $k changes clock $changes times"
  }
  incr crossings $changes
  if { $end != "scan_out\[$k\]" } {
    lappend chain_notes "chain $k ends at $end"
  }
  lappend lengths $length
  incr chained $length
}
set latches 0
foreach inst [$block getInsts] {
  if { [regexp {^(DLL|DHL)} [[$inst getMaster] getName]] } {
    incr latches
  }
}
if { $latches != $chain_latches } {
  lappend latch_notes "[expr { $latches - $chain_latches }] latches stand outside the chains"
}
if { $chained > 0 || $latches > 0 } {
  report [expr { [llength $latch_notes] == 0 && $latched_crossings == $crossings }] lockup_latches \
    "$latches lockup latches for $crossings clock changes in the chains, each a negative-level latch on its launching clock[expr { [llength $latch_notes] ? ": [join [lrange $latch_notes 0 3] {, }]" : "" }]"
}
if { $chained == 0 } {
  report 1 scan_chains "not stitched yet ($scan_flops scan flops)"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set balanced [expr { $shortest > 0 && ($longest - $shortest) <= $chain_spread * $shortest }]
  report [expr { [llength $chain_notes] == 0 && $balanced && $chained == $scan_flops }] scan_chains \
    "[llength $lengths] chains of $shortest to $longest flops, $chained of $scan_flops scan flops chained, $crossings clock changes[expr { [llength $chain_notes] ? ": [join [lrange $chain_notes 0 3] {, }]" : "" }]"
}

# scan_en reaches every scan flop through buffers, with an even number of inversions
set port_net [[$block findBTerm scan_en] getNet]
set direct [llength [$port_net getITerms]]
set reached 0
set gates_reached 0
set inverted 0
set queue [list [list $port_net 0]]
set seen {}
while { [llength $queue] } {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$net getId]] } {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SE" } {
      incr reached
      incr inverted $parity
    } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] == "SE" } {
      incr gates_reached
      incr inverted $parity
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set flip [string match INV* $master]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [list [$output getNet] [expr { $parity ^ $flip }]]
        }
      }
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr gates
  }
}
report [expr { $reached == $scan_flops && $gates_reached == $gates && $inverted == 0 && $direct <= 64 }] scan_enable \
  "scan_en drives $direct pins directly and reaches $reached of $scan_flops scan enables and $gates_reached of $gates clock gate test enables through buffers, $inverted inverted"

finish
