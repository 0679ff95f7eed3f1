set block [ord::get_db_block]

# net that a clock pin hangs from, followed up through the tree's buffers and inverters to a named root
proc reaches_root { net root } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getName] == $root } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "" || $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# SRAM clock pins join the leaf net of the nearest register on the same clock
dict for { name root } $::sram_clocks {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk] getBBox]
  set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach flop [$block getInsts] {
    set master [$flop getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $best != "" && $distance >= $best_distance } {
      continue
    }
    if { [reaches_root [$clock_pin getNet] $root] } {
      set best $flop
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 161 "no register on $root near $name"
  }
  [$inst findITerm clk] connect [[$best findITerm CLK] getNet]
}
utl::info FLW 162 "[dict size $::sram_clocks] SRAM clock pins hung on the register tree"

# Port budgets count from the tree's mean arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# static drop from the M7 straps at a switching activity of 0.2, an estimate ahead of the workload's at sign-off;
# it waits for the tree, since before it a clock gate drives all its registers alone
set_power_activity -global -activity 0.2
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS
