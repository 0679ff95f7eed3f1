package require json

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh check_route.tcl ROUTE_LOG_DIR FINAL_LOG_DIR REPORT_DIR PENDING_FILE"
  exit 2
}
lassign $argv log_dir final_log_dir report_dir pending_file

# rows of the pending list that name one of these checks by a key without a colon
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file r]
  foreach line [split [read $channel] \n] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $channel
}

set failures 0
proc judge {key met detail} {
  global failures pending
  if {$met} {
    puts "PASS $key: $detail"
  } elseif {$key in $pending} {
    puts "OPEN $key: $detail (pending)"
  } else {
    puts "FAIL $key: $detail"
    incr failures
  }
}

proc metrics {file} {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
  set channel [open $file r]
  set data [::json::json2dict [read $channel]]
  close $channel
  return $data
}

# a metric by the end of its name, so that stage prefixes of the flow may differ
proc metric {data suffix} {
  dict for {name value} $data {
    if {[string match *$suffix $name]} {
      return $value
    }
  }
  puts "FAIL no metric *$suffix"
  exit 1
}

set global [metrics $log_dir/5_1_grt.json]
set route [metrics $log_dir/5_2_route.json]
set errors [metric $route __route__drc_errors]
judge route_drc [expr {$errors == 0}] "$errors violations after detailed routing ($report_dir/5_route_drc.rpt)"

# ASAP7's technology LEF states no antenna rule, so both counts are 0 by construction there
set global_antennas [metric $global __antenna__violating__nets]
set antennas [metric $route __antenna__violating__nets]
set diodes [metric $route __antenna_diodes_count]
judge route_antenna [expr {$antennas == 0}] \
  "$antennas nets over the antenna rules after detailed routing, $global_antennas after global routing, $diodes diodes ($report_dir/drt_antennas.log)"

set final [metrics $final_log_dir/6_report.json]
set setup [metric $final finish__timing__setup__ws]
set hold [metric $final finish__timing__hold__ws]
judge route_setup_slack [expr {$setup >= 0}] "worst setup slack $setup ps"
judge route_hold_slack [expr {$hold >= 0}] "worst hold slack $hold ps"
set unrouted [metric $final __route__net__unrouted]
judge route_unrouted [expr {$unrouted == 0}] "$unrouted signal nets of two or more pins without wires in the final database"

if {$failures} {
  puts "route check: $failures items missed"
  exit 1
}
puts "route check: every item met or pending"
