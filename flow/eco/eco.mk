# leakage recovery on the closed, routed layout

# Bands in ps, from the endpoint slack of the recovery's timer against the sign-off's (make eco_band).  On the
# closed layout the recovery read setup at SS up to 8 ps better than the sign-off at internal endpoints and 25 ps
# better at registers behind input ports.  On the first recovered layout the gap grew on the slowed paths, to 17 ps at
# clock gate enables, 22 ps at a scan input and 32 ps behind input ports, so the setup bands are 24 and 34 ps.  Hold at
# FF read up to 5.7 ps better at registers and 8.2 ps better at SRAM pins on both layouts, and a hold target adds the
# 6 ps that flat timing at the top takes from hold inside the block.
export ECO_SETUP_BAND            = 24
export ECO_SETUP_BAND_INPUTS     = 34
export ECO_HOLD_TARGET_REGISTERS = 12
export ECO_HOLD_TARGET_MACROS    = 14.5

# the repair's slew target: 20 % under the 320 ps limit
export ECO_SLEW_TARGET = 256

# passes, in ps of setup slack over the band that a cell must have to go one flavour up
export ECO_THRESHOLDS = 200 120 80 50 30 20 12 6 3 0

# loads per buffer on the fix's select nets
export ECO_FIX_FANOUT = 16

# delay cells for hold, and the fill that is cleared around each new cell and laid again; the rows need fill of
# every flavour, each next to cells of its own implant
export ECO_DELAY_CELL       = HB1xp67_ASAP7_75t_R
export ECO_MOST_DELAY_CELLS = 4
export ECO_FILL_WINDOW      = 3
export ECO_FILL_CELLS       = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
  $(cell)_ASAP7_75t_$(vt)))
