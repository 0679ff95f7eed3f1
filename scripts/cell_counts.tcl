if {[llength $argv] < 1} {
  puts stderr "usage: tclsh cell_counts.tcl NETLIST \[LIBERTY ...\]"
  exit 2
}
set netlist [lindex $argv 0]

# cell areas from Liberty
set area [dict create]
foreach library [lrange $argv 1 end] {
  set channel [open $library rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $library]} {
    set text [zlib gunzip $text]
  }
  set cell ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set area $cell $value
      set cell ""
    }
  }
}

# instances by the first level of their name
set channel [open $netlist r]
set keywords {module endmodule input output inout wire assign}
set units [dict create]
set registers [dict create]
set areas [dict create]
set missing [dict create]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\($} $line -> type instance]} {
    continue
  }
  if {$type in $keywords} {
    continue
  }
  set instance [string trimleft $instance \\]
  set dot [string first . $instance]
  set unit [expr {$dot > 0 ? [string range $instance 0 [expr {$dot - 1}]] : "(top)"}]
  if {![dict exists $units $unit]} {
    dict set units $unit 0
    dict set registers $unit 0
    dict set areas $unit 0.0
  }
  dict incr units $unit
  if {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    dict incr registers $unit
  }
  if {[dict exists $area $type]} {
    dict set areas $unit [expr {[dict get $areas $unit] + [dict get $area $type]}]
  } else {
    dict incr missing $type
  }
}
close $channel

# table, largest unit first
set total_cells 0
set total_registers 0
set total_area 0.0
set rows {}
dict for {unit cells} $units {
  set unit_registers [dict get $registers $unit]
  set unit_area [dict get $areas $unit]
  lappend rows [list $unit $cells $unit_registers $unit_area]
  incr total_cells $cells
  incr total_registers $unit_registers
  set total_area [expr {$total_area + $unit_area}]
}
puts [format "%-16s %8s %10s %12s" unit cells registers area_um2]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row unit cells unit_registers unit_area
  puts [format "%-16s %8d %10d %12.1f" $unit $cells $unit_registers $unit_area]
}
puts [format "%-16s %8d %10d %12.1f" total $total_cells $total_registers $total_area]
if {[llength $argv] > 1 && [dict size $missing]} {
  puts stderr "cells without a Liberty area: [dict keys $missing]"
  exit 1
}
