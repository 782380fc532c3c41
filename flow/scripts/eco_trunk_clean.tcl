source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/clock_trunk.tcl
source $::env(NPML_SCRIPTS)/trunk_route.tcl
set ::clock_tree_built 1
load_design $::env(NPML_TRUNK_IN) $::env(NPML_ROUTE_SDC)
set stem [file rootname $::env(NPML_TRUNK_OUT)]

# STRAY TRUNK NETS
# Stray nets are routed again with only their own pin windows open, so that none of them can drop below M6 at the
# pins of a held net, and a pass takes only strays that lie apart from each other. The other trunk nets stay held.
# After the first pass a net's facing windows are cut apart however close its pins are, since a two-pin net whose
# pins sit side by side was otherwise joined on M2 and M3 and never reached M6. A session of its own, as for every
# pass of the router.
set strays [npml_trunk_strays [npml_clock_trunk_nets] $::env(NPML_TRUNK_PIN_WINDOW_UM)]
set chosen [npml_trunk_apart $strays $::env(NPML_TRUNK_PIN_WINDOW_UM) $::env(NPML_TRUNK_APART_UM)]
puts "trunk route: [llength $strays] stray trunk nets, [llength $chosen] of them apart enough to route again now"
if {$::env(NPML_TRUNK_PASS) == 1} {
  set split $::env(NPML_TRUNK_SPLIT_UM)
} else {
  set split 0
}
if {[llength $chosen]} {
  npml_trunk_drop $chosen
  source $::env(NPML_SCRIPTS)/grt_prepare.tcl
  global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS] -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  npml_route_trunk_first $::env(REPORTS_DIR)/${stem}_drc.rpt $chosen $split
}
set left [npml_trunk_strays [npml_clock_trunk_nets] $::env(NPML_TRUNK_PIN_WINDOW_UM)]
puts "trunk route: [llength $left] stray trunk nets left"

write_db $::env(RESULTS_DIR)/$::env(NPML_TRUNK_OUT)
