# hold on the recovered layout as routed: delay cells where the fast corner is still under the recovery's targets

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] place_route.tcl]

# The recovery judges hold before it routes its delay cells. A cell in front of one pin unloads the driver of the
# pin's net, so the net's other pins can come out faster than the recovery read them, so this stage reads the routed
# layout's own extraction and runs once more for each round of cells.
extract $out/routed.spef
load_parasitics $out/routed.spef
set round $::env(ECO_HOLD_ROUND)
set target_registers $::env(ECO_HOLD_TARGET_REGISTERS)
set target_macros $::env(ECO_HOLD_TARGET_MACROS)

proc target {pin_name} {
  global target_registers target_macros
  if {[get_property [get_cells -of_objects [get_pins $pin_name]] is_macro]} {
    return $target_macros
  }
  return $target_registers
}

# worst hold slack per endpoint, over both modes at FF, where it is under the endpoint's target
set limit [expr {max($target_registers, $target_macros)}]
set short [dict create]
foreach scene {func_ff shift_ff} {
  foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $limit] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {$slack < [target $name] && (![dict exists $short $name] || $slack < [dict get $short $name])} {
      dict set short $name $slack
    }
  }
}
utl::info ECO 30 "round $round: [dict size $short] endpoints under their hold target at the fast corner as routed"

set added {}
set touched {}
if {[dict size $short]} {
  set delay_cell $::env(ECO_DELAY_CELL)
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  dict for {pin_name slack} $short {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set index [llength $added]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_r${round}_$index \
      -net_name eco_hold_net_r${round}_$index -location [list $x $y]]
    lappend added [get_full_name $buffer]
    lappend touched [[$iterm getNet] getName]
    utl::info ECO 31 [format "%s at %.2f ps: one delay cell" $pin_name $slack]
  }
  place_and_route $added $touched $out/removed_fill.txt
}
utl::info ECO 32 "round $round: [llength $added] delay cells added"
write_db $::env(ECO_ODB)
