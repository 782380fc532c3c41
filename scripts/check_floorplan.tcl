source [file join [file dirname [file normalize [info script]]] .. flow scripts scan_common.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow scripts reserved_tracks.tcl]

set misses 0
proc miss {message} {
  incr ::misses
  puts "MISS: $message"
}
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

read_db $::env(NPML_PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# OUTLINE AND UTILIZATION
# The starting utilization counts the synthesized cells, each flop at its scan twin, and the macros over the core.
if {![near [expr {$core_width / $core_height}] 1.6 0.02]} {
  miss [format "core aspect %.3f, expected 1.6 with the long side east-west" [expr {$core_width / $core_height}]]
}
set settings_file [file join [file dirname $::env(NPML_CONFIG)] settings floorplan.mk]
set stream [open $settings_file]
set settings [read $stream]
close $stream
foreach {variable measured} [list NPML_CORE_WIDTH $core_width NPML_CORE_HEIGHT $core_height] {
  if {![regexp -line "^export $variable\\s*=\\s*(\\S+)\\s*$" $settings -> frozen]} {
    miss "$variable is not set in $settings_file"
  } elseif {![near $measured $frozen 0.001]} {
    miss [format "core %s %.3f um, frozen at %s um" [string tolower [string range $variable 10 end]] $measured $frozen]
  }
}
foreach margin [list $core_x0 $core_y0 [expr {[$die xMax] / $dbu - $core_x1}] [expr {[$die yMax] / $dbu - $core_y1}]] {
  if {$margin < 2.0} {
    miss [format "die margin %.3f um, expected at least 2 um" $margin]
  }
}
set cell_area 0.0
set stream [open $::env(NPML_SYNTH_NETLIST)]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master_name inst_name]} continue
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} continue
  set twin [npml_scan_twin $master_name]
  if {$twin ne "" && ![npml_is_synchronizer [string trimleft $inst_name \\]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
close $stream
set utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "utilization at the start: %.4f (%.1f um2 of cells and macros over a %.3f x %.3f um core)" $utilization $cell_area $core_width $core_height]
if {![near $utilization 0.52 0.005]} {
  miss [format "starting utilization %.4f, expected 0.52" $utilization]
}

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}
proc edge {inst side} {
  set box [$inst getBBox]
  return [expr {[$box $side] / $::dbu}]
}

set aligner [macros_of fakeregfile_128x64]
set zone [macros_of fakeram_256x64]
set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [concat [macros_of fakeregfile_32x46] [macros_of fakeregfile_64x64]]]
if {[llength $aligner] != 2 || [llength $zone] != 4 || [llength $south] != 8} {
  miss "found [llength $aligner] aligner, [llength $zone] zone and [llength $south] statistics SRAMs, expected 2, 4 and 8"
}

# Aligner SRAMs on the west edge, pins east, one in each outer third.
foreach inst $aligner {
  if {[$inst getOrient] ne "MY" || ![near [edge $inst xMin] $core_x0 0.1]} {
    miss "aligner SRAM [$inst getName] is [$inst getOrient] at x [edge $inst xMin], expected MY flush with the west core edge"
  }
}
set lower [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $aligner] 0]
set upper [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $aligner] end]
if {[edge $lower yMax] > $core_y0 + $core_height / 3 || [edge $upper yMin] < $core_y0 + 2 * $core_height / 3} {
  miss "aligner SRAMs are not in the lower and upper thirds of the west edge"
}

# Zone SRAMs along the north edge from 20 um, in back-to-back pairs facing 12 um channels.
set expected {MY R0 MY R0}
foreach inst $zone orientation $expected {
  if {$inst eq ""} continue
  if {[$inst getOrient] ne $orientation || ![near [edge $inst yMax] $core_y1 0.1]} {
    miss "zone SRAM [$inst getName] is [$inst getOrient] with top at [edge $inst yMax], expected $orientation flush with the north core edge"
  }
}
if {[llength $zone] == 4} {
  if {![near [edge [lindex $zone 0] xMin] [expr {$core_x0 + 20}] 0.1]} {
    miss "first zone SRAM starts at [edge [lindex $zone 0] xMin], expected 20 um from the west core edge"
  }
  foreach {west east} $zone {
    if {![near [expr {[edge $east xMin] - [edge $west xMax]}] 12 0.1]} {
      miss "zone pin channel between [$west getName] and [$east getName] is not 12 um"
    }
  }
}

# Statistics and predictor state SRAMs along the south edge ending 20 um from the east, pairs facing 10 um channels.
set index 0
foreach inst $south {
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orientation || ![near [edge $inst yMin] $core_y0 0.1]} {
    miss "south SRAM [$inst getName] is [$inst getOrient] at y [edge $inst yMin], expected $orientation flush with the south core edge"
  }
  incr index
}
if {[llength $south] == 8} {
  if {![near [edge [lindex $south end] xMax] [expr {$core_x1 - 20}] 0.1]} {
    miss "south SRAM row ends at [edge [lindex $south end] xMax], expected 20 um from the east core edge"
  }
  foreach {west east} $south {
    if {![near [expr {[edge $east xMin] - [edge $west xMax]}] 10 0.1]} {
      miss "south pin channel between [$west getName] and [$east getName] is not 10 um"
    }
  }
}

# KEEP-OUTS
# A hard blockage and cut rows 2 um around every macro, and a soft blockage in every pin channel.
set halo [expr {round(2.0 * $dbu)}]
foreach inst [concat $aligner $zone $south] {
  set box [$inst getBBox]
  set want [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] && [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "macro [$inst getName] has no 2 um hard placement blockage"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [lindex $want 2] && [$area xMax] > [lindex $want 0] && [$area yMin] < [lindex $want 3] && [$area yMax] > [lindex $want 1]} {
      miss "row [$row getName] lies within 2 um of macro [$inst getName]"
      break
    }
  }
}
set channels 0
foreach group [list $zone $south] {
  foreach {west east} $group {
    if {$east eq ""} continue
    incr channels
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMin] >= $x0 && [$area xMax] <= $x1} {
        set found 1
      }
    }
    if {!$found} {
      miss "pin channel between [$west getName] and [$east getName] has no soft blockage"
    }
  }
}
if {$channels != 6} {
  miss "found $channels SRAM pin channels, expected 6"
}

# PIN SIDES
set sides {
  clk west rst_n west afe_valid west afe_sample_a* west afe_sample_b* west tr_* west
  bm_valid east bm_metric* east
  ring_clk south ring_rst_n south ring_in* south ring_out* south
  scan_en north test_mode north scan_in* north scan_out* north
}
set layers {clk M6 ring_clk M7}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    miss "port $name has no side in the pin plan"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side west
  foreach {candidate distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $candidate
    }
  }
  if {$side ne $expected} {
    miss "port $name is on the $side edge, expected $expected"
  }
  set layer [[$box getTechLayer] getName]
  if {[dict exists $layers $name]} {
    if {$layer ne [dict get $layers $name]} {
      miss "port $name is on $layer, expected [dict get $layers $name]"
    }
    set across [expr {$layer eq "M6" ? $y : $x}]
    foreach track [npml_reserved_tracks $layer] {
      if {abs($track - $across) < [[$box getTechLayer] getWidth]} {
        miss "port $name lies on a reserved $layer track"
      }
    }
  }
}
if {[llength $aligner] == 2} {
  foreach name {clk rst_n afe_valid} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < [[$lower getBBox] yMax] || $y > [[$upper getBBox] yMin]} {
      miss "port $name is not between the aligner SRAMs"
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN, and through the lockup latch, to its scan_out port.
set chained {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set count 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]] && [string match "scan_out*" [[lindex [$net getBTerms] 0] getName]]} {
      if {[[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
        miss "chain $chain ends at [[lindex [$net getBTerms] 0] getName]"
      }
      set ended 1
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI" && [npml_is_scan_flop $inst]} {
        set next [$inst findITerm QN]
        incr count
        dict incr chained [$inst getName]
        set last $inst
      } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
        set next [$inst findITerm Q]
      }
    }
    if {$next eq "" || [$next getNet] eq "NULL"} break
    set net [$next getNet]
  }
  if {!$ended} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [npml_is_synchronizer [$last getName]]} {
    miss "chain $chain ends on synchronizer flop [$last getName]"
  }
  lappend lengths $count
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![npml_is_scan_flop $inst]} continue
  incr scan_flops
  if {[npml_is_synchronizer [$inst getName]]} {
    miss "synchronizer flop [$inst getName] is a scan flop"
  }
  if {![dict exists $chained [$inst getName]]} {
    miss "scan flop [$inst getName] is in no chain"
  } elseif {[dict get $chained [$inst getName]] > 1} {
    miss "scan flop [$inst getName] is in more than one chain"
  }
}
puts "scan chains: [llength $lengths] chains of [lsort -integer -unique $lengths] flops, $scan_flops scan flops"
if {[llength $lengths] != 16} {
  miss "found [llength $lengths] scan chains, expected 16"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss "scan chains differ by more than one flop: [lsort -integer -unique $lengths]"
}

# ROUTING LAYERS
# Signals on M2 to M7 in the flow settings, and supply straps only on M8 and M9 above the M1 rails.
set stream [open $::env(NPML_CONFIG)]
set config [read $stream]
close $stream
foreach {variable expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $variable\\s*=\\s*(\\S+)\\s*$" $config -> value] || $value ne $expected} {
    miss "$variable is not $expected in the flow settings"
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      set length [expr {max([$sbox getDX], [$sbox getDY]) / $dbu}]
      if {$layer ni {M1 M8 M9} && $length > 1.0} {
        miss [format "%s has a %.1f um supply wire on %s" $net_name $length $layer]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          miss "supply pin of $net_name on [[$box getTechLayer] getName], expected M9"
        }
      }
    }
  }
}

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: passed"
