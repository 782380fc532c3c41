// Sixteen noise-predictive branch metrics per sample pair, eight pipeline stages.
module npml_metric_array (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [8:0]   combined,
  input  logic [7:0]   y_a_prev,
  input  logic [7:0]   y_b_prev,
  input  logic [63:0]  ideal_table,
  input  logic [71:0]  combined_ideal_table,
  input  logic [127:0] pred_a,
  input  logic [127:0] pred_b,
  input  logic [127:0] mean,
  input  logic [127:0] scale,
  input  logic [159:0] offset,
  input  logic [3:0]   metric_shift,
  output logic         out_valid,
  output logic [159:0] metrics
);

  localparam int STAGES = 8;
  localparam int PATTERNS = 8;
  localparam int BRANCHES = 16;

  // M1 RESIDUALS PER PATTERN
  // Each branch picks its residuals by its own pattern, so only eight of each are formed.
  logic [PATTERNS-1:0][9:0] residual;
  logic [PATTERNS-1:0][8:0] lagged_a;
  logic [PATTERNS-1:0][8:0] lagged_b;
  logic [PATTERNS-1:0][9:0] residual_q;
  logic [PATTERNS-1:0][8:0] lagged_a_q;
  logic [PATTERNS-1:0][8:0] lagged_b_q;

  always_comb begin
    for (int v = 0; v < PATTERNS; v++) begin
      residual[v] = 10'($signed(combined)) - 10'($signed(combined_ideal_table[9*v +: 9]));
      lagged_a[v] = 9'($signed(y_a_prev)) - 9'($signed(ideal_table[8*v +: 8]));
      lagged_b[v] = 9'($signed(y_b_prev)) - 9'($signed(ideal_table[8*v +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    residual_q <= residual;
    lagged_a_q <= lagged_a;
    lagged_b_q <= lagged_b;
  end

  // VALID AND SHIFT
  // The shift is read in M6 for the offset row and again in M8 for the final shift. Each bit
  // of the M8 copy drives about 400 shifter inputs, which the layout has to buffer.
  logic [STAGES-1:0] valid_pipe;
  logic [3:0]        metric_shift_m7;
  logic [3:0]        metric_shift_m8;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    metric_shift_m7 <= metric_shift;
    metric_shift_m8 <= metric_shift_m7;
  end

  assign out_valid = valid_pipe[STAGES-1];

  // BRANCHES
  // Branch j continues pattern j[2:0] now and pattern j[3:1] one pair back.
  for (genvar j = 0; j < BRANCHES; j++) begin : gen_branch
    npml_branch_unit u_branch (
      .clk             (clk),
      .residual        (residual_q[j % PATTERNS]),
      .lagged_a        (lagged_a_q[j / 2]),
      .lagged_b        (lagged_b_q[j / 2]),
      .pred_a          (pred_a[8*j +: 8]),
      .pred_b          (pred_b[8*j +: 8]),
      .mean            (mean[8*j +: 8]),
      .scale           (scale[8*j +: 8]),
      .offset          (offset[10*j +: 10]),
      .metric_shift    (metric_shift),
      .metric_shift_m8 (metric_shift_m8),
      .metric          (metrics[10*j +: 10])
    );
  end

endmodule
