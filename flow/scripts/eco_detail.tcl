source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/trunk_route.tcl
set ::clock_tree_built 1
load_design $::env(NPML_DETAIL_IN) $::env(NPML_ROUTE_SDC)

# ROUTING
# Every net but the held trunk is routed here, with the clock gates' pin ends blocked on V1.
source $::env(NPML_SCRIPTS)/grt_prepare.tcl
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS] -congestion_report_file $::env(REPORTS_DIR)/congestion_detail.rpt
npml_pin_end_blockages
detailed_route -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -output_maze $::env(RESULTS_DIR)/detail_maze.log \
  -drc_report_iter_step 5 -verbose 1
npml_trunk_release
npml_remove_pin_end_blockages

# FILL
source $::env(NPML_SCRIPTS)/cell_padding.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(NPML_DETAIL_OUT)
