source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/clock_trunk.tcl
source $::env(NPML_SCRIPTS)/trunk_route.tcl
set ::clock_tree_built 1
load_design $::env(NPML_REPAIR_IN) $::env(NPML_ROUTE_SDC)

# TRUNK SPACING REPAIR
# The router does not hold the corner spacing rule against special wiring, so the pass that routed the block around
# the held trunk left corner spacings to it near the trunk's pins. One more pass, with the trunk as ordinary wiring
# again and every other wire kept, finds them as markers and routes those places again. The tree's non-default
# rule is taken off the trunk first, since its double spacing is not a rule of the kit, and a trial pass that kept
# it found 46 markers of it on M6 besides the corner spacings.
foreach net [npml_clock_trunk_nets] {
  $net setNonDefaultRule NULL
}
npml_pin_end_blockages
npml_via_end_blockages
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -droute_end_iter $::env(NPML_ECO_REPAIR_ITERATIONS) \
  -verbose 1
npml_remove_pin_end_blockages

set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_repair_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/eco_repair_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "eco repair: $markers markers after the repair pass"

check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(NPML_REPAIR_OUT)
