# figures of a final layout for the recovery's record: slack per mode and corner, leakage, setup slack per unit
# and the path classes that hold cells at SLVT

set slow_libs [concat $::env(REPORT_SLOW_LIBS) $::env(REPORT_MACRO_LIBS)]
set typical_libs [concat $::env(REPORT_TYPICAL_LIBS) $::env(REPORT_MACRO_LIBS)]
set fast_libs [concat $::env(REPORT_FAST_LIBS) $::env(REPORT_MACRO_LIBS)]
foreach library [concat $::env(REPORT_SLOW_LIBS) $::env(REPORT_FAST_LIBS) $::env(REPORT_TYPICAL_LIBS) $::env(REPORT_MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(REPORT_FUNC_SDC)
set_mode shift
read_sdc $::env(REPORT_SHIFT_SDC)
# parasitics extracted here, as the recovery extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REPORT_RCX)
set spef [file rootname $::env(REPORT_OUT)].spef
write_spef $spef
read_spef -name final $spef
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs -spef final
  define_scene ${mode}_tt -mode $mode -liberty $typical_libs -spef final
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs -spef final
}
set report [open $::env(REPORT_OUT) w]

# worst slack per mode and corner, in ps
puts $report "## slack"
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    foreach delay {max min} {
      set ends [find_timing_paths -scenes ${mode}_$corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      puts $report [format "%s\t%s\t%s\t%.2f" $mode $corner [dict get {max setup min hold} $delay] [get_property [lindex $ends 0] slack]]
    }
  }
}

# leakage in mW of one instance at the typical and the slow corner, by cell group
puts $report "## leakage"
foreach corner {tt ss} {
  set file [file rootname $::env(REPORT_OUT)]_power_$corner.rpt
  report_power -scene func_$corner -digits 6 > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set total 0.0
  foreach group {Sequential Combinational Clock Macro} {
    set line [lsearch -inline -regexp $lines "^$group\\s"]
    if {$line eq ""} {
      error "no $group row in $file"
    }
    set leakage [expr {1e3 * [lindex $line 3]}]
    set total [expr {$total + $leakage}]
    puts $report [format "%s\t%s\t%.4f" $corner $group $leakage]
  }
  puts $report [format "%s\ttotal\t%.4f" $corner $total]
  puts $report [format "%s\tfour instances\t%.4f" $corner [expr {4 * $total}]]
}

# setup slack at the slow corner per unit, endpoints in bins of ps
set bins {0 10 20 50 100 200}
puts $report "## setup slack per unit, func at ss: endpoints under 0, 10, 20, 50, 100, 200 ps and over"
set histogram [dict create]
foreach end [find_timing_paths -scenes func_ss -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
  set name [get_full_name [get_property $end endpoint]]
  set unit [expr {[regexp {^(u_[a-z0-9_]+)\.} $name -> match] ? $match : "ports"}]
  set slack [get_property $end slack]
  set bin 0
  foreach limit $bins {
    if {$slack < $limit} {
      break
    }
    incr bin
  }
  if {![dict exists $histogram $unit]} {
    dict set histogram $unit [lrepeat [expr {[llength $bins] + 1}] 0]
  }
  dict set histogram $unit [lreplace [dict get $histogram $unit] $bin $bin [expr {[lindex [dict get $histogram $unit] $bin] + 1}]]
}
foreach unit [lsort [dict keys $histogram]] {
  puts $report "$unit\t[join [dict get $histogram $unit] \t]"
}

# SLVT cells on the paths to endpoints within 50 ps of setup, by the register family at the end
puts $report "## SLVT cells on paths within 50 ps of setup at ss, by endpoint register family"
set classes [dict create]
set counted [dict create]
foreach end [find_timing_paths -scenes func_ss -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set family [regsub -all {\[[0-9]+\]} [get_full_name [get_property $end endpoint]] {}]
  regsub {\$_[A-Z0-9_]+/[A-Z0-9]+$} $family {} family
  regsub {/[a-z_]+$} $family {} family
  foreach point [get_property $end points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set name [get_full_name $cell]
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]] && ![dict exists $counted $name]} {
      dict set counted $name 1
      dict incr classes $family
    }
  }
}
foreach entry [lsort -integer -decreasing -index 1 [lmap {family count} $classes {list $family $count}]] {
  puts $report "[lindex $entry 1]\t[lindex $entry 0]"
}
close $report

# slack per endpoint, for the comparison with the sign-off's that sets the recovery's bands
if {[info exists ::env(REPORT_ENDPOINTS)]} {
  foreach {scene delay limit} {func_ss max 80 func_ff min 30 shift_ff min 30} {
    set channel [open $::env(REPORT_ENDPOINTS)_${scene}_$delay.tsv w]
    foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
      puts $channel "[get_full_name [get_property $end endpoint]]\t[get_property $end slack]"
    }
    close $channel
  }
}
