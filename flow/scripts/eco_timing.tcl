source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/eco_common.tcl
set ::clock_tree_built 1
load_design 5_route_base.odb 5_route.sdc
set block [ord::get_db_block]
npml_eco_parasitics $::env(RESULTS_DIR)/eco_base.spef
set snapshot [npml_eco_snapshot]

foreach corner {slow fast} {
  puts [format "eco timing: %s setup WNS %.1f ps, hold WNS %.1f ps on the extracted route" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -corner slow -violators -digits 1

# SETUP REPAIR
# A cell on the worst path takes its SLVT twin, which has the same width and pins, so the route stands as it is.
# The detailed router could not route a few changed nets on this routed block: with repair, placement or global
# routing earlier in its session, or in a session of its own after them, its first pass reported over a million
# markers (runs T13, T15, T18), so no repair that needs new wires is made here.
proc npml_slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

set margin [expr {$::env(NPML_FINAL_SETUP_MARGIN) * 1e-12}]
for {set round 0} {$round < $::env(NPML_FINAL_SWAP_ROUNDS)} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq "" || [$path_end slack] >= $margin} break
  set done 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set twin [npml_slvt_twin [$inst getMaster]]
    if {$twin eq ""} continue
    $inst swapMaster $twin
    incr done
  }
  if {!$done} {
    puts [format "eco timing: worst path at %.1f ps has no cell left to swap" [expr {[$path_end slack] * 1e12}]]
    break
  }
}

# HOLD REPAIR
# A cell on the worst hold path takes a slower twin of the same width and pins (SLVT to LVT to RVT), and keeps it
# only while setup stays above its margin.
proc npml_slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavor]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[expr {$flavor eq "SL" ? "L" : "R"}]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

set hold_margin [expr {$::env(NPML_FINAL_HOLD_MARGIN) * 1e-12}]
set setup_floor [expr {min($::env(NPML_FINAL_SETUP_MARGIN), [sta::worst_slack -max])}]
for {set round 0} {$round < $::env(NPML_FINAL_SWAP_ROUNDS)} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq "" || [$path_end slack] >= $hold_margin} break
  set done 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    set twin [npml_slower_twin $master]
    if {$twin eq ""} continue
    $inst swapMaster $twin
    if {[sta::worst_slack -max] < $setup_floor} {
      $inst swapMaster $master
      continue
    }
    incr done
    break
  }
  if {!$done} {
    puts [format "eco timing: worst hold path at %.1f ps has no cell left to slow" [expr {[$path_end slack] * 1e12}]]
    break
  }
}

set swapped 0
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} {
    error "eco timing: [$inst getName] is new, so the route no longer stands"
  }
  lassign [dict get $snapshot $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "eco timing: [$inst getName] moved, so the route no longer stands"
  }
  if {$master ne [[$inst getMaster] getName]} {
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      error "eco timing: [$inst getName] changed width from $master to [[$inst getMaster] getName]"
    }
    dict set swaps $name [[$inst getMaster] getName]
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $snapshot]} {
  error "eco timing: [expr {[dict size $snapshot] - [llength [$block getInsts]]}] cells removed"
}
foreach corner {slow fast} {
  puts [format "eco timing: %s setup WNS %.1f ps, hold WNS %.1f ps after %d swaps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] $swapped]
}

# WRITE
# Extraction orders each net's wire again and drops the router's patch shapes: the extracted database of run R7
# kept 1,773 of the 169,625 patches, and signoff's DRC found 24,341 V1 cuts without their M2 enclosure in it. So
# the swaps go onto a fresh copy of the routed database, which is written with its wires as the router left them.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_route_base.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
  set inst [$routed_block findInst $name]
  set twin [$routed findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "eco timing: the swap of $name to $master can't be made on the routed database"
  }
  $inst swapMaster $twin
}
if {[llength [$routed_block getInsts]] != [dict size $snapshot]} {
  error "eco timing: the routed database read again does not hold the cells of the timed one"
}
puts "eco timing: $swapped swaps written onto the routed database as read"
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb
