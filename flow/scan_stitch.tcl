set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16
set strip_width [expr { round(20.0 * $dbu) }]

# clock port behind a clock pin, through clock gates and buffers
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
        set iterm $input
      }
    }
    if { $iterm == "" } {
      return ""
    }
  }
  return ""
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root ni {clk_core aclk} } {
    utl::error FLW 150 "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# Each domain is walked in strips 20 um wide from west to east, up one strip and down the next, so that
# neighbours in a chain are neighbours on the die.  clk_core comes first, so only the chain where aclk begins
# changes domain.
proc snake { insts strip_width } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr { $x / $strip_width }]
    set key [expr { $strip % 2 ? -$y : $y }]
    lappend keyed [list $strip $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}
set order {}
foreach domain {clk_core aclk} {
  if { [dict exists $domains $domain] } {
    lappend order {*}[snake [dict get $domains $domain] $strip_width]
  }
}

proc pin_location { block name } {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc nearest { candidates location taken } {
  lassign $location px py
  set best ""
  set best_distance 0
  foreach inst $candidates {
    if { [dict exists $taken $inst] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# The scan ports keep their functional budgets, so each chain starts and ends with a flop of its own domain
# close to its scan_in and scan_out pins.  The one long wire then lies between flops, with a whole cycle.
set total [llength $order]
set ends {}
set taken {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [lindex $order [expr { $chain * $total / $chain_count }]]
  set last [lindex $order [expr { ($chain + 1) * $total / $chain_count - 1 }]]
  set head [nearest [dict get $domains [clock_root [$first findITerm CLK]]] [pin_location $block "scan_in\[$chain\]"] $taken]
  dict set taken $head 1
  set tail [nearest [dict get $domains [clock_root [$last findITerm CLK]]] [pin_location $block "scan_out\[$chain\]"] $taken]
  dict set taken $tail 1
  dict set ends $chain [list $head $tail]
}
set body {}
foreach inst $order {
  if { ![dict exists $taken $inst] } {
    lappend body $inst
  }
}
set total [llength $body]

proc net_of { iterm block name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the netlist until now: they leave their tie cells for the chain ends.
proc connect_output { block name net } {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    if { [llength [$old getBTerms]] == 0 } {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if { [string match TIE* [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        }
      }
      if { [llength [$old getITerms]] == 0 } {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# each scan port meets a buffer of its own at the pin, as every other port does
set port_master [$db findMaster [regsub {^TAPCELL} $::env(TAP_CELL_NAME) BUFx2]]
proc port_buffer { block master port_name input name } {
  lassign [pin_location $block $port_name] x y
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [dict get $ends $chain] head tail
  set flops [concat [list $head] [lrange $body [expr { $chain * $total / $chain_count }] \
    [expr { ($chain + 1) * $total / $chain_count - 1 }]] [list $tail]]
  set previous_net [port_buffer $block $port_master "scan_in\[$chain\]" [port_net $block "scan_in\[$chain\]"] \
    "scan_in_buffer_$chain"]
  set previous_domain ""
  set previous_clock ""
  set i 0
  foreach flop $flops {
    set domain [clock_root [$flop findITerm CLK]]

    # lockup latch, open while the launching clock is low
    if { $previous_domain != "" && $domain != $previous_domain } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      lassign [$flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $previous_net
      incr latches
    }

    [$flop findITerm SI] connect $previous_net
    set previous_net [net_of [$flop findITerm QN] $block "scan_chain_${chain}_$i"]
    set previous_domain $domain
    set previous_clock [[$flop findITerm CLK] getNet]
    incr i
  }
  connect_output $block "scan_out\[$chain\]" \
    [port_buffer $block $port_master "scan_out\[$chain\]" $previous_net "scan_out_buffer_$chain"]
  lappend lengths [llength $flops]
}
utl::info FLW 151 "stitched [llength $order] scan flops into $chain_count chains of [lsort -integer -unique $lengths] flops, $latches lockup latches"
global_connect
