# The platform prices clock wires at 51 ohm/um, while the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops
# around them. Their pins are taken off the net here and joined to the register tree afterwards.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] eq "pmd_tile" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::memory_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}
utl::info FLW 940 "[expr { [llength $::memory_clock_pins] / 2 }] SRAM clock pins taken off the tree"
