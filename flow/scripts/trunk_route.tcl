# The detailed router has no layer range of its own for a net, and with every net in play it dropped trunk nets to
# M4 and M5 for short jogs well away from their pins. The trunk is therefore routed first, with every other signal
# net set aside, and then held as special wiring, which the router treats as fixed metal, while the rest is routed.
# Afterwards each trunk net gets its own wire back.

# WIRE TO SPECIAL WIRING
# A path point's extension is half the path's width unless the point carries its own. Vias are copied as their
# boxes. One decoder serves every net, since deleting one corrupted the session's heap.
proc npml_trunk_sboxes {net swire} {
  set wire [$net getWire]
  if {![info exists ::npml_trunk_decoder]} {
    set ::npml_trunk_decoder [odb::dbWireDecoder]
  }
  set decoder $::npml_trunk_decoder
  $decoder begin $wire
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }

  set count 0
  set last ""
  set layer ""
  set half 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set last ""
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [concat [$decoder getPoint] $half]
      } else {
        set point [$decoder getPoint_ext]
      }
      if {$last ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
        lassign $last x0 y0 ext0
        lassign $point x1 y1 ext1
        if {$x0 == $x1} {
          set box [list [expr {$x0 - $half}] [expr {min($y0 - $ext0, $y1 - $ext1)}] \
            [expr {$x0 + $half}] [expr {max($y0 + $ext0, $y1 + $ext1)}]]
        } else {
          set box [list [expr {min($x0 - $ext0, $x1 - $ext1)}] [expr {$y0 - $half}] \
            [expr {max($x0 + $ext0, $x1 + $ext1)}] [expr {$y0 + $half}]]
        }
        odb::dbSBox_create $swire $layer {*}$box NONE
        incr count
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL"} continue
        odb::dbSBox_create $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
        incr count
      }
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set patches [lassign $patches offsets]
      lassign $last x y
      lassign $offsets dx0 dy0 dx1 dy1
      odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
      incr count
    }
  }
  return $count
}

# HOLD AND RELEASE
# The wire itself stays in the block, detached, and its number is kept on the net.
proc npml_trunk_hold {nets} {
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk route: [$net getName] has no wire to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    incr shapes [npml_trunk_sboxes $net $swire]
    odb::dbIntProperty_create $net npml_trunk_wire [$wire getId]
    $wire detach
    $net setSpecial
  }
  puts "trunk route: [llength $nets] trunk nets held as $shapes special shapes"
}

proc npml_trunk_release {} {
  set block [ord::get_db_block]
  set released 0
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net npml_trunk_wire]
    if {$property eq "NULL"} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "trunk route: [$net getName] was routed again while it was held"
    }
    [odb::dbWire_getWire $block [$property getValue]] attach $net
    odb::dbProperty_destroy $property
    incr released
  }
  if {$released == 0} {
    error "trunk route: no held trunk net was found"
  }
  puts "trunk route: $released trunk nets released with their own wires"
}

# PIN END BLOCKAGES
# On the clock gate's ENA and SE pins, which are one cut wide, the router used a generated via without M1 enclosure
# at the very end of the pin, which the kit's deck rejects (V1.M1.EN.1). A V1 blockage over each end keeps the
# cuts inside the pins. The blockages are removed after routing.
proc npml_pin_end_blockages {} {
  set block [ord::get_db_block]
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set reach [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach name {ENA SE} {
      set box [[$inst findITerm $name] getBBox]
      foreach y [list [$box yMin] [$box yMax]] {
        set blockage [odb::dbObstruction_create $block $v1 [$box xMin] [expr {$y - $reach}] [$box xMax] [expr {$y + $reach}]]
        odb::dbIntProperty_create $blockage npml_pin_end 1
        incr count
      }
    }
  }
  puts "trunk route: $count V1 blockages at clock gate pin ends"
}

# A pin's M1 shapes in block coordinates.
proc npml_pin_rects {iterm layer_name} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0 {lappend rects [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
        MX {lappend rects [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
        MY {lappend rects [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
        R180 {lappend rects [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] \
          [expr {$y + $height - $y0}]]}
        default {error "trunk route: [$inst getName] has orientation $orient"}
      }
    }
  }
  return $rects
}

# The same fault was found once on an ordinary gate (the B pin of an AND2x6), after the main pass. Before the repair
# pass every V1 cut less than 2 nm from the end of a pin that is one M1 rectangle as wide as the cut, with no M1 of
# the via beside it or past that end, gets the same blockage over that end, so that the repair pass moves the via.
# L-shaped pins are left out: R4's route has over 3,000 such cuts at the straight end of an XOR2 or XNOR2 pin, and
# the DRC deck found none of them in the windows that it read.
proc npml_via_end_blockages {} {
  set block [ord::get_db_block]
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set reach [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set least [expr {round(0.002 * [$block getDbUnitsPerMicron])}]
  if {![info exists ::npml_trunk_decoder]} {
    set ::npml_trunk_decoder [odb::dbWireDecoder]
  }
  set decoder $::npml_trunk_decoder
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # V1 cuts and the M1 boxes of their vias
    set cuts {}
    set covers {}
    set point {}
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq "NULL"} continue
          set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          switch [[$box getTechLayer] getName] {
            V1 {lappend cuts $rect}
            M1 {lappend covers $rect}
          }
        }
      }
    }
    if {![llength $cuts]} continue

    foreach iterm [$net getITerms] {
      set rects [npml_pin_rects $iterm M1]
      if {[llength $rects] != 1} continue
      foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        foreach rect $rects {
          lassign $rect px0 py0 px1 py1
          if {$px0 != $cx0 || $px1 != $cx1 || $cy0 < $py0 || $cy1 > $py1} continue
          set below 0
          set above 0
          set beside 0
          foreach cover [concat $rects $covers] {
            lassign $cover mx0 my0 mx1 my1
            if {$my0 < $cy1 && $my1 > $cy0 && ($mx0 < $cx0 || $mx1 > $cx1)} {
              set beside 1
            }
            if {$mx0 > $cx0 || $mx1 < $cx1} continue
            if {$my0 <= $cy0 && $my1 >= $cy0} {
              set below [expr {max($below, $cy0 - $my0)}]
            }
            if {$my0 <= $cy1 && $my1 >= $cy1} {
              set above [expr {max($above, $my1 - $cy1)}]
            }
          }
          if {$beside} continue
          foreach {enclosure end} [list $below $py0 $above $py1] {
            if {$enclosure >= $least} continue
            set blockage [odb::dbObstruction_create $block $v1 $px0 [expr {$end - $reach}] $px1 [expr {$end + $reach}]]
            odb::dbIntProperty_create $blockage npml_pin_end 1
            puts "eco repair: V1 blockage at the end of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            incr count
          }
        }
      }
    }
  }
  puts "eco repair: $count V1 blockages at pin ends under a cut"
}

proc npml_remove_pin_end_blockages {} {
  set removed 0
  foreach blockage [[ord::get_db_block] getObstructions] {
    if {[odb::dbIntProperty_find $blockage npml_pin_end] ne "NULL"} {
      odb::dbObstruction_destroy $blockage
      incr removed
    }
  }
  puts "trunk route: $removed V1 blockages removed"
}

# TRUNK LAYERS
# For the trunk's own pass M2 to M5 are blocked over the core except around the trunk's pins, where the via stacks
# must land, since the router takes no layer range for one net. The grid's via stacks put M6 and M7 landings every
# 2.56 um along each rail, and a trunk wire that met one dived under it on M4 and M5 before. Blocking the M6 tracks
# that meet a landing instead sent whole trunk runs down to M4.
proc npml_trunk_layer_blockages {trunk reach_um {split_um ""}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set clearance [expr {round(0.01 * $dbu)}]
  if {$split_um eq ""} {
    set area [$block getCoreArea]
    set split [expr {2 * $reach}]
  } else {
    set area [$block getDieArea]
    set split [expr {round($split_um * $dbu)}]
  }
  set area_x0 [$area xMin]
  set area_y0 [$area yMin]
  set area_x1 [$area xMax]
  set area_y1 [$area yMax]

  # Pin windows
  # Where two windows of one net meet, the router joined the pins below M6. When a split distance is given, as for
  # the second pass, the blockages cover the die and each window is cut back at the middle of the gap on the side
  # that faces another pin of its net. Pins closer than the split distance keep their windows whole, since a wire
  # between them stays within the reach that the compliance report lets through.
  set windows {}
  set cut_back 0
  foreach net $trunk {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      set wx0 [expr {$x0 - $reach}]
      set wy0 [expr {$y0 - $reach}]
      set wx1 [expr {$x1 + $reach}]
      set wy1 [expr {$y1 + $reach}]
      set cut 0
      foreach other $pins {
        if {$other eq $pin} continue
        lassign $other ox0 oy0 ox1 oy1
        set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
        set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
        if {$gap_x >= 2 * $reach || $gap_y >= 2 * $reach || max($gap_x, $gap_y) <= $split} continue
        set cut 1
        if {$gap_x >= $gap_y && $ox0 >= $x1} {
          set wx1 [expr {min($wx1, ($x1 + $ox0) / 2 - $clearance)}]
        } elseif {$gap_x >= $gap_y} {
          set wx0 [expr {max($wx0, ($ox1 + $x0) / 2 + $clearance)}]
        } elseif {$oy0 >= $y1} {
          set wy1 [expr {min($wy1, ($y1 + $oy0) / 2 - $clearance)}]
        } else {
          set wy0 [expr {max($wy0, ($oy1 + $y0) / 2 + $clearance)}]
        }
      }
      incr cut_back $cut
      set wx0 [expr {max($area_x0, $wx0)}]
      set wy0 [expr {max($area_y0, $wy0)}]
      set wx1 [expr {min($area_x1, $wx1)}]
      set wy1 [expr {min($area_y1, $wy1)}]
      if {$wx0 < $wx1 && $wy0 < $wy1} {
        lappend windows [list $wx0 $wy0 $wx1 $wy1]
      }
    }
  }

  # Blocked area less the windows, band by band
  set edges [list $area_y0 $area_y1]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low [lindex $edges $index]
    set high [lindex $edges [expr {$index + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend spans [list $x0 $x1]
      }
    }
    set x $area_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend rects [list $x $low $x0 $high]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $area_x1} {
      lappend rects [list $x $low $area_x1 $high]
    }
  }

  foreach name {M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    foreach rect $rects {
      set blockage [odb::dbObstruction_create $block $layer {*}$rect]
      odb::dbIntProperty_create $blockage npml_trunk_layer 1
    }
  }
  puts "trunk route: M2 to M5 blocked in [llength $rects] rectangles a layer, outside [llength $windows]\
    pin windows, $cut_back of them cut back"
}

proc npml_remove_trunk_layer_blockages {} {
  set removed 0
  foreach blockage [[ord::get_db_block] getObstructions] {
    if {[odb::dbIntProperty_find $blockage npml_trunk_layer] ne "NULL"} {
      odb::dbObstruction_destroy $blockage
      incr removed
    }
  }
  return $removed
}

# PIN ACCESS
# The router keeps its pin access points in the block and fails on a block where some instances have them and
# cells added since have none, as after a repair or after a pass that routed only some nets. The points are
# cleared before each pass, so that the router computes them again for every instance.
proc npml_clear_pin_access {} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# TRUNK FIRST
# Every other signal net is set special, without guides, for the trunk's own pass, so the router leaves it alone.
# The caller routes the block globally again once the trunk is held, which gives the other nets their guides back
# (guides written to a file and read back in left the router with guides that missed their pins, DRT-0218).
# Markers left by the trunk pass would stay in the block, since the second pass treats the trunk as fixed, so any
# marker stops the run.
proc npml_route_trunk_first {report {trunk ""} {split_um ""}} {
  set block [ord::get_db_block]
  if {$trunk eq ""} {
    set trunk [npml_clock_trunk_nets]
  }
  set trunk_names {}
  foreach net $trunk {
    dict set trunk_names [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set aside {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
    $net setSpecial
    $net clearGuides
    lappend aside $net
  }
  puts "trunk route: [llength $trunk] trunk nets routed first, [llength $aside] nets set aside"

  file delete $report
  npml_trunk_layer_blockages $trunk $::env(NPML_TRUNK_PIN_WINDOW_UM) $split_um
  npml_clear_pin_access
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  npml_remove_trunk_layer_blockages
  foreach net $aside {
    $net clearSpecial
  }

  set unrouted {}
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "trunk route: [llength $unrouted] trunk nets without a wire: [lrange $unrouted 0 9]"
  }
  # A marker between one net and the pass's own M2 to M5 blockages only goes away with the blockages, so it is
  # counted apart. Run R6 stopped on one such spacing on M2 in a stray-net pass.
  set markers 0
  set blockage_markers 0
  if {[file exists $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {match sources layer} [regexp -all -inline -line {^\s*srcs:(.*)\n.*on Layer (\S+)$} $text] {
      if {$layer in {M2 M3 M4 M5} && [regexp -all {net:} $sources] == 1
          && [regexp -all {obstruction:} $sources] > 0} {
        incr blockage_markers
      } else {
        incr markers
      }
    }
    if {$markers + $blockage_markers != [regexp -all -line {^violation type} $text]} {
      error "trunk route: markers in $report could not all be read"
    }
  }
  puts "trunk route: $markers markers after the trunk pass, and $blockage_markers against its own blockages alone"
  if {$markers > 0} {
    error "trunk route: the trunk pass left $markers markers, see $report"
  }
  npml_trunk_hold $trunk
  foreach net $trunk {
    $net clearGuides
  }
  npml_clear_pin_access
}

# STRAY TRUNK SHAPES
# With every trunk net in one pass, a net can still drop below M6 inside the pin window of another trunk net (94 of
# the 142 stray shapes of the first pass on R4 were jogs through M5 or M4 there), or join two of its own pins below
# M6 where their windows meet. A held net is a stray when one of its shapes below M6 lies outside every one of its
# own pin windows that holds a V5 via of the net, which is the compliance report's test with the window's reach.
proc npml_trunk_strays {nets reach_um} {
  set block [ord::get_db_block]
  set m6 [[[[ord::get_db] getTech] findLayer M6] getNumber]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set strays {}
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    set windows {}
    foreach box $boxes {
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
        [expr {[$box yMax] + $reach}]]
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer eq "NULL" || [$layer getNumber] >= $m6} continue
        lappend shapes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    set stacked {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      foreach shape $shapes {
        lassign $shape name sx0 sy0 sx1 sy1
        if {$name eq "V5" && $sx0 >= $x0 && $sy0 >= $y0 && $sx1 <= $x1 && $sy1 <= $y1} {
          lappend stacked $window
          break
        }
      }
    }
    set outside 0
    foreach shape $shapes {
      lassign $shape name sx0 sy0 sx1 sy1
      set inside 0
      foreach window $stacked {
        lassign $window x0 y0 x1 y1
        if {$sx0 >= $x0 && $sy0 >= $y0 && $sx1 <= $x1 && $sy1 <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    if {$outside} {
      puts "trunk route: [$net getName] has $outside shapes below M6 outside its own pin windows"
      lappend strays $net
    }
  }
  return $strays
}

# A held net given up for another pass loses its special wiring and its own wire.
proc npml_trunk_drop {nets} {
  set block [ord::get_db_block]
  foreach net $nets {
    set property [odb::dbIntProperty_find $net npml_trunk_wire]
    if {$property eq "NULL"} {
      error "trunk route: [$net getName] is not held"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    odb::dbWire_destroy [odb::dbWire_getWire $block [$property getValue]]
    odb::dbProperty_destroy $property
  }
}

# Nets routed again in one pass can drop below M6 in each other's windows as well, so a pass takes only nets whose
# pin windows lie at least the given distance from the windows of every net already taken. The others wait for the
# next pass.
proc npml_trunk_apart {nets reach_um apart_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round(($reach_um + $apart_um / 2.0) * $dbu)}]
  set taken {}
  set chosen {}
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    set windows {}
    foreach box $boxes {
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
        [expr {[$box yMax] + $reach}]]
    }
    set clear 1
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      foreach other $taken {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
          set clear 0
        }
      }
    }
    if {$clear} {
      lappend taken {*}$windows
      lappend chosen $net
    }
  }
  return $chosen
}
