// Adaptive FIR equalizer of one reader, two pipeline stages.
module npml_fir #(
  parameter int FIR_TAPS = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   sample_valid,
  input  logic [5:0]             sample,
  input  logic [10*FIR_TAPS-1:0] taps,
  output logic [7:0]             result,
  output logic [2*FIR_TAPS-1:0]  window_signs
);

  // HISTORY
  // history[k] is x[n-1-k] while sample x[n] is at the input.
  logic [FIR_TAPS-2:0][5:0] history;
  logic [FIR_TAPS-2:0][1:0] history_signs;
  logic [1:0]               oldest_sign;  // sign code of x[n-FIR_TAPS]

  for (genvar k = 0; k < FIR_TAPS - 1; k++) begin : gen_sign
    assign history_signs[k] = (history[k] == 6'd0) ? 2'b00 : {history[k][5], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= '0;
      oldest_sign <= 2'b00;
    end else if (sample_valid) begin
      history <= {history[FIR_TAPS-3:0], sample};
      oldest_sign <= history_signs[FIR_TAPS-2];
    end
  end

  // STAGE 1 PRODUCT ROWS
  // The sum of tap times sample plus the rounding 64 is formed from three radix-4 Booth rows
  // a tap and reduced to three rows in carry-save form. Each row keeps its sign bit inverted
  // with the sign-extension constants folded into the bias row. The negate bits of digits 0
  // and 1 ride in the free low bits of the next row. Those of digit 2 all weigh 16, so their
  // count goes into the bias row, which joins the tree after two levels.
  localparam int BOOTH_ROWS = 3 * FIR_TAPS;
  localparam int BIAS_LEVEL = 2;
  localparam int ROW_SIGNS = FIR_TAPS * (2**10 + 2**12 + 2**14);
  localparam logic [18:0] ROW_BIAS = 19'(64 - ROW_SIGNS);

  function automatic logic [37:0] compress(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Booth digit {b2, b1, b0} of a sample times a tap, as {negate, row}.
  function automatic logic [11:0] booth_row(input logic [2:0] bits, input logic [9:0] tap);
    logic        negate;
    logic [10:0] selected;
    negate = bits[2];
    if (bits[1] ^ bits[0]) begin
      selected = {tap[9], tap};
    end else if (bits == 3'b100 || bits == 3'b011) begin
      selected = {tap, 1'b0};
    end else begin
      selected = 11'd0;
    end
    return {negate, selected ^ {11{negate}}};
  endfunction

  // Rows entering each level of the tree
  function automatic int tree_rows(input int level);
    int rows;
    rows = BOOTH_ROWS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
      if (l + 1 == BIAS_LEVEL) begin
        rows = rows + 1;
      end
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    for (int level = BIAS_LEVEL; level < 16; level++) begin
      if (tree_rows(level) <= 3) begin
        return level;
      end
    end
    return 16;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [5:0]          window [FIR_TAPS];
  logic [FIR_TAPS-1:0] top_negate;
  logic [3:0]          negate_count;
  logic [18:0]         bias_row;
  logic [18:0]         booth_rows [BOOTH_ROWS];
  logic [18:0]         rows_q [3];
  logic                valid_q;

  assign window[0] = sample;

  for (genvar k = 0; k < FIR_TAPS; k++) begin : gen_tap
    logic [2:0][11:0] booth;

    if (k > 0) begin : gen_history
      assign window[k] = history[k-1];
    end

    assign booth[0] = booth_row({window[k][1:0], 1'b0}, taps[10*k +: 10]);
    assign booth[1] = booth_row(window[k][3:1], taps[10*k +: 10]);
    assign booth[2] = booth_row(window[k][5:3], taps[10*k +: 10]);
    assign booth_rows[3*k] = 19'({~booth[0][10], booth[0][9:0]});
    assign booth_rows[3*k+1] = 19'({~booth[1][10], booth[1][9:0], 1'b0, booth[0][11]});
    assign booth_rows[3*k+2] = 19'({~booth[2][10], booth[2][9:0], 1'b0, booth[1][11]}) << 2;
    assign top_negate[k] = booth[2][11];
  end

  always_comb begin
    negate_count = 4'd0;
    for (int k = 0; k < FIR_TAPS; k++) begin
      negate_count = negate_count + 4'(top_negate[k]);
    end
  end

  assign bias_row = ROW_BIAS + 19'({negate_count, 4'd0});

  // Carry-save tree
  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int ROWS = tree_rows(l);
    localparam int GROUPS = ROWS / 3;

    logic [18:0] rows_in [ROWS];
    logic [18:0] rows_out [tree_rows(l+1)];

    for (genvar r = 0; r < ROWS; r++) begin : gen_input
      if (l == 0) begin : gen_booth
        assign rows_in[r] = booth_rows[r];
      end else begin : gen_link
        assign rows_in[r] = gen_level[l-1].rows_out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_compress
      assign {rows_out[2*g], rows_out[2*g+1]} = compress(rows_in[3*g], rows_in[3*g+1], rows_in[3*g+2]);
    end

    for (genvar r = 0; r < ROWS % 3; r++) begin : gen_pass
      assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
    end

    if (l + 1 == BIAS_LEVEL) begin : gen_bias
      assign rows_out[2*GROUPS+ROWS%3] = bias_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      rows_q[r] <= gen_level[LEVELS-1].rows_out[r];
    end
  end

  // STAGE 2 SUM, ROUND AND SATURATE
  // The upper twelve bits are summed and saturated for both values of the carry out of the
  // lower seven bits, which then picks one, so the saturation test runs beside that carry.
  function automatic logic [7:0] saturate(input logic [11:0] value);
    if (value[11:7] == 5'b00000 || value[11:7] == 5'b11111) begin
      return value[7:0];
    end
    return {value[11], {7{~value[11]}}};
  endfunction

  logic [37:0] final_rows;
  logic [18:0] sum_row;
  logic [18:0] carry_row;
  logic        low_carry;
  logic [11:0] upper_sum;
  logic [7:0]  saturated_plain;
  logic [7:0]  saturated_carry;
  logic [7:0]  saturated;

  assign final_rows = compress(rows_q[0], rows_q[1], rows_q[2]);
  assign sum_row = final_rows[37:19];
  assign carry_row = final_rows[18:0];
  assign low_carry = 1'(({1'b0, sum_row[6:0]} + {1'b0, carry_row[6:0]}) >> 7);
  assign upper_sum = sum_row[18:7] + carry_row[18:7];
  assign saturated_plain = saturate(upper_sum);
  assign saturated_carry = saturate(upper_sum + 12'd1);
  assign saturated = low_carry ? saturated_carry : saturated_plain;

  // OUTPUTS
  // The history has taken x[n] by stage 2, so it holds the whole window of this result.
  always_ff @(posedge clk) begin
    if (reset) begin
      result <= '0;
      window_signs <= '0;
    end else if (valid_q) begin
      result <= saturated;
      window_signs <= {oldest_sign, history_signs};
    end
  end

endmodule
