# Macros found by master, then ordered by instance name.
proc npml_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

proc npml_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc npml_rect {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

proc npml_east_edge {inst} {
  return [expr {double([[$inst getBBox] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Each macro is placed exactly, on the nearest place at or inside the requested one where its pins lie on M4 tracks.
proc npml_place {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set first_track [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first_track}]
  set pin_centre ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set y_dbu [expr {round($y * $dbu)}]
  set steps [expr {int(floor(double($y_dbu + $pin_centre - $first_track) / $pitch))}]
  set aligned [expr {$first_track + $steps * $pitch - $pin_centre}]
  if {$aligned < [$core yMin]} {
    set aligned [expr {$aligned + $pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {round($x * $dbu) / double($dbu)}] [expr {$aligned / double($dbu)}]] \
    -orientation $orientation -exact
}

proc npml_expect {insts count what} {
  if {[llength $insts] != $count} {
    error "macro placement: found [llength $insts] $what, expected $count"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(NPML_MACRO_HALO)

# The SRAM pins lie on the master's west edge, so MY turns them east.
set channels {}

# ALIGNER
# One SRAM flush with each of the south-west and north-west corners, pins east towards the FIRs.
set aligner [npml_macros fakeregfile_128x64 *]
npml_expect $aligner 2 "aligner SRAMs"
set aligner_height [lindex [npml_size [lindex $aligner 0]] 1]
npml_place [lindex $aligner 0] $core_x0 $core_y0 MY
npml_place [lindex $aligner 1] $core_x0 [expr {$core_y1 - $aligner_height}] MY

# ZONE COEFFICIENTS
# Two back-to-back pairs along the north edge from 20 um east of the core edge, each pair facing a 12 um pin channel.
set zone [npml_macros fakeram_256x64 *]
npml_expect $zone 4 "zone SRAMs"
set zone_height [lindex [npml_size [lindex $zone 0]] 1]
set zone_channel 12.0
set x [expr {$core_x0 + 20.0}]
set y [expr {$core_y1 - $zone_height}]
lappend channels [list [npml_east_edge [lindex $aligner 1]] $y $x $core_y1 south]
foreach {west east} $zone {
  npml_place $west $x $y MY
  set x [npml_east_edge $west]
  lappend channels [list $x $y [expr {$x + $zone_channel}] $core_y1 south]
  npml_place $east [expr {$x + $zone_channel}] $y R0
  set x [npml_east_edge $east]
}

# STATISTICS AND PREDICTOR STATE
# Pairs along the south edge ending 20 um west of the core edge, the predictor state SRAM last, each pair facing a
# 10 um pin channel.
set statistics [concat [npml_macros fakeregfile_32x46 *gen_sram*] [npml_macros fakeregfile_64x64 *]]
npml_expect $statistics 8 "statistics and predictor state SRAMs"
set south_channel 10.0
set row_width [expr {4 * $south_channel}]
foreach inst $statistics {
  set row_width [expr {$row_width + [lindex [npml_size $inst] 0]}]
}
set x [expr {$core_x1 - 20.0 - $row_width}]
foreach {west east} $statistics {
  set west_height [lindex [npml_size $west] 1]
  set east_height [lindex [npml_size $east] 1]
  npml_place $west $x $core_y0 MY
  set x [npml_east_edge $west]
  lappend channels [list $x $core_y0 [expr {$x + $south_channel}] [expr {$core_y0 + max($west_height, $east_height)}] north]
  npml_place $east [expr {$x + $south_channel}] $core_y0 R0
  set x [npml_east_edge $east]
}

# CHANNEL MOUTHS
# Soft blockages over each pin channel and 5 um beyond its mouth keep global placement from filling the channel, which
# then routes at its mouth, while repair may still put hold buffers there.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 mouth
  if {$mouth eq "south"} {
    set y0 [expr {$y0 - 5.0}]
  } else {
    set y1 [expr {$y1 + 5.0}]
  }
  set blockage [odb::dbBlockage_create $block {*}[npml_rect [expr {$x0 + $halo}] $y0 [expr {$x1 - $halo}] $y1]]
  $blockage setSoft
}
puts "macro placement: [llength [concat $aligner $zone $statistics]] macros, [llength $channels] channels"
