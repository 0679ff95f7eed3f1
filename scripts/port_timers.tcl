# One cell's delay calculation on the path from one input port, in the timer of this session, so that the layout
# tool's timer (which writes the Liberty views) and the open timer (which the sign-off's timing runs) can be read
# side by side where the port-arc comparison finds them apart.
#
# Prints the worst setup path from the port with its input pins, each named input pin's arcs to the cell's output
# as the delay calculation takes them, and the pins on each of those inputs' nets.  Loads no output, as the
# port-arc session does.
#
# Environment: TIMER_ODB (the hand-off database), or TIMER_DEF (the open timer, which reads no database of the
# layout tool, with the platform's LEFs); TIMER_LIBS (one corner), TIMER_SDC (the view's constraints), TIMER_SPEF,
# TIMER_PORT (an input port), TIMER_CELL (an instance on that port's worst path), TIMER_PINS (its input pins to
# report); TIMER_PATHS (optional: a file for the worst setup path of each of the TIMER_PATH_COUNT worst endpoints,
# with their input pins).

foreach name {TIMER_LIBS TIMER_SDC TIMER_SPEF TIMER_PORT TIMER_CELL TIMER_PINS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "port_timers: $name is not set"
  }
}

if {[info exists ::env(TIMER_ODB)]} {
  read_db $::env(TIMER_ODB)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32} {
    read_lef $platform/lef/$sram.lef
  }
}
foreach library $::env(TIMER_LIBS) {
  read_liberty $library
}
if {![info exists ::env(TIMER_ODB)]} {
  read_def $::env(TIMER_DEF)
}
set ::clock_tree_built 1
read_sdc $::env(TIMER_SDC)
read_spef $::env(TIMER_SPEF)
foreach port [all_outputs] {
  set_load 0 $port
}

set cell [get_cells $::env(TIMER_CELL)]
if {$cell eq ""} {
  error "port_timers: no instance $::env(TIMER_CELL)"
}
puts "port_timers: $::env(TIMER_CELL) is [get_property $cell ref_name]"
report_checks -from [get_ports $::env(TIMER_PORT)] -path_delay max -digits 3 -fields {slew cap input_pin}

set output ""
foreach pin [get_pins -of_objects $cell] {
  if {[get_property $pin direction] eq "output"} {
    set output $pin
  }
}
foreach name $::env(TIMER_PINS) {
  set pin [get_pins $::env(TIMER_CELL)/$name]
  if {$pin eq ""} {
    error "port_timers: no pin $name on $::env(TIMER_CELL)"
  }
  puts "port_timers: arcs from $name"
  report_dcalc -from $pin -to $output -max -digits 3
  set net [get_nets -of_objects $pin]
  set pins [lmap load [get_pins -of_objects $net] {get_full_name $load}]
  puts "port_timers: net [get_full_name $net] joins [join [lsort $pins] { }]"
}

if {[info exists ::env(TIMER_PATHS)] && $::env(TIMER_PATHS) ne ""} {
  set count 200
  if {[info exists ::env(TIMER_PATH_COUNT)]} {
    set count $::env(TIMER_PATH_COUNT)
  }
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -fields {input_pin} -digits 3 \
    > $::env(TIMER_PATHS)
  puts "port_timers: the worst setup paths of $count endpoints a group in $::env(TIMER_PATHS)"
}
