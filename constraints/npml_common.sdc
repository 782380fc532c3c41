# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical-only, so their own arcs take twice the derate of the cells.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# CORE PORTS
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -min 0 [get_ports {afe_valid afe_sample_a[*] afe_sample_b[*]}]
set_input_delay {*}$core_clock -max $sample_input_delay [get_ports {afe_valid afe_sample_a[*] afe_sample_b[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {bm_valid bm_metric[*]}]
set_output_delay {*}$core_clock -max $metric_output_delay [get_ports {bm_valid bm_metric[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {tr_valid tr_bit tr_sample_a[*] tr_sample_b[*] tr_ideal[*] tr_combined[*]}]
set_output_delay {*}$core_clock -max $recovery_output_delay [get_ports {tr_valid tr_bit tr_sample_a[*] tr_sample_b[*] tr_ideal[*] tr_combined[*]}]

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in[*] ring_in_frame}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out[*] ring_out_frame}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out[*] ring_out_frame}]

# SCAN PORTS
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max $scan_input_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max $scan_output_delay [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously at the reset synchronizers and release through two flops, so they carry no hold
# requirement. Their assertion is bounded to one core cycle so that every synchronizer sees it within a cycle.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n ring_rst_n}]
# Reason as above: asynchronous assertion, release through the synchronizers.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# SYNCHRONIZERS
# The first stage of every two-flop synchronizer samples a signal from the other clock, so the transfer is bounded to one
# core cycle and needs no hold check. This holds in every mode, since synchronizers are in no scan chain.
set_max_delay -ignore_clock_latency 909 -to [get_pins *sync_meta*/D]
# Reason as above: the first synchronizer stage samples asynchronously.
set_false_path -hold -to [get_pins *sync_meta*/D]
