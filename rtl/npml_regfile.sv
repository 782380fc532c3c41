// Register file behind the ring, with the COMMAND strobe sequencer.
module npml_regfile #(
  parameter int FIR_TAPS = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [7:0]             access_address,
  input  logic [7:0]             access_data,
  output logic                   access_done,
  output logic [7:0]             access_read_data,
  output logic                   pred_enable,
  output logic                   fir_enable,
  output logic                   stats_enable,
  output logic [3:0]             step_p,
  output logic [3:0]             step_mu,
  output logic [2:0]             step_f,
  output logic [10:0]            skew_a,
  output logic [10:0]            skew_b,
  output logic                   load_request,
  output logic [4:0]             load_zone,
  input  logic                   load_busy,
  output logic                   sram_request,
  output logic                   sram_write,
  output logic [1:0]             sram_select,
  output logic [7:0]             sram_address,
  output logic [63:0]            sram_write_data,
  input  logic                   sram_done,
  input  logic [63:0]            sram_read_data,
  output logic                   coef_write_valid,
  output logic [5:0]             coef_write_item,
  output logic [47:0]            coef_write_data,
  output logic                   window_swap,
  input  logic                   active_window,
  input  logic [15:0]            overflow_flags,
  output logic                   stats_read_request,
  output logic [6:0]             stats_read_address,
  output logic                   lms_read_request,
  output logic [5:0]             lms_read_address,
  input  logic                   stats_read_done,
  input  logic                   lms_read_done,
  input  logic [63:0]            adapt_read_data,
  input  logic [15:0]            skip_load,
  input  logic [15:0]            skip_read,
  input  logic [7:0]             skip_fw,
  input  logic [127:0]           pred_a,
  input  logic [127:0]           pred_b,
  input  logic [127:0]           mean,
  input  logic [127:0]           scale,
  input  logic [159:0]           offset,
  input  logic [3:0]             metric_shift,
  input  logic [8:0]             gain_a,
  input  logic [8:0]             gain_b,
  input  logic [23:0]            targets,
  input  logic [10*FIR_TAPS-1:0] fir_taps_a,
  input  logic [10*FIR_TAPS-1:0] fir_taps_b
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STEP_PRED = 8'h02;
  localparam logic [7:0] ADDRESS_STEP_FIR = 8'h03;
  localparam logic [7:0] ADDRESS_SKEW_A_LO = 8'h04;
  localparam logic [7:0] ADDRESS_SKEW_A_HI = 8'h05;
  localparam logic [7:0] ADDRESS_SKEW_B_LO = 8'h06;
  localparam logic [7:0] ADDRESS_SKEW_B_HI = 8'h07;
  localparam logic [7:0] ADDRESS_ZONE = 8'h08;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h09;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0A;
  localparam logic [7:0] ADDRESS_SKIP_LOAD_LO = 8'h0B;
  localparam logic [7:0] ADDRESS_SKIP_LOAD_HI = 8'h0C;
  localparam logic [7:0] ADDRESS_SKIP_READ_LO = 8'h0D;
  localparam logic [7:0] ADDRESS_SKIP_READ_HI = 8'h0E;
  localparam logic [7:0] ADDRESS_SKIP_FW = 8'h0F;
  localparam logic [7:0] ADDRESS_COEF_SELECT = 8'h10;
  localparam logic [7:0] ADDRESS_ZONE_SRAM = 8'h11;
  localparam logic [7:0] ADDRESS_ZONE_ADDRESS = 8'h12;
  localparam logic [7:0] ADDRESS_STATS_ADDRESS = 8'h13;
  localparam logic [7:0] ADDRESS_LMS_ADDRESS = 8'h14;
  localparam logic [7:0] ADDRESS_OVERFLOW_LO = 8'h15;
  localparam logic [7:0] ADDRESS_OVERFLOW_HI = 8'h16;
  localparam logic [4:0] ADDRESS_WRITE_DATA = 5'b00011;   // 0x18 to 0x1F
  localparam logic [4:0] ADDRESS_READ_DATA = 5'b00100;    // 0x20 to 0x27

  localparam logic [7:0] ID_VALUE = 8'hA7;

  localparam int LOAD_ZONE = 0;
  localparam int SWAP_WINDOW = 1;
  localparam int READ_COEF = 2;
  localparam int WRITE_COEF = 3;
  localparam int WRITE_ZONE_SRAM = 4;
  localparam int READ_ZONE_SRAM = 5;
  localparam int READ_STATS = 6;
  localparam int READ_LMS = 7;

  localparam logic [1:0] SOURCE_ZONE_WRITE = 2'd0;
  localparam logic [1:0] SOURCE_ZONE_READ = 2'd1;
  localparam logic [1:0] SOURCE_STATS = 2'd2;
  localparam logic [1:0] SOURCE_LMS = 2'd3;

  // Reads of the frozen window are final 8 cycles after a swap.
  localparam logic [3:0] SWAP_SETTLE = 4'd8;

  // REGISTERS
  logic [2:0]  control;
  logic [7:0]  step_pred;
  logic [2:0]  step_fir;
  logic [7:0]  skew_a_low;
  logic [2:0]  skew_a_high;
  logic [7:0]  skew_b_low;
  logic [2:0]  skew_b_high;
  logic [4:0]  zone;
  logic [7:0]  coef_select;
  logic [1:0]  zone_sram;
  logic [7:0]  zone_address;
  logic [6:0]  stats_address;
  logic [5:0]  lms_address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic        register_write;

  assign register_write = access_valid & access_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= '0;
      step_pred <= '0;
      step_fir <= '0;
      skew_a_low <= '0;
      skew_a_high <= '0;
      skew_b_low <= '0;
      skew_b_high <= '0;
      skew_a <= '0;
      skew_b <= '0;
      zone <= '0;
      coef_select <= '0;
      zone_sram <= '0;
      zone_address <= '0;
      stats_address <= '0;
      lms_address <= '0;
      write_data <= '0;
    end else if (register_write) begin
      case (access_address)
        ADDRESS_CONTROL: control <= access_data[2:0];
        ADDRESS_STEP_PRED: step_pred <= access_data;
        ADDRESS_STEP_FIR: step_fir <= access_data[2:0];
        ADDRESS_SKEW_A_LO: skew_a_low <= access_data;
        ADDRESS_SKEW_A_HI: begin
          skew_a_high <= access_data[2:0];
          skew_a <= {access_data[2:0], skew_a_low};
        end
        ADDRESS_SKEW_B_LO: skew_b_low <= access_data;
        ADDRESS_SKEW_B_HI: begin
          skew_b_high <= access_data[2:0];
          skew_b <= {access_data[2:0], skew_b_low};
        end
        ADDRESS_ZONE: zone <= access_data[4:0];
        ADDRESS_COEF_SELECT: coef_select <= access_data;
        ADDRESS_ZONE_SRAM: zone_sram <= access_data[1:0];
        ADDRESS_ZONE_ADDRESS: zone_address <= access_data;
        ADDRESS_STATS_ADDRESS: stats_address <= access_data[6:0];
        ADDRESS_LMS_ADDRESS: lms_address <= access_data[5:0];
        default: begin
          // Byte lanes are written by a constant-index loop, since a part-select with a variable base is
          // simulated wrongly once Yosys has written it back as Verilog.
          for (int lane = 0; lane < 8; lane++) begin
            if (access_address[7:3] == ADDRESS_WRITE_DATA && access_address[2:0] == 3'(lane)) begin
              write_data[8*lane +: 8] <= access_data;
            end
          end
        end
      endcase
    end
  end

  assign pred_enable = control[0];
  assign fir_enable = control[1];
  assign stats_enable = control[2];
  assign step_p = step_pred[3:0];
  assign step_mu = step_pred[7:4];
  assign step_f = step_fir;
  assign load_zone = zone;
  assign sram_select = zone_sram;
  assign sram_address = zone_address;
  assign sram_write_data = write_data;
  assign stats_read_address = stats_address;
  assign lms_read_address = lms_address;
  assign coef_write_item = coef_select[5:0];
  assign coef_write_data = write_data[47:0];

  // COEFFICIENT ITEMS
  logic [79:0] taps_a_wide;
  logic [79:0] taps_b_wide;
  logic [3:0]  branch;
  logic [2:0]  tap;
  logic [47:0] coefficient_item;
  logic        coefficient_writable;

  // Taps at or above FIR_TAPS fall in the zero extension.
  assign taps_a_wide = 80'(fir_taps_a);
  assign taps_b_wide = 80'(fir_taps_b);
  assign branch = coef_select[3:0];
  assign tap = coef_select[2:0];

  always_comb begin
    coefficient_item = '0;
    if (coef_select[7:4] == 4'd0) begin
      coefficient_item[7:0] = pred_a[8*branch +: 8];
      coefficient_item[15:8] = pred_b[8*branch +: 8];
      coefficient_item[23:16] = mean[8*branch +: 8];
      coefficient_item[31:24] = scale[8*branch +: 8];
      coefficient_item[41:32] = offset[10*branch +: 10];
    end else if (coef_select[7:3] == 5'd2) begin
      coefficient_item[9:0] = taps_a_wide[10*tap +: 10];
    end else if (coef_select[7:3] == 5'd3) begin
      coefficient_item[9:0] = taps_b_wide[10*tap +: 10];
    end else if (coef_select == 8'd32) begin
      coefficient_item[8:0] = gain_a;
      coefficient_item[24:16] = gain_b;
    end else if (coef_select == 8'd33) begin
      coefficient_item[23:0] = targets;
      coefficient_item[27:24] = metric_shift;
    end
  end

  assign coefficient_writable = coef_select[7:5] == 3'd0 && (!coef_select[4] || 32'(tap) < FIR_TAPS);

  // COMMAND SEQUENCER
  // Strobes are taken one at a time from bit 0 up, each once its resources
  // are free, and the access completes when the last one has been issued.
  logic [7:0] strobe_pending;
  logic       command_active;
  logic [7:0] strobe_first;
  logic [7:0] strobe_free;
  logic [7:0] strobe_issue;
  logic       load_wait;          // load requested, busy not yet seen
  logic       coefficients_free;
  logic       firmware_busy;      // SRAM access waiting for its done pulse
  logic [1:0] firmware_source;
  logic       firmware_done;
  logic [3:0] swap_settle;

  assign strobe_first = strobe_pending & (~strobe_pending + 8'd1);
  assign coefficients_free = ~load_busy & ~load_wait;

  assign strobe_free[LOAD_ZONE] = coefficients_free & ~firmware_busy;
  assign strobe_free[SWAP_WINDOW] = 1'b1;
  assign strobe_free[READ_COEF] = coefficients_free & ~firmware_busy;
  assign strobe_free[WRITE_COEF] = coefficients_free;
  assign strobe_free[WRITE_ZONE_SRAM] = coefficients_free & ~firmware_busy;
  assign strobe_free[READ_ZONE_SRAM] = coefficients_free & ~firmware_busy;
  assign strobe_free[READ_STATS] = ~firmware_busy & (swap_settle == 4'd0);
  assign strobe_free[READ_LMS] = ~firmware_busy;

  assign strobe_issue = command_active ? strobe_first & strobe_free : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_pending <= '0;
      command_active <= 1'b0;
    end else if (register_write && access_address == ADDRESS_COMMAND) begin
      strobe_pending <= access_data;
      command_active <= 1'b1;
    end else if (command_active) begin
      strobe_pending <= strobe_pending & ~strobe_issue;
      command_active <= (strobe_pending & ~strobe_issue) != 8'd0;
    end
  end

  // STROBE OUTPUTS
  always_ff @(posedge clk) begin
    if (reset) begin
      load_request <= 1'b0;
      window_swap <= 1'b0;
      coef_write_valid <= 1'b0;
      sram_request <= 1'b0;
      stats_read_request <= 1'b0;
      lms_read_request <= 1'b0;
    end else begin
      load_request <= strobe_issue[LOAD_ZONE];
      window_swap <= strobe_issue[SWAP_WINDOW];
      coef_write_valid <= strobe_issue[WRITE_COEF] & coefficient_writable;
      sram_request <= strobe_issue[WRITE_ZONE_SRAM] | strobe_issue[READ_ZONE_SRAM];
      stats_read_request <= strobe_issue[READ_STATS];
      lms_read_request <= strobe_issue[READ_LMS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_wait <= 1'b0;
    end else if (strobe_issue[LOAD_ZONE]) begin
      load_wait <= 1'b1;
    end else if (load_busy) begin
      load_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_settle <= '0;
    end else if (strobe_issue[SWAP_WINDOW]) begin
      swap_settle <= SWAP_SETTLE;
    end else if (swap_settle != 4'd0) begin
      swap_settle <= swap_settle - 4'd1;
    end
  end

  // FIRMWARE SRAM ACCESS
  always_comb begin
    case (firmware_source)
      SOURCE_STATS: firmware_done = stats_read_done;
      SOURCE_LMS: firmware_done = lms_read_done;
      default: firmware_done = sram_done;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      firmware_busy <= 1'b0;
      firmware_source <= SOURCE_ZONE_WRITE;
      sram_write <= 1'b0;
    end else if (strobe_issue[WRITE_ZONE_SRAM]) begin
      firmware_busy <= 1'b1;
      firmware_source <= SOURCE_ZONE_WRITE;
      sram_write <= 1'b1;
    end else if (strobe_issue[READ_ZONE_SRAM]) begin
      firmware_busy <= 1'b1;
      firmware_source <= SOURCE_ZONE_READ;
      sram_write <= 1'b0;
    end else if (strobe_issue[READ_STATS]) begin
      firmware_busy <= 1'b1;
      firmware_source <= SOURCE_STATS;
    end else if (strobe_issue[READ_LMS]) begin
      firmware_busy <= 1'b1;
      firmware_source <= SOURCE_LMS;
    end else if (firmware_done) begin
      firmware_busy <= 1'b0;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end else if (strobe_issue[READ_COEF]) begin
      read_data <= {16'd0, coefficient_item};
    end else if (firmware_busy && firmware_done && firmware_source == SOURCE_ZONE_READ) begin
      read_data <= sram_read_data;
    end else if (firmware_busy && firmware_done && firmware_source != SOURCE_ZONE_WRITE) begin
      read_data <= adapt_read_data;
    end
  end

  // REGISTER READ
  logic [7:0] register_value;

  always_comb begin
    case (access_address)
      ADDRESS_ID: register_value = ID_VALUE;
      ADDRESS_CONTROL: register_value = {5'd0, control};
      ADDRESS_STEP_PRED: register_value = step_pred;
      ADDRESS_STEP_FIR: register_value = {5'd0, step_fir};
      ADDRESS_SKEW_A_LO: register_value = skew_a_low;
      ADDRESS_SKEW_A_HI: register_value = {5'd0, skew_a_high};
      ADDRESS_SKEW_B_LO: register_value = skew_b_low;
      ADDRESS_SKEW_B_HI: register_value = {5'd0, skew_b_high};
      ADDRESS_ZONE: register_value = {3'd0, zone};
      ADDRESS_STATUS: register_value = {5'd0, firmware_busy, active_window, load_busy};
      ADDRESS_SKIP_LOAD_LO: register_value = skip_load[7:0];
      ADDRESS_SKIP_LOAD_HI: register_value = skip_load[15:8];
      ADDRESS_SKIP_READ_LO: register_value = skip_read[7:0];
      ADDRESS_SKIP_READ_HI: register_value = skip_read[15:8];
      ADDRESS_SKIP_FW: register_value = skip_fw;
      ADDRESS_COEF_SELECT: register_value = coef_select;
      ADDRESS_ZONE_SRAM: register_value = {6'd0, zone_sram};
      ADDRESS_ZONE_ADDRESS: register_value = zone_address;
      ADDRESS_STATS_ADDRESS: register_value = {1'b0, stats_address};
      ADDRESS_LMS_ADDRESS: register_value = {2'd0, lms_address};
      ADDRESS_OVERFLOW_LO: register_value = overflow_flags[7:0];
      ADDRESS_OVERFLOW_HI: register_value = overflow_flags[15:8];
      default: begin
        if (access_address[7:3] == ADDRESS_WRITE_DATA) begin
          register_value = write_data[8*access_address[2:0] +: 8];
        end else if (access_address[7:3] == ADDRESS_READ_DATA) begin
          register_value = read_data[8*access_address[2:0] +: 8];
        end else begin
          register_value = 8'd0;
        end
      end
    endcase
  end

  // ACCESS RESPONSE
  logic command_write;
  logic command_finish;

  assign command_write = register_write & (access_address == ADDRESS_COMMAND);
  assign command_finish = command_active & ((strobe_pending & ~strobe_issue) == 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
      access_read_data <= '0;
    end else begin
      access_done <= access_valid & ~command_write | command_finish;
      if (access_valid) begin
        access_read_data <= access_write ? 8'd0 : register_value;
      end
    end
  end

endmodule
