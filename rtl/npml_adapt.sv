// Adaptation engine that lines pair data up with decisions and updates statistics, predictors and FIR taps.
module npml_adapt #(
  parameter int FIR_TAPS = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   pred_enable,
  input  logic                   fir_enable,
  input  logic                   stats_enable,
  input  logic [3:0]             step_p,
  input  logic [3:0]             step_mu,
  input  logic [2:0]             step_f,
  input  logic                   pair_valid,
  input  logic [8:0]             pair_combined,
  input  logic [7:0]             pair_y_a,
  input  logic [7:0]             pair_y_b,
  input  logic [7:0]             pair_y_a_prev,
  input  logic [7:0]             pair_y_b_prev,
  input  logic [2*FIR_TAPS-1:0]  pair_signs_a,
  input  logic [2*FIR_TAPS-1:0]  pair_signs_b,
  input  logic                   decision_valid,
  input  logic                   decision,
  input  logic [63:0]            ideal_table,
  input  logic [71:0]            combined_ideal_table,
  input  logic [127:0]           pred_a,
  input  logic [127:0]           pred_b,
  input  logic [127:0]           mean,
  input  logic [1:0]             bank,
  input  logic                   load_start,
  input  logic                   stale_bank_valid,
  input  logic [1:0]             stale_bank,
  input  logic                   load_tap_valid,
  input  logic [3:0]             load_tap_index,
  input  logic [9:0]             load_tap_value,
  input  logic                   coef_write_valid,
  input  logic [5:0]             coef_write_item,
  input  logic [47:0]            coef_write_data,
  input  logic                   window_swap,
  input  logic                   stats_read_request,
  input  logic [6:0]             stats_read_address,
  input  logic                   lms_read_request,
  input  logic [5:0]             lms_read_address,
  output logic [10*FIR_TAPS-1:0] fir_taps_a,
  output logic [10*FIR_TAPS-1:0] fir_taps_b,
  output logic                   pred_write_valid,
  output logic [3:0]             pred_write_pattern,
  output logic [7:0]             pred_write_pa,
  output logic [7:0]             pred_write_pb,
  output logic [7:0]             pred_write_mu,
  output logic                   tr_valid,
  output logic                   tr_bit,
  output logic [7:0]             tr_sample_a,
  output logic [7:0]             tr_sample_b,
  output logic [8:0]             tr_combined,
  output logic [7:0]             tr_ideal,
  output logic                   active_window,
  output logic [15:0]            overflow_flags,
  output logic [15:0]            skip_load,
  output logic [15:0]            skip_read,
  output logic [7:0]             skip_fw,
  output logic                   stats_read_done,
  output logic                   lms_read_done,
  output logic [63:0]            read_data
);

  localparam int SIGN_BITS = 2 * FIR_TAPS;
  localparam int PAIR_BITS = 41 + 2 * SIGN_BITS;
  localparam int DEPTH = 16;
  localparam logic [4:0] LOAD_HOLD = 5'd30;  // later pairs skipped on entry, with the load cycle itself
  localparam logic [4:0] TAP_HOLD = 5'd26;   // later pairs whose own sample came before the last tap write

  function automatic logic [7:0] saturate_8(input logic [8:0] value);
    if (value[8] != value[7]) begin
      return value[8] ? 8'h80 : 8'h7f;
    end
    return value[7:0];
  endfunction

  // ZONE LOAD WINDOW
  logic [4:0] load_timer;
  logic       load_recent;
  logic       sample_stale;
  logic       lagged_current;  // the sample behind the next pair's y[n-1] was filtered with the present taps
  logic       lagged_reset;    // the next pair's y[n-1] is still the zero left by the reset

  always_ff @(posedge clk) begin
    if (reset) begin
      load_timer <= '0;
    end else if (load_start) begin
      load_timer <= LOAD_HOLD;
    end else if (load_timer != 5'd0) begin
      load_timer <= load_timer - 5'd1;
    end
  end

  assign load_recent = load_start | (load_timer != 5'd0);
  assign sample_stale = load_start | (load_timer > LOAD_HOLD - TAP_HOLD);

  // LAGGED SAMPLE
  // The next pair takes y[n-1] from the last valid pair, however long the gap, so a load clears the flag until then.
  // The zero that a reset leaves there was never filtered, so no load makes it stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      lagged_current <= 1'b1;
      lagged_reset <= 1'b1;
    end else if (pair_valid) begin
      lagged_current <= ~sample_stale;
      lagged_reset <= 1'b0;
    end else if (load_start && !lagged_reset) begin
      lagged_current <= 1'b0;
    end
  end

  // PAIR ALIGNMENT
  // The line advances on pair_valid like the detector, so stage 15 holds pair n when the detector takes pair n+15.
  // A zone load marks every pair already in flight, however old, because all of them were filtered with the
  // earlier taps.
  logic [PAIR_BITS-1:0] line_data [DEPTH];
  logic [DEPTH-1:0]     line_skip;
  logic [PAIR_BITS-1:0] late_data;
  logic                 late_skip;
  logic [PAIR_BITS-1:0] decided_data;
  logic                 decided_skip;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      line_data[0] <= {pair_combined, pair_y_a, pair_y_b, pair_y_a_prev, pair_y_b_prev, pair_signs_a, pair_signs_b};
      for (int stage = 1; stage < DEPTH; stage++) begin
        line_data[stage] <= line_data[stage-1];
      end
    end
    late_data <= line_data[DEPTH-1];
    decided_data <= late_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_skip <= '0;
      late_skip <= 1'b0;
      decided_skip <= 1'b0;
    end else begin
      if (pair_valid) begin
        line_skip[0] <= load_recent | ~lagged_current;
        for (int stage = 1; stage < DEPTH; stage++) begin
          line_skip[stage] <= line_skip[stage-1] | load_start;
        end
      end else begin
        for (int stage = 0; stage < DEPTH; stage++) begin
          line_skip[stage] <= line_skip[stage] | load_start;
        end
      end
      late_skip <= line_skip[DEPTH-1] | load_start;
      decided_skip <= late_skip | load_start;
    end
  end

  // DECIDED PAIR
  logic signed [8:0]    decided_combined;
  logic signed [7:0]    decided_y_a;
  logic signed [7:0]    decided_y_b;
  logic signed [7:0]    decided_y_a_prev;
  logic signed [7:0]    decided_y_b_prev;
  logic [SIGN_BITS-1:0] decided_signs_a;
  logic [SIGN_BITS-1:0] decided_signs_b;
  logic [2:0]           history;  // d[n-1] in bit 0
  logic [3:0]           pattern;
  logic [2:0]           current;
  logic [2:0]           last;
  logic signed [7:0]    ideal_current;
  logic signed [7:0]    ideal_last;
  logic signed [8:0]    combined_ideal;
  logic signed [8:0]    error_a;
  logic signed [8:0]    error_b;
  logic signed [8:0]    error_last_a;
  logic signed [8:0]    error_last_b;
  logic signed [9:0]    error_combined;

  assign {decided_combined, decided_y_a, decided_y_b, decided_y_a_prev, decided_y_b_prev, decided_signs_a,
          decided_signs_b} = decided_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= '0;
    end else if (decision_valid) begin
      history <= pattern[2:0];
    end
  end

  assign pattern = {history, decision};
  assign current = pattern[2:0];
  assign last = pattern[3:1];
  assign ideal_current = ideal_table[8*current +: 8];
  assign ideal_last = ideal_table[8*last +: 8];
  assign combined_ideal = combined_ideal_table[9*current +: 9];
  assign error_a = decided_y_a - ideal_current;
  assign error_b = decided_y_b - ideal_current;
  assign error_last_a = decided_y_a_prev - ideal_last;
  assign error_last_b = decided_y_b_prev - ideal_last;
  assign error_combined = decided_combined - combined_ideal;

  // TIMING RECOVERY
  always_ff @(posedge clk) begin
    if (reset) begin
      tr_valid <= 1'b0;
      tr_bit <= 1'b0;
      tr_sample_a <= '0;
      tr_sample_b <= '0;
      tr_combined <= '0;
      tr_ideal <= '0;
    end else begin
      tr_valid <= decision_valid;
      if (decision_valid) begin
        tr_bit <= decision;
        tr_sample_a <= decided_y_a;
        tr_sample_b <= decided_y_b;
        tr_combined <= decided_combined;
        tr_ideal <= saturate_8(combined_ideal);
      end
    end
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (reset) begin
      active_window <= 1'b0;
    end else if (window_swap) begin
      active_window <= ~active_window;
    end
  end

  // SKIP CONTROL
  // Stage k of the tracking pipeline holds the pair decided k cycles ago. A zone load skips every pair still in
  // flight, a firmware read skips the pair whose read it displaces, and a coefficient write drops the predictor
  // updates of its pattern that would land in the next four cycles.
  logic       drop_now;
  logic       alive_now;
  logic       lms_collide;
  logic       lms_capture;
  logic       stats_capture;
  logic       fir_capture;
  logic [4:1] track_decided;
  logic [3:0] track_pattern [1:4];
  logic [4:1] track_load;
  logic [4:1] track_read;
  logic [4:1] track_drop;
  logic [4:1] track_pred;
  logic [4:1] track_stats;
  logic [4:1] track_fir;
  logic [3:1] drop;

  assign drop_now = coef_write_valid & (coef_write_item == {2'b00, pattern});
  assign alive_now = decision_valid & ~decided_skip & ~load_start;
  assign lms_collide = alive_now & pred_enable & lms_read_request;
  assign lms_capture = alive_now & pred_enable & ~lms_read_request & ~drop_now;
  assign stats_capture = alive_now & stats_enable & ~lms_collide;
  assign fir_capture = alive_now & fir_enable & ~lms_collide;

  for (genvar stage = 1; stage <= 3; stage++) begin : gen_drop
    assign drop[stage] = coef_write_valid & (coef_write_item == {2'b00, track_pattern[stage]});
  end

  logic alive_first;
  logic stats_collide;
  logic fir_update;

  assign alive_first = track_decided[1] & ~track_load[1] & ~track_read[1] & ~load_start;
  assign stats_collide = alive_first & track_stats[1] & stats_read_request;
  assign fir_update = alive_first & track_fir[1] & ~stats_collide;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_decided <= '0;
    end else begin
      track_decided <= {track_decided[3:1], decision_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_pattern[1] <= pattern;
    track_load[1] <= decided_skip | load_start;
    track_read[1] <= lms_collide;
    track_drop[1] <= drop_now;
    track_pred[1] <= pred_enable;
    track_stats[1] <= stats_enable;
    track_fir[1] <= fir_enable;
    for (int stage = 2; stage <= 4; stage++) begin
      track_pattern[stage] <= track_pattern[stage-1];
      track_load[stage] <= track_load[stage-1] | load_start;
      track_pred[stage] <= track_pred[stage-1];
      track_stats[stage] <= track_stats[stage-1];
      track_fir[stage] <= track_fir[stage-1];
    end
    track_read[2] <= track_read[1] | stats_collide;
    track_read[3] <= track_read[2];
    track_read[4] <= track_read[3];
    for (int stage = 2; stage <= 4; stage++) begin
      track_drop[stage] <= track_drop[stage-1] | drop[stage-1];
    end
  end

  // SKIP COUNTERS
  // A pair is counted once, when no later skip can reach it: a zone load first, then a read, then a dropped write.
  logic load_final;
  logic count_load;
  logic count_read;
  logic count_fw;

  assign load_final = track_load[4] | load_start;
  assign count_load = track_decided[4] & load_final;
  assign count_read = track_decided[4] & ~load_final & track_read[4];
  assign count_fw = track_decided[4] & ~load_final & ~track_read[4] & track_pred[4] & track_drop[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_load <= '0;
      skip_read <= '0;
      skip_fw <= '0;
    end else begin
      if (count_load && skip_load != 16'hffff) begin
        skip_load <= skip_load + 16'd1;
      end
      if (count_read && skip_read != 16'hffff) begin
        skip_read <= skip_read + 16'd1;
      end
      if (count_fw && skip_fw != 8'hff) begin
        skip_fw <= skip_fw + 8'd1;
      end
    end
  end

  // STATISTICS
  logic [63:0] stats_word;

  npml_stats u_stats (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .capture        (stats_capture),
    .window         (active_window),
    .pattern        (pattern),
    .error_a        (error_a),
    .error_b        (error_b),
    .error_last_a   (error_last_a),
    .error_last_b   (error_last_b),
    .cancel         ({{3{load_start}}, load_start | stats_read_request}),
    .window_swap    (window_swap),
    .active_window  (active_window),
    .read_request   (stats_read_request),
    .read_address   (stats_read_address),
    .read_done      (stats_read_done),
    .read_word      (stats_word),
    .overflow_flags (overflow_flags)
  );

  // PREDICTOR LMS
  logic [63:0] lms_word;

  npml_lms u_lms (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .capture            (lms_capture),
    .address            ({bank, pattern}),
    .error_last_a       (error_last_a),
    .error_last_b       (error_last_b),
    .error_combined     (error_combined),
    .cancel             ({load_start, load_start | drop[3], load_start | drop[2],
                          load_start | drop[1] | stats_collide}),
    .pred_a             (pred_a),
    .pred_b             (pred_b),
    .mean               (mean),
    .step_p             (step_p),
    .step_mu            (step_mu),
    .bank               (bank),
    .stale_bank_valid   (stale_bank_valid),
    .stale_bank         (stale_bank),
    .coef_write_valid   (coef_write_valid),
    .coef_write_item    (coef_write_item),
    .read_request       (lms_read_request),
    .read_address       (lms_read_address),
    .pred_write_valid   (pred_write_valid),
    .pred_write_pattern (pred_write_pattern),
    .pred_write_pa      (pred_write_pa),
    .pred_write_pb      (pred_write_pb),
    .pred_write_mu      (pred_write_mu),
    .read_done          (lms_read_done),
    .read_word          (lms_word)
  );

  assign read_data = stats_read_done ? stats_word : lms_word;

  // FIR LMS
  logic unused_coef_bytes;

  assign unused_coef_bytes = ^coef_write_data[47:10];

  npml_fir_lms #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir_lms (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .capture          (fir_capture),
    .error_sign_a     ({error_a[8], error_a != 9'sd0}),
    .error_sign_b     ({error_b[8], error_b != 9'sd0}),
    .sample_signs_a   (decided_signs_a),
    .sample_signs_b   (decided_signs_b),
    .update           (fir_update),
    .step_f           (step_f),
    .load_tap_valid   (load_tap_valid),
    .load_tap_index   (load_tap_index),
    .load_tap_value   (load_tap_value),
    .coef_write_valid (coef_write_valid),
    .coef_write_item  (coef_write_item),
    .coef_write_value (coef_write_data[9:0]),
    .fir_taps_a       (fir_taps_a),
    .fir_taps_b       (fir_taps_b)
  );

endmodule
