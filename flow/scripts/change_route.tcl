source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/clock_trunk.tcl
source $::env(NPML_SCRIPTS)/trunk_route.tcl
set ::clock_tree_built 1
load_design $::env(NPML_CHANGE_IN) $::env(NPML_CHANGE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS TO ROUTE
# The patch session destroyed the wires of every net that gained or lost a pin.
set dirty {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend dirty $net
  }
}
puts "change route: [llength $dirty] nets to route"

# HELD NETS
# The trunk, and every routed net further than the margin from a pin of the nets to route, is held as special
# wiring, which the router keeps as it is. The nets near those pins stay ordinary, so the new wires are checked against them by every
# rule. The held boxes take the core wiring type: a box without a type is read by the router as a path with half
# its width added at each end, so a held wire would look longer than it is.
proc npml_change_sboxes {net swire} [string map {" NONE" " COREWIRE"} [info body npml_trunk_sboxes]]

# The windows around the pins are filed in bins of the margin's size, so that each guide is held against the few
# windows of its own bins.
set margin [expr {round($::env(NPML_CHANGE_NEAR_UM) * $dbu)}]
set bins {}
foreach net $dirty {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $window x0 y0 x1 y1
    for {set bx [expr {$x0 / $margin}]} {$bx <= $x1 / $margin} {incr bx} {
      for {set by [expr {$y0 / $margin}]} {$by <= $y1 / $margin} {incr by} {
        dict lappend bins $bx,$by $window
      }
    }
  }
}

proc npml_change_near {box bins margin} {
  lassign $box xmin ymin xmax ymax
  for {set bx [expr {$xmin / $margin}]} {$bx <= $xmax / $margin} {incr bx} {
    for {set by [expr {$ymin / $margin}]} {$by <= $ymax / $margin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach window [dict get $bins $bx,$by] {
        lassign $window x0 y0 x1 y1
        if {$xmax >= $x0 && $xmin <= $x1 && $ymax >= $y0 && $ymin <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}
set trunk {}
foreach net [npml_clock_trunk_nets] {
  dict set trunk [$net getName] 1
}
set held 0
set near_nets {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set close 0
  set boxes {}
  if {![dict exists $trunk [$net getName]]} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # A net held in an earlier change stage lost its guides there, so the box of its pins stands in for them.
  if {![llength $boxes] && ![dict exists $trunk [$net getName]]} {
    set pins_box {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {![llength $pins_box]} {
        set pins_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $pins_box x0 y0 x1 y1
        set pins_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
    if {[llength $pins_box]} {
      lappend boxes $pins_box
    }
  }
  foreach box $boxes {
    if {[npml_change_near $box $bins $margin]} {
      set close 1
      break
    }
  }
  if {$close} {
    lappend near_nets [$net getName]
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  incr shapes [npml_change_sboxes $net $swire]
  odb::dbIntProperty_create $net npml_trunk_wire [$wire getId]
  $wire detach
  $net setSpecial
  $net clearGuides
  incr held
}
puts "change route: $held nets held as $shapes special shapes, [llength $near_nets] routed nets near the change kept ordinary"

# The wire comparison after the stage allows a new wire only on these nets and on those whose pins changed.
set stream [open $::env(NPML_CHANGE_NEAR_NETS) w]
puts $stream [join $near_nets \n]
close $stream

# ROUTING
# Guides for the nets to route alone, then the router with the main route's V1 blockages at the clock gates' pin
# ends.
source $::env(NPML_SCRIPTS)/grt_prepare.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_change.rpt
npml_clear_pin_access
npml_pin_end_blockages
detailed_route -output_drc $::env(REPORTS_DIR)/change_route_drc.rpt -droute_end_iter $::env(NPML_CHANGE_ROUTE_ITERATIONS) \
  -verbose 1
npml_remove_pin_end_blockages
npml_trunk_release

set markers 0
if {[file exists $::env(REPORTS_DIR)/change_route_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/change_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
set open_nets 0
foreach net $dirty {
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "change route: $markers markers, $open_nets nets without a wire after the route"
if {$markers || $open_nets} {
  error "change route: the route is not clean"
}

# The stage's fill step places the fill, a filler in each free padding site first.
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(NPML_CHANGE_OUT)
