// Eight-state tentative Viterbi detector with register-exchange survivors.
module npml_viterbi (
  input  logic         clk,
  input  logic         reset,
  input  logic         metric_valid,
  input  logic [159:0] metrics,
  output logic         decision_valid,
  output logic         decision
);

  localparam int STATES = 8;
  localparam int DEPTH = 16;
  localparam int PAIRS = STATES * (STATES - 1) / 2;

  logic [12:0]      path_metric [STATES];
  logic [DEPTH-1:0] survivor [STATES];
  logic [12:0]      next_metric [STATES];
  logic [DEPTH-1:0] next_survivor [STATES];

  // ADD-COMPARE-SELECT
  // The sign of (upper sum - lower sum) comes from a carry-save reduction of the four operands, so the
  // compare runs beside the two sums instead of after them.
  for (genvar q = 0; q < STATES; q++) begin : gen_acs
    logic [12:0]        metric_lower;    // branch {0, q}
    logic [12:0]        metric_upper;    // branch {1, q}
    logic [12:0]        path_lower;
    logic [12:0]        path_upper;
    logic [12:0]        sum_lower;
    logic [12:0]        sum_upper;
    logic [12:0]        first_sum;
    logic [12:0]        first_carry;
    logic [12:0]        second_sum;
    logic [12:0]        second_carry;
    logic signed [12:0] difference;
    logic               take_upper;

    assign metric_lower = {3'b000, metrics[10*q +: 10]};
    assign metric_upper = {3'b000, metrics[10*(q+8) +: 10]};
    assign path_lower = path_metric[q/2];
    assign path_upper = path_metric[q/2+4];

    assign sum_lower = path_lower + metric_lower;
    assign sum_upper = path_upper + metric_upper;

    // Two inverted operands need +2, which enters as the free low bit of each carry word
    assign first_sum = path_upper ^ metric_upper ^ ~path_lower;
    assign first_carry = {(path_upper[11:0] & metric_upper[11:0]) | (path_upper[11:0] & ~path_lower[11:0]) | (metric_upper[11:0] & ~path_lower[11:0]), 1'b1};
    assign second_sum = first_sum ^ first_carry ^ ~metric_lower;
    assign second_carry = {(first_sum[11:0] & first_carry[11:0]) | (first_sum[11:0] & ~metric_lower[11:0]) | (first_carry[11:0] & ~metric_lower[11:0]), 1'b1};
    assign difference = second_sum + second_carry;
    assign take_upper = difference < 0;

    assign next_metric[q] = take_upper ? sum_upper : sum_lower;
    assign next_survivor[q] = take_upper ? {survivor[q/2+4][DEPTH-2:0], q[0]} : {survivor[q/2][DEPTH-2:0], q[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < STATES; q++) begin
        path_metric[q] <= '0;
        survivor[q] <= '0;
      end
    end else if (metric_valid) begin
      for (int q = 0; q < STATES; q++) begin
        path_metric[q] <= next_metric[q];
        survivor[q] <= next_survivor[q];
      end
    end
  end

  // FILL COUNT
  // The first 15 pairs after a reset decide no pair of their own.
  logic [3:0] fill_count;
  logic       search_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= '0;
      search_valid <= 1'b0;
    end else begin
      search_valid <= metric_valid & (fill_count == 4'd15);
      if (metric_valid && fill_count != 4'd15) begin
        fill_count <= fill_count + 4'd1;
      end
    end
  end

  // BEST STATE COMPARE
  // beats[index] is set when the higher state of the pair is strictly better than the lower one. The
  // modulo order is consistent across all eight states because their spread stays within 3 x 1023.
  logic [PAIRS-1:0]  beats;
  logic [PAIRS-1:0]  beats_r;
  logic [STATES-1:0] oldest_r;
  logic              select_valid;

  for (genvar high = 1; high < STATES; high++) begin : gen_high
    for (genvar low = 0; low < high; low++) begin : gen_low
      logic signed [12:0] compare;

      assign compare = path_metric[high] - path_metric[low];
      assign beats[high*(high-1)/2+low] = compare < 0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_r <= '0;
      oldest_r <= '0;
      select_valid <= 1'b0;
    end else begin
      beats_r <= beats;
      for (int q = 0; q < STATES; q++) begin
        oldest_r[q] <= survivor[q][DEPTH-1];
      end
      select_valid <= search_valid;
    end
  end

  // BEST STATE SELECT
  // A tie leaves the lower state best.
  logic [STATES-1:0] best;

  always_comb begin
    for (int q = 0; q < STATES; q++) begin
      best[q] = 1'b1;
      for (int p = 0; p < q; p++) begin
        best[q] = best[q] & beats_r[q*(q-1)/2+p];
      end
      for (int p = q + 1; p < STATES; p++) begin
        best[q] = best[q] & ~beats_r[p*(p-1)/2+q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision <= 1'b0;
    end else begin
      decision_valid <= select_valid;
      if (select_valid) begin
        decision <= |(best & oldest_r);
      end
    end
  end

endmodule
