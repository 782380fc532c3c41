source $::env(NPML_SCRIPTS)/reserved_tracks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# RESERVED TRACK CLEARANCE
# A supply shape must keep the layer's spacing from a wire on a reserved track, so that the SoC can route there.
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set tracks [npml_reserved_tracks $layer_name]
  set ::npml_reserved_first($layer_name) [lindex $tracks 0]
  set ::npml_reserved_period($layer_name) [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set ::npml_reserved_keep($layer_name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

proc npml_on_reserved {layer_name low high} {
  upvar #0 ::npml_reserved_first first ::npml_reserved_period period ::npml_reserved_keep keep
  set index [expr {int(floor(double($low - $keep($layer_name) - $first($layer_name)) / $period($layer_name))) + 1}]
  set track [expr {$first($layer_name) + $index * $period($layer_name)}]
  return [expr {$track < $high + $keep($layer_name)}]
}

# Extent of a via's shapes on one layer across that layer's direction, at the via's place. A via's shapes are read
# once and kept by via, since the grid places each of its few vias thousands of times.
proc npml_via_shapes {via} {
  if {[info exists ::npml_via_cache($via)]} {
    return $::npml_via_cache($via)
  }
  set cut ""
  set extents {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set layer_name [$layer getName]
    if {$cut eq "" && [$layer getType] eq "CUT"} {
      set cut $layer_name
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
    }
    if {[dict exists $extents $layer_name]} {
      lassign [dict get $extents $layer_name] axis old_low old_high
      dict set extents $layer_name [list $axis [expr {min($old_low, $low)}] [expr {max($old_high, $high)}]]
    } else {
      dict set extents $layer_name [list [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}] $low $high]
    }
  }
  set ::npml_via_cache($via) [list $cut $extents]
  return $::npml_via_cache($via)
}

proc npml_via_extent {via x y layer_name} {
  set extents [lindex [npml_via_shapes $via] 1]
  if {![dict exists $extents $layer_name]} {
    return {}
  }
  lassign [dict get $extents $layer_name] axis low high
  set origin [expr {$axis eq "y" ? $y : $x}]
  return [list [expr {$origin + $low}] [expr {$origin + $high}]]
}

# A via's shapes on one layer, relative to its place, in the via's own order.
proc npml_via_boxes {via layer_name} {
  if {![info exists ::npml_via_boxes_cache($via,$layer_name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::npml_via_boxes_cache($via,$layer_name) $boxes
  }
  return $::npml_via_boxes_cache($via,$layer_name)
}

proc npml_via_of {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return $via
}

proc npml_cut_layer {via} {
  return [lindex [npml_via_shapes $via] 0]
}

# STACKS
# Every via of a supply net, with the grid's minimum-area patches around it, grouped by net and place into stacks.
set stacks {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
      } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      } else {
        continue
      }
      dict lappend stacks [list $net_name $x $y] $sbox
    }
  }
}

proc npml_layer_of {sbox} {
  if {[$sbox isVia]} {
    return [npml_cut_layer [npml_via_of $sbox]]
  }
  return [[$sbox getTechLayer] getName]
}

# A copy of a stack member moved by dx and dy.
proc npml_move {sbox dx dy} {
  set swire [$sbox getSWire]
  set type [$sbox getWireShapeType]
  if {[$sbox isVia]} {
    set via [npml_via_of $sbox]
    lassign [$sbox getViaXY] x y
    odb::dbSBox_destroy $sbox
    return [odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type]
  }
  set layer [$sbox getTechLayer]
  set box [list [expr {[$sbox xMin] + $dx}] [expr {[$sbox yMin] + $dy}] [expr {[$sbox xMax] + $dx}] [expr {[$sbox yMax] + $dy}]]
  odb::dbSBox_destroy $sbox
  return [odb::dbSBox_create $swire $layer {*}$box $type]
}

# A stack whose M7 landing meets a reserved M7 track moves below M8 to the nearest free M7 gap, bridged on M8, or is
# removed when that gap lies beyond its strap. Rail stacks sit on free gaps by the strap offsets, so only SRAM stacks
# under the partly covered end of a strap move.
# A stack whose M6 landing meets a reserved M6 track lands on M6 in the free gap instead, and reaches its own place
# through a short M5 jog below and a short M7 piece above.
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m5_half [expr {[$m5 getWidth] / 2}]
set m7_half [expr {[$m7 getWidth] / 2}]
set m8_half_width [expr {[$m8 getWidth] / 2}]
set removed 0
set shifted 0
set jogged 0
foreach key [dict keys $stacks] {
  lassign $key net_name x y
  set sboxes [dict get $stacks $key]
  set swire [[lindex $sboxes 0] getSWire]

  set on_m7 0
  set reach ""
  foreach sbox $sboxes {
    if {![$sbox isVia]} continue
    set via [npml_via_of $sbox]
    set extent [npml_via_extent $via $x $y M7]
    if {[llength $extent] && [npml_on_reserved M7 {*}$extent]} {
      set on_m7 1
    }
    if {[npml_cut_layer $via] eq "V8"} {
      set extent [npml_via_extent $via $x $y M9]
      set reach [expr {($extent eq "" ? 0 : ([lindex $extent 1] - [lindex $extent 0]) / 2) - $m8_half_width}]
    }
  }
  if {$on_m7} {
    set index [expr {round(double($x - $::npml_reserved_first(M7) - $::npml_reserved_period(M7) / 2) / $::npml_reserved_period(M7))}]
    set gap [expr {$::npml_reserved_first(M7) + $::npml_reserved_period(M7) / 2 + $index * $::npml_reserved_period(M7)}]
    if {$reach eq "" || abs($gap - $x) > $reach} {
      foreach sbox $sboxes {
        odb::dbSBox_destroy $sbox
      }
      dict unset stacks $key
      incr removed
      continue
    }
    set moved {}
    foreach sbox $sboxes {
      if {[npml_layer_of $sbox] in {V8 M8}} {
        lappend moved $sbox
      } else {
        lappend moved [npml_move $sbox [expr {$gap - $x}] 0]
      }
    }
    odb::dbSBox_create $swire $m8 [expr {min($x, $gap) - 2 * $m8_half_width}] [expr {$y - $m8_half_width}] \
      [expr {max($x, $gap) + 2 * $m8_half_width}] [expr {$y + $m8_half_width}] STRIPE
    set sboxes $moved
    set x $gap
    incr shifted
  }

  set on_m6 0
  set m6_half 0
  foreach sbox $sboxes {
    if {[$sbox isVia]} {
      set extent [npml_via_extent [npml_via_of $sbox] $x $y M6]
    } elseif {[npml_layer_of $sbox] eq "M6"} {
      set extent [list [$sbox yMin] [$sbox yMax]]
    } else {
      continue
    }
    if {![llength $extent]} continue
    set m6_half [expr {max($m6_half, max($y - [lindex $extent 0], [lindex $extent 1] - $y))}]
    if {[npml_on_reserved M6 {*}$extent]} {
      set on_m6 1
    }
  }
  if {!$on_m6} continue

  set clearance [expr {$::npml_reserved_keep(M6) + $m6_half}]
  set index [expr {round(double($y - $::npml_reserved_first(M6)) / $::npml_reserved_period(M6))}]
  set track [expr {$::npml_reserved_first(M6) + $index * $::npml_reserved_period(M6)}]
  set landing [expr {$y >= $track ? $track + $clearance : $track - $clearance}]
  set moved {}
  foreach sbox $sboxes {
    if {[npml_layer_of $sbox] in {V5 V6 M6}} {
      lappend moved [npml_move $sbox 0 [expr {$landing - $y}]]
    } else {
      lappend moved $sbox
    }
  }
  set sboxes $moved
  set low [expr {min($y, $landing)}]
  set high [expr {max($y, $landing)}]

  # The jog covers the M5 enclosures of the vias at both ends, so that M5 stays one rectangle: the deck forbids
  # a bend in M5, and the upper via's enclosure is wider than the wire.
  set m5_box [list [expr {$x - $m5_half}] [expr {$low - $m5_half}] [expr {$x + $m5_half}] [expr {$high + $m5_half}]]
  foreach sbox $sboxes {
    if {![$sbox isVia]} continue
    set via_y [expr {[npml_layer_of $sbox] in {V5 V6 M6} ? $landing : $y}]
    foreach box [npml_via_boxes [npml_via_of $sbox] M5] {
      lassign $box bx0 by0 bx1 by1
      lassign $m5_box x0 y0 x1 y1
      set m5_box [list [expr {min($x0, $x + $bx0)}] [expr {min($y0, $via_y + $by0)}] \
        [expr {max($x1, $x + $bx1)}] [expr {max($y1, $via_y + $by1)}]]
    }
  }
  odb::dbSBox_create $swire $m5 {*}$m5_box STRIPE
  odb::dbSBox_create $swire $m7 [expr {$x - $m7_half}] [expr {$low - $m7_half}] [expr {$x + $m7_half}] [expr {$high + $m7_half}] STRIPE
  incr jogged
}
puts "supply stacks: [dict size $stacks] kept, $shifted moved to a free M7 gap, $jogged jogged on M5 to clear reserved M6 tracks, $removed removed"

# M8 STRAPS
# M8 straps lie along the M1 rails, so a strap may only sit over a rail of its own net, and must be narrow enough to
# clear the other net's stacks on the rails beside it. Each strap runs across the core, broken over the SRAMs and
# wherever another net's shape comes within spacing, and is joined to the M9 straps of its net by via arrays.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
set core [$block getCoreArea]
set m8_half [expr {round(0.18 * $dbu)}]
set m8_spacing [$m8 getSpacing]
set m8_pitch [expr {round(10.8 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_half [expr {round(0.02 * $dbu)}]

foreach net_name {VDD VSS} {
  set rails($net_name) {}
  set m8_shapes($net_name) {}
  set m9_straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        foreach box [npml_via_boxes [npml_via_of $sbox] M8] {
          lassign $box bx0 by0 bx1 by1
          lappend m8_shapes($net_name) [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
        }
      } elseif {[$sbox getTechLayer] eq $m8} {
        lappend m8_shapes($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {[$sbox getTechLayer] eq [$tech findLayer M1] && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails($net_name) [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      } elseif {[$sbox getTechLayer] eq $m9} {
        lappend m9_straps($net_name) [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set rails($net_name) [lsort -integer -unique $rails($net_name)]
}

set blocked_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_x [list [expr {[$box xMin] - round(0.5 * $dbu)}] [expr {[$box xMax] + round(0.5 * $dbu)}] [$box yMin] [$box yMax]]
  }
}

proc npml_subtract {pieces low high} {
  set result {}
  foreach piece $pieces {
    lassign $piece from to
    if {$high <= $from || $low >= $to} {
      lappend result $piece
      continue
    }
    if {$low > $from} {
      lappend result [list $from $low]
    }
    if {$high < $to} {
      lappend result [list $high $to]
    }
  }
  return $result
}

set strap_pieces 0
set strap_cuts 0
foreach net_name {VDD VSS} other {VSS VDD} start {2.7 8.1} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  for {set target [expr {[$core yMin] + round($start * $dbu)}]} {$target < [$core yMax]} {incr target $m8_pitch} {
    set centre ""
    foreach rail $rails($net_name) {
      if {$centre eq "" || abs($rail - $target) < abs($centre - $target)} {
        set centre $rail
      }
    }
    set low [expr {$centre - $m8_half}]
    set high [expr {$centre + $m8_half}]
    set pieces [list [list [$core xMin] [$core xMax]]]
    foreach blocked $blocked_x {
      lassign $blocked x0 x1 y0 y1
      if {$high > $y0 && $low < $y1} {
        set pieces [npml_subtract $pieces $x0 $x1]
      }
    }
    foreach shape $m8_shapes($other) {
      lassign $shape x0 y0 x1 y1
      if {$y1 + $m8_spacing > $low && $y0 - $m8_spacing < $high} {
        set pieces [npml_subtract $pieces [expr {$x0 - $m8_spacing}] [expr {$x1 + $m8_spacing}]]
      }
    }
    foreach piece $pieces {
      lassign $piece from to
      if {$to - $from < $dbu} continue
      odb::dbSBox_create $swire $m8 $from $low $to $high STRIPE
      incr strap_pieces
      foreach strap $m9_straps($net_name) {
        lassign $strap x0 x1
        if {$x0 < $from || $x1 > $to} continue
        set middle [expr {($x0 + $x1) / 2}]
        foreach column {-3 -2 -1 1 2 3} {
          set x [expr {$middle + $column * $cut_pitch}]
          if {$x - $cut_half < $x0 || $x + $cut_half > $x1} continue
          foreach row {-1 0 1} {
            odb::dbSBox_create $swire $via89 $x [expr {$centre + $row * $cut_pitch}] STRIPE
            incr strap_cuts
          }
        }
      }
    }
  }
}
puts "M8 straps: $strap_pieces pieces, $strap_cuts V8 cuts to M9"

# CHECKS
# Every rail segment needs a stack, every SRAM a stack on each supply, and no supply shape may touch a reserved track.
set m1 [$tech findLayer M1]
set rails_total 0
set rails_without 0
foreach net_name {VDD VSS} {
  set stack_points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [npml_cut_layer [npml_via_of $sbox]] eq "V1"} {
        lappend stack_points [$sbox getViaXY]
      }
    }
  }
  set by_row {}
  foreach point $stack_points {
    dict lappend by_row [lindex $point 1] [lindex $point 0]
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m1 || [$sbox getWireShapeType] ne "FOLLOWPIN"} continue
      incr rails_total
      set row [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set found 0
      if {[dict exists $by_row $row]} {
        foreach x [dict get $by_row $row] {
          if {$x >= [$sbox xMin] && $x <= [$sbox xMax]} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        incr rails_without
        puts "rail without a stack: $net_name [format {(%.3f %.3f) (%.3f %.3f)} \
          [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}] [expr {double([$sbox xMax]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]"
      }
    }
  }
}

set macros_without 0
foreach net_name {VDD VSS} {
  set v4_points($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [npml_cut_layer [npml_via_of $sbox]] eq "V4"} {
        lappend v4_points($net_name) [$sbox getViaXY]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set found 0
    foreach point $v4_points($net_name) {
      lassign $point x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr macros_without
      puts "SRAM without a $net_name stack: [$inst getName]"
    }
  }
}

set on_reserved 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        set via [npml_via_of $sbox]
        foreach layer_name {M6 M7} {
          set extent [npml_via_extent $via $x $y $layer_name]
          if {[llength $extent] && [npml_on_reserved $layer_name {*}$extent]} {
            incr on_reserved
          }
        }
      } else {
        set layer_name [[$sbox getTechLayer] getName]
        if {$layer_name eq "M6" && [npml_on_reserved M6 [$sbox yMin] [$sbox yMax]]} {
          incr on_reserved
        } elseif {$layer_name eq "M7" && [npml_on_reserved M7 [$sbox xMin] [$sbox xMax]]} {
          incr on_reserved
        }
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/npml_pdn.txt w]
foreach {name value} [list rail_segments $rails_total rails_without_stack $rails_without jogged_stacks $jogged \
    moved_stacks $shifted removed_stacks $removed srams_without_stack $macros_without supply_shapes_on_reserved_tracks $on_reserved \
    m8_strap_pieces $strap_pieces m8_m9_cuts $strap_cuts] {
  puts "power grid: $name $value"
  puts $report "$name $value"
}
close $report
if {$rails_without || $macros_without || $on_reserved} {
  error "power grid: $rails_without rails without a stack, $macros_without SRAM supplies without a stack, $on_reserved supply shapes on reserved tracks"
}

# RESERVED TRACKS
npml_block_reserved_tracks
