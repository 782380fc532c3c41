// Weighted sum of the two equalized reader streams.
module npml_combiner (
  input  logic       clk,
  input  logic       reset,
  input  logic       in_valid,
  input  logic [7:0] y_a,
  input  logic [7:0] y_b,
  input  logic [8:0] gain_a,
  input  logic [8:0] gain_b,
  output logic       out_valid,
  output logic [8:0] combined,
  output logic [7:0] out_y_a,
  output logic [7:0] out_y_b,
  output logic [7:0] y_a_prev,
  output logic [7:0] y_b_prev
);

  function automatic logic [35:0] compress(input logic [17:0] x, input logic [17:0] y, input logic [17:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Booth digit {b2, b1, b0} of a sample times a gain, as {negate, row}.
  function automatic logic [10:0] booth_row(input logic [2:0] bits, input logic [8:0] gain);
    logic       negate;
    logic [9:0] selected;
    negate = bits[2];
    if (bits[1] ^ bits[0]) begin
      selected = {gain[8], gain};
    end else if (bits == 3'b100 || bits == 3'b011) begin
      selected = {gain, 1'b0};
    end else begin
      selected = 10'd0;
    end
    return {negate, selected ^ {10{negate}}};
  endfunction

  // STAGE 1 PRODUCT ROWS
  // gain_a * y_a + gain_b * y_b + 64 is summed from nine rows into carry-save form. Each row
  // keeps its sign bit inverted with the sign-extension constants folded into the bias row,
  // and the negate bit of Booth row i rides in the free low bits of row i+1.
  localparam int ROW_SIGNS = 2 * (2**9 + 2**11 + 2**13 + 2**15);
  localparam logic [17:0] ROW_BIAS = 18'(-ROW_SIGNS);

  logic [3:0][10:0] booth_a;
  logic [3:0][10:0] booth_b;
  logic [3:0][17:0] rows_a;
  logic [3:0][17:0] rows_b;
  logic [17:0]      bias_row;

  for (genvar i = 0; i < 4; i++) begin : gen_booth
    if (i == 0) begin : gen_first
      assign booth_a[i] = booth_row({y_a[1:0], 1'b0}, gain_a);
      assign booth_b[i] = booth_row({y_b[1:0], 1'b0}, gain_b);
      assign rows_a[i] = 18'({~booth_a[i][9], booth_a[i][8:0]});
      assign rows_b[i] = 18'({~booth_b[i][9], booth_b[i][8:0]});
    end else begin : gen_next
      assign booth_a[i] = booth_row(y_a[2*i+1:2*i-1], gain_a);
      assign booth_b[i] = booth_row(y_b[2*i+1:2*i-1], gain_b);
      assign rows_a[i] = 18'({~booth_a[i][9], booth_a[i][8:0], 1'b0, booth_a[i-1][10]}) << (2 * i - 2);
      assign rows_b[i] = 18'({~booth_b[i][9], booth_b[i][8:0], 1'b0, booth_b[i-1][10]}) << (2 * i - 2);
    end
  end

  // The last two negate bits and the rounding 64 share bits 7:6 as 1 + negate_a + negate_b.
  assign bias_row = ROW_BIAS | 18'({booth_a[3][10] | booth_b[3][10], ~(booth_a[3][10] ^ booth_b[3][10]), 6'd0});

  // Carry-save tree
  logic [17:0] level1 [6];
  logic [17:0] level2 [4];
  logic [17:0] level3 [2];
  logic [17:0] sum_q;
  logic [17:0] carry_q;
  logic [7:0]  y_a_q;
  logic [7:0]  y_b_q;
  logic        valid_q;

  assign {level1[0], level1[1]} = compress(rows_a[0], rows_a[1], rows_a[2]);
  assign {level1[2], level1[3]} = compress(rows_a[3], rows_b[0], rows_b[1]);
  assign {level1[4], level1[5]} = compress(rows_b[2], rows_b[3], bias_row);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    {sum_q, carry_q} <= compress(level3[0], level3[1], level2[3]);
    y_a_q <= y_a;
    y_b_q <= y_b;
  end

  // STAGE 2 SUM AND SATURATION
  logic [10:0] scaled;
  logic [8:0]  saturated;

  assign scaled = 11'((sum_q + carry_q) >> 7);
  assign saturated = (scaled[10:8] == 3'b000 || scaled[10:8] == 3'b111) ? scaled[8:0] : {scaled[10], {8{~scaled[10]}}};

  // OUTPUTS
  // out_y holds the last valid pair, which becomes the previous pair on the next valid one.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    combined <= saturated;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_y_a <= '0;
      out_y_b <= '0;
      y_a_prev <= '0;
      y_b_prev <= '0;
    end else if (valid_q) begin
      out_y_a <= y_a_q;
      out_y_b <= y_b_q;
      y_a_prev <= out_y_a;
      y_b_prev <= out_y_b;
    end
  end

endmodule
