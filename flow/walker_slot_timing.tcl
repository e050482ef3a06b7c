# Timing of the walker slot ECO in every mode and corner on extracted parasitics: the figures of
# a database, and the repairs of the routed edit

source $::env(VRU_FLOW)/eco_modes.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set done {}
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {$file in $done} continue
  read_liberty $file
  lappend done $file
}

proc eco_cell {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

switch $::env(WALKER_SLOT_STEP) {

figures {
  # figures of one database, written as a dict for the comparison
  read_db $::env(WALKER_SLOT_ODB)
  read_spef -name extracted $::env(WALKER_SLOT_SPEF)
  eco_read_modes extracted
  set report [open $::env(WALKER_SLOT_FIGURES).rpt w]
  puts $report "# [file normalize $::env(WALKER_SLOT_ODB)]"
  set figures [eco_report $::env(WALKER_SLOT_LABEL) $report]
  close $report
  set channel [open $::env(WALKER_SLOT_FIGURES).dict w]
  puts $channel $figures
  close $channel
}

repair {
  # Repairs of the routed edit in every scene. Released cells stay where they are, and only
  # new and resized cells are legalized.
  read_db $results/6_0_walker_slot_routed.odb
  set block [ord::get_db_block]
  set channel [open $results/6_0_walker_slot_edit.cells]
  set added {}
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} { dict set added $name 1 }
  }
  close $channel
  if {![dict size $added]} {
    error "walker slot repair: 6_0_walker_slot_edit.cells names no cell"
  }

  # The edit's RVT gates become their LVT twins, which have the same outline and pins, so the
  # routing stands. With the keep-outs of the route, the path from bist_started through the new
  # hold gate was 0.51 ps short at SS (run ws3), and resizing in this session stops in the global
  # router's callback (signal 11 in dbInst::swapMaster from repair_timing), so the swap is made
  # here, before the timing session is built.
  set swapped 0
  foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "walker slot repair: no cell $name of 6_0_walker_slot_edit.cells"
    }
    set master [$inst getMaster]
    if {[$master isSequential] || ![string match *_ASAP7_75t_R [$master getName]]} continue
    set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-1]L]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "walker slot repair: $swapped RVT gates of the edit swapped to LVT"
  read_spef -name extracted $results/6_0_walker_slot_routed.spef
  eco_read_modes extracted
  source $::env(PLATFORM_DIR)/setRC.tcl
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)

  set cells {}
  foreach inst [$block getInsts] { dict set cells [$inst getName] [eco_cell $inst] }
  source $::env(VRU_FLOW)/walker_slot_fill.tcl
  set fill [fill_snapshot $block]

  set report [open $reports/walker_slot_repair.rpt w]
  eco_report before $report
  # Design and setup repairs may size and swap only the cells that the edit added: every released
  # cell is dont-touch for them, so no released cell changes its master. The flags are cleared
  # before hold repair, which inserts buffers on released nets, and before the database is written.
  set flagged {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend flagged $inst
    }
  }
  puts "walker slot repair: [llength $flagged] released cells dont-touch for design and setup repair"
  repair_design -verbose
  # Rebuffering and buffer removal on this routed database stop in the global router (signal 11
  # in GlobalRouter::getPinGridPositions, runs ws1 and ws3), so setup is repaired by sizing and
  # swaps alone
  repair_timing -setup -setup_margin $::env(WALKER_SLOT_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -verbose
  foreach inst $flagged { $inst setDoNotTouch 0 }
  repair_timing -hold -hold_margin $::env(WALKER_SLOT_HOLD_MARGIN) -verbose
  eco_report repaired $report

  set changed {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement -max_displacement {60 30}
  foreach inst $held { $inst setPlacementStatus PLACED }

  # fill back where no changed cell stands
  set removed_fill [fill_restore $block $fill WALKER_SLOT_REPAIR_FILL_]
  check_placement -verbose

  # nets of new, resized or moved cells go to the incremental route
  set touched {}
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $cells $name]} {
      lappend lines "added $name [[$inst getMaster] getName]"
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend lines "resized $name [lindex [dict get $cells $name] 0] to [[$inst getMaster] getName]"
    } elseif {[dict get $cells $name] ne [eco_cell $inst]} {
      lappend lines "moved $name"
    } else {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
  puts $report "removed fill: [lsort $removed_fill]"
  close $report

  set channel [open $results/6_0_walker_slot_repaired.nets w]
  puts $channel [join [lsort [dict keys $touched]] "\n"]
  close $channel
  set channel [open $results/6_0_walker_slot_repaired.cells w]
  puts $channel [join [lmap inst $changed { $inst getName }] "\n"]
  close $channel
  puts "walker slot repair: [llength $lines] cells added, resized or moved, [dict size $touched] nets to route"
  write_db $results/6_0_walker_slot_repaired.odb
}

default {
  error "WALKER_SLOT_STEP must be figures or repair, not '$::env(WALKER_SLOT_STEP)'"
}
}
