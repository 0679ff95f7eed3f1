# usage: CLOCK_DEF=X.def CLOCK_CORNER=slow CLOCK_LIBS='...' [CLOCK_SPEF=X.spef] [CLOCK_SDC=X.sdc] openroad -no_init -exit scripts/clock_report.tcl
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "clock report: $failures items missed"
    exit 1
  }
  puts "clock report: every clock reaches its pins"
  exit 0
}

# inputs, one corner a session
foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_LIBS} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    fail "$name is not set"
  }
}
if { $failures } {
  finish
}
set corner $::env(CLOCK_CORNER)
if { $corner ni {slow fast} } {
  fail "corner '$corner' is none of slow and fast"
}
foreach file [concat $::env(CLOCK_DEF) $::env(CLOCK_LIBS)] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}
if { $failures } {
  finish
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)

# built tree, with the port budgets that follow it
set ::clock_tree_built 1
set sdc [file join $project constraints func.sdc]
if { [info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) != "" } {
  set sdc $::env(CLOCK_SDC)
}
read_sdc $sdc
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  source [file join $project flow clock_wires.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner, parasitics $parasitics, latencies midway between early and late"

# clock pins of registers and SRAMs; clock gates are part of the tree
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      lappend blocks [$master getName]
    }
  }
}
set sram_pins {}
set register_pins {}
foreach instance [get_cells *] {
  if { [get_property $instance ref_name] in $blocks } {
    lappend sram_pins {*}[get_pins -of_objects $instance -filter "name == clk"]
  }
}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if { $cell in $blocks || [string match ICG* $cell] } {
    continue
  }
  lappend register_pins $pin
}

proc latency { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# sinks and latencies by clock
set sinks {}
foreach kind {register sram} pins [list $register_pins $sram_pins] {
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      set time [latency $pin]
      if { $time == "" } {
        dict lappend sinks $name [list $kind [get_full_name $pin] ""]
      } else {
        dict lappend sinks $name [list $kind [get_full_name $pin] $time]
      }
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if { ![dict exists $sinks $name] } {
    fail "$name $corner: reaches no register or SRAM clock pin"
    continue
  }
  set counts {register 0 sram 0}
  set times {}
  set register_times {}
  set sram_times {}
  set missing {}
  foreach sink [dict get $sinks $name] {
    lassign $sink kind pin time
    dict incr counts $kind
    if { $time == "" } {
      lappend missing $pin
      continue
    }
    lappend times $time
    lappend ${kind}_times $time
  }
  if { [llength $missing] } {
    fail "$name $corner: [llength $missing] clock pins without an arrival, such as [lindex $missing 0]"
  }
  if { ![llength $times] } {
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set line [format "%s %s: %d register and %d SRAM clock pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $name $corner [dict get $counts register] [dict get $counts sram] $low $high $mean [expr { $high - $low }]]
  if { [llength $register_times] } {
    set register_low [tcl::mathfunc::min {*}$register_times]
    set register_high [tcl::mathfunc::max {*}$register_times]
    append line [format ", registers %.1f to %.1f ps (skew %.1f)" $register_low $register_high \
      [expr { $register_high - $register_low }]]
  }
  if { [llength $sram_times] } {
    append line [format ", SRAM pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_times] \
      [tcl::mathfunc::max {*}$sram_times]]
  }
  puts $line
}

# skew between registers that share a path, with uncertainty and reconvergence
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

finish
