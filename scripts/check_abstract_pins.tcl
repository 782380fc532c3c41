set lef_path [file normalize $::env(NPML_LEF)]
set odb_path [file normalize $::env(NPML_ODB)]

# ABSTRACT
# Pin shapes by pin name as {layer x0 y0 x1 y1} in microns from the macro's origin, read from the LEF text.
set stream [open $lef_path]
set lef_text [read $stream]
close $stream
set lef_units ""
set size ""
set origin {0 0}
set lef_pins {}
set pin ""
set layer ""
set in_macro 0
foreach line [split $lef_text \n] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    DATABASE {
      set lef_units [lindex $words 2]
    }
    MACRO {
      set in_macro 1
    }
    SIZE {
      if {$in_macro && $pin eq ""} {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
    }
    ORIGIN {
      if {$in_macro && $pin eq ""} {
        set origin [lrange $words 1 2]
      }
    }
    PIN {
      set pin [lindex $words 1]
      dict set lef_pins $pin {}
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        set coordinates [lrange $words end-3 end]
        lassign $origin ox oy
        lassign $coordinates x0 y0 x1 y1
        dict lappend lef_pins $pin [list $layer [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
      }
    }
    POLYGON {
      if {$pin ne ""} {
        error "abstract pins: $pin has a polygon, which this check does not read"
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
if {$lef_units eq "" || $size eq ""} {
  error "abstract pins: $lef_path has no DATABASE MICRONS or no macro SIZE"
}
if {![dict size $lef_pins]} {
  error "abstract pins: $lef_path has no pin"
}

# DATABASE
# Block pins in microns from the die's lower left corner.
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value origin} {
  return [expr {double($value - $origin) / $::dbu}]
}
set db_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set db_pins $name {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend db_pins $name [list [[$box getTechLayer] getName] [um [$box xMin] [$die xMin]] \
        [um [$box yMin] [$die yMin]] [um [$box xMax] [$die xMin]] [um [$box yMax] [$die yMin]]]
    }
  }
}

# COMPARISON
# Coordinates agree when they round to the same unit of the LEF's grid. The edge is the die side that a shape
# touches, or "inside".
set tolerance [expr {0.5 / $lef_units + 1e-9}]
lassign $size width height
set db_width [um [$die xMax] [$die xMin]]
set db_height [um [$die yMax] [$die yMin]]
proc edge {shape width height} {
  lassign $shape layer x0 y0 x1 y1
  set edges {}
  foreach {side touches} [list west [expr {abs($x0) <= $::tolerance}] east [expr {abs($x1 - $width) <= $::tolerance}] \
      south [expr {abs($y0) <= $::tolerance}] north [expr {abs($y1 - $height) <= $::tolerance}]] {
    if {$touches} {
      lappend edges $side
    }
  }
  return [expr {[llength $edges] ? [join $edges +] : "inside"}]
}
proc same_place {a b} {
  foreach u [lrange $a 1 4] v [lrange $b 1 4] {
    if {abs($u - $v) > $::tolerance} {
      return 0
    }
  }
  return 1
}
proc describe {shapes width height} {
  set words {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend words [format "%s %s (%.3f %.3f) (%.3f %.3f)" $layer [edge $shape $width $height] $x0 $y0 $x1 $y1]
  }
  return [join $words ", "]
}

set misses {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $lef_pins] [dict keys $db_pins]]]] {
  if {![dict exists $db_pins $name]} {
    lappend misses "MISS: $name: in the abstract only"
    continue
  }
  if {![dict exists $lef_pins $name]} {
    lappend misses "MISS: $name: in the database only"
    continue
  }
  set lef_shapes [dict get $lef_pins $name]
  set db_shapes [dict get $db_pins $name]
  set unmatched_lef {}
  set unmatched_db $db_shapes
  foreach lef_shape $lef_shapes {
    set found -1
    for {set index 0} {$index < [llength $unmatched_db]} {incr index} {
      set db_shape [lindex $unmatched_db $index]
      if {[lindex $db_shape 0] eq [lindex $lef_shape 0] && [same_place $lef_shape $db_shape]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend unmatched_lef $lef_shape
    } else {
      set unmatched_db [lreplace $unmatched_db $found $found]
    }
  }
  if {![llength $unmatched_lef] && ![llength $unmatched_db]} continue

  set lef_layers [lsort -unique [lmap shape $unmatched_lef {lindex $shape 0}]]
  set db_layers [lsort -unique [lmap shape $unmatched_db {lindex $shape 0}]]
  set lef_edges [lsort -unique [lmap shape $unmatched_lef {edge $shape $width $height}]]
  set db_edges [lsort -unique [lmap shape $unmatched_db {edge $shape $db_width $db_height}]]
  if {$lef_layers ne $db_layers} {
    set what layer
  } elseif {$lef_edges ne $db_edges} {
    set what edge
  } else {
    set what position
  }
  lappend misses "MISS: $name: $what, abstract [describe $unmatched_lef $width $height];\
    database [describe $unmatched_db $db_width $db_height]"
}

# VERDICT
set pins [llength [lsort -unique [concat [dict keys $lef_pins] [dict keys $db_pins]]]]
foreach miss $misses {
  puts $miss
}
puts "abstract pins: [llength $misses] of $pins disagree, [file tail $lef_path] against [file tail $odb_path],\
  grid [format %.3f [expr {1.0 / $lef_units}]] um"
if {[llength $misses]} {
  puts "abstract pins: FAIL"
  exit 1
}
puts "abstract pins: PASS"
