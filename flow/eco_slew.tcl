# Drivers of slew violators sized up, sourced by the repair step of flow/eco.tcl after the repairs

# repair_design judges slew on placement estimates. In run signoff2 it had left a fan-out
# buffer (a BUFx2 with 32 scan-enable loads spread over 70 um) at 0.36 ns on the extracted
# wiring, against 0.32 ns. Each buffer that drives a violating pin takes the next size of its
# flavour, for up to four rounds.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set lines [sta::redirect_string_end]
  set pins {}
  foreach line [split $lines "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set drivers {}
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set next [lindex $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}]]
    if {$next eq ""} continue
    set master [[ord::get_db] findMaster $next$flavour]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr changed
  }
  puts "ECO: slew round $round, [dict size $drivers] drivers of violators, $changed sized up"
  incr upsized $changed
  if {!$changed} break
}
puts "ECO: $upsized buffers sized up for slew, [llength [eco_slew_violators]] slew violators left"

# Other drivers of slew violators
# In run ceco1 one violator was left after the buffer rounds, _49941_/A2 at 0.3228 ns against
# 0.32 ns at SS, since its driver is a logic cell. With ECO_SLEW_DRIVERS set (the compact
# derivative), a driver that is not a buffer takes the next larger cell of its function and
# flavour: the same name stem, the same pins, the next width up, no cell of DONT_USE_CELLS;
# where there is none, a buffer next to it drives its net.
proc eco_larger_master {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem size tail]} {
    return NULL
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${stem}x(p?\\d+(?:p\\d+)?f?)${tail}\$" $name]} continue
      if {[$other getWidth] <= [$master getWidth]} continue
      if {[lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {$barred} continue
      if {$best eq "NULL" || [$other getWidth] < [$best getWidth]} { set best $other }
    }
  }
  return $best
}

if {$::env(ECO_SLEW_DRIVERS)} {
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach name [eco_slew_violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {![llength $pin]} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      # the database's cell, found from the timing graph's: names with brackets are escaped in
      # the database, so a lookup by name missed the scan flop u_ingress.head_data[104] in ceco3
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst eq "NULL" || [string match BUFx* [[$inst getMaster] getName]]} continue
      set master [eco_larger_master [$inst getMaster]]
      if {$master ne "NULL"} {
        puts "ECO: [$inst getName] [[$inst getMaster] getName] to [$master getName] for $name"
        $inst swapMaster $master
        incr changed
        continue
      }
      # No larger cell (a scan flop, whose larger sizes DONT_USE_CELLS bars): a BUFx6f next to
      # the driver takes over the whole net, where the driver's setup slack allows its delay.
      set slack [get_property $driver slack_max]
      if {$slack < 30} {
        puts "ECO: no larger cell for [$inst getName] ([[$inst getMaster] getName]), driver of $name,\
          and [format %.1f $slack] ps of setup slack: left"
        continue
      }
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set index 0
      while {[$block findInst eco_slew_buffer_$index] ne "NULL"} { incr index }
      set net [get_full_name [get_nets -of_objects $driver]]
      insert_buffer -net [get_nets -of_objects $driver] -buffer_cell BUFx6f_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
      puts "ECO: BUFx6f_ASAP7_75t_L eco_slew_buffer_$index now drives net $net of\
        [$inst getName] ([[$inst getMaster] getName]) for $name"
      incr changed
    }
    incr sized $changed
    if {!$changed} break
  }
  puts "ECO: $sized other drivers sized up for slew, [llength [eco_slew_violators]] slew violators left"
}
