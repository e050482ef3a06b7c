# Fill around the walker slot's changes. The legalizer needs the fill out of the way, and the
# block's fill is then laid again with filler_placement. Wherever a new fill cell equals a released
# one in master, place and orientation, the released cell is put back under its own name, so that
# only the fill where cells were added or moved changes.

proc fill_snapshot {block} {
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fill [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] [$inst getName]
    }
  }
  remove_fillers
  return $fill
}

proc fill_restore {block fill prefix} {
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  set kept {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $fill $key]} continue
    set master [$inst getMaster]
    odb::dbInst_destroy $inst
    set released [odb::dbInst_create $block $master [dict get $fill $key]]
    $released setOrient [lindex $key 3]
    $released setLocation [lindex $key 1] [lindex $key 2]
    $released setPlacementStatus PLACED
    dict set kept $key 1
  }
  set removed {}
  dict for {key name} $fill {
    if {![dict exists $kept $key]} { lappend removed $name }
  }
  return $removed
}
