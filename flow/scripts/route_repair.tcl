source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/eco_common.tcl
source $::env(NPML_SCRIPTS)/port_buffers.tcl
set ::clock_tree_built 1
load_design 5_1_grt_shift.odb 5_1_grt.sdc
set block [ord::get_db_block]

set snapshot [npml_eco_snapshot]

# CLOCK LEAF OUTLIERS
# The tree builder left a few registers on a leaf buffer far across the block (82 um for one), whose leaf net then
# broke the clock slew limit once routed. Such a register moves to the nearest leaf buffer of the same tree, whose
# arrival is balanced with the first.
set reach [expr {round($::env(NPML_LEAF_REACH_UM) * [$block getDbUnitsPerMicron])}]
set leaf_drivers {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaf_drivers $tree [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
set moved 0
dict for {tree drivers} $leaf_drivers {
  foreach driver $drivers {
    lassign $driver net driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      set best $net
      set best_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      foreach other $drivers {
        lassign $other other_net other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        puts [format "route repair: %s from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
          [$net getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
}
puts "route repair: $moved registers moved to a nearer leaf buffer"

# LONG SCAN HOPS
# A register drives its scan hop from its own small output stage: one 97 um hop reached 24.8 fF and 347 ps of slew
# at SS once routed. A hop longer than the limit gets a buffer beside the register, which then drives the hop alone.
set hop_limit [expr {$::env(NPML_SCAN_HOP_UM) * [$block getDbUnitsPerMicron]}]
set hops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set driver "NULL"
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} continue
  lassign [$scan_in getAvgXY] found load_x load_y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $hop_limit} continue
  set location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
  insert_buffer -buffer_cell $::env(NPML_SCAN_HOP_BUFFER) -load_pins [sta::find_pin [$inst getName]/SI] \
    -location $location -buffer_name npml_scan_hop_$hops -net_name npml_scan_hop_net_$hops
  puts [format "route repair: scan hop %s to %s, %.1f um, buffered" [[$driver getInst] getName] [$inst getName] \
    [ord::dbu_to_microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]]
  incr hops
}
puts "route repair: $hops long scan hops buffered"
source $::env(NPML_SCRIPTS)/cell_padding.tcl
npml_port_buffers
npml_eco_place $snapshot

# REPAIR
# The netlist edits above come first, since buffers inserted while global routing is incremental leave the
# parasitics inconsistent (EST-0104).
source $::env(NPML_SCRIPTS)/grt_prepare.tcl
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS] -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route repair: %s setup WNS %.1f ps, hold WNS %.1f ps before repair" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Hold and setup are repaired with margins over those of the flow's repair on the global route, so that the ECO
# stage has few paths left on the extracted route.
repair_design -slew_margin $::env(NPML_ROUTE_SLEW_MARGIN) -cap_margin $::env(NPML_ROUTE_SLEW_MARGIN)
repair_timing -setup -hold -setup_margin $::env(NPML_ROUTE_SETUP_MARGIN) -hold_margin $::env(NPML_ROUTE_HOLD_MARGIN) \
  -verbose
npml_eco_place $snapshot
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_end.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route repair: %s setup WNS %.1f ps, hold WNS %.1f ps after repair" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts "route repair: [llength [npml_eco_changed $snapshot]] cells new, resized or moved"

# CLOCK TRUNK FIRST
# The trunk is routed alone and held as fixed metal, so that the router cannot drop it below M6 while it routes
# the rest. The router keeps its view of the block between calls in one session, so the other nets are routed in a
# session of their own.
source $::env(NPML_SCRIPTS)/trunk_route.tcl
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS] -congestion_report_file $::env(REPORTS_DIR)/congestion_trunk.rpt
npml_route_trunk_first $::env(REPORTS_DIR)/route_trunk_drc.rpt

write_db $::env(RESULTS_DIR)/5_2_trunk_0.odb
