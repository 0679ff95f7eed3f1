# layout constraints: the functional mode with scan_en left free
# The layout is built for both modes at once.  With scan_en free the flow buffers the port, gives the enable a
# tree for slew, and repairs hold on the shift paths; the sign-off modes hold it by case analysis again.
source $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]

# scan_en is constant in the functional mode and changes only in the shift mode, whose 5 ns period the sign-off
# times these paths at; at the functional period the enable tree to every scan flop across the die cannot be
# met, and repairing for it filled the run with buffers
set_false_path -setup -from [get_ports scan_en]
