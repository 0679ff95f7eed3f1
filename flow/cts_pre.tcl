source [file join [file dirname [info script]] clock_wires.tcl]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers that
# feed and read them.  Their clock pins leave the tree here and join the register tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  dict set ::sram_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
utl::info FLW 160 "[dict size $::sram_clocks] SRAM clock pins taken off the clock nets for the tree"
