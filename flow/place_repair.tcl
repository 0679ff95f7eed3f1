# Setup is repaired on the placement already, with ideal clocks, so that the tree starts from a placement whose
# slack reads close to the final one.  Hold waits for the tree.
# repair settings of the layout tool, kept with the tool's other settings
if { [info exists ::env(REPAIR_SETTINGS)] } {
  source $::env(REPAIR_SETTINGS)
}
estimate_parasitics -placement
repair_timing_helper -setup
