set stage $::env(NPML_CHECK_STAGE)
# The verdict file tells make the outcome, since the flow's run target does not pass the tool's exit code on.
set verdict_file $::env(REPORTS_DIR)/npml_checks_$stage.txt
file delete $verdict_file
set ::npml_failures {}

proc npml_fail {message} {
  lappend ::npml_failures $message
  puts "check failed: $message"
}

proc npml_count_warnings {text} {
  return [llength [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $text]]
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NPML_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The project's SDC is read afresh, and any warning while reading it, such as a name that matches nothing, fails.
utl::teeStringBegin
read_sdc $::env(NPML_SDC_FILE)
set sdc_log [utl::teeStringEnd]
set warnings [npml_count_warnings $sdc_log]
if {$warnings} {
  npml_fail "$warnings warnings while reading $::env(NPML_SDC_FILE)"
}

# Before the chains are stitched, the scan inputs of the swapped flops are open and count as unconstrained. They are
# let through at the floorplan only, and only as many as there are open scan inputs.
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && [$iterm getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set section ""
set listed {}
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)\.$} $line -> verb count what]} {
    set section $what
    dict set listed $section {}
    continue
  }
  if {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  }
}
dict for {what names} $listed {
  set count [llength $names]
  if {$what eq "unconstrained endpoints" && $stage eq "floorplan"} {
    set scan_inputs [llength [lsearch -all $names */SI]]
    if {$scan_inputs == $open_scan_inputs} {
      set count [expr {$count - $scan_inputs}]
      puts "check_setup: $scan_inputs open scan inputs before stitching let through"
    }
  }
  if {$count} {
    npml_fail "check_setup: $count $what, first [lrange $names 0 4]"
  }
}

# MACROS
# Inside the core, on the manufacturing grid, fixed, and clear of each other.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    npml_fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    npml_fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    npml_fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      npml_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and each net passes the grid check.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      npml_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# The platform gives M8 and M9 no resistance, which the grid check needs. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

if {$stage eq "place"} {
  # PLACEMENT
  # The global placement is legalized here, with the padding rule, to show that it can be. The result is not saved.
  source $::env(NPML_SCRIPTS)/cell_padding.tcl
  if {[catch {detailed_placement} message]} {
    npml_fail "detailed placement: $message"
  } elseif {[catch {check_placement -verbose} message]} {
    npml_fail "check_placement: $message"
  }
}

foreach net_name {VDD VSS} {
  set options [expr {$stage eq "place" ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net_name {*}$options} message]} {
    npml_fail "check_power_grid $net_name: $message"
  }
}

# TIMING
if {$stage eq "place"} {
  estimate_parasitics -placement
  set report [open $::env(REPORTS_DIR)/npml_place_timing.txt w]
  foreach corner {slow fast} {
    set wns [sta::worst_slack -corner $corner -max]
    set tns [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner $wns $tns $hold]
  }
  close $report
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
}

set verdict [open $verdict_file w]
if {[llength $::npml_failures]} {
  puts $verdict "fail [llength $::npml_failures]"
  foreach failure $::npml_failures {
    puts $verdict $failure
  }
  close $verdict
  puts "stage checks: [llength $::npml_failures] failed"
  exit 1
}
puts $verdict pass
close $verdict
puts "stage checks: passed"
