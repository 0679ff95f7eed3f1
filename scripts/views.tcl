read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
set design [[ord::get_db_block] getName]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set directory $::env(VIEW_DIR)
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

# constraints as after the clock tree, without the board's driving cell
# write_timing_model can count the clock port's driver into every arc, which would hide hold misses at the top, so
# the model is written from a copy of the constraints without set_driving_cell
set sdc_file [open $::env(VIEW_SDC)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set view_sdc $directory/view_$view.sdc
set view_file [open $view_sdc w]
foreach line $sdc_lines {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $view_file $line
  }
}
close $view_file
set ::clock_tree_built 1
read_sdc $view_sdc

# parasitics of the routed layout, extracted once since the kit has one set of RC rules
if {$view eq "ss"} {
  source $::env(VIEW_RC)
  extract_parasitics -ext_model_file $::env(VIEW_RCX)
  write_spef $directory/$design.spef
}
read_spef $directory/$design.spef

write_timing_model -library_name ${design}_$view $directory/${design}_$view.lib

# clock insertion at the sinks, in this session's constraints and parasitics, which the views assume; late arrivals
# give the largest insertion and early ones the smallest
if {$mode eq "func"} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
      continue
    }
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    set group [get_full_name $clock][expr {[string match fakeram7_* $master] ? " SRAM clock pins" : " registers"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $early $late]
    }
    lassign [dict get $groups $group] count lowest highest
    dict set groups $group [list [incr count] [expr {min($lowest, $early)}] [expr {max($highest, $late)}]]
  }
  set channel [open $directory/clock_insertion_$corner.txt w]
  puts $channel "corner\tsinks\tcount\tearliest_ps\tlatest_ps"
  dict for {group figures} $groups {
    lassign $figures count lowest highest
    puts $channel [format "%s\t%s\t%d\t%.1f\t%.1f" $corner $group $count $lowest $highest]
  }
  close $channel
}

# the abstract and the netlists do not depend on the corner or the mode: the netlist for timing, and the one with
# supply pins for the top's LVS
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  write_verilog $directory/$design.v
  write_verilog -include_pwr_gnd $directory/${design}_pg.v
}
