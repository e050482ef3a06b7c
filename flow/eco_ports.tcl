# Port buffers on the extracted routed block, sourced by the repair step of flow/eco.tcl

# Scan stitching connects each scan_out port to the QN net of its chain's last flop, and that
# net may also drive logic. Sign-off wants a buffer or pad between a port and logic (electrical,
# port_buffers). The flow's repairs buffered the long ones by chance, but in run signoff7
# scan_out[2] met two NAND2 gates directly. Each output port whose net has a load besides the port
# therefore gets a buffer of its own, placed at the net's driver and legalized with the other new
# cells; the repairs that follow size it.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  if {!$loads} continue
  # The port keeps its net, whose name may be the port's own, and the driver and the other loads
  # move to a new net ahead of the buffer. Moving the port instead left two nets named
  # scan_out[5] in the netlist of run eco10, which sign-off read as a loop and a fight.
  set cell [odb::dbInst_create $block $port_master eco_port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block eco_port_net_$port_buffers]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  [$cell findITerm A] connect $inner
  [$cell findITerm Y] connect $net
  lassign [[$driver getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "ECO: [$bterm getName] met $loads loads besides the port; [$cell getName] now drives it"
  incr port_buffers
}
puts "ECO: $port_buffers port buffers added"
