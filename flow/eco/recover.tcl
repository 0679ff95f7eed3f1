# leakage recovery on the closed, routed layout: threshold voltage swaps by slack, then delay cells for hold

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] place_route.tcl]
load_parasitics $::env(ECO_SPEF)

# bands, in ps: the closed layout's slack as this script reads it against the sign-off's, per path class
set setup_band $::env(ECO_SETUP_BAND)
set setup_band_inputs $::env(ECO_SETUP_BAND_INPUTS)
set hold_target_registers $::env(ECO_HOLD_TARGET_REGISTERS)
set hold_target_macros $::env(ECO_HOLD_TARGET_MACROS)
set slow_scenes {func_ss shift_ss}
set fast_scenes {func_ff shift_ff}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc flavour {master_name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_$vt name
  return $name
}

# a swap must keep every pin shape, so that no wire changes
array set same_shapes {}
proc shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  # the threshold implant is drawn as an obstruction, and only that may differ
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins] [lsort $obstructions]]
}

proc swap_master {from_name to_name} {
  global same_shapes
  set key $from_name,$to_name
  if {![info exists same_shapes($key)]} {
    set db [ord::get_db]
    set from [$db findMaster $from_name]
    set to [$db findMaster $to_name]
    if {$to eq "NULL" || [llength [get_lib_cells -quiet */$to_name]] == 0} {
      set same_shapes($key) 0
    } elseif {[shapes $from] ne [shapes $to]} {
      utl::error ECO 1 "$from_name and $to_name differ in outline, pin shapes or obstructions on metal and cuts"
    } else {
      set same_shapes($key) 1
    }
  }
  return $same_shapes($key)
}

# cells that keep their masters: the clock networks from the clock ports to their sinks, with their gates, and the
# scan lockup latches
set kept [dict create]
set frontier {}
foreach clock_port {clk_core aclk} {
  lappend frontier [[$block findBTerm $clock_port] getNet]
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $name] || [dict exists $kept [$inst getName]]} {
      continue
    }
    dict set kept [$inst getName] clock
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
set clock_cells [dict size $kept]
foreach inst [$block getInsts] {
  if {[regexp {^(DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
    dict set kept [$inst getName] latch_or_gate
  }
}
utl::info ECO 2 "$clock_cells clock network cells and [expr {[dict size $kept] - $clock_cells}] latches and gates keep their masters"

# on a layout with spares: the spares and every tie cell keep their masters, and so does the fan-in cone of the
# registers that a later fix in spares will change, with the registers that the fix reads
if {[info exists ::env(ECO_SKIP_CELLS)]} {
  set before [dict size $kept]
  foreach inst [$block getInsts] {
    if {[string match $::env(ECO_SKIP_CELLS) [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
      dict set kept [$inst getName] spare_or_tie
    }
  }
  utl::info ECO 16 "[expr {[dict size $kept] - $before}] spare and tie cells keep their masters"
}
if {[info exists ::env(ECO_KEEP_CONE)]} {
  set before [dict size $kept]
  set frontier {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $::env(ECO_KEEP_CONE) $name]} {
      dict set kept [$inst getName] cone
      lappend frontier [[$inst findITerm D] getNet]
    } elseif {[regexp $::env(ECO_KEEP_CELLS) $name]} {
      dict set kept [$inst getName] cone
    }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $kept [$inst getName]]} {
        continue
      }
      dict set kept [$inst getName] cone
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend frontier [$input getNet]
        }
      }
    }
  }
  utl::info ECO 17 "[expr {[dict size $kept] - $before}] cells of the fix's cone keep their masters"
}

# standard cells that may change flavour, with their output pins
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [dict exists $kept [$inst getName]]} {
    continue
  }
  if {[vt_of $name] in {SL L}} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
    lappend candidates [list $inst $pins]
  }
}

# timing figures per scene, in ps
proc worst {scene delay} {
  set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return inf
  }
  return [get_property [lindex $ends 0] slack]
}

proc report_figures {label} {
  global out
  set channel [open $out/figures.tsv a]
  foreach scene {func_ss func_tt func_ff shift_ss shift_ff} {
    foreach delay {max min} {
      set value [worst $scene $delay]
      puts $channel "$label\t$scene\t$delay\t$value"
      utl::info ECO 3 [format "%-10s %-9s %s slack %s ps" $label $scene $delay $value]
    }
  }
  close $channel
}

# the reference of every figure that follows: the closed layout
file delete $out/figures.tsv
report_figures closed

# endpoints under the band before any swap; a swap may not take them lower
proc late_ends {scenes limit {from {}}} {
  set result [dict create]
  foreach scene $scenes {
    if {$from eq ""} {
      set ends [find_timing_paths -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
    } else {
      set ends [find_timing_paths -from $from -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
    }
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $result $name] || $slack < [dict get $result $name]} {
        dict set result $name $slack
      }
    }
  }
  return $result
}

set input_ports [all_inputs -no_clocks]
set start_late [late_ends $slow_scenes $setup_band]
set start_late_inputs [late_ends $slow_scenes $setup_band_inputs $input_ports]
utl::info ECO 4 "[dict size $start_late] endpoints under the setup band of $setup_band ps, [dict size $start_late_inputs] from inputs under $setup_band_inputs ps"

# limits: pins over the slew target or the capacitance limit in any scene, with their worst value
proc limit_violations {kind} {
  set file [file join $::out limits.rpt]
  report_check_types -$kind -violators -scenes {func_ss shift_ss func_ff shift_ff} -no_line_splits > $file
  set pins [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin value]} {
      if {![dict exists $pins $pin] || $value > [dict get $pins $pin]} {
        dict set pins $pin $value
      }
    }
  }
  close $channel
  return $pins
}

# a pin that is over already may not get worse
set start_limits [dict create max_slew [limit_violations max_slew] max_capacitance [limit_violations max_capacitance]]
dict for {kind pins} $start_limits {
  dict for {pin value} $pins {
    utl::warn ECO 5 "$pin is over the $kind target on the closed layout ($value); swaps may not raise it"
  }
}

# cells of this pass on the failing paths and nets, by their names in the database, where brackets are escaped
proc db_name {cell} {
  if {$cell eq ""} {
    return ""
  }
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst getName]
}

proc blame_path {end swapped_name blamed_name} {
  upvar $swapped_name swapped $blamed_name blamed
  foreach point [get_property $end points] {
    set inst_name [db_name [get_cells -of_objects [get_property $point pin]]]
    if {[dict exists $swapped $inst_name]} {
      dict set blamed $inst_name 1
    }
  }
}

proc late_floor {floor start name} {
  if {[dict exists $start $name]} {
    return [expr {min($floor, [dict get $start $name] - 0.01)}]
  }
  return $floor
}

proc failing_cells {swapped} {
  global slow_scenes fast_scenes setup_band setup_band_inputs start_late start_late_inputs input_ports
  set blamed [dict create]
  foreach scene $slow_scenes {
    foreach end [find_timing_paths -scenes $scene -path_delay max -group_path_count 20000 -endpoint_path_count 4 -slack_max $setup_band] {
      if {[get_property $end slack] < [late_floor $setup_band $start_late [get_full_name [get_property $end endpoint]]]} {
        blame_path $end swapped blamed
      }
    }
    foreach end [find_timing_paths -from $input_ports -scenes $scene -path_delay max -group_path_count 20000 -endpoint_path_count 4 -slack_max $setup_band_inputs] {
      if {[get_property $end slack] < [late_floor $setup_band_inputs $start_late_inputs [get_full_name [get_property $end endpoint]]]} {
        blame_path $end swapped blamed
      }
    }
  }
  foreach scene $fast_scenes {
    foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
      blame_path $end swapped blamed
    }
  }
  global start_limits
  foreach kind {max_slew max_capacitance} {
    dict for {pin_name value} [limit_violations $kind] {
      if {[dict exists $start_limits $kind $pin_name] && $value <= [dict get $start_limits $kind $pin_name] + 0.01} {
        continue
      }
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst_name [db_name [get_cells -of_objects $driver]]
        if {[dict exists $swapped $inst_name]} {
          dict set blamed $inst_name 1
        } else {
          utl::warn ECO 6 "$pin_name breaks the $kind limit with its driver $inst_name unswapped in this pass"
        }
      }
    }
  }
  return [dict keys $blamed]
}

# passes from wide to narrow slack: each moves a cell one flavour up (SLVT to LVT, LVT to RVT) where its worst setup
# slack lies that far over the band, then takes back the swaps on paths that fell under the band or on nets that
# broke a limit, until none is left
set swaps [dict create]
set first_master [dict create]
foreach threshold $::env(ECO_THRESHOLDS) {
  # slack is read for every cell first, since each swap starts a timing update
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate inst pins
    set name [[$inst getMaster] getName]
    set vt [vt_of $name]
    if {$vt eq "R"} {
      continue
    }
    set slack 1.0
    foreach pin $pins {
      set pin_slack [$pin slack max]
      if {$pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack < 1e-6 && $slack * 1e12 < $setup_band + $threshold} {
      continue
    }
    set target [flavour $name [dict get {SL L L R} $vt]]
    if {[swap_master $name $target]} {
      lappend chosen [list $inst $name $target]
    }
  }
  set swapped [dict create]
  foreach choice $chosen {
    lassign $choice inst name target
    dict set swapped [$inst getName] [list $inst $name]
    if {![dict exists $first_master [$inst getName]]} {
      dict set first_master [$inst getName] $name
    }
    replace_cell [$inst getName] $target
  }
  set undone 0
  for {set round 1} {$round <= 40} {incr round} {
    set blamed [failing_cells $swapped]
    if {[llength $blamed] == 0} {
      break
    }
    utl::info ECO 15 "pass at $threshold ps, round $round: [llength $blamed] swaps taken back"
    foreach inst_name $blamed {
      lassign [dict get $swapped $inst_name] inst name
      replace_cell $inst_name $name
      dict unset swapped $inst_name
      incr undone
    }
  }
  if {[llength $blamed]} {
    utl::error ECO 7 "pass at $threshold ps: paths still under the band after 40 rounds of taking swaps back"
  }
  dict for {inst_name entry} $swapped {
    dict set swaps $inst_name [[[lindex $entry 0] getMaster] getName]
  }
  utl::info ECO 8 "pass at $threshold ps over the band: [dict size $swapped] swaps kept, $undone taken back"
}

utl::info ECO 9 "[dict size $swaps] cells changed flavour"
report_figures swapped

# hold: the launching register one flavour up where setup allows, else delay cells in front of the pin
proc hold_target {pin_name} {
  global hold_target_registers hold_target_macros
  if {[get_property [get_cells -of_objects [get_pins $pin_name]] is_macro]} {
    return $hold_target_macros
  }
  return $hold_target_registers
}

proc short_ends {} {
  global fast_scenes hold_target_registers hold_target_macros
  set limit [expr {max($hold_target_registers, $hold_target_macros)}]
  set result [dict create]
  foreach scene $fast_scenes {
    foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {$slack < [hold_target $name] && (![dict exists $result $name] || $slack < [lindex [dict get $result $name] 0])} {
        dict set result $name [list $slack [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  return $result
}

set short [short_ends]
utl::info ECO 10 "[dict size $short] endpoints under their hold target at the fast corner"
set register_swaps 0
dict for {pin_name entry} $short {
  lassign $entry slack start_name
  if {![regexp {^(.*)/[^/]+$} $start_name -> inst_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [dict exists $kept [$inst getName]]} {
    continue
  }
  set inst_name [$inst getName]
  set name [[$inst getMaster] getName]
  while {[vt_of $name] in {SL L}} {
    set target [flavour $name [dict get {SL L L R} [vt_of $name]]]
    if {![swap_master $name $target]} {
      break
    }
    replace_cell $inst_name $target
    if {[llength [failing_cells [dict create $inst_name [list $inst $name]]]]} {
      replace_cell $inst_name $name
      break
    }
    if {![dict exists $first_master $inst_name]} {
      dict set first_master $inst_name $name
    }
    dict set swaps $inst_name $target
    set name $target
    incr register_swaps
  }
}
set short [short_ends]
utl::info ECO 11 "$register_swaps launching registers swapped for hold, [dict size $short] endpoints still under their target"

# delay cells, each just in front of its pin; fill near the pin makes room for them and is laid again after
set delay_cell $::env(ECO_DELAY_CELL)
set dbu [$block getDbUnitsPerMicron]
set added {}
set touched {}
global_route -start_incremental
dict for {pin_name entry} $short {
  set target [hold_target $pin_name]
  for {set count 0} {$count < $::env(ECO_MOST_DELAY_CELLS)} {incr count} {
    set pin [get_pins $pin_name]
    set slack [expr {1e12 * [$pin slack min]}]
    if {$slack >= $target} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [llength $added]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_net_$index \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    lappend added [list [get_full_name $buffer] $x $y]
    lappend touched [[$iterm getNet] getName]
  }
  if {$slack < $target} {
    utl::warn ECO 12 [format "%s stays at %.2f ps of hold after %d delay cells" $pin_name $slack $count]
  }
}
utl::info ECO 13 "[llength $added] delay cells added"

set new_names [lmap entry $added {lindex $entry 0}]
if {[llength $new_names]} {
  place_and_route $new_names $touched $out/removed_fill_hold.txt
} else {
  global_route -end_incremental
}

set channel [open $out/added.tsv w]
puts $channel "instance\tmaster\tx_um\ty_um"
foreach entry $added {
  set inst [$block findInst [lindex $entry 0]]
  lassign [$inst getLocation] x y
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[expr {double($x) / $dbu}]\t[expr {double($y) / $dbu}]"
}
close $channel

set channel [open $out/swaps.tsv w]
puts $channel "instance\tfrom\tto"
dict for {inst_name master} $swaps {
  if {[dict get $first_master $inst_name] ne $master} {
    puts $channel "$inst_name\t[dict get $first_master $inst_name]\t$master"
  }
}
close $channel
write_db $::env(ECO_ODB)
if {[info exists ::env(ECO_DEF)]} {
  write_def $::env(ECO_DEF)
}
