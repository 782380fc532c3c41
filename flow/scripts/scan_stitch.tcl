source $::env(NPML_SCRIPTS)/scan_common.tcl
source $::env(NPML_SCRIPTS)/clock_trunk.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# SCAN FLOPS BY DOMAIN
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![npml_is_scan_flop $inst]} continue
  if {[npml_is_synchronizer [$inst getName]]} {
    error "scan stitch: synchronizer flop [$inst getName] is a scan flop"
  }
  switch [npml_clock_root [$inst findITerm CLK]] {
    ring_clk { lappend ring_flops $inst }
    clk { lappend core_flops $inst }
    default { error "scan stitch: [$inst getName] is clocked by neither clk nor ring_clk" }
  }
}

# ORDER BY LOCATION
# A serpentine over 5 um stripes from the south-west corner, so that consecutive flops lie close together and the
# first core flops sit beside the ring node.
proc npml_serpentine {insts} {
  set block [ord::get_db_block]
  set stripe [expr {5 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set ring_flops [npml_serpentine $ring_flops]
set core_flops [npml_serpentine $core_flops]

# CHAIN LENGTHS
# Lengths differ by at most one flop. The ring flops head chain 0, which is one of the longer ones.
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
if {[llength $ring_flops] > $base} {
  error "scan stitch: [llength $ring_flops] ring flops do not fit in one chain of $base"
}

proc npml_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc npml_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: port $port not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# STITCH
# SDFH has only QN, so each stage inverts and the shift data alternates in polarity along a chain. A DLLx1 lockup
# latch, open while ring_clk is low, holds the last ring flop's bit for half a cycle so that the first core flop
# cannot take it a cycle early when the two clocks arrive apart.
set listing [open $::env(RESULTS_DIR)/npml_scan_chains.txt w]
set next_core 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set ring_part {}
  if {$chain == 0} {
    set ring_part $ring_flops
  }
  set core_part [lrange $core_flops $next_core [expr {$next_core + $length - [llength $ring_part] - 1}]]
  incr next_core [llength $core_part]
  set members [concat $ring_part $core_part]

  set previous [npml_port_net "scan_in\[$chain\]"]
  set order {}
  foreach inst $ring_part {
    [$inst findITerm SI] connect $previous
    set previous [npml_net_of [$inst findITerm QN] "[$inst getName]_qn"]
    lappend order [$inst getName]
  }
  if {[llength $ring_part]} {
    set last_ring [lindex $ring_part end]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_latch]
    [$latch findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_latch_q]
    [$latch findITerm Q] connect $previous
    $latch setLocation {*}[$last_ring getLocation]
    $latch setPlacementStatus PLACED
    lappend order [$latch getName]
  }
  foreach inst $core_part {
    [$inst findITerm SI] connect $previous
    set previous [npml_net_of [$inst findITerm QN] "[$inst getName]_qn"]
    lappend order [$inst getName]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts $listing "chain $chain length [llength $members] [join $order { }]"
  puts "scan stitch: chain $chain, [llength $members] flops"
}
close $listing
global_connect
puts "scan stitch: $total flops in $chain_count chains, [llength $ring_flops] ring flops at the head of chain 0"
