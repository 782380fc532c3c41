// Zone load sequencer and firmware port for the four zone coefficient SRAMs.
module npml_zone_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         load_request,
  input  logic [4:0]   load_zone,
  output logic         load_busy,
  output logic         load_start,
  input  logic         sram_request,
  input  logic         sram_write,
  input  logic [1:0]   sram_select,
  input  logic [7:0]   sram_address,
  input  logic [63:0]  sram_write_data,
  output logic         sram_done,
  output logic [63:0]  sram_read_data,
  output logic [3:0]   zone_enable,
  output logic [3:0]   zone_write_enable,
  output logic [31:0]  zone_address,        // SRAM i at [8i+7:8i]
  output logic [63:0]  zone_write_data,
  input  logic [255:0] zone_read_data,      // SRAM i at [64i+63:64i]
  output logic         branch_write,
  output logic [2:0]   branch_word,
  output logic [41:0]  branch_low_data,     // branch word, from SRAM 0
  output logic [41:0]  branch_high_data,    // branch 8+word, from SRAM 1
  output logic         global_write,
  output logic [8:0]   global_gain_a,
  output logic [8:0]   global_gain_b,
  output logic [23:0]  global_targets,
  output logic [3:0]   global_shift,
  output logic         load_tap_valid,
  output logic [3:0]   load_tap_index,
  output logic [9:0]   load_tap_value,
  output logic         stale_bank_valid,
  output logic [1:0]   stale_bank,
  output logic [1:0]   bank,
  output logic         active
);

  // Steps count from the cycle after the request. The tap SRAM is read every other step from word 7
  // down, so each word feeds reader a then reader b, and the taps at or above FIR_TAPS go first. The
  // other SRAMs are read late so the working registers change only from L+7 to L+14.
  localparam logic [4:0] STEP_START = 5'd3;
  localparam logic [4:0] STEP_TAP_READ_LAST = 5'd14;
  localparam logic [4:0] STEP_TAP_FIRST = 5'd2;
  localparam logic [4:0] STEP_TAP_LAST = 5'd17;
  localparam logic [4:0] STEP_WORD_READ_FIRST = 5'd7;
  localparam logic [4:0] STEP_WORD_READ_LAST = 5'd14;
  localparam logic [4:0] STEP_WORD_FIRST = 5'd9;
  localparam logic [4:0] STEP_WORD_LAST = 5'd16;
  localparam logic [4:0] STEP_DONE = 5'd18;

  logic        busy;
  logic [4:0]  step;
  logic [4:0]  zone;
  logic        firmware_pending;
  logic        firmware_issue;
  logic        firmware_issued;
  logic        firmware_write;
  logic [1:0]  firmware_select;
  logic [7:0]  firmware_address;
  logic [63:0] firmware_write_data;

  // LOAD SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
      zone <= '0;
      bank <= '0;
    end else begin
      if (load_request && !busy) begin
        busy <= 1'b1;
        step <= '0;
        zone <= load_zone;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == STEP_TAP_LAST) begin
          bank <= zone[1:0];
        end
        if (step == STEP_DONE) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign load_busy = busy;
  assign load_start = busy & (step == STEP_START);
  assign stale_bank_valid = busy & (step == STEP_DONE);
  assign stale_bank = zone[1:0];

  // FIRMWARE ACCESS
  // A request that meets a load waits until the load is over.
  assign firmware_issue = firmware_pending & ~busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      firmware_pending <= 1'b0;
      firmware_issued <= 1'b0;
      sram_done <= 1'b0;
      firmware_write <= 1'b0;
      firmware_select <= '0;
      firmware_address <= '0;
    end else begin
      if (sram_request) begin
        firmware_pending <= 1'b1;
        firmware_write <= sram_write;
        firmware_select <= sram_select;
        firmware_address <= sram_address;
      end else if (firmware_issue) begin
        firmware_pending <= 1'b0;
      end
      firmware_issued <= firmware_issue;
      sram_done <= firmware_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_request) begin
      firmware_write_data <= sram_write_data;
    end
  end

  // SRAM PORTS
  logic       tap_read;
  logic       word_read;
  logic [2:0] word_read_step;
  logic [7:0] tap_address;
  logic [7:0] word_address;

  assign tap_read = busy & ~step[0] & (step <= STEP_TAP_READ_LAST);
  assign word_read = busy & (step >= STEP_WORD_READ_FIRST) & (step <= STEP_WORD_READ_LAST);
  assign word_read_step = step[2:0] - STEP_WORD_READ_FIRST[2:0];
  assign tap_address = {zone, ~step[3:1]};
  assign word_address = {zone, word_read_step};

  // The enables take no reset term. rst_n asserts the reset asynchronously, and an enable that falls at the SRAM's
  // clock edge could leave the addressed word corrupt. The reset clears busy and the pending access at its first edge.
  always_comb begin
    zone_enable = '0;
    zone_write_enable = '0;
    zone_address = {word_address, tap_address, word_address, word_address};
    if (busy) begin
      zone_enable = {word_read, tap_read, word_read, word_read};
    end else if (firmware_issue) begin
      zone_enable[firmware_select] = 1'b1;
      zone_write_enable[firmware_select] = firmware_write;
      zone_address = {4{firmware_address}};
    end
  end

  assign zone_write_data = firmware_write_data;

  // READ CAPTURE
  logic [63:0] captured [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      captured[i] <= zone_read_data[64*i +: 64];
    end
  end

  assign sram_read_data = captured[firmware_select];

  // WORKING REGISTER WRITES
  assign branch_write = busy & (step >= STEP_WORD_FIRST) & (step <= STEP_WORD_LAST);
  assign branch_word = step[2:0] - STEP_WORD_FIRST[2:0];
  assign branch_low_data = captured[0][41:0];
  assign branch_high_data = captured[1][41:0];
  assign global_write = busy & (step == STEP_WORD_FIRST);
  assign global_gain_a = captured[3][8:0];
  assign global_gain_b = captured[3][24:16];
  assign global_targets = captured[3][55:32];
  assign global_shift = captured[3][59:56];

  // TAP TRANSFER
  logic [3:0] tap_step;

  assign tap_step = step[3:0] - STEP_TAP_FIRST[3:0];
  assign load_tap_valid = busy & (step >= STEP_TAP_FIRST) & (step <= STEP_TAP_LAST);
  assign load_tap_index = {tap_step[0], ~tap_step[3:1]};
  assign load_tap_value = tap_step[0] ? captured[2][25:16] : captured[2][9:0];

  // CLOCK ENABLE
  assign active = busy | firmware_pending | firmware_issued | sram_done;

endmodule
