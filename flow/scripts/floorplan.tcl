source $::env(NPML_SCRIPTS)/scan_common.tcl

# CELL AREA
# Every flop that will be swapped is counted at its scan twin's area, and macros count over the core.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [npml_scan_twin [$master getName]]
  if {$twin ne "" && ![npml_is_synchronizer [$inst getName]]} {
    set twin_master [$db findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    incr scan_count
  }
  set cell_area [expr {$cell_area + $area}]
}

set site ""
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline is fixed, so it must be a whole number of rows and sites.
set core_width $::env(NPML_CORE_WIDTH)
set core_height $::env(NPML_CORE_HEIGHT)
foreach {name length pitch} [list width $core_width $site_width height $core_height $row_height] {
  set count [expr {$length / $pitch}]
  if {abs($count - round($count)) > 1e-6} {
    error "npml core size: core $name $length um is not a whole number of $pitch um steps"
  }
}

# The margin is a whole number of rows and sites so that rows and the M2 track pattern stay in phase.
set margin $::env(NPML_DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/npml_core_size.txt w]
foreach {name value} [list \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    scan_flops $scan_count \
    core_width_um [format %.3f $core_width] \
    core_height_um [format %.3f $core_height] \
    die_width_um [format %.3f $die_width] \
    die_height_um [format %.3f $die_height] \
    utilization [format %.4f $utilization]] {
  puts "npml core size: $name $value"
  puts $report "$name $value"
}
close $report
