source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/eco_common.tcl
source $::env(NPML_SCRIPTS)/clock_trunk.tcl
source $::env(NPML_SCRIPTS)/trunk_route.tcl
set ::clock_tree_built 1
load_design eco_func.odb 5_route.sdc
set block [ord::get_db_block]
set snapshot [npml_eco_read_snapshot $::env(RESULTS_DIR)/eco_base_placement.txt]

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wire. The other wires stay, and the router leaves a net with
# a wire and no guide alone.
set changed [npml_eco_changed $snapshot]
set dirty {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: [llength $changed] cells changed, [dict size $dirty] nets to route again"

# GUIDES
source $::env(NPML_SCRIPTS)/grt_prepare.tcl
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS] -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $net clearGuides
  incr kept
}
puts "eco route: $kept routed nets keep their wires without guides"

# ROUTING
# The tree's non-default rule comes off the trunk, since its double spacing is not a rule of the kit, so that the
# pass also clears the corner spacings that the main route left near the held trunk's pins.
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

# FILL
source $::env(NPML_SCRIPTS)/cell_padding.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
