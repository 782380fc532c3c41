set scripts $::env(NPML_SCRIPTS)
set report_path $::env(NPML_REPORT)
set stage [expr {[info exists ::env(NPML_STAGE)] ? $::env(NPML_STAGE) : "routed"}]
set listed [expr {[info exists ::env(NPML_LIST)] ? $::env(NPML_LIST) : 5}]
set access_um [expr {[info exists ::env(NPML_PIN_ACCESS_UM)] ? $::env(NPML_PIN_ACCESS_UM) : 0.5}]
if {$stage ni {routed placed}} {
  error "compliance: NPML_STAGE is $stage, expected routed or placed"
}
file delete $report_path
file mkdir [file dirname $report_path]

set lines {}
proc say {line} {
  lappend ::lines $line
  puts $line
}
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc point {x y} {
  return "([um $x] [um $y])"
}

# A section of a flow script, from the line that starts with its first marker up to the line that starts with its
# second. The flow scripts act on the database as they go, so only the parts that count are read.
proc npml_section {path first last} {
  set stream [open $path]
  set text "\n[read $stream]"
  close $stream
  set start [string first "\n$first" $text]
  if {$start < 0} {
    error "compliance: '$first' not found in $path"
  }
  set end [string first "\n$last" $text $start]
  if {$end < 0} {
    error "compliance: '$last' not found after '$first' in $path"
  }
  return [string range $text $start $end]
}

# DESIGN
read_db $::env(NPML_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $scripts/clock_trunk.tcl
# Clearance procs of the grid script: npml_on_reserved, npml_via_extent, npml_via_of and npml_cut_layer.
eval [npml_section $scripts/pdn_stacks.tcl "source " "# STACKS"]

say "compliance report: [file tail $::env(NPML_ODB)], judged as $stage"

# WIRE SHAPES
# Each routed shape of a net as {layer x0 y0 x1 y1 kind object}, kind being wire, patch or a via's name. A via gives
# one shape on each of its layers, all with the same object number.
set decoder [odb::dbWireDecoder]
proc npml_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder $::decoder
  $decoder begin $wire
  set shapes {}
  set last ""
  set layer ""
  set half 0
  set object 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set last ""
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set rule [[$decoder getRule] getWidth]
      set half [expr {$rule / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $last ne $point} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] wire [incr object]]
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      incr object
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL"} continue
        lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$via getName] $object]
      }
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {![info exists patches]} {
        set patches [npml_wire_patches $wire]
      }
      set patches [lassign $patches offsets]
      if {$offsets eq ""} {
        error "compliance: [$net getName] has more patches than its wire stream holds"
      }
      lassign $last x y
      lassign $offsets dx0 dy0 dx1 dy1
      lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] patch [incr object]]
    }
  }
  if {[info exists patches] && [llength $patches]} {
    error "compliance: [$net getName] has patches that the decoder did not give"
  }
  return $shapes
}

# The decoder's getRect returns its offsets through C++ references, which Tcl cannot take, so a patch's offsets are
# read from the wire's stream: a RECT entry (opcode 14 in the low five bits) and three operands, in decoding order.
proc npml_wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  return $patches
}

# Routing level of a metal or cut layer, so that shapes below M6 are found by one comparison.
foreach layer [$tech getLayers] {
  set level([$layer getName]) [$layer getNumber]
}
set m6_level $level(M6)

# ROUTING PRESENT
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set unrouted_error 0
say "signal nets with routing: $wired_nets"
if {$stage eq "routed" && $wired_nets == 0} {
  say "ERROR: no signal net has routing, but the database was given as routed"
  set unrouted_error 1
}

# CLOCK TRUNK
# Trunk shapes must lie on M6 or M7, or on the via itself between them. A shape below M6 is let through only as pin
# access: it lies wholly inside the box of one of the net's own pins grown by NPML_PIN_ACCESS_UM, and that box holds
# a V5 via of the net, the foot of the stack that reaches M6. Anything above M7 is never let through. A trunk net
# with no routing fails on a routed database and is listed as not judged on a placed one.
say ""
say "CLOCK TRUNK"
set trunk [npml_clock_trunk_nets {clk ring_clk}]
set trunk_names {}
foreach net $trunk {
  dict set trunk_names [$net getName] 1
}
set leaves {}
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  if {![dict exists $trunk_names [$net getName]]} {
    dict set leaves [$net getName] $net
  }
}
foreach net $trunk {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![npml_clock_stage [$iterm getInst]]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set leaf [$output getNet]
    if {![dict exists $trunk_names [$leaf getName]]} {
      dict set leaves [$leaf getName] $leaf
    }
  }
}
say "trunk nets: [llength $trunk], leaf nets below them: [dict size $leaves]"
say "pin access box: pin shapes grown by $access_um um, holding a V5 via of the net"

set margin [expr {round($access_um * $dbu)}]
set trunk_violations {}
set trunk_unjudged {}
set trunk_length {}
set access_objects 0
foreach net $trunk {
  set shapes [npml_wire_shapes $net]
  if {![llength $shapes]} {
    if {$stage eq "routed"} {
      lappend trunk_violations "[$net getName]: no routing"
    } else {
      lappend trunk_unjudged [$net getName]
    }
    continue
  }

  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  set stacked {}
  foreach shape $shapes {
    lassign $shape layer_name x0 y0 x1 y1 kind
    if {$layer_name ne "V5"} continue
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
        lappend stacked $box
      }
    }
  }

  # A via counts once, by the first of its layers that fails, and is let through only when all of them are.
  set failing {}
  set passing {}
  foreach shape $shapes {
    lassign $shape layer_name x0 y0 x1 y1 kind object
    if {$kind eq "wire"} {
      dict incr trunk_length $layer_name [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    if {$layer_name in {M6 V6 M7}} continue
    if {$level($layer_name) < $m6_level} {
      set access 0
      foreach box $stacked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
          set access 1
          break
        }
      }
      if {$access} {
        dict set passing $object 1
        continue
      }
    }
    if {![dict exists $failing $object]} {
      dict set failing $object "[$net getName]: $layer_name $kind [point $x0 $y0] [point $x1 $y1]"
    }
  }
  foreach object [dict keys $failing] {
    dict unset passing $object
  }
  incr access_objects [dict size $passing]
  lappend trunk_violations {*}[dict values $failing]
}

set leaf_length {}
dict for {name net} $leaves {
  foreach shape [npml_wire_shapes $net] {
    lassign $shape layer_name x0 y0 x1 y1 kind
    if {$kind eq "wire"} {
      dict incr leaf_length $layer_name [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
}
proc layer_use {lengths} {
  if {![dict size $lengths]} {
    return "no routing"
  }
  set words {}
  foreach layer_name [lsort [dict keys $lengths]] {
    lappend words "$layer_name [format %.1f [expr {double([dict get $lengths $layer_name]) / $::dbu}]]"
  }
  return "[join $words {, }] um"
}
say "trunk wire by layer: [layer_use $trunk_length]"
say "leaf wire by layer, for information: [layer_use $leaf_length]"
say "pin access wires, patches and vias let through: $access_objects"
if {[llength $trunk_unjudged]} {
  say "trunk nets without routing, not judged on a placed database: [llength $trunk_unjudged]"
}
say "violations: [llength $trunk_violations]"
foreach item [lrange $trunk_violations 0 [expr {$listed - 1}]] {
  say "  $item"
}

# CELL PADDING
# The rule script selects the masters, under the literal reading and under the stricter one. Its listing goes into
# a folder beside this report rather than over the flow's own. A padded cell needs the site on its left and the site
# on its right free of every other instance.
say ""
say "CELL PADDING"
set ::env(REPORTS_DIR) [file rootname [file normalize $report_path]]
file mkdir $::env(REPORTS_DIR)
if {[info commands env_var_or_empty] eq ""} {
  proc env_var_or_empty {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  }
}
source $scripts/cell_padding.tcl

set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Only FILLER and FILLERxp5 leave a site empty. The kit's CDL has no subcircuit for them and their layout has no
# active area, whereas every DECAP master holds a transistor pair and a tap holds diffusion, so both are occupants.
set occupants {}
set row_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupants $y [list [$box xMin] [$box xMax] $inst]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc in_rows {y x0 x1} {
  if {![dict exists $::row_spans $y]} {
    return 0
  }
  foreach span [dict get $::row_spans $y] {
    lassign $span from to
    if {$x0 >= $from && $x1 <= $to} {
      return 1
    }
  }
  return 0
}

set literal_set {}
foreach name $literal_cells {
  dict set literal_set $name 1
}
set padded_set {}
foreach name $padded_cells {
  dict set padded_set $name 1
}
set literal_instances 0
set padded_instances 0
set literal_violations {}
set padded_violations {}
set row_ends 0
dict for {y items} $occupants {
  set items [lsort -integer -index 0 $items]
  set count [llength $items]
  set widest 0
  foreach item $items {
    set widest [expr {max($widest, [lindex $item 1] - [lindex $item 0])}]
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $items $index] x0 x1 inst
    set name [[$inst getMaster] getName]
    set literal [dict exists $literal_set $name]
    set padded [dict exists $padded_set $name]
    if {!$literal && !$padded} continue
    if {[[$inst getBBox] yMin] != $y} continue
    incr literal_instances $literal
    incr padded_instances $padded
    set crowded {}
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $items $other] ox0 ox1 neighbour
      if {$ox0 < $x0 - $site - $widest} break
      if {$ox1 > $x0 - $site} {
        lappend crowded "left [$neighbour getName] ([[$neighbour getMaster] getName])"
      }
    }
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $items $other] ox0 ox1 neighbour
      if {$ox0 >= $x1 + $site} break
      lappend crowded "right [$neighbour getName] ([[$neighbour getMaster] getName])"
    }
    if {![in_rows $y [expr {$x0 - $site}] [expr {$x1 + $site}]]} {
      incr row_ends
    }
    if {![llength $crowded]} continue
    set item "[$inst getName] ($name) at [point $x0 $y]: [join $crowded {, }]"
    if {$literal} {
      lappend literal_violations $item
    }
    if {$padded} {
      lappend padded_violations $item
    }
  }
}
say "occupants: every instance but the fillers without transistors (FILLER, FILLERxp5), decaps and taps included"
say "literal reading: [llength $literal_cells] masters, $literal_instances instances, [llength $literal_violations] violations"
say "stricter reading: [llength $padded_cells] masters, $padded_instances instances, [llength $padded_violations] violations"
say "padded cells at a row end or macro keep-out, whose outer site is no row site: $row_ends"
say "violations: [llength $padded_violations]"
foreach item [lrange $padded_violations 0 [expr {$listed - 1}]] {
  say "  $item"
}

# RESERVED TRACKS
# A shape on M6 or M7 must keep the layer's spacing from a minimum-width wire on a reserved track, as the grid
# script asks of supply shapes, so that the SoC can route there. Signal and clock wires, vias and patches, the
# block's pins, cell pins and supply shapes are all held to it. Those that reach the reserved wire itself are
# counted apart, for information.
say ""
say "RESERVED TRACKS"
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set across($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
  set touch($layer_name) [expr {[$layer getWidth] / 2}]
  say "$layer_name: [llength [npml_reserved_tracks $layer_name]] reserved tracks, shapes kept [um $::npml_reserved_keep($layer_name)] um from each centre line"
}

# Distance from the nearest reserved centre line to a shape's extent across the layer, 0 when it covers one.
proc track_distance {layer_name low high} {
  upvar #0 ::npml_reserved_first first ::npml_reserved_period period
  set index [expr {int(floor(double($low - $first($layer_name)) / $period($layer_name)))}]
  set best ""
  foreach track [list [expr {$first($layer_name) + $index * $period($layer_name)}] [expr {$first($layer_name) + ($index + 1) * $period($layer_name)}]] {
    set distance [expr {$track < $low ? $low - $track : ($track > $high ? $track - $high : 0)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set reserved_violations {}
set reserved_counts {}
set reserved_touching 0
set reserved_checked {}
proc check_reserved {layer_name x0 y0 x1 y1 group label} {
  dict incr ::reserved_checked $layer_name
  if {$::across($layer_name) eq "y"} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  if {![npml_on_reserved $layer_name $low $high]} {
    return
  }
  dict incr ::reserved_counts "$layer_name $group"
  if {[track_distance $layer_name $low $high] < $::touch($layer_name)} {
    incr ::reserved_touching
  }
  lappend ::reserved_violations "$layer_name $group: $label [point $x0 $y0] [point $x1 $y1]"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set group [expr {[dict exists $trunk_names [$net getName]] ? "clock trunk" : "signal"}]
  foreach shape [npml_wire_shapes $net] {
    lassign $shape layer_name x0 y0 x1 y1 kind
    if {$layer_name ni {M6 M7}} continue
    check_reserved $layer_name $x0 $y0 $x1 $y1 $group "[$net getName] $kind"
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni {M6 M7}} continue
      check_reserved $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] "block pin" [$bterm getName]
    }
  }
}

# Cell pins on M6 or M7, of which the kit and the SRAMs have none today, placed by the instance's transform.
set high_pin_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
            dict set high_pin_masters [$master getName] 1
          }
        }
      }
    }
  }
}
say "masters with pins on M6 or M7: [dict size $high_pin_masters]"
foreach inst [$block getInsts] {
  if {![dict exists $high_pin_masters [[$inst getMaster] getName]]} continue
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        check_reserved [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "cell pin" \
          "[$inst getName]/[$mterm getName]"
      }
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        foreach box [[npml_via_of $sbox] getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} continue
          check_reserved [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] supply "[$net getName] via [[npml_via_of $sbox] getName]"
        }
      } else {
        set layer_name [[$sbox getTechLayer] getName]
        if {$layer_name ni {M6 M7}} continue
        check_reserved $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply "[$net getName] [$sbox getWireShapeType]"
      }
    }
  }
}

foreach layer_name {M6 M7} {
  set words {}
  foreach group {signal "clock trunk" "block pin" "cell pin" supply} {
    set count [expr {[dict exists $reserved_counts "$layer_name $group"] ? [dict get $reserved_counts "$layer_name $group"] : 0}]
    lappend words "$group $count"
  }
  set checked [expr {[dict exists $reserved_checked $layer_name] ? [dict get $reserved_checked $layer_name] : 0}]
  say "$layer_name: $checked shapes checked, on reserved tracks [join $words {, }]"
}
say "of which on the reserved wire itself: $reserved_touching"
say "violations: [llength $reserved_violations]"
foreach item [lrange $reserved_violations 0 [expr {$listed - 1}]] {
  say "  $item"
}

# VERDICT
say ""
set failed $unrouted_error
foreach {rule violations} [list clock_trunk $trunk_violations cell_padding $padded_violations reserved_tracks $reserved_violations] {
  say "RULE $rule: [llength $violations] violations"
  if {[llength $violations]} {
    set failed 1
  }
}
say [expr {$failed ? "COMPLIANCE FAIL" : "COMPLIANCE PASS"}]

set stream [open $report_path w]
puts $stream [join $lines \n]
close $stream
exit $failed
