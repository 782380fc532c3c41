set scripts $::env(NPML_SCRIPTS)
set lists_dir [file normalize $::env(NPML_LISTS_DIR)]
set work_dir [file normalize $::env(NPML_WORK_DIR)]
file mkdir $lists_dir $work_dir

if {[info commands env_var_or_empty] eq ""} {
  proc env_var_or_empty {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  }
}

proc write_list {name lines} {
  set stream [open [file join $::lists_dir $name] w]
  puts $stream [join $lines \n]
  close $stream
  puts "handoff: [file join $::lists_dir $name], [llength $lines] lines"
}

# DESIGN
read_db $::env(NPML_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CELL PADDING
# The rule script reads the kit's LEFs as the flow expands them and writes its own listing, which goes to the work
# folder so that the package holds only the list below with both counts.
set ::env(REPORTS_DIR) $work_dir
source $scripts/cell_padding.tcl
if {![llength $padded_cells]} {
  error "handoff: the padding rule selects no cell"
}
set lines [list \
  "literal reading: [llength $literal_cells] cells" \
  "width less one boundary site: [llength $padded_cells] cells" \
  ""]
foreach cell [lsort $padded_cells] {
  lappend lines [expr {$cell in $literal_cells ? "$cell literal" : $cell}]
}
write_list npml_padded_cells.txt $lines

# RESERVED TRACKS
# Block coordinates, from the die's lower left corner.
source $scripts/reserved_tracks.tcl
set counts {}
set coordinates {}
foreach layer_name {M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set axis y
    set origin [$die yMin]
  } else {
    set axis x
    set origin [$die xMin]
  }
  set tracks [npml_reserved_tracks $layer_name]
  if {![llength $tracks]} {
    error "handoff: no reserved track on $layer_name"
  }
  lappend counts "$layer_name: [llength $tracks] reserved tracks, $axis in um"
  foreach track $tracks {
    lappend coordinates "$layer_name $axis [format %.3f [expr {double($track - $origin) / $dbu}]]"
  }
}
write_list npml_reserved_tracks.txt [concat $counts {""} $coordinates]

# CLOCK TRUNK
source $scripts/clock_trunk.tcl
set counts {}
set names {}
foreach port {clk ring_clk} {
  set nets {}
  foreach net [npml_clock_trunk_nets $port] {
    lappend nets [$net getName]
  }
  if {![llength $nets]} {
    error "handoff: no trunk net below $port"
  }
  lappend counts "$port: [llength $nets] trunk nets"
  foreach name [lsort -dictionary $nets] {
    lappend names "$port $name"
  }
}
write_list npml_clock_trunk_nets.txt [concat $counts {""} $names]
