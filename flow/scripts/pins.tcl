source $::env(NPML_SCRIPTS)/reserved_tracks.tcl

proc npml_bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Track coordinates of a layer across the edge, without the reserved ones on M6 and M7.
proc npml_pin_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  if {$layer_name in {M6 M7}} {
    set reserved [npml_reserved_tracks $layer_name]
    set free {}
    foreach track $tracks {
      if {$track ni $reserved} {
        lappend free $track
      }
    }
    set tracks $free
  }
  return $tracks
}

# Pins spread evenly over [from, to] um along one edge, each on the nearest free track.
proc npml_place_edge {edge layer_name from to pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [npml_pin_tracks $layer_name]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set used {}
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pins: port $pin not found"
    }
    set target [expr {round(($from + $index * $step) * $dbu)}]
    set best ""
    foreach track $tracks {
      if {$track in $used} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    set along [expr {double($best) / $dbu}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list 0.320 $width] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size [list 0.320 $width] }
      south { set location [list $along 0]; set size [list $width 0.320] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size [list $width 0.320] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# WEST
# Between the two aligner SRAMs, which are placed flush with the south-west and north-west corners.
set aligner_height ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set aligner_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  }
}
if {$aligner_height eq ""} {
  error "pins: no aligner SRAM found"
}
set west_low [expr {$core_y0 + $aligner_height + 2}]
set west_high [expr {$core_y0 + $core_height - $aligner_height - 2}]
set middle [expr {($west_low + $west_high) / 2}]
npml_place_edge west M6 $middle $middle {clk}
npml_place_edge west M4 $west_low [expr {$middle - 1}] \
  [concat rst_n afe_valid [npml_bus afe_sample_a 5 0] [npml_bus afe_sample_b 5 0]]
npml_place_edge west M4 [expr {$middle + 1}] $west_high \
  [concat tr_valid tr_bit [npml_bus tr_sample_a 7 0] [npml_bus tr_sample_b 7 0] [npml_bus tr_ideal 7 0] \
    [npml_bus tr_combined 8 0]]

# EAST
npml_place_edge east M4 [expr {$core_y0 + 1}] [expr {$core_y0 + $core_height - 1}] \
  [concat bm_valid [lreverse [npml_bus bm_metric 159 0]]]

# SOUTH
# West of the statistics SRAMs and east of the lower aligner SRAM, near the ring node.
set ring_middle [expr {$core_x0 + 0.2 * $core_width}]
npml_place_edge south M7 $ring_middle $ring_middle {ring_clk}
npml_place_edge south M5 [expr {$core_x0 + 0.08 * $core_width}] [expr {$ring_middle - 1}] \
  [concat ring_rst_n ring_in_frame [npml_bus ring_in 7 0]]
npml_place_edge south M5 [expr {$ring_middle + 1}] [expr {$core_x0 + 0.32 * $core_width}] \
  [concat ring_out_frame [npml_bus ring_out 7 0]]

# NORTH
# East of the zone SRAMs.
set scan_pins {scan_en test_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
npml_place_edge north M5 [expr {$core_x0 + 0.68 * $core_width}] [expr {$core_x0 + $core_width - 1}] $scan_pins

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place on the edges"
  }
}
