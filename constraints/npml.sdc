# The flow reads a copy of this file from its results folder, so the sourced parts are found from the project root.
if {[info exists ::env(NPML_ROOT)]} {
  set constraints_dir [file join $::env(NPML_ROOT) constraints]
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}

# CLOCKS AND BUDGETS
set clk_period 909
set ring_clk_period 8000
set sample_input_delay 410
set metric_output_delay 455
set recovery_output_delay 500
set scan_input_delay 410
set scan_output_delay 455
source [file join $constraints_dir npml_common.sdc]
source [file join $constraints_dir npml_crossings.sdc]

# TEST CONTROLS
# scan_en and test_mode stay free here so that placement and repair see both the functional and the shift paths.
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 410 [get_ports {scan_en test_mode}]
# Setup from both is cut here, since their trees reach every flop and would otherwise be repaired against the 909 ps
# functional clock. Functional sign-off holds both low, and shift mode holds test_mode high and times scan_en with its
# 4.0 ns budget against the 10 ns tester clock. Hold stays checked here, except at the ring_clk flops, which the
# crossing exceptions cut, so shift mode alone times scan_en's hold there.
set_false_path -setup -from [get_ports {scan_en test_mode}]
