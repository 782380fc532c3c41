read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m1 [$tech findLayer M1]
set v1 [$tech findLayer V1]

# V1 ENCLOSURE
# The grid's generated V1 via has no M1 of its own around the cut, and the router also puts it on cell pins, where
# the pin gives the enclosure. At a pin's end that can leave the cut with less M1 than the kit's deck wants
# (V1.M1.EN.1), which the router does not see. Each cut that the deck marked in the GDS gets an M1 patch of the
# kit's VIA12 bottom shape, which encloses it by 2 nm on two opposite sides. No wire or cell moves.
set patch_box {}
foreach box [[$tech findVia VIA12] getBoxes] {
  if {[$box getTechLayer] eq $m1} {
    set patch_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$patch_box eq ""} {
  error "eco via patch: VIA12 has no M1 shape"
}

proc npml_cut_centre {via} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::v1} {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Places of a net's V1 vias whose cut is centred on the marker.
proc npml_vias_at {net x y} {
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set point {}
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set centre [npml_cut_centre $via]
      if {![llength $centre]} continue
      lassign $point via_x via_y
      if {$via_x + [lindex $centre 0] == $x && $via_y + [lindex $centre 1] == $y} {
        lappend found $point
      }
    }
  }
  return $found
}

set markers [split [string trim [read [open $::env(NPML_V1_MARKERS)]]] \n]
set patched 0
foreach marker $markers {
  if {$marker eq ""} continue
  lassign $marker x y
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || $net in $nets} continue
      lappend nets $net
    }
  }
  set places {}
  foreach net $nets {
    foreach point [npml_vias_at $net $x $y] {
      lappend places [list $net $point]
    }
  }
  if {[llength $places] != 1} {
    error "eco via patch: [llength $places] V1 vias at the marker ([expr {$x / 1000.0}] [expr {$y / 1000.0}]), expected 1"
  }
  lassign [lindex $places 0] net point
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $m1 ROUTED
  $encoder addPoint {*}$point
  $encoder addRect {*}$patch_box
  $encoder end
  incr patched
  puts [format "eco via patch: %s at (%.3f %.3f)" [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "eco via patch: $patched V1 cuts patched"
write_db $::env(RESULTS_DIR)/5_route.odb
