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

# test enables of the clock gates that synthesis added
# Synthesis ties their SE low through a tie cell and buffers. In shift every gated register must see the clock,
# so each such SE moves to scan_en, and the tie cells and buffers left without loads are removed.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc tied_low { net } {
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return 0
  }
  set master [[$driver getInst] getMaster]
  if { [string match TIELO* [$master getName]] } {
    return 1
  }
  if { [string match BUFx* [$master getName]] } {
    return [tied_low [[[$driver getInst] findITerm A] getNet]]
  }
  return 0
}

set gates_moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net == "NULL" || $net == $scan_enable } {
    continue
  }
  if { [tied_low $net] } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_moved
  }
}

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
utl::info FLW 133 "moved the test enables of $gates_moved clock gates from a tied-low net to scan_en, removed $dead_cells unloaded tie cells and buffers"
