// Two-reader noise-predictive combiner and branch-metric front end.
module npml #(
  parameter int FIR_TAPS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         afe_valid,
  input  logic [5:0]   afe_sample_a,
  input  logic [5:0]   afe_sample_b,
  output logic         tr_valid,
  output logic         tr_bit,
  output logic [7:0]   tr_sample_a,
  output logic [7:0]   tr_sample_b,
  output logic [7:0]   tr_ideal,
  output logic [8:0]   tr_combined,
  output logic         bm_valid,
  output logic [159:0] bm_metric,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAP_BITS = FIR_TAPS * 10;
  localparam int SIGN_BITS = FIR_TAPS * 2;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;
  logic reset;
  logic ring_reset;

  npml_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_reset_n)
  );

  npml_reset_sync u_ring_reset (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (ring_reset_n)
  );

  assign reset = ~core_reset_n;
  assign ring_reset = ~ring_reset_n;

  // The ring node sees rst_n through a synchronizer of its own, since clk may be stopped during the core reset
  logic core_reset_input_n;

  assign core_reset_input_n = rst_n | test_mode;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // REGISTER ACCESS
  logic       request;
  logic       request_write;
  logic [7:0] request_address;
  logic [7:0] request_data;
  logic       ring_ready;
  logic       acknowledge;
  logic [7:0] acknowledge_data;
  logic       core_ready;

  npml_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .core_reset_n     (core_reset_input_n),
    .ring_in          (ring_in),
    .ring_in_frame    (ring_in_frame),
    .ring_out         (ring_out),
    .ring_out_frame   (ring_out_frame),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .ring_ready       (ring_ready),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .core_ready       (core_ready)
  );

  logic       access_valid;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_data;
  logic       access_done;
  logic [7:0] access_read_data;

  npml_handshake u_handshake (
    .clk              (clk),
    .reset            (reset),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .ring_ready       (ring_ready),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .core_ready       (core_ready),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  // REGISTER FILE
  logic          pred_enable;
  logic          fir_enable;
  logic          stats_enable;
  logic [3:0]    step_p;
  logic [3:0]    step_mu;
  logic [2:0]    step_f;
  logic [10:0]   skew_a;
  logic [10:0]   skew_b;
  logic          load_request;
  logic [4:0]    load_zone;
  logic          load_busy;
  logic          load_start;
  logic          sram_request;
  logic          sram_write;
  logic [1:0]    sram_select;
  logic [7:0]    sram_address;
  logic [63:0]   sram_write_data;
  logic          sram_done;
  logic [63:0]   sram_read_data;
  logic          coef_write_valid;
  logic [5:0]    coef_write_item;
  logic [47:0]   coef_write_data;
  logic          window_swap;
  logic          active_window;
  logic [15:0]   overflow_flags;
  logic          stats_read_request;
  logic [6:0]    stats_read_address;
  logic          lms_read_request;
  logic [5:0]    lms_read_address;
  logic          stats_read_done;
  logic          lms_read_done;
  logic [63:0]   adapt_read_data;
  logic [15:0]   skip_load;
  logic [15:0]   skip_read;
  logic [7:0]    skip_fw;

  // WORKING COEFFICIENTS
  logic [127:0]      pred_a;
  logic [127:0]      pred_b;
  logic [127:0]      mean;
  logic [127:0]      scale;
  logic [159:0]      offset;
  logic [3:0]        metric_shift;
  logic [8:0]        gain_a;
  logic [8:0]        gain_b;
  logic [23:0]       targets;
  logic [63:0]       ideal_table;
  logic [71:0]       combined_ideal_table;
  logic [1:0]        bank;
  logic [TAP_BITS-1:0] fir_taps_a;
  logic [TAP_BITS-1:0] fir_taps_b;

  npml_regfile #(
    .FIR_TAPS (FIR_TAPS)
  ) u_regfile (
    .clk                (clk),
    .reset              (reset),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .pred_enable        (pred_enable),
    .fir_enable         (fir_enable),
    .stats_enable       (stats_enable),
    .step_p             (step_p),
    .step_mu            (step_mu),
    .step_f             (step_f),
    .skew_a             (skew_a),
    .skew_b             (skew_b),
    .load_request       (load_request),
    .load_zone          (load_zone),
    .load_busy          (load_busy),
    .sram_request       (sram_request),
    .sram_write         (sram_write),
    .sram_select        (sram_select),
    .sram_address       (sram_address),
    .sram_write_data    (sram_write_data),
    .sram_done          (sram_done),
    .sram_read_data     (sram_read_data),
    .coef_write_valid   (coef_write_valid),
    .coef_write_item    (coef_write_item),
    .coef_write_data    (coef_write_data),
    .window_swap        (window_swap),
    .active_window      (active_window),
    .overflow_flags     (overflow_flags),
    .stats_read_request (stats_read_request),
    .stats_read_address (stats_read_address),
    .lms_read_request   (lms_read_request),
    .lms_read_address   (lms_read_address),
    .stats_read_done    (stats_read_done),
    .lms_read_done      (lms_read_done),
    .adapt_read_data    (adapt_read_data),
    .skip_load          (skip_load),
    .skip_read          (skip_read),
    .skip_fw            (skip_fw),
    .pred_a             (pred_a),
    .pred_b             (pred_b),
    .mean               (mean),
    .scale              (scale),
    .offset             (offset),
    .metric_shift       (metric_shift),
    .gain_a             (gain_a),
    .gain_b             (gain_b),
    .targets            (targets),
    .fir_taps_a         (fir_taps_a),
    .fir_taps_b         (fir_taps_b)
  );

  // INPUT REGISTER
  logic       in_valid;
  logic [5:0] in_sample_a;
  logic [5:0] in_sample_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_sample_a <= '0;
      in_sample_b <= '0;
    end else begin
      in_valid <= afe_valid;
      in_sample_a <= afe_sample_a;
      in_sample_b <= afe_sample_b;
    end
  end

  // ALIGNER
  logic       aligned_valid_a;
  logic       aligned_valid_b;
  logic [5:0] aligned_sample_a;
  logic [5:0] aligned_sample_b;

  npml_aligner u_aligner (
    .clk              (clk),
    .reset            (reset),
    .in_valid         (in_valid),
    .in_sample_a      (in_sample_a),
    .in_sample_b      (in_sample_b),
    .skew_a           (skew_a),
    .skew_b           (skew_b),
    .aligned_valid_a  (aligned_valid_a),
    .aligned_sample_a (aligned_sample_a),
    .aligned_valid_b  (aligned_valid_b),
    .aligned_sample_b (aligned_sample_b)
  );

  // FIR
  logic [7:0]           fir_out_a;
  logic [7:0]           fir_out_b;
  logic [SIGN_BITS-1:0] fir_signs_a;
  logic [SIGN_BITS-1:0] fir_signs_b;
  logic                 fir_pair_valid;

  npml_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir_a (
    .clk          (clk),
    .reset        (reset),
    .sample_valid (aligned_valid_a),
    .sample       (aligned_sample_a),
    .taps         (fir_taps_a),
    .result       (fir_out_a),
    .window_signs (fir_signs_a)
  );

  npml_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir_b (
    .clk          (clk),
    .reset        (reset),
    .sample_valid (aligned_valid_b),
    .sample       (aligned_sample_b),
    .taps         (fir_taps_b),
    .result       (fir_out_b),
    .window_signs (fir_signs_b)
  );

  npml_pipe #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_fir_valid_pipe (
    .clk      (clk),
    .reset    (reset),
    .in_data  (aligned_valid_a & aligned_valid_b),
    .out_data (fir_pair_valid)
  );

  // COMBINER
  logic       combined_valid;
  logic [8:0] combined;
  logic [7:0] combined_y_a;
  logic [7:0] combined_y_b;
  logic [7:0] combined_y_a_prev;
  logic [7:0] combined_y_b_prev;

  npml_combiner u_combiner (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (fir_pair_valid),
    .y_a        (fir_out_a),
    .y_b        (fir_out_b),
    .gain_a     (gain_a),
    .gain_b     (gain_b),
    .out_valid  (combined_valid),
    .combined   (combined),
    .out_y_a    (combined_y_a),
    .out_y_b    (combined_y_b),
    .y_a_prev   (combined_y_a_prev),
    .y_b_prev   (combined_y_b_prev)
  );

  // METRIC ARRAY
  logic         metric_valid;
  logic [159:0] metrics;

  npml_metric_array u_metric_array (
    .clk                  (clk),
    .reset                (reset),
    .in_valid             (combined_valid),
    .combined             (combined),
    .y_a_prev             (combined_y_a_prev),
    .y_b_prev             (combined_y_b_prev),
    .ideal_table          (ideal_table),
    .combined_ideal_table (combined_ideal_table),
    .pred_a               (pred_a),
    .pred_b               (pred_b),
    .mean                 (mean),
    .scale                (scale),
    .offset               (offset),
    .metric_shift         (metric_shift),
    .out_valid            (metric_valid),
    .metrics              (metrics)
  );

  // METRIC OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      bm_valid <= 1'b0;
      bm_metric <= '0;
    end else begin
      bm_valid <= metric_valid;
      if (metric_valid) begin
        bm_metric <= metrics;
      end
    end
  end

  // PAIR DATA FOR ADAPTATION
  // Pair data is delayed to line up with the metric array output.
  logic [40:0]          pair_data;
  logic [SIGN_BITS-1:0] pair_signs_a;
  logic [SIGN_BITS-1:0] pair_signs_b;

  npml_pipe #(
    .WIDTH (41),
    .DEPTH (8)
  ) u_pair_pipe (
    .clk      (clk),
    .reset    (reset),
    .in_data  ({combined, combined_y_a, combined_y_b, combined_y_a_prev, combined_y_b_prev}),
    .out_data (pair_data)
  );

  npml_pipe #(
    .WIDTH (2 * SIGN_BITS),
    .DEPTH (10)
  ) u_sign_pipe (
    .clk      (clk),
    .reset    (reset),
    .in_data  ({fir_signs_a, fir_signs_b}),
    .out_data ({pair_signs_a, pair_signs_b})
  );

  // DETECTOR
  logic decision_valid;
  logic decision;

  npml_viterbi u_viterbi (
    .clk            (clk),
    .reset          (reset),
    .metric_valid   (metric_valid),
    .metrics        (metrics),
    .decision_valid (decision_valid),
    .decision       (decision)
  );

  // ADAPTATION
  logic       pred_write_valid;
  logic [3:0] pred_write_pattern;
  logic [7:0] pred_write_pa;
  logic [7:0] pred_write_pb;
  logic [7:0] pred_write_mu;
  logic       stale_bank_valid;
  logic [1:0] stale_bank;
  logic       load_tap_valid;
  logic [3:0] load_tap_index;
  logic [9:0] load_tap_value;

  npml_adapt #(
    .FIR_TAPS (FIR_TAPS)
  ) u_adapt (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .pred_enable          (pred_enable),
    .fir_enable           (fir_enable),
    .stats_enable         (stats_enable),
    .step_p               (step_p),
    .step_mu              (step_mu),
    .step_f               (step_f),
    .pair_valid           (metric_valid),
    .pair_combined        (pair_data[40:32]),
    .pair_y_a             (pair_data[31:24]),
    .pair_y_b             (pair_data[23:16]),
    .pair_y_a_prev        (pair_data[15:8]),
    .pair_y_b_prev        (pair_data[7:0]),
    .pair_signs_a         (pair_signs_a),
    .pair_signs_b         (pair_signs_b),
    .decision_valid       (decision_valid),
    .decision             (decision),
    .ideal_table          (ideal_table),
    .combined_ideal_table (combined_ideal_table),
    .pred_a               (pred_a),
    .pred_b               (pred_b),
    .mean                 (mean),
    .bank                 (bank),
    .load_start           (load_start),
    .stale_bank_valid     (stale_bank_valid),
    .stale_bank           (stale_bank),
    .load_tap_valid       (load_tap_valid),
    .load_tap_index       (load_tap_index),
    .load_tap_value       (load_tap_value),
    .coef_write_valid     (coef_write_valid),
    .coef_write_item      (coef_write_item),
    .coef_write_data      (coef_write_data),
    .window_swap          (window_swap),
    .stats_read_request   (stats_read_request),
    .stats_read_address   (stats_read_address),
    .lms_read_request     (lms_read_request),
    .lms_read_address     (lms_read_address),
    .fir_taps_a           (fir_taps_a),
    .fir_taps_b           (fir_taps_b),
    .pred_write_valid     (pred_write_valid),
    .pred_write_pattern   (pred_write_pattern),
    .pred_write_pa        (pred_write_pa),
    .pred_write_pb        (pred_write_pb),
    .pred_write_mu        (pred_write_mu),
    .tr_valid             (tr_valid),
    .tr_bit               (tr_bit),
    .tr_sample_a          (tr_sample_a),
    .tr_sample_b          (tr_sample_b),
    .tr_combined          (tr_combined),
    .tr_ideal             (tr_ideal),
    .active_window        (active_window),
    .overflow_flags       (overflow_flags),
    .skip_load            (skip_load),
    .skip_read            (skip_read),
    .skip_fw              (skip_fw),
    .stats_read_done      (stats_read_done),
    .lms_read_done        (lms_read_done),
    .read_data            (adapt_read_data)
  );

  // COEFFICIENTS AND ZONES
  npml_coeff u_coeff (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .load_request         (load_request),
    .load_zone            (load_zone),
    .load_busy            (load_busy),
    .load_start           (load_start),
    .sram_request         (sram_request),
    .sram_write           (sram_write),
    .sram_select          (sram_select),
    .sram_address         (sram_address),
    .sram_write_data      (sram_write_data),
    .sram_done            (sram_done),
    .sram_read_data       (sram_read_data),
    .coef_write_valid     (coef_write_valid),
    .coef_write_item      (coef_write_item),
    .coef_write_data      (coef_write_data),
    .pred_write_valid     (pred_write_valid),
    .pred_write_pattern   (pred_write_pattern),
    .pred_write_pa        (pred_write_pa),
    .pred_write_pb        (pred_write_pb),
    .pred_write_mu        (pred_write_mu),
    .pred_a               (pred_a),
    .pred_b               (pred_b),
    .mean                 (mean),
    .scale                (scale),
    .offset               (offset),
    .metric_shift         (metric_shift),
    .gain_a               (gain_a),
    .gain_b               (gain_b),
    .targets              (targets),
    .ideal_table          (ideal_table),
    .combined_ideal_table (combined_ideal_table),
    .bank                 (bank),
    .stale_bank_valid     (stale_bank_valid),
    .stale_bank           (stale_bank),
    .load_tap_valid       (load_tap_valid),
    .load_tap_index       (load_tap_index),
    .load_tap_value       (load_tap_value)
  );

endmodule
