// Sign-sign LMS accumulators of the FIR taps of both readers.
module npml_fir_lms #(
  parameter int FIR_TAPS = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   capture,
  input  logic [1:0]             error_sign_a,
  input  logic [1:0]             error_sign_b,
  input  logic [2*FIR_TAPS-1:0]  sample_signs_a,
  input  logic [2*FIR_TAPS-1:0]  sample_signs_b,
  input  logic                   update,
  input  logic [2:0]             step_f,
  input  logic                   load_tap_valid,
  input  logic [3:0]             load_tap_index,
  input  logic [9:0]             load_tap_value,
  input  logic                   coef_write_valid,
  input  logic [5:0]             coef_write_item,
  input  logic [9:0]             coef_write_value,
  output logic [10*FIR_TAPS-1:0] fir_taps_a,
  output logic [10*FIR_TAPS-1:0] fir_taps_b
);

  // CLOCK GATE
  logic tap_write;
  logic gate_enable;
  logic gated_clk;

  assign tap_write = coef_write_valid & (coef_write_item[5:4] == 2'b01);
  assign gate_enable = reset | capture | update | load_tap_valid | tap_write;

  npml_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TAP DIRECTIONS
  // The product of the two signs is formed before the register, so the update cycle starts at the adder.
  logic [FIR_TAPS-1:0] moving [2];
  logic [FIR_TAPS-1:0] falling [2];

  always_ff @(posedge gated_clk) begin
    for (int tap = 0; tap < FIR_TAPS; tap++) begin
      moving[0][tap] <= error_sign_a[0] & sample_signs_a[2*tap];
      falling[0][tap] <= error_sign_a[1] ^ sample_signs_a[2*tap+1];
      moving[1][tap] <= error_sign_b[0] & sample_signs_b[2*tap];
      falling[1][tap] <= error_sign_b[1] ^ sample_signs_b[2*tap+1];
    end
  end

  // ACCUMULATORS
  logic [16:0] step_up;
  logic [16:0] step_down;

  assign step_up = 17'd1 << step_f;
  assign step_down = -step_up;

  for (genvar reader = 0; reader < 2; reader++) begin : gen_reader
    for (genvar tap = 0; tap < FIR_TAPS; tap++) begin : gen_tap
      logic        coef_hit;
      logic        load_hit;
      logic        moves;
      logic        down;
      logic [16:0] sum;
      logic [15:0] stepped;
      logic [15:0] accumulator;

      assign coef_hit = coef_write_valid & (coef_write_item == 6'(16 + 8 * reader + tap));
      assign load_hit = load_tap_valid & (load_tap_index == 4'(8 * reader + tap));
      assign moves = update & moving[reader][tap];
      assign down = falling[reader][tap];

      // Saturating step
      always_comb begin
        sum = {accumulator[15], accumulator} + (down ? step_down : step_up);
        if (sum[16] == sum[15]) begin
          stepped = sum[15:0];
        end else if (down) begin
          stepped = 16'h8000;
        end else begin
          stepped = 16'h7fff;
        end
      end

      // A tap write wins over an update in the same cycle
      always_ff @(posedge gated_clk) begin
        if (reset) begin
          accumulator <= '0;
        end else if (coef_hit) begin
          accumulator <= {coef_write_value, 6'b0};
        end else if (load_hit) begin
          accumulator <= {load_tap_value, 6'b0};
        end else if (moves) begin
          accumulator <= stepped;
        end
      end

      if (reader == 0) begin : gen_a
        assign fir_taps_a[10*tap +: 10] = accumulator[15:6];
      end else begin : gen_b
        assign fir_taps_b[10*tap +: 10] = accumulator[15:6];
      end
    end
  end

endmodule
