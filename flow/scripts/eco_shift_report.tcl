source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(NPML_ROOT)/constraints/npml_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_base.spef
}

# SHIFT MODE
# Hold between the clk and ring_clk domains in shift mode is repaired before detailed routing. Here it is only
# reported on the extracted route, for the record.
set report [open $::env(REPORTS_DIR)/npml_eco_shift.txt w]
foreach corner {slow fast} {
  set line [format "eco shift: %s hold WNS %.1f ps on the extracted route" $corner [sta::worst_slack -corner $corner -min]]
  puts $line
  puts $report $line
}
close $report
