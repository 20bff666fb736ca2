# The tree builder puts SRAMs on its macro tree with the lanes, whose clock pins
# it serves about 1.7 ns ahead of the registers to allow for the lanes' own
# latency. The derandomizer SRAMs would then be clocked that much before the
# registers around them. Their clock pins are taken off the net here and joined
# to the register tree by cts_finish.tcl.

set block [ord::get_db_block]
set ::tep_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_prepare: [$inst getName]/A_CLK is on no net"
  }
  lappend ::tep_sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
if {[llength $::tep_sram_clocks] != 4} {
  error "cts_prepare: expected the two derandomizer SRAMs, found [expr {[llength $::tep_sram_clocks] / 2}]"
}
puts "cts_prepare: clock pins of [join [dict keys $::tep_sram_clocks] {, }] held out of the tree"

# Clock wires are estimated as Metal4, where the trunks run. The platform's
# clock estimate (2.5 ohm/um) made the long nets of the macro tree 0.2 ns slow
# against sign-off's extraction, and the tree builder then hung the low word's
# clock gate 0.4 ns early (top run 4).
set_wire_rc -clock -layer Metal4
