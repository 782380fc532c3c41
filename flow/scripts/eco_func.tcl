source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/eco_common.tcl
set ::clock_tree_built 1
load_design eco_shift.odb 5_route.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_base.spef
}
set snapshot [npml_eco_read_snapshot $::env(RESULTS_DIR)/eco_base_placement.txt]

foreach corner {slow fast} {
  puts [format "eco func: %s setup WNS %.1f ps, hold WNS %.1f ps before repair" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -corner slow -violators -digits 1

# REPAIR
# The parasitics are those of the routed block, and only the changed nets are routed again, so small margins serve.
source $::env(NPML_SCRIPTS)/cell_padding.tcl
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(NPML_FINAL_SLEW_MARGIN) -cap_margin $::env(NPML_FINAL_SLEW_MARGIN)
repair_timing -setup -hold -setup_margin $::env(NPML_FINAL_SETUP_MARGIN) -hold_margin $::env(NPML_FINAL_HOLD_MARGIN) -verbose
npml_eco_place $snapshot
puts "eco func: [llength [npml_eco_changed $snapshot]] cells new, resized or moved since the route"

write_db $::env(RESULTS_DIR)/eco_func.odb
