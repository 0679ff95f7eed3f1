# The platform holds back a quarter of every layer for pin access.  From M4 up no layer reaches a cell pin, and
# global routing overflowed on M4, M6 and M7 with M5 at 11 % of its tracks, so they keep a tenth only.
set_global_routing_layer_adjustment M4-M7 0.10

# repair settings of the layout tool, kept with the tool's other settings
if { [info exists ::env(REPAIR_SETTINGS)] } {
  source $::env(REPAIR_SETTINGS)
}
