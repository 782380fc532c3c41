source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/clock_trunk.tcl
source $::env(NPML_SCRIPTS)/trunk_route.tcl
set ::clock_tree_built 1
load_design eco_func.odb 5_route.sdc
set block [ord::get_db_block]

# ROUTING
# Nets that kept their wires are left alone in the router's first passes, so only the changed nets are routed,
# and the passes also clear what the router still finds near the held trunk's pins. The tree's non-default rule
# comes off the trunk first, since its double spacing is not a rule of the kit.
foreach net [npml_clock_trunk_nets] {
  $net setNonDefaultRule NULL
}
npml_pin_end_blockages
npml_via_end_blockages
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(NPML_ECO_REPAIR_ITERATIONS) \
  -verbose 1
npml_remove_pin_end_blockages

set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "eco route: $markers markers after routing"
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "eco route: [llength $open_nets] nets without a wire: [lrange $open_nets 0 9]"
}

source $::env(NPML_SCRIPTS)/cell_padding.tcl
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
