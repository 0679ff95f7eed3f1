foreach name {FLOW_HOME TIMER_GAP_DEF TIMER_GAP_LIBS TIMER_GAP_SDC TIMER_GAP_SPEF TIMER_GAP_ENDS TIMER_GAP_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "timer_gap: $name is not set"
  }
}
foreach name {TIMER_GAP_DEF TIMER_GAP_SDC TIMER_GAP_SPEF} {
  if {![file readable $::env($name)]} {
    error "timer_gap: cannot read $::env($name) ($name)"
  }
}

# layout and libraries
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
foreach library $::env(TIMER_GAP_LIBS) {
  read_liberty $library
}
read_def $::env(TIMER_GAP_DEF)

# the port budgets take the register nearest the mean clock arrival as the constraints are read, so that register
# moves with the order of reading; TIMER_GAP_SPEF_FIRST=1 reads the parasitics first, as the sign-off does
set spef_first [expr {[info exists ::env(TIMER_GAP_SPEF_FIRST)] && $::env(TIMER_GAP_SPEF_FIRST) eq "1"}]
if {$spef_first} {
  read_spef $::env(TIMER_GAP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TIMER_GAP_SDC)
if {!$spef_first} {
  read_spef $::env(TIMER_GAP_SPEF)
}
puts "timer_gap: sdc $::env(TIMER_GAP_SDC)"
puts "timer_gap: spef $::env(TIMER_GAP_SPEF)[expr {$spef_first ? {, read before the constraints} : {}}]"

# worst endpoints and the named paths
report_worst_slack -max -digits 3
set count 200
if {[info exists ::env(TIMER_GAP_COUNT)]} {
  set count $::env(TIMER_GAP_COUNT)
}
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end -digits 3 \
  > $::env(TIMER_GAP_OUT)
puts "timer_gap: $count worst endpoints a clock in $::env(TIMER_GAP_OUT)"

foreach name $::env(TIMER_GAP_ENDS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "timer_gap: no pin $name"
  }
  puts "timer_gap: path to $name"
  report_checks -to $pin -path_delay max -format full_clock_expanded -fields {slew cap input_pin} -digits 3
}
