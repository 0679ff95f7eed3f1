# The block's own timing at its ports, in a session with one corner's libraries, for the comparison with the
# Liberty view of that corner (scripts/port_arcs.py).
#
# The timing model gives each input a setup and a hold constraint against the clock of the registers that it
# reaches, and each output the latest and the earliest delay from the clock that launches it, at a zero transition
# on the ports.  This session measures the same on the routed netlist and the hand-off parasitics, with the view's
# constraints less their port budgets and with no clock uncertainty.  For each clock in turn every port gets a
# zero input or output delay against that clock alone, so that the setup interval is the period and the hold
# interval zero, and per data edge at the port
#   setup      = period - worst setup slack of the paths from the input to the clock's registers
#                (arrival - clock latency + setup time)
#   hold       = - worst hold slack of the same paths  (clock latency - arrival + hold time)
#   delay      = period - worst setup slack of the paths from the clock to the output  (latest arrival)
#   delay_min  = worst hold slack of those paths  (earliest arrival)
# The inputs are timed with the constraints' derates, as the model's constraints are; the outputs without them,
# since the model's delays are cell delays that the top derates.  The outputs carry no external load, which is
# the first point of the model's load axis (that point is the port net's own capacitance).
#
# Environment: PORT_ARC_ODB (the hand-off database) or PORT_ARC_LEFS and PORT_ARC_DEF (the open timer, which reads
# no database of the layout tool), PORT_ARC_LIBS, PORT_ARC_SDC (the constraints that the view was written from),
# PORT_ARC_SPEF, PORT_ARC_OUT (tab-separated figures).

if {[info exists ::env(PORT_ARC_ODB)]} {
  read_db $::env(PORT_ARC_ODB)
} else {
  foreach lef $::env(PORT_ARC_LEFS) {
    read_lef $lef
  }
}
foreach library $::env(PORT_ARC_LIBS) {
  read_liberty $library
}
if {![info exists ::env(PORT_ARC_ODB)]} {
  read_def $::env(PORT_ARC_DEF)
}

# the view's constraints without their port budgets
set sdc_file [open $::env(PORT_ARC_SDC)]
set kept {}
foreach line [split [read $sdc_file] "\n"] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in {set_input_delay set_output_delay source} || [string match "*at_mean_arrival*" $line]} {
    continue
  }
  lappend kept $line
}
close $sdc_file
set own_sdc $::env(PORT_ARC_OUT).sdc
set channel [open $own_sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $own_sdc
read_spef $::env(PORT_ARC_SPEF)
set_clock_uncertainty 0 [all_clocks]

set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {![llength $clocks]} {
  error "port_arcs: the constraints define no clock"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

foreach port $outputs {
  set_load 0 $port
}

# the worst slack of the paths that the arguments select, or nothing without a path
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  return [get_property [lindex $ends 0] slack]
}

set rows {}
# inputs, with the derates
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  unset_input_delay $inputs
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [worst -${edge}_from $port -to [get_clocks $clock] -path_delay max]
      set hold [worst -${edge}_from $port -to [get_clocks $clock] -path_delay min]
      if {$setup ne ""} {
        lappend rows [format "%s\t%s\tsetup\t%s\t%.4f" $name $clock $edge [expr {$period - $setup}]]
      }
      if {$hold ne ""} {
        lappend rows [format "%s\t%s\thold\t%s\t%.4f" $name $clock $edge [expr {-$hold}]]
      }
    }
  }
}
unset_input_delay $inputs

# outputs, without them
unset_timing_derate
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  unset_output_delay $outputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late [worst -from [get_clocks $clock] -${edge}_to $port -path_delay max]
      set early [worst -from [get_clocks $clock] -${edge}_to $port -path_delay min]
      if {$late ne ""} {
        lappend rows [format "%s\t%s\tdelay\t%s\t%.4f" $name $clock $edge [expr {$period - $late}]]
      }
      if {$early ne ""} {
        lappend rows [format "%s\t%s\tdelay_min\t%s\t%.4f" $name $clock $edge $early]
      }
    }
  }
}

set channel [open $::env(PORT_ARC_OUT) w]
puts $channel "port\tclock\tfigure\tedge\tps"
puts $channel [join $rows "\n"]
close $channel
puts "port_arcs: [llength $rows] figures of [llength $inputs] inputs and [llength $outputs] outputs against\
  [llength $clocks] clocks"
