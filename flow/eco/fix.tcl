# functional fix of the routed layout: the forward right-hand side of the solver at the largest normalization shift
#
# The closed RTL sums 18 and the shift in five bits, so at shift 14 the amount wraps to 0 and h is loaded unshifted
# where it belongs 32 places up.  The patch in eco/ widens the sum.  Here the same change is made at the registers:
# with forward_b set and shift at 14 or more the next value of init_re and init_im is the wrapped one moved 32 places
# up, so bits 47 to 32 take the next value of bits 15 to 0 and bits 31 to 0 are cleared.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] place_route.tcl]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error ECO 30 "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin_name} {
  set net [[[find_inst $inst_name] findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 31 "$inst_name/$pin_name is not connected"
  }
  return $net
}

set prefix u_mtx_engine.u_solve
set new_names {}
set touched {}
set places [dict create]

proc add_cell {master name args} {
  global block new_names
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error ECO 32 "cannot make $name of $master"
  }
  foreach {pin net} $args {
    [$cell findITerm $pin] connect $net
  }
  lappend new_names $name
  return $cell
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc place_at {cell insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $cell setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  $cell setPlacementStatus PLACED
}

global_route -start_incremental

# the condition, from the registers' inverted outputs: forward_b and a shift of 14 or more, where 18 + shift no longer
# fits five bits; 15 does not occur, but the fix covers it as the widened sum does, and the equivalence holds then
# from any start state
set condition_insts [list [find_inst $prefix.forward_b\$_DFF_P_]]
foreach bit {1 2 3} {
  lappend condition_insts [find_inst "$prefix.shift\[$bit\]\$_DFFE_PP_"]
}
set forward_n [pin_net "$prefix.forward_b\$_DFF_P_" QN]
foreach bit {1 2 3} {
  set shift_n($bit) [pin_net "$prefix.shift\[$bit\]\$_DFFE_PP_" QN]
}
# The NOR4 only drives two inverters beside it: driving the select buffers over the solver it took 178 ps at SS.
set match [new_net eco_fix_decoded]
set active [new_net eco_fix_active]
set active_n [new_net eco_fix_active_n]
place_at [add_cell NOR4xp75_ASAP7_75t_SL eco_fix_match A $forward_n B $shift_n(3) C $shift_n(2) D $shift_n(1) Y $match] $condition_insts
place_at [add_cell INVx4_ASAP7_75t_SL eco_fix_invert A $match Y $active_n] $condition_insts
place_at [add_cell INVx4_ASAP7_75t_SL eco_fix_restore A $active_n Y $active] $condition_insts

# per register: bits 31 to 0 cleared, bits 47 to 32 from bits 15 to 0
# The data come late on the barrel shifter's paths (30 ps of setup slack at the slow corner on the top bits), so
# the gate in front of each register is SLVT and the recovery that follows judges it like any other cell.
set fanout $::env(ECO_FIX_FANOUT)
set loads_active {}
set loads_active_n {}
foreach part {re im} {
  for {set bit 0} {$bit < 48} {incr bit} {
    set flop($bit) [find_inst "$prefix.init_$part\[$bit\]\$_DFF_P_"]
    set next($bit) [[$flop($bit) findITerm D] getNet]
  }
  for {set bit 0} {$bit < 48} {incr bit} {
    set d_pin [$flop($bit) findITerm D]
    set fixed [new_net eco_fix_${part}_$bit]
    lappend touched [$next($bit) getName]
    $d_pin disconnect
    $d_pin connect $fixed
    if {$bit < 32} {
      set cell [add_cell AND2x2_ASAP7_75t_SL eco_fix_clear_${part}_$bit A $next($bit) Y $fixed]
      lappend loads_active_n [list $cell B $flop($bit)]
    } else {
      set low [expr {$bit - 32}]
      set cell [add_cell AO22x2_ASAP7_75t_SL eco_fix_move_${part}_$bit A2 $next($low) B2 $next($bit) Y $fixed]
      lappend loads_active [list $cell A1 $flop($bit)]
      lappend loads_active_n [list $cell B1 $flop($bit)]
    }
    place_at $cell [list $flop($bit)]
  }
}

# buffers, one per group of loads in bit order
proc buffer_loads {net loads name} {
  global fanout
  set index 0
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set output [new_net ${name}_$index]
    set buffer [add_cell BUFx6f_ASAP7_75t_SL ${name}_buffer_$index A $net Y $output]
    set insts {}
    foreach load $group {
      lassign $load cell pin flop
      [$cell findITerm $pin] connect $output
      lappend insts $flop
    }
    place_at $buffer $insts
    incr index
  }
}
buffer_loads $active $loads_active eco_fix_active
buffer_loads $active_n $loads_active_n eco_fix_active_n
global_connect

utl::info ECO 33 "[llength $new_names] cells added for the fix"
place_and_route $new_names $touched $out/removed_fill_fix.txt

set channel [open $out/fix_cells.txt w]
puts $channel [join $new_names "\n"]
close $channel
write_db $::env(ECO_ODB)
extract $::env(ECO_SPEF_OUT)
