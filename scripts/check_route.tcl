package require json

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh check_route.tcl LOG_DIR REPORT_DIR PENDING_FILE"
  exit 2
}
lassign $argv log_dir report_dir pending_file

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

set route [metrics $log_dir/5_2_route.json]
set errors [metric $route __route__drc_errors]
judge route_drc [expr {$errors == 0}] "$errors violations after detailed routing ($report_dir/5_route_drc.rpt)"

set final [metrics $log_dir/6_report.json]
set setup [metric $final finish__timing__setup__ws]
set hold [metric $final finish__timing__hold__ws]
judge route_setup_slack [expr {$setup >= 0}] "worst setup slack $setup ps"
judge route_hold_slack [expr {$hold >= 0}] "worst hold slack $hold ps"

if {$failures} {
  puts "route check: $failures items missed"
  exit 1
}
puts "route check: every item met or pending"
