if {[info commands env_var_or_empty] eq ""} {
  proc env_var_or_empty {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  }
}
source $::env(NPML_SCRIPTS)/cell_padding.tcl
set block [ord::get_db_block]
set decap ""
set filler ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$decap eq "" && [string match DECAPx1_ASAP7_75t_* [$master getName]]} {
      set decap $master
    }
    if {$filler eq "" && [string match FILLERxp5_ASAP7_75t_* [$master getName]]} {
      set filler $master
    }
  }
}
if {$decap eq "" || $filler eq ""} {
  error "case: no DECAPx1 or FILLERxp5 master in the database"
}
set site [$filler getWidth]
set width [$decap getWidth]

set rows {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc empty {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" && [regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]}]
}

# The first padded cell with both padding sites clear and only fill in the decap's width on its left gets a DECAPx1
# flush against its left side in place of that fill. Fill that reaches further is removed whole and the rest of its
# sites take FILLERxp5 cells. A cell whose padding site would lose a decap that way is passed over, so that the case
# clears no violation of its own.
set chosen ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $padded_cells || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set start [expr {$x0 - $width}]
  set orient ""
  foreach span [dict get $row_spans $y] {
    lassign $span from to row_orient
    if {$start >= $from && $x0 <= $to} {
      set orient $row_orient
    }
  }
  if {$orient eq ""} continue
  set items [lsort -integer -index 0 [dict get $rows $y]]
  set index [lsearch -exact -index 2 $items $inst]
  set next [lindex $items $index+1]
  if {$next ne "" && [lindex $next 0] < $x1 + $site && ![empty [lindex $next 2]]} continue
  set clear 1
  set fill {}
  set far $start
  for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
    lassign [lindex $items $other] ox0 ox1 neighbour
    if {$ox1 <= $start} break
    if {[[$neighbour getMaster] getType] ne "CORE_SPACER" || ($ox1 > $x0 - $site && ![empty $neighbour])} {
      set clear 0
      break
    }
    lappend fill $neighbour
    set far [expr {min($far, $ox0)}]
  }
  if {!$clear} continue
  set before [lindex $items $other]
  if {$far < $start && $before ne "" && [lindex $before 1] >= $far && [[[lindex $before 2] getMaster] getName] in $padded_cells} continue

  foreach other $fill {
    odb::dbInst_destroy $other
  }
  set added [odb::dbInst_create $block $decap case_decap_abut]
  $added setOrient $orient
  $added setLocation $start $y
  $added setPlacementStatus PLACED
  for {set x $far} {$x < $start} {incr x $site} {
    set added [odb::dbInst_create $block $filler case_filler_$x]
    $added setOrient $orient
    $added setLocation $x $y
    $added setPlacementStatus PLACED
  }
  set chosen $inst
  break
}
if {$chosen eq ""} {
  error "case: no padded cell with clear padding and only fill on its left found"
}
puts "case: [$decap getName] flush against the left side of [$chosen getName] ([[$chosen getMaster] getName]),\
  [llength $fill] fill cells removed, [expr {($start - $far) / $site}] sites refilled"
