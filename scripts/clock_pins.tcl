foreach name {FLOW_HOME PINS_DEF PINS_LIBS PINS_SDC PINS_SPEF PINS_CORNER PINS_MODE PINS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_pins: $name is not set"
  }
}
foreach name {PINS_DEF PINS_SDC PINS_SPEF} {
  if {![file readable $::env($name)]} {
    error "clock_pins: cannot read $::env($name) ($name)"
  }
}

# layout, one corner's libraries and its parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
foreach library $::env(PINS_LIBS) {
  read_liberty $library
}
read_def $::env(PINS_DEF)
read_spef $::env(PINS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PINS_SDC)

# Worst slack of the paths launched at the registers and SRAMs of one clock and captured at those of the other.
# Ports are left out at both ends, since their budgets already follow the tree; a port's name has no '/'.
set out [open $::env(PINS_OUT) w]
puts $out "corner\tmode\tfrom\tto\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach {from to} {aclk clk_core clk_core aclk} {
  foreach {check delay} {setup max hold min} {
    set found 0
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {[string first / $start] < 0 || [string first / $end] < 0} {
        continue
      }
      set slack [get_property $path slack]
      puts $out [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $::env(PINS_CORNER) $::env(PINS_MODE) $from $to \
        $check $slack $start $end]
      puts [format "clock_pins: %s %s %s to %s %s %.1f ps" $::env(PINS_CORNER) $::env(PINS_MODE) $from $to $check \
        $slack]
      set found 1
      break
    }
    if {!$found} {
      error "clock_pins: no $check path between registers from $from to $to"
    }
  }
}
close $out
