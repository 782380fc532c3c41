set constraints_dir [file dirname [file normalize [info script]]]

# TEST CONTROLS
# Shift mode: test mode high, which holds both reset synchronizers released. It is static for the whole test, so it
# carries no budget.
set_case_analysis 1 [get_ports test_mode]

# CLOCKS AND BUDGETS
# The tester drives both clock ports in phase from one 10 ns clock, so the two domains are timed as synchronous.
set clk_period 10000
set ring_clk_period 10000
set sample_input_delay 4000
set metric_output_delay 4000
set recovery_output_delay 4000
set scan_input_delay 4000
set scan_output_delay 4000
source [file join $constraints_dir npml_common.sdc]

# SCAN ENABLE
# scan_en switches between shift and capture while the tester clock runs, so it is timed from its budget at the scan
# flops' and clock gates' SE pins.
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max $scan_input_delay [get_ports scan_en]
