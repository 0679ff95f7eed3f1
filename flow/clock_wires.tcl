# Clock wires are estimated at the mix of layers that the routed tree used (run route-gap-1): the leaf nets run
# mostly on M2 to M4 and the trunks on M6 and M7, 27 ohm/um and 0.17 fF/um over all.  The platform's default is
# 51 ohm/um, and M5 alone has 19.
set_wire_rc -clock -resistance 2.73e-2 -capacitance 1.70e-1
