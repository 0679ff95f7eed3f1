set_thread_count $::env(SYNTH_THREADS)

# slow corner, base Vt first so that it sets the units, macros last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# register names and values stay as written, for the sign-off checks that pair registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units keep their names so that cells can be counted per unit
set_keep_hierarchy -all -across

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
link_design

# an instantiated clock gate whose enable synthesis finds constant would be removed
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# enables of register banks of 16 bits and more become library clock gates, beside the RTL's own gates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

synthesize -stages $::env(SYNTH_STAGES)
report_results
report_check_types
report_cell_usage -flat > $::env(SYNTH_OUT).cells.txt
report_checks -path_count 20 > $::env(SYNTH_OUT).paths.txt
report_checks -path_count 2000 -format end > $::env(SYNTH_OUT).endpoints.txt
write_register_record -flat $::env(SYNTH_OUT).registers.tsv
write_netlist -flat -paths $::env(SYNTH_OUT)
write_hints $::env(SYNTH_HINTS)
