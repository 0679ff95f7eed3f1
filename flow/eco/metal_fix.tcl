# the solver's fix in the spares of its ECO region: connections only
#
# Same logic as the fix of the recovered layout: with forward_b set and shift at 14 or more, bits 47 to 32 of
# init_re and init_im take the next value of bits 15 to 0, and bits 31 to 0 are cleared.  The nets whose pins change
# lose their wires here and are routed by route_held.tcl with every other net held.

source [file join [file dirname [info script]] load.tcl]

set prefix u_mtx_engine.u_solve
set used {}
set changed {}

proc spare {name} {
  global block used
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 50 "no spare $name"
  }
  if {$inst in $used} {
    utl::error ECO 51 "spare $name is used twice"
  }
  lappend used $inst
  return $inst
}

proc register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 52 "no register $name"
  }
  return $inst
}

# a used spare leaves its tie net, and the tie net is routed again
proc wire_up {inst args} {
  global changed
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend changed [$net getName]
      $iterm disconnect
    }
  }
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error ECO 53 "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
    lappend changed [$net getName]
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error ECO 54 "cannot make net $name"
  }
  return $net
}

# decode: forward_b and shift bits 3 to 1, from the registers' inverted outputs
set forward_n [[[register $prefix.forward_b\$_DFF_P_] findITerm QN] getNet]
foreach bit {1 2 3} {
  set shift_n($bit) [[[register "$prefix.shift\\\[$bit\\\]\$_DFFE_PP_"] findITerm QN] getNet]
}
set decoded [new_net eco_fix_decoded]
set active [new_net eco_fix_active]
set active_n [new_net eco_fix_active_n]
wire_up [spare spare_region_decode_or4x2_1] A $forward_n B $shift_n(3) C $shift_n(2) D $shift_n(1) Y $decoded
wire_up [spare spare_region_decode_invx4_1] A $decoded Y $active
wire_up [spare spare_region_decode_bufx6f_1] A $decoded Y $active_n

# select buffers of the region, in bit order, each with at most ECO_FIX_FANOUT loads
set select_index 0
proc select_buffer {net} {
  global select_index
  incr select_index
  set output [new_net eco_fix_select_$select_index]
  wire_up [spare spare_region_select_bufx6f_$select_index] A $net Y $output
  return $output
}
set fanout $::env(ECO_FIX_FANOUT)
set loads_active 0
set loads_active_n 0

# per register: bits 31 to 0 cleared, bits 47 to 32 from bits 15 to 0; the late data take the faster inputs
foreach part {re im} {
  for {set bit 0} {$bit < 48} {incr bit} {
    set flop($bit) [register "$prefix.init_$part\\\[$bit\\\]\$_DFF_P_"]
    set next($bit) [[$flop($bit) findITerm D] getNet]
  }
  set group_size $::env(SPARE_REGION_GROUP)
  for {set bit 0} {$bit < 48} {incr bit} {
    if {$loads_active_n % $fanout == 0} {
      set select_n [select_buffer $active_n]
    }
    set d_pin [$flop($bit) findITerm D]
    set fixed [new_net eco_fix_${part}_$bit]
    lappend changed [$next($bit) getName]
    $d_pin disconnect
    $d_pin connect $fixed
    set group spare_region_${part}_[expr {$bit / $group_size}]
    if {$bit < 32} {
      wire_up [spare ${group}_and2x2_$bit] A $next($bit) B $select_n Y $fixed
    } else {
      if {$loads_active % $fanout == 0} {
        set select [select_buffer $active]
      }
      wire_up [spare ${group}_ao22x2_$bit] A1 $next([expr {$bit - 32}]) A2 $select B1 $next($bit) B2 $select_n Y $fixed
      incr loads_active
    }
    incr loads_active_n
  }
}

# a tie net whose spares are all used keeps its tie cell, which is dont_touch, and no wire
set changed [lsort -unique $changed]
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed $name
  }
}
utl::info ECO 55 "[llength $used] spares used, [llength $routed] nets to route"

set channel [open $out/fix_cells.txt w]
puts $channel [join [lsort [lmap inst $used {$inst getName}]] "\n"]
close $channel
set channel [open $out/fix_nets.txt w]
puts $channel [join $routed "\n"]
close $channel
set channel [open $out/changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
write_db $::env(ECO_ODB)
write_def [file rootname $::env(ECO_ODB)].def
