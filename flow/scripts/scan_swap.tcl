source $::env(NPML_SCRIPTS)/scan_common.tcl

# SCAN FLOP SWAP
# SDFH has the same D, CLK and QN as DFFHQN, so the functional nets carry over unchanged. A new instance takes the old
# one's name, and SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQx4* $master_name]} {
    error "scan swap: [$inst getName] is $master_name, which has no scan twin; DONT_USE_CELLS must bar it"
  }
  set twin [npml_scan_twin $master_name]
  if {$twin eq ""} continue
  set name [$inst getName]
  if {[npml_is_synchronizer $name]} {
    incr kept
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
