# clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name aclk -period 5000 [get_ports aclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# this file is read again once the clock tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# board drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram Liberty is typical only, so the macros carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl

# streams, reset and scan on clk_core
set core_inputs [get_ports -filter "direction == input" {s_desc_* s_re_* m_sym_* m_rpt_* rst_core_n scan_en scan_in*}]
set core_outputs [get_ports -filter "direction == output" {s_desc_* s_re_* m_sym_* m_rpt_* scan_out*}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 1000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# configuration and its reset on aclk
set axil_inputs [get_ports -filter "direction == input" {s_axil_* aresetn}]
set axil_outputs [get_ports -filter "direction == output" {s_axil_*}]
set axil_outside [at_mean_arrival aclk]
set_input_delay {*}$axil_outside -max 1000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 1000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
