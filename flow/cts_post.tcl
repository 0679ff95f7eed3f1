set block [ord::get_db_block]

# net followed up through the tree's buffers and inverters to a named root, with an even count of inverters
proc reaches_root { net root } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getName] == $root } {
      return [expr { !$inverted }]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return 0
    }
    set inverted [expr { $inverted ^ [string match INV* [[$driver getMaster] getName]] }]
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

# leaf buffers of the register tree, by clock
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match BUF* [$master getName]] } {
    continue
  }
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    } elseif { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  if { $output == "" || $output == "NULL" || $input == "" || $input == "NULL" } {
    continue
  }
  set clocks_registers 0
  foreach iterm [$output getITerms] {
    set sink [[$iterm getInst] getMaster]
    if { [$sink isSequential] && ![$sink isBlock] && ![string match ICG* [$sink getName]] &&
         [[$iterm getMTerm] getName] == "CLK" } {
      set clocks_registers 1
      break
    }
  }
  if { !$clocks_registers } {
    continue
  }
  dict for { name root } $::sram_clocks {
    if { [reaches_root $input $root] } {
      dict lappend leaves $root $inst
      break
    }
  }
}

# The nearest register's leaf net can run 70 um and more across the ring to an SRAM clock pin, which put the ring
# SRAMs 100 ps behind their registers.  Each SRAM gets a leaf buffer of its own beside its clock pin instead, fed
# from the same net as the nearest leaf buffer, so it is clocked at the depth of the registers around it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gap [expr { round(1.2 * $dbu) }]
set added 0
dict for { name root } $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { ![dict exists $leaves $root] } {
    utl::error FLW 161 "no leaf buffer on $root for $name"
  }
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed ""
  foreach iterm [$best getITerms] {
    if { [$iterm isInputSignal] } {
      set feed [$iterm getNet]
    }
  }

  # An SRAM clock pin loads 25 fF, against about 0.5 for a register's, so the buffer is a strong one, of the
  # threshold voltage that the tree builder chose for the level above.
  set vt L
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] } {
      regexp {_ASAP7_75t_(SL|L|R)$} [[[$iterm getInst] getMaster] getName] -> vt
    }
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$added"]
  set net [odb::dbNet_create $block "clknet_sram_$added"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $feed
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  $pin connect $net

  # beside the pin edge, outside the macro's keep-out; detailed placement legalizes it
  set box [$inst getBBox]
  if { $px - [$box xMin] < [$box xMax] - $px } {
    set x [expr { [$box xMin] - $gap - [$master getWidth] }]
  } else {
    set x [expr { [$box xMax] + $gap }]
  }
  set y $py
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] <= $py && [$row_box yMax] > $py && [$row_box xMin] <= $x && [$row_box xMax] > $x } {
      set y [$row_box yMin]
      $buffer setOrient [$row getOrient]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
utl::info FLW 162 "$added SRAM clock pins on leaf buffers of their own"

# Port budgets count from the tree's mean arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
# repair settings of the layout tool, kept with the tool's other settings
if { [info exists ::env(REPAIR_SETTINGS)] } {
  source $::env(REPAIR_SETTINGS)
}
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
