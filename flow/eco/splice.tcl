# an edited layout with its routed nets spliced in, read from DEF: every cell on its supplies, dont_touch on the
# unused spares, the parasitics and the timing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] place_route.tcl]

set channel [open $::env(ECO_NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error ECO 70 "$name has no wires after the splice"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error ECO 71 "[$net getName] is not routed"
  }
}
utl::info ECO 72 "[llength $nets] nets spliced"

set channel [open $::env(ECO_CELLS)]
set used [split [string trim [read $channel]] "\n"]
close $channel
set kept 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error ECO 47 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst getName] ni $used} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info ECO 74 "[llength $used] spares used, $kept kept dont_touch"

extract $::env(ECO_SPEF_OUT)
load_parasitics $::env(ECO_SPEF_OUT)

# worst setup and hold per scene, and the worst paths through the fix
set channel [open $out/figures.tsv w]
foreach scene {func_ss func_tt func_ff shift_ss shift_ff} {
  foreach delay {max min} {
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "inf"}]
    puts $channel "$scene\t$delay\t$slack"
    utl::info ECO 73 [format "%-9s %s slack %s ps" $scene $delay $slack]
  }
}
close $channel
set fix_nets [get_nets -quiet eco_fix_*]
foreach scene [expr {[llength $fix_nets] ? {func_ss shift_ss} : {}}] {
  report_checks -scenes $scene -path_delay max -through $fix_nets -group_path_count 10 -format end \
    > $out/fix_setup_$scene.rpt
  report_checks -scenes $scene -path_delay max -through $fix_nets -fields {slew cap fanout} \
    > $out/fix_setup_${scene}_worst.rpt
}
foreach scene [expr {[llength $fix_nets] ? {func_ff shift_ff} : {}}] {
  report_checks -scenes $scene -path_delay min -through $fix_nets -group_path_count 10 -format end \
    > $out/fix_hold_$scene.rpt
}
# setup slack at SS at every input of the used spares
set channel [open $out/fix_inputs.tsv w]
puts $channel "instance\tpin\tnet\tfunc_ss_ps\tshift_ss_ps"
foreach name $used {
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction == input"] {
    set slacks {}
    foreach scene {func_ss shift_ss} {
      set ends [find_timing_paths -through $pin -scenes $scene -path_delay max -group_path_count 1]
      lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "inf"}]
    }
    puts $channel "$name\t[get_property $pin lib_pin_name]\t[get_full_name [get_nets -of_objects $pin]]\t[join $slacks \t]"
  }
}
close $channel
write_db $::env(ECO_ODB)
