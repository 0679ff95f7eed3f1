# Setup is repaired on the placement already, with ideal clocks, so that the tree starts from a placement whose
# slack reads close to the final one.  Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
