# Clock tree: estimates and macro clock pins

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a shallow tree of their own, well ahead of the
# registers. Their clock pins come off the net here and go back on after the tree is built.
set ::vru_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::vru_macro_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "CTS: [llength $::vru_macro_clocks] macro clock pins taken off the tree"

# lockup latches back to DLLx1, which placement may have resized
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  }
}
