set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 130 "port scan_en drives no net"
}

# plain flops to scan flops of the same drive and threshold voltage
# The master has more pins, which swapMaster refuses, so each flop is made anew under its own name.  SDFH has only QN, like DFFHQN, so the data path keeps its polarity and only the chains invert.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} $name -> drive suffix] } {
    if { [[$inst getMaster] isSequential] && ![string match ICG* $name] && ![[$inst getMaster] isBlock] } {
      dict incr kept $name
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if { $twin == "NULL" } {
    dict incr kept $name
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for { pin net } $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 131 "swapped $swapped flops to scan flops"
dict for { name count } $kept {
  utl::warn FLW 132 "$count instances of sequential cell $name stay out of the scan chains"
}

# every clock gate's test enable on scan_en
# Synthesis ties the SE of the gates it adds low through a tie cell and buffers; such a gate would stop its
# registers' clock in shift.
set rewired 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  if { [$test_enable getNet] == $scan_enable } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rewired
}
utl::info FLW 133 "$rewired clock gate test enables moved onto scan_en"

# tie cells and buffers that only fed those test enables
set removed 1
set dead_cells 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![string match TIELO* $name] && ![string match BUFx* $name] } {
      continue
    }
    set output [expr { [string match TIELO* $name] ? [$inst findITerm L] : [$inst findITerm Y] }]
    set net [$output getNet]
    if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dead_cells
      set removed 1
    }
  }
}
utl::info FLW 134 "removed $dead_cells tie cells and buffers left without loads"

global_connect
