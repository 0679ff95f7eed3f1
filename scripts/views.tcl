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

# the abstract, netlist and constraints do not depend on the corner or the mode
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  write_verilog $directory/$design.v
}
