# A probe of the port-arc comparison: the fast view written in a session with the slow and the fast corner loaded,
# the way that the views are not written.  'make port_arcs_two_corners' compares it with the block's own
# fast-corner timing and prints the outcome; the layout tool refuses to write a model in such a session unless the
# corner is named, so the corner is named here.
#
# Environment: BAD_ODB, BAD_SLOW_LIBS, BAD_FAST_LIBS (each with the macros), BAD_SDC, BAD_SPEF, BAD_OUT.

define_corners ss ff
foreach library $::env(BAD_SLOW_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(BAD_FAST_LIBS) {
  read_liberty -corner ff $library
}
read_db $::env(BAD_ODB)
set ::clock_tree_built 1
read_sdc $::env(BAD_SDC)
read_spef -corner ss $::env(BAD_SPEF)
read_spef -corner ff $::env(BAD_SPEF)
write_timing_model -corner ff -library_name pucch_rx_ff $::env(BAD_OUT)
