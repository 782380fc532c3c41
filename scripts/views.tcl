set corner $::env(NPML_VIEW_CORNER)
if {$corner ni {slow fast}} {
  error "views: NPML_VIEW_CORNER is '$corner', expected slow or fast"
}
set mode [expr {[info exists ::env(NPML_VIEW_MODE)] ? $::env(NPML_VIEW_MODE) : "func"}]
set outputs [expr {[info exists ::env(NPML_VIEW_OUTPUTS)] ? $::env(NPML_VIEW_OUTPUTS) : {}}]
foreach output $outputs {
  if {$output ni {lib sdc lef verilog}} {
    error "views: unknown output '$output' in NPML_VIEW_OUTPUTS, expected lib, sdc, lef or verilog"
  }
}
if {"lib" in $outputs && $mode ne "func"} {
  error "views: timing models come from the func mode, not $mode"
}
if {"lib" in $outputs && "sdc" in $outputs} {
  error "views: models and SDC views read different constraints, so they are written by separate runs"
}
set parasitics [expr {[info exists ::env(NPML_VIEW_PARASITICS)] ? $::env(NPML_VIEW_PARASITICS) : "extract"}]
if {$parasitics ni {extract placement}} {
  set parasitics [file normalize $parasitics]
}
set sdc_file [expr {[info exists ::env(NPML_VIEW_SDC)] ? $::env(NPML_VIEW_SDC)
  : [file join $::env(NPML_ROOT) constraints npml_$mode.sdc]}]
set sdc_file [file normalize $sdc_file]
set odb_file [file normalize $::env(NPML_VIEW_ODB)]
set views_dir [file normalize $::env(NPML_VIEWS_DIR)]
file mkdir $views_dir

# Extraction leaves a capacitance file in the working folder, which under the flow's run target is the flow's own.
cd $views_dir

# CONSTRAINTS COPY
# write_timing_model counts the clock port's driving cell into every arc. With parasitics from SPEF it also counts
# each output's set_load into the clock-to-output tables, on top of their load axis. The models are therefore written
# from run-time copies of the mode's SDC folder without set_driving_cell and set_load. The SDC views are the
# constraints as they stand.
set sdc_read $sdc_file
if {"lib" in $outputs} {
  set sdc_copy_dir [file join $views_dir constraints_$mode]
  file delete -force $sdc_copy_dir
  file mkdir $sdc_copy_dir
  set removed 0
  foreach source [glob -directory [file dirname $sdc_file] *.sdc] {
    set stream [open $source]
    set kept {}
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*(set_driving_cell|set_load)\s} $line] && ![string match {*\\} $line]} {
        incr removed
        continue
      }
      lappend kept $line
    }
    close $stream
    set stream [open [file join $sdc_copy_dir [file tail $source]] w]
    puts -nonewline $stream [join $kept \n]
    close $stream
  }
  set sdc_read [file join $sdc_copy_dir [file tail $sdc_file]]
  puts "views: $removed driving cell and load lines left out of the copies in $sdc_copy_dir"
}

# LIBERTY AND DATABASE
# One corner a session. With both corners loaded, the fast model takes the slow clock-to-output.
define_corners $corner
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib_file
}
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]

# PARASITICS
# The platform has one set of extraction rules, so both corners get the same RC and differ only by Liberty.
set spef_file [file join $views_dir npml_$corner.spef]
switch -- $parasitics {
  extract {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {!$routed} {
      error "views: $odb_file has no routed signal net to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
    file delete [file join $views_dir npml.totCap]
    read_spef $spef_file
  }
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef_file
  }
  default {
    read_spef $parasitics
  }
}

# CONSTRAINTS
# The SDC measures the built tree for its port budgets, and reading it with warnings would leave names unmatched.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_read
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $sdc_log]
if {$warnings} {
  error "views: $warnings warnings while reading $sdc_read"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "views: clock [$clock name] is ideal, so the views would miss the tree"
  }
}

# The copy is checked as the timer holds it, since a driving cell or a load can also come from a loop or from a file
# sourced from elsewhere.
if {"lib" in $outputs} {
  set held_sdc [file join $sdc_copy_dir held.sdc]
  write_sdc -no_timestamp $held_sdc
  set stream [open $held_sdc]
  set held [read $stream]
  close $stream
  set driven [regexp -all -line {^set_driving_cell } $held]
  set loaded [regexp -all -line {^set_load } $held]
  if {$driven || $loaded} {
    error "views: the constraints as read still set $driven driving cells and $loaded loads"
  }
}

# VIEWS
# write_timing_model sets the derates aside, so the models hold the corner's own delays without them, and each
# clock-to-output arc is the latest path, for hold too.
if {"lib" in $outputs} {
  write_timing_model -scene $corner -library_name npml_$corner -cell_name npml [file join $views_dir npml_$corner.lib]
}

if {"sdc" in $outputs} {
  write_sdc -no_timestamp [file join $views_dir npml_$mode.sdc]
}

# ABSTRACT
# The stock abstract covers M6 and M7 whole, which would keep the SoC off the tracks reserved for it. Each is rewritten
# as strips over the block's own tracks, leaving every reserved track and its spacing on both sides free.
proc npml_lef_obstructions {lef_file} {
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  set obstructions {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {![dict exists $obstructions $layer]} {
        dict set obstructions $layer {}
      }
    } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
    } elseif {$inside && [string trim $line] ne ""} {
      error "views: unparsed line in the obstructions of $lef_file: $line"
    }
  }
  return $obstructions
}

# Counts, on one layer, the reserved tracks that an obstruction comes within spacing of, and the block's own tracks
# that the obstructions leave open anywhere along the die.
proc npml_lef_track_faults {lef_file layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
    set length [list [$die xMin] [$die xMax]]
  } else {
    set tracks [$grid getGridX]
    set length [list [$die yMin] [$die yMax]]
  }
  set reserved [npml_reserved_tracks $layer_name]
  set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set half [expr {[$layer getWidth] / 2}]

  set strips {}
  foreach rect [dict get [npml_lef_obstructions $lef_file] $layer_name] {
    lassign [lmap value $rect {expr {round($value * $dbu)}}] x1 y1 x2 y2
    if {$horizontal} {
      lappend strips [list $y1 $y2 $x1 $x2]
    } else {
      lappend strips [list $x1 $x2 $y1 $y2]
    }
  }

  set blocked 0
  set is_reserved {}
  foreach track $reserved {
    dict set is_reserved $track 1
    foreach strip $strips {
      lassign $strip low high
      if {$low < $track + $clear && $high > $track - $clear} {
        incr blocked
        break
      }
    }
  }

  # Only strips along the whole die cover a track, and the tracks and strips are walked in order.
  set full {}
  foreach strip $strips {
    lassign $strip low high start end
    if {$start <= [lindex $length 0] && $end >= [lindex $length 1]} {
      lappend full [list $low $high]
    }
  }
  set full [lsort -integer -index 0 $full]
  set open 0
  set index 0
  foreach track [lsort -integer $tracks] {
    if {[dict exists $is_reserved $track]} continue
    while {$index < [llength $full] && [lindex $full $index 1] < $track + $half} {
      incr index
    }
    if {$index == [llength $full] || [lindex $full $index 0] > $track - $half} {
      incr open
    }
  }
  return [list $blocked $open]
}

if {"lef" in $outputs} {
  source [file join $::env(NPML_ROOT) flow scripts reserved_tracks.tcl]
  set stock_lef [file join $views_dir npml_stock.lef]
  set lef_file [file join $views_dir npml.lef]
  write_abstract_lef -bloat_occupied_layers $stock_lef

  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set strips {}
  foreach layer_name {M6 M7} {
    set layer [[$db getTech] findLayer $layer_name]
    set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set low [$die yMin]
      set high [$die yMax]
    } else {
      set low [$die xMin]
      set high [$die xMax]
    }
    set edges [list $low]
    foreach track [npml_reserved_tracks $layer_name] {
      lappend edges [expr {$track - $clear}] [expr {$track + $clear}]
    }
    lappend edges $high
    set rects {}
    foreach {start end} $edges {
      set start [expr {max($start, $low)}]
      set end [expr {min($end, $high)}]
      if {$end <= $start} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend rects [list [$die xMin] $start [$die xMax] $end]
      } else {
        lappend rects [list $start [$die yMin] $end [$die yMax]]
      }
    }
    dict set strips $layer_name $rects
  }

  set stream [open $stock_lef]
  set lines [split [read $stream] \n]
  close $stream
  set written {}
  set inside 0
  set layer ""
  set replaced {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {[dict exists $strips $layer]} {
        lappend written $line
        foreach rect [dict get $strips $layer] {
          lappend written [format "     RECT  %s ;" [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}] " "]]
        }
        lappend replaced $layer
        continue
      }
    } elseif {$inside && [dict exists $strips $layer] && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend written $line
  }
  if {[lsort $replaced] ne {M6 M7}} {
    error "views: the stock abstract has obstructions on [lsort $replaced], expected M6 and M7"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream [join $written \n]
  close $stream

  foreach layer_name {M6 M7} {
    lassign [npml_lef_track_faults $lef_file $layer_name] blocked open
    if {$blocked || $open} {
      error "views: in $lef_file, $blocked reserved $layer_name tracks are obstructed and $open own tracks are open"
    }
    lassign [npml_lef_track_faults $stock_lef $layer_name] blocked open
    if {!$blocked} {
      error "views: the track check finds no obstructed reserved $layer_name track in the stock abstract"
    }
    puts "views: $layer_name has [llength [npml_reserved_tracks $layer_name]] reserved tracks free in the abstract,\
      and the check finds $blocked of them obstructed in the stock one"
  }
  file delete $stock_lef
}

# Fill, tap and decap cells have no signal pin and stay out of the netlist.
if {"verilog" in $outputs} {
  set physical {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  set netlist [file join $views_dir npml.v]
  write_verilog -remove_cells $physical $netlist

  set expected 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
      incr expected
    }
  }
  set stream [open $netlist]
  set written [regexp -all -line {^\s+[A-Za-z_]\w*\s+\S+\s+\((\.|\);)} [read $stream]]
  close $stream
  if {$written != $expected} {
    error "views: $netlist holds $written instances, expected $expected"
  }
  puts "views: netlist with $written instances, [expr {[llength [$block getInsts]] - $expected}] physical-only left out"
}

puts "views: $corner corner, $mode mode, wrote [join [lsort $outputs] {, }] into $views_dir"
