source $::env(SCRIPTS_DIR)/load.tcl
set sdc [expr {[env_var_exists_and_non_empty NPML_FILL_SDC] ? $::env(NPML_FILL_SDC) : "[file rootname $::env(NPML_FILL_IN)].sdc"}]
load_design $::env(NPML_FILL_IN) $sdc
set block [ord::get_db_block]
source $::env(NPML_SCRIPTS)/cell_padding.tcl

# MASTERS AND ROWS
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set filler_name [lsearch -inline -glob $::env(FILL_CELLS) FILLERxp5_ASAP7_75t_*]
set filler [[ord::get_db] findMaster $filler_name]
if {$filler_name eq "" || $filler eq "NULL" || [$filler getWidth] != $site} {
  error "fill padding: no one-site FILLERxp5 master in FILL_CELLS"
}
set padded_set {}
foreach name $padded_cells {
  dict set padded_set $name 1
}

# Placed instances of each row as {x0 x1 inst}, sorted from the left. A cell taller than a row is filed in every
# row it covers.
proc npml_row_items {block row_height} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y items} $rows {
    dict set rows $y [lsort -integer -index 0 $items]
  }
  return $rows
}

# FILLER and FILLERxp5 hold no transistor. Every other spacer master of the kit is a decap.
proc npml_decap {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" && ![regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]}]
}

set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc npml_site_orient {x y} {
  if {![dict exists $::row_spans $y]} {
    return ""
  }
  foreach span [dict get $::row_spans $y] {
    lassign $span from to orient
    if {$x >= $from && $x + $::site <= $to} {
      return $orient
    }
  }
  return ""
}

# REMOVE FILL
remove_fillers

# PADDING SITES
# Each free padding site of a padded cell gets a FILLERxp5 before the fill below, which would otherwise start a gap
# with its widest master and so put a decap flush against the cell. A site shared by two padded cells is filled once.
set given {}
dict for {y items} [npml_row_items $block $row_height] {
  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $items $index] x0 x1 inst
    if {![dict exists $padded_set [[$inst getMaster] getName]] || [[$inst getBBox] yMin] != $y} continue
    set sites {}
    if {$index == 0 || [lindex $items $index-1 1] <= $x0 - $site} {
      lappend sites [expr {$x0 - $site}]
    }
    if {$index == $count - 1 || [lindex $items $index+1 0] >= $x1 + $site} {
      lappend sites $x1
    }
    foreach x $sites {
      set orient [npml_site_orient $x $y]
      if {$orient eq "" || [dict exists $given $x,$y]} continue
      set added [odb::dbInst_create $block $filler PADDING_FILLER_[dict size $given]]
      $added setOrient $orient
      $added setLocation $x $y
      $added setPlacementStatus PLACED
      dict set given $x,$y 1
    }
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DECAPS BESIDE PADDED CELLS
set decaps 0
foreach inst [$block getInsts] {
  if {[npml_decap $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    incr decaps
  }
}
set crowded {}
dict for {y items} [npml_row_items $block $row_height] {
  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $items $index] x0 x1 inst
    if {![dict exists $padded_set [[$inst getMaster] getName]] || [[$inst getBBox] yMin] != $y} continue
    set left [expr {$index > 0 ? [lindex $items $index-1] : ""}]
    set right [expr {$index < $count - 1 ? [lindex $items $index+1] : ""}]
    if {($left ne "" && [lindex $left 1] > $x0 - $site && [npml_decap [lindex $left 2]]) ||
        ($right ne "" && [lindex $right 0] < $x1 + $site && [npml_decap [lindex $right 2]])} {
      lappend crowded [$inst getName]
    }
  }
}
puts "fill padding: [dict size $given] padding sites given FILLERxp5, $decaps decaps placed,\
  [llength $crowded] padded cells with a decap beside them"
if {[llength $crowded]} {
  error "fill padding: a decap lies in the padding of [lrange $crowded 0 4]"
}

write_db $::env(RESULTS_DIR)/$::env(NPML_FILL_OUT)
