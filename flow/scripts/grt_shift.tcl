source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/eco_common.tcl
source $::env(NPML_SCRIPTS)/port_buffers.tcl

# SHIFT MODE
# The globally routed block is timed in shift mode alone, where the clk and ring_clk domains run in phase from one
# tester clock and the paths between them need hold. The flow's own constraints keep the two clocks apart.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(NPML_ROOT)/constraints/npml_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(NPML_SCRIPTS)/grt_prepare.tcl
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
estimate_parasitics -global_routing
set snapshot [npml_eco_snapshot]
foreach corner {slow fast} {
  puts [format "shift repair: %s hold WNS %.1f ps before repair" $corner [sta::worst_slack -corner $corner -min]]
}

# HOLD REPAIR AND PORT BUFFERS
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(NPML_SHIFT_HOLD_MARGIN) -verbose
puts "shift repair: [npml_port_buffers] port buffers"
npml_eco_place $snapshot
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "shift repair: %s hold WNS %.1f ps after repair" $corner [sta::worst_slack -corner $corner -min]]
}
puts "shift repair: [llength [npml_eco_changed $snapshot]] cells new, resized or moved"

write_db $::env(RESULTS_DIR)/5_1_grt_shift.odb
