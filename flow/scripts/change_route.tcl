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
# Boxes of a wire's segments on M1 and M2, where pins are reached, from the points of each path
proc npml_wire_boxes {net} {
  if {![info exists ::npml_change_decoder]} {
    set ::npml_change_decoder [odb::dbWireDecoder]
  }
  set decoder $::npml_change_decoder
  $decoder begin [$net getWire]
  set boxes {}
  set last ""
  set low 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set last ""
      set low [expr {[[$decoder getLayer] getRoutingLevel] <= 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set low [expr {[[[$decoder getVia] getTopLayer] getRoutingLevel] <= 2}]
    } elseif {!$low} {
      set last ""
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last eq ""} {
        set last $point
      }
      lassign $last x0 y0
      lassign $point x1 y1
      lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      set last $point
    }
  }
  return $boxes
}

# New cells have every signal pin on a net to route. Their pins get windows of their own, one row high around each.
set dirty_names {}
foreach net $dirty {
  dict set dirty_names [$net getName] 1
}
set new_margin [[[lindex [$block getRows] 0] getSite] getHeight]
set new_bins {}
set new_cells 0
foreach inst [$block getInsts] {
  set pins {}
  set all_dirty 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $dirty_names [$net getName]]} {
      set all_dirty 0
      break
    }
    lappend pins $iterm
  }
  if {!$all_dirty || ![llength $pins]} continue
  incr new_cells
  foreach iterm $pins {
    set box [$iterm getBBox]
    set window [list [expr {[$box xMin] - $new_margin}] [expr {[$box yMin] - $new_margin}] \
      [expr {[$box xMax] + $new_margin}] [expr {[$box yMax] + $new_margin}]]
    lassign $window x0 y0 x1 y1
    for {set bx [expr {$x0 / $new_margin}]} {$bx <= $x1 / $new_margin} {incr bx} {
      for {set by [expr {$y0 / $new_margin}]} {$by <= $y1 / $new_margin} {incr by} {
        dict lappend new_bins $bx,$by $window
      }
    }
  }
}
puts "change route: $new_cells cells with every pin on a net to route"

set trunk {}
foreach net [npml_clock_trunk_nets] {
  dict set trunk [$net getName] 1
}
set held 0
set near_nets {}
set unwired {}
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

  # A net held in an earlier change stage lost its guides there, and the router cannot move a wire without guides.
  # Where its M1 or M2 wire passes within a site row of a new cell's pin, whose access it could block, it loses the
  # wire and is routed again whole. Every other pin keeps its access.
  if {![llength $boxes] && ![dict exists $trunk [$net getName]]} {
    foreach box [npml_wire_boxes $net] {
      if {[npml_change_near $box $new_bins $new_margin]} {
        odb::dbWire_destroy [$net getWire]
        lappend dirty $net
        lappend unwired [$net getName]
        break
      }
    }
    if {[$net getWire] eq "NULL"} continue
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
puts "change route: $held nets held as $shapes special shapes, [llength $near_nets] routed nets near the change kept\
  ordinary, [llength $unwired] without guides unwired beside new cells"
set near_nets [concat $near_nets $unwired]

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
# A near net whose pin the router finds no access to (DRT-1231) is held like the far ones, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/change_route_drc.rpt \
      -droute_end_iter $::env(NPML_CHANGE_ROUTE_ITERATIONS) -verbose 1} message]} break
  set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob -nocomplain $::env(LOG_DIR)/*_route.log]]
  set text $message
  if {[llength $logs]} {
    set stream [open [lindex $logs end]]
    set text [read $stream]
    close $stream
  }
  set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
  if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $found]} {
    error $message
  }
  lassign [lrange $found end-2 end] -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  puts "change route: no access to $inst_name/$pin_name, [$net getName] held and the route run again"
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  incr shapes [npml_change_sboxes $net $swire]
  odb::dbIntProperty_create $net npml_trunk_wire [$wire getId]
  $wire detach
  $net setSpecial
  $net clearGuides
  set near_nets [lsearch -all -inline -not -exact $near_nets [$net getName]]
}
set stream [open $::env(NPML_CHANGE_NEAR_NETS) w]
puts $stream [join $near_nets \n]
close $stream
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
