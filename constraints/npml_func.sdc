set constraints_dir [file dirname [file normalize [info script]]]

# TEST CONTROLS
# Functional mode: scan enable low, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode low, so both reset synchronizers follow their reset pins.
set_case_analysis 0 [get_ports test_mode]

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
