# Worst paths of a placed or globally routed database at SS and FF, with the flow's constraints

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(TRIAL_ODB)
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# From the clock-tree stage on, the port budgets are taken against the built trees, as the
# flow's clock-tree hook sets them.
if {[string match {[456]_*} [file tail $database]]} {
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  source $::env(VRU_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VRU_SDC)
}

# wires from the global route where the database has its guides, from placement after it, and
# none for the synthesized netlist
if {[string match 5_* [file tail $database]]} {
  estimate_parasitics -global_routing
} elseif {![string match 1_* [file tail $database]]} {
  estimate_parasitics -placement
}

puts "TRIAL [file tail $database]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 12 -format end
report_checks -path_delay min -corner fast -group_path_count 12 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
