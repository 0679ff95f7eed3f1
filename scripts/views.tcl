read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
set design [[ord::get_db_block] getName]
set corner $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)

# constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# parasitics of the routed layout, extracted once since the kit has one set of RC rules
if {$corner eq "ss"} {
  source $::env(VIEW_RC)
  extract_parasitics -ext_model_file $::env(VIEW_RCX)
  write_spef $directory/$design.spef
}
read_spef $directory/$design.spef

write_timing_model -library_name ${design}_$corner $directory/${design}_$corner.lib

# the abstract, netlist and constraints do not depend on the corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  write_verilog $directory/$design.v
}
