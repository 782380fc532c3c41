source $::env(NPML_SCRIPTS)/reserved_tracks.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 strap centres sit in the middle of a free M7 gap, so the single-cut stacks under them clear the reserved M7
# tracks. The pitch is 20 reserved-track periods, and VSS lies half a pitch from VDD.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [[$block getCoreArea] xMin]
set m7_tracks [npml_reserved_tracks M7]
set track_period [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set strap_width 0.8
set strap_pitch [expr {20.0 * $track_period / $dbu}]
set first_centre [expr {$core_x0 + round(1.0 * $dbu)}]
foreach track $m7_tracks {
  set gap_centre [expr {$track + $track_period / 2}]
  if {$gap_centre >= $first_centre} {
    set first_centre $gap_centre
    break
  }
}
set strap_offset [expr {double($first_centre - $core_x0) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M9} -max_columns 1

# SRAM GRID
# The SRAM supply pins are M4 stripes, joined to the M9 straps that cross the macro. The rows already stop 2 um short
# of each macro, and a grid halo would block the stacks of the SRAM abutting it.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {0 0 0 0} \
  -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1
