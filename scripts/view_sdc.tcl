read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}

# constraints of one mode as after the clock tree, written out with the port budgets tied to their reference pins
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
write_sdc -no_timestamp $::env(VIEW_OUT)
