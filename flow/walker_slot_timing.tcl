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
  repair_design -verbose
  # Rebuffering on this routed database stops in the global router (signal 11 in
  # GlobalRouter::getPinGridPositions), so setup is repaired by sizing and swaps alone
  repair_timing -setup -setup_margin $::env(WALKER_SLOT_SETUP_MARGIN) -skip_buffering -verbose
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
