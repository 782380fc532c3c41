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

# CHANGED NETS
# Every net on a cell that is new, resized or moved since the route loses its wire and gets a new guide. The
# detailed router runs in a session of its own: started on a routed block in the session that had repaired and
# routed it globally, it reported over a million markers in its first pass (runs T13 and T15), and on the same
# block read afresh it found none.
set block [ord::get_db_block]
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
puts "eco func: [llength $changed] cells new, resized or moved since the route, [dict size $dirty] nets to route again"
source $::env(NPML_SCRIPTS)/grt_prepare.tcl
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS] -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/eco_func.odb
