// Noise-predictive metric of one trellis branch, stages M2 to M8 of the metric array.
module npml_branch_unit (
  input  logic       clk,
  input  logic [9:0] residual,
  input  logic [8:0] lagged_a,
  input  logic [8:0] lagged_b,
  input  logic [7:0] pred_a,
  input  logic [7:0] pred_b,
  input  logic [7:0] mean,
  input  logic [7:0] scale,
  input  logic [9:0] offset,
  input  logic [3:0] metric_shift,
  input  logic [3:0] metric_shift_m8,
  output logic [9:0] metric
);

  // ARITHMETIC HELPERS
  function automatic logic [35:0] compress_18(input logic [17:0] x, input logic [17:0] y, input logic [17:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  function automatic logic [53:0] compress_27(input logic [26:0] x, input logic [26:0] y, input logic [26:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Booth digit {b2, b1, b0} of a predictor times minus the lagged residual, as {negate, row}.
  function automatic logic [10:0] booth_row(input logic [2:0] bits, input logic [8:0] lagged);
    logic       negate;
    logic [9:0] selected;
    negate = ~bits[2];
    if (bits[1] ^ bits[0]) begin
      selected = {lagged[8], lagged};
    end else if (bits == 3'b100 || bits == 3'b011) begin
      selected = {lagged, 1'b0};
    end else begin
      selected = 10'd0;
    end
    return {negate, selected ^ {10{negate}}};
  endfunction

  // M2 PREDICTION ROWS
  // The error 64 * (residual - mean) - pred_a * lagged_a - pred_b * lagged_b + 31 is summed
  // from eleven rows into carry-save form. Each row keeps its sign bit inverted and the
  // sign-extension constants are folded into one bias row. A negate bit of Booth row i rides
  // in the two free low bits of row i+1.
  localparam int ROW_SIGNS = 2 * (2**9 + 2**11 + 2**13 + 2**15) + 2**15 + 2**13;
  localparam logic [17:0] ROW_BIAS = 18'(-ROW_SIGNS);

  logic [3:0][10:0] booth_a;
  logic [3:0][10:0] booth_b;
  logic [3:0][17:0] rows_a;
  logic [3:0][17:0] rows_b;
  logic [17:0]      residual_row;
  logic [17:0]      mean_row;
  logic [17:0]      bias_row;

  for (genvar i = 0; i < 4; i++) begin : gen_booth
    if (i == 0) begin : gen_first
      assign booth_a[i] = booth_row({pred_a[1:0], 1'b0}, lagged_a);
      assign booth_b[i] = booth_row({pred_b[1:0], 1'b0}, lagged_b);
      assign rows_a[i] = 18'({~booth_a[i][9], booth_a[i][8:0]});
      assign rows_b[i] = 18'({~booth_b[i][9], booth_b[i][8:0]});
    end else begin : gen_next
      assign booth_a[i] = booth_row(pred_a[2*i+1:2*i-1], lagged_a);
      assign booth_b[i] = booth_row(pred_b[2*i+1:2*i-1], lagged_b);
      assign rows_a[i] = 18'({~booth_a[i][9], booth_a[i][8:0], 1'b0, booth_a[i-1][10]}) << (2 * i - 2);
      assign rows_b[i] = 18'({~booth_b[i][9], booth_b[i][8:0], 1'b0, booth_b[i-1][10]}) << (2 * i - 2);
    end
  end

  // The rounding 31 fills the low bits of the residual row. The last two negate bits and
  // the 64 of minus the mean share bits 7:6 of the bias row as 1 + negate_a + negate_b.
  assign residual_row = 18'({~residual[9], residual[8:0], 6'b011111});
  assign mean_row = 18'({mean[7], ~mean[6:0], 6'd0});
  assign bias_row = ROW_BIAS | 18'({booth_a[3][10] | booth_b[3][10], ~(booth_a[3][10] ^ booth_b[3][10]), 6'd0});

  // Carry-save tree
  logic [17:0] level1 [6];
  logic [17:0] level2 [4];
  logic [17:0] level3 [4];
  logic [17:0] level4 [2];
  logic [17:0] error_sum_q;
  logic [17:0] error_carry_q;

  assign {level1[0], level1[1]} = compress_18(rows_a[0], rows_a[1], rows_a[2]);
  assign {level1[2], level1[3]} = compress_18(rows_a[3], rows_b[0], rows_b[1]);
  assign {level1[4], level1[5]} = compress_18(rows_b[2], rows_b[3], residual_row);
  assign {level2[0], level2[1]} = compress_18(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress_18(level1[3], level1[4], level1[5]);
  assign {level3[0], level3[1]} = compress_18(level2[0], level2[1], level2[2]);
  assign {level3[2], level3[3]} = compress_18(level2[3], mean_row, bias_row);
  assign {level4[0], level4[1]} = compress_18(level3[0], level3[1], level3[2]);

  always_ff @(posedge clk) begin
    {error_sum_q, error_carry_q} <= compress_18(level4[0], level4[1], level3[3]);
  end

  // M3 PREDICTION ERROR
  logic [11:0] error_full_q;

  always_ff @(posedge clk) begin
    error_full_q <= 12'((error_sum_q + error_carry_q) >> 6);
  end

  // M4 SQUARE PARTS
  // With error = 32 * high + low, the square is 1024 * high^2 + 64 * high * low + low^2.
  // The error is saturated in M5 by replacing the square with that of the limit, so that
  // the range test runs beside the products instead of ahead of them.
  logic signed [4:0] error_high;
  logic [4:0]        error_low;
  logic [8:0]        high_square;
  logic [9:0]        low_square;
  logic signed [9:0] cross_term;
  logic [18:0]       square_parts_q;
  logic signed [9:0] cross_term_q;
  logic              above_range_q;
  logic              below_range_q;

  assign error_high = error_full_q[9:5];
  assign error_low = error_full_q[4:0];
  assign high_square = error_high * error_high;
  assign low_square = error_low * error_low;
  assign cross_term = error_high * $signed({1'b0, error_low});

  always_ff @(posedge clk) begin
    square_parts_q <= {high_square, low_square};
    cross_term_q <= cross_term;
    above_range_q <= ~error_full_q[11] & (error_full_q[10:9] != 2'b00);
    below_range_q <= error_full_q[11] & (error_full_q[10:9] != 2'b11);
  end

  // M5 SQUARE
  logic [18:0] square;
  logic [18:0] square_q;

  assign square = square_parts_q + 19'($signed({cross_term_q, 6'd0}));

  always_ff @(posedge clk) begin
    if (above_range_q) begin
      square_q <= 19'd261121;
    end else if (below_range_q) begin
      square_q <= 19'd262144;
    end else begin
      square_q <= square;
    end
  end

  // M6 SCALE ROWS
  // The offset enters shifted left by the metric shift, so the final shift leaves it added.
  logic [7:0][26:0] scale_rows;
  logic [26:0]      offset_row;
  logic [26:0]      scale_level1 [6];
  logic [26:0]      scale_level2 [4];
  logic [26:0]      scale_level3 [2];
  logic [26:0]      scale_sum_q;
  logic [26:0]      scale_carry_q;

  for (genvar i = 0; i < 8; i++) begin : gen_scale_row
    assign scale_rows[i] = scale[i] ? 27'(square_q) << i : 27'd0;
  end

  assign offset_row = 27'(offset) << metric_shift;

  assign {scale_level1[0], scale_level1[1]} = compress_27(scale_rows[0], scale_rows[1], scale_rows[2]);
  assign {scale_level1[2], scale_level1[3]} = compress_27(scale_rows[3], scale_rows[4], scale_rows[5]);
  assign {scale_level1[4], scale_level1[5]} = compress_27(scale_rows[6], scale_rows[7], offset_row);
  assign {scale_level2[0], scale_level2[1]} = compress_27(scale_level1[0], scale_level1[1], scale_level1[2]);
  assign {scale_level2[2], scale_level2[3]} = compress_27(scale_level1[3], scale_level1[4], scale_level1[5]);
  assign {scale_level3[0], scale_level3[1]} = compress_27(scale_level2[0], scale_level2[1], scale_level2[2]);

  always_ff @(posedge clk) begin
    {scale_sum_q, scale_carry_q} <= compress_27(scale_level3[0], scale_level3[1], scale_level2[3]);
  end

  // M7 SCALE SUM
  logic [26:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_q <= scale_sum_q + scale_carry_q;
  end

  // M8 SHIFT AND SATURATION
  logic [26:0] shifted;

  assign shifted = scaled_q >> metric_shift_m8;

  always_ff @(posedge clk) begin
    metric <= (shifted[26:10] != 17'd0) ? 10'h3ff : shifted[9:0];
  end

endmodule
