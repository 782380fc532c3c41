source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NPML_SCRIPTS)/eco_common.tcl
set ::clock_tree_built 1
load_design $::env(NPML_CHANGE_IN) $::env(NPML_CHANGE_SDC)
set block [ord::get_db_block]

# FILL OUT
# The new cells need the free sites, and fill is placed again after routing.
remove_fillers
set snapshot [npml_eco_snapshot]
set cells_before [llength [$block getInsts]]

# INCREMENTAL GLOBAL ROUTE
# Only the nets whose pins change get new guides. No parasitics are extracted in this session: extraction rewrites
# every net's wire without the router's patch shapes, which the detailed router then reports as markers.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source $::env(NPML_SCRIPTS)/grt_prepare.tcl
global_route -start_incremental

# NETLIST PATCH
# The patch names leaves by register, macro pin or port, as in the synthesized netlist. A register's output is its
# QN net. A port's net is taken after the port buffer, so that the port keeps its load.
set ::eco_registers {}
foreach inst [$block getInsts] {
  dict set ::eco_registers [string map {\\ ""} [regsub {\$_\w+_$} [$inst getName] ""]] $inst
}
set ::eco_new_insts {}
set ::eco_moved {}

proc npml_eco_find_inst {name} {
  if {![dict exists $::eco_registers $name]} {
    error "eco change: no instance $name in the routed database"
  }
  return [dict get $::eco_registers $name]
}

proc npml_eco_leaf_net {leaf} {
  set block [ord::get_db_block]
  set words [split $leaf " "]
  if {[lindex $words 0] eq "port"} {
    set bterm [$block findBTerm [lindex $words 1]]
    if {$bterm eq "NULL"} {
      error "eco change: no port [lindex $words 1]"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
      set net [[[$first getInst] findITerm Y] getNet]
    }
    return $net
  }
  if {[lindex $words 0] ne "cell"} {
    error "eco change: cannot place leaf $leaf"
  }
  set iterm [[npml_eco_find_inst [lindex $words 1]] findITerm [lindex $words 2]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco change: leaf $leaf has no net in the routed database"
  }
  return [$iterm getNet]
}

proc npml_eco_new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc npml_eco_new_inst {name master_name source} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco change: no master $master_name for $source"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::eco_new_insts $inst
  return $inst
}

# A new register keeps its name from the synthesized netlist, so that the equivalence check pairs it by name.
proc npml_eco_new_register {name master_name} {
  set inst [npml_eco_new_inst $name $master_name $name]
  dict set ::eco_registers [regsub {\$_\w+_$} $name ""] $inst
  return $inst
}

proc npml_eco_clock_net {owner pin} {
  set iterm [[npml_eco_find_inst $owner] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco change: $owner has no clock net on $pin"
  }
  return [$iterm getNet]
}

set ::eco_touched {}

proc npml_eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco change: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

proc npml_eco_move_iterm {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_moved [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $old]
  dict set ::eco_touched [$old getName] 1
  dict set ::eco_touched [$net getName] 1
}

proc npml_eco_move_pin {owner pin net} {
  set iterm [[npml_eco_find_inst $owner] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco change: $owner has no pin $pin"
  }
  npml_eco_move_iterm $iterm $net
}

proc npml_eco_move_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "eco change: port $port is not driven by a port buffer"
  }
  npml_eco_move_iterm [$driver findITerm A] $net
}

source $::env(NPML_CHANGE_PATCH)

# DEAD GATES
# Starting from the nets that the moved pins left, a gate whose outputs drive nothing is removed, and so on up its
# inputs. Registers, macros and clock gates are never removed here.
set removed {}
set queue {}
foreach move $::eco_moved {
  lappend queue [lindex $move 1]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs_used
    }
  }
  if {$outputs_used} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  dict unset ::eco_touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set ::eco_touched [$input getName] 1
    if {[lsearch -exact $queue $input] < 0} {
      lappend queue $input
    }
  }
}

# NEW CELL PLACES
# Each new cell starts at the mean of the pins it connects to that already have a place, repeated so that cells
# inside a cone follow their neighbours, and is then legalized with every other cell locked.
global_connect
set places {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $::eco_new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[$other_inst getPlacementStatus] eq "NONE" && ![dict exists $places $other_inst]} continue
        if {[dict exists $places $other_inst]} {
          lassign [dict get $places $other_inst] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr count
      }
    }
    if {$count} {
      dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $::eco_new_insts {
  if {![dict exists $places $inst]} {
    error "eco change: no place found for [$inst getName]"
  }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
source $::env(NPML_SCRIPTS)/cell_padding.tcl
npml_eco_place $snapshot

# TOUCHED NETS
# Every net that gained or lost a pin loses its wire and is routed again whole.
set rerouted {}
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_change.rpt

# RECORD
set stream [open $::env(NPML_CHANGE_RECORD) w]
puts $stream "cells before: $cells_before"
puts $stream "cells added: [llength $::eco_new_insts]"
foreach inst $::eco_new_insts {
  puts $stream "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $stream "cells removed: [llength $removed]"
foreach entry $removed {
  puts $stream "  removed [lindex $entry 0] [lindex $entry 1]"
}
puts $stream "pins moved: [llength $::eco_moved]"
foreach move $::eco_moved {
  puts $stream "  moved [lindex $move 0]"
}
set moved_old 0
foreach inst [npml_eco_changed $snapshot] {
  set name [$inst getName]
  if {[dict exists $snapshot $name]} {
    puts $stream "  old cell changed: $name"
    incr moved_old
  }
}
puts $stream "old cells moved or resized: $moved_old"
puts $stream "nets to route: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $stream "  net $name"
}
close $stream
if {$moved_old} {
  error "eco change: $moved_old cells that were not new moved or changed master"
}
puts "eco change: [llength $::eco_new_insts] cells added, [llength $removed] removed, [llength $::eco_moved] pins moved,\
  [llength $rerouted] nets to route"

write_db $::env(RESULTS_DIR)/$::env(NPML_CHANGE_OUT)
