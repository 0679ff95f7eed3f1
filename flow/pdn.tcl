# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 carries the block's supply pins, where the top's M8 and M9 grid lands.  M5 and M6 also run over the SRAMs,
# whose supply pins are M4 stripes across the whole macro.  Most of the drop lies in the rails between M5 straps,
# so M5 runs at half the platform's pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the stock pitch stand 34 nm apart, under the 45 nm that the rule deck asks for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# the halo matches the rows' keep-out in the tap script, so the rails stop where the rows do
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 0.54} -default
add_pdn_connect -grid sram -layers {M4 M5}
