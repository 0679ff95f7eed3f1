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
