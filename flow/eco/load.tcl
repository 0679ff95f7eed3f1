# libraries, layout and both modes at the slow, typical and fast corners
set slow_libs [concat $::env(ECO_SLOW_LIBS) $::env(ECO_MACRO_LIBS)]
set typical_libs [concat $::env(ECO_TYPICAL_LIBS) $::env(ECO_MACRO_LIBS)]
set fast_libs [concat $::env(ECO_FAST_LIBS) $::env(ECO_MACRO_LIBS)]
foreach library [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS) $::env(ECO_TYPICAL_LIBS) $::env(ECO_MACRO_LIBS)] {
  read_liberty $library
}
if {[info exists ::env(ECO_START_DEF)]} {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_START_DEF)
  # a DEF carries no global connection rules: those of the power grid again, for cells that later stages add
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
} else {
  read_db $::env(ECO_START_ODB)
}
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# routing layers of the flow
# A session keeps them only in memory, and without them the router of an edit took M8 and M9, which belong to
# the top's grid.
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $out

set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO_FUNC_SDC)
set_mode shift
read_sdc $::env(ECO_SHIFT_SDC)

# the repair's slew target, so that a swap never takes a net past what the layout was repaired to
set slew_target $::env(ECO_SLEW_TARGET)
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $slew_target [current_design]
}

proc load_parasitics {spef} {
  global slow_libs typical_libs fast_libs
  read_spef -name final $spef
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs -spef final
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs -spef final
  }
  define_scene func_tt -mode func -liberty $typical_libs -spef final
}

