// Working coefficient registers, ideal tables and the zone coefficient store.
module npml_coeff (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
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
  input  logic         coef_write_valid,
  input  logic [5:0]   coef_write_item,
  input  logic [47:0]  coef_write_data,
  input  logic         pred_write_valid,
  input  logic [3:0]   pred_write_pattern,
  input  logic [7:0]   pred_write_pa,
  input  logic [7:0]   pred_write_pb,
  input  logic [7:0]   pred_write_mu,
  output logic [127:0] pred_a,
  output logic [127:0] pred_b,
  output logic [127:0] mean,
  output logic [127:0] scale,
  output logic [159:0] offset,
  output logic [3:0]   metric_shift,
  output logic [8:0]   gain_a,
  output logic [8:0]   gain_b,
  output logic [23:0]  targets,
  output logic [63:0]  ideal_table,
  output logic [71:0]  combined_ideal_table,
  output logic [1:0]   bank,
  output logic         stale_bank_valid,
  output logic [1:0]   stale_bank,
  output logic         load_tap_valid,
  output logic [3:0]   load_tap_index,
  output logic [9:0]   load_tap_value
);

  // ZONE LOADER
  logic         loader_clk;
  logic         loader_active;
  logic [3:0]   zone_enable;
  logic [3:0]   zone_write_enable;
  logic [31:0]  zone_address;
  logic [63:0]  zone_write_data;
  logic [255:0] zone_read_data;
  logic         branch_write;
  logic [2:0]   branch_word;
  logic [41:0]  branch_low_data;
  logic [41:0]  branch_high_data;
  logic         global_write;
  logic [8:0]   global_gain_a;
  logic [8:0]   global_gain_b;
  logic [23:0]  global_targets;
  logic [3:0]   global_shift;

  npml_clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (reset | load_request | sram_request | loader_active),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  npml_zone_loader u_loader (
    .clk               (loader_clk),
    .reset             (reset),
    .load_request      (load_request),
    .load_zone         (load_zone),
    .load_busy         (load_busy),
    .load_start        (load_start),
    .sram_request      (sram_request),
    .sram_write        (sram_write),
    .sram_select       (sram_select),
    .sram_address      (sram_address),
    .sram_write_data   (sram_write_data),
    .sram_done         (sram_done),
    .sram_read_data    (sram_read_data),
    .zone_enable       (zone_enable),
    .zone_write_enable (zone_write_enable),
    .zone_address      (zone_address),
    .zone_write_data   (zone_write_data),
    .zone_read_data    (zone_read_data),
    .branch_write      (branch_write),
    .branch_word       (branch_word),
    .branch_low_data   (branch_low_data),
    .branch_high_data  (branch_high_data),
    .global_write      (global_write),
    .global_gain_a     (global_gain_a),
    .global_gain_b     (global_gain_b),
    .global_targets    (global_targets),
    .global_shift      (global_shift),
    .load_tap_valid    (load_tap_valid),
    .load_tap_index    (load_tap_index),
    .load_tap_value    (load_tap_value),
    .stale_bank_valid  (stale_bank_valid),
    .stale_bank        (stale_bank),
    .bank              (bank),
    .active            (loader_active)
  );

  // ZONE SRAMS
  for (genvar i = 0; i < 4; i++) begin : gen_zone
    npml_sram_1p_256x64 u_sram (
      .clk          (loader_clk),
      .enable       (zone_enable[i]),
      .write_enable (zone_write_enable[i]),
      .address      (zone_address[8*i +: 8]),
      .write_data   (zone_write_data),
      .read_data    (zone_read_data[64*i +: 64])
    );
  end

  // BRANCH COEFFICIENTS
  // A firmware write wins over a load word, and both win over a predictor update.
  logic unused_write_bits;    // byte 5 bits 7:2 of a branch item

  assign unused_write_bits = ^coef_write_data[47:42];

  for (genvar j = 0; j < 16; j++) begin : gen_branch
    logic        firmware_hit;
    logic        load_hit;
    logic        predictor_hit;
    logic [41:0] load_data;
    logic        take_firmware;
    logic        take_load;
    logic        take_predictor;
    logic        hold_predictor;
    logic        hold_all;

    assign firmware_hit = coef_write_valid & (coef_write_item == 6'(j));
    assign load_hit = branch_write & (branch_word == 3'(j % 8));
    assign predictor_hit = pred_write_valid & (pred_write_pattern == 4'(j));
    assign load_data = (j < 8) ? branch_low_data : branch_high_data;

    assign take_firmware = firmware_hit;
    assign take_load = ~firmware_hit & load_hit;
    assign take_predictor = ~firmware_hit & ~load_hit & predictor_hit;
    assign hold_predictor = ~firmware_hit & ~load_hit & ~predictor_hit;
    assign hold_all = ~firmware_hit & ~load_hit;

    always_ff @(posedge clk) begin
      if (reset) begin
        pred_a[8*j +: 8] <= '0;
        pred_b[8*j +: 8] <= '0;
        mean[8*j +: 8] <= '0;
        scale[8*j +: 8] <= '0;
        offset[10*j +: 10] <= '0;
      end else begin
        pred_a[8*j +: 8] <= ({8{take_firmware}} & coef_write_data[7:0])
                          | ({8{take_load}} & load_data[7:0])
                          | ({8{take_predictor}} & pred_write_pa)
                          | ({8{hold_predictor}} & pred_a[8*j +: 8]);
        pred_b[8*j +: 8] <= ({8{take_firmware}} & coef_write_data[15:8])
                          | ({8{take_load}} & load_data[15:8])
                          | ({8{take_predictor}} & pred_write_pb)
                          | ({8{hold_predictor}} & pred_b[8*j +: 8]);
        mean[8*j +: 8] <= ({8{take_firmware}} & coef_write_data[23:16])
                        | ({8{take_load}} & load_data[23:16])
                        | ({8{take_predictor}} & pred_write_mu)
                        | ({8{hold_predictor}} & mean[8*j +: 8]);
        scale[8*j +: 8] <= ({8{take_firmware}} & coef_write_data[31:24])
                         | ({8{take_load}} & load_data[31:24])
                         | ({8{hold_all}} & scale[8*j +: 8]);
        offset[10*j +: 10] <= ({10{take_firmware}} & coef_write_data[41:32])
                            | ({10{take_load}} & load_data[41:32])
                            | ({10{hold_all}} & offset[10*j +: 10]);
      end
    end
  end

  // ZONE-WIDE COEFFICIENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      gain_a <= '0;
      gain_b <= '0;
      targets <= '0;
      metric_shift <= '0;
    end else if (global_write) begin
      gain_a <= global_gain_a;
      gain_b <= global_gain_b;
      targets <= global_targets;
      metric_shift <= global_shift;
    end
  end

  // IDEAL VALUES
  // s(7-v) is -s(v) unless the pair's sum saturates, and then it is the other extreme, so only the
  // four entries with v[2] = 1 need a product. Two multipliers serve those four in alternate cycles,
  // split at the nibble of s(v), which still lets the tables follow a change within 4 cycles.
  function automatic logic [7:0] saturate_8(input logic [9:0] value);
    if (value[9:7] == 3'b000 || value[9:7] == 3'b111) begin
      return value[7:0];
    end else begin
      return {value[9], {7{~value[9]}}};
    end
  endfunction

  function automatic logic [8:0] saturate_9(input logic [10:0] value);
    if (value[10:8] == 3'b000 || value[10:8] == 3'b111) begin
      return value[8:0];
    end else begin
      return {value[10], {8{~value[10]}}};
    end
  endfunction

  logic signed [9:0]  gain_sum;
  logic [63:0]        ideal_next;
  logic [3:0]         mirror_to_min;    // s(v) = 127 by saturation, so s(7-v) = -128
  logic [3:0]         mirror_to_max;    // s(v) = -128, so s(7-v) = 127
  logic               phase;
  logic signed [13:0] product_low [4];  // includes the rounding constant
  logic signed [13:0] product_high [4];
  logic signed [17:0] extreme_sum;
  logic [8:0]         extreme_low;      // zs of s = -128
  logic [8:0]         extreme_high;     // zs of s = 127

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_sum <= '0;
      phase <= 1'b0;
    end else begin
      gain_sum <= signed'(gain_a) + signed'(gain_b);
      phase <= ~phase;
    end
  end

  for (genvar v = 0; v < 8; v++) begin : gen_ideal
    logic signed [9:0] level_sum;

    assign level_sum = (v % 2 == 1 ? 10'(signed'(targets[7:0])) : -10'(signed'(targets[7:0])))
                     + (v / 2 % 2 == 1 ? 10'(signed'(targets[15:8])) : -10'(signed'(targets[15:8])))
                     + (v / 4 == 1 ? 10'(signed'(targets[23:16])) : -10'(signed'(targets[23:16])));

    assign ideal_next[8*v +: 8] = saturate_8(level_sum);

    if (v >= 4) begin : gen_mirror
      always_ff @(posedge clk) begin
        if (reset) begin
          mirror_to_min[v-4] <= 1'b0;
          mirror_to_max[v-4] <= 1'b0;
        end else begin
          mirror_to_min[v-4] <= level_sum > 10'sd127;
          mirror_to_max[v-4] <= level_sum < -10'sd127;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ideal_table <= '0;
    end else begin
      ideal_table <= ideal_next;
    end
  end

  // PRODUCTS
  // The factor register of multiplier m takes entry 4 + {phase, m}, and the product lands in the
  // following cycle, when phase has turned.
  for (genvar m = 0; m < 2; m++) begin : gen_multiplier
    logic [7:0]         factor;
    logic signed [13:0] low;
    logic signed [13:0] high;

    always_ff @(posedge clk) begin
      if (reset) begin
        factor <= '0;
      end else if (phase) begin
        factor <= ideal_next[8*(6+m) +: 8];
      end else begin
        factor <= ideal_next[8*(4+m) +: 8];
      end
    end

    assign low = gain_sum * signed'({1'b0, factor[3:0]}) + 14'sd64;
    assign high = gain_sum * signed'(factor[7:4]);

    always_ff @(posedge clk) begin
      if (reset) begin
        product_low[m] <= '0;
        product_high[m] <= '0;
        product_low[m+2] <= '0;
        product_high[m+2] <= '0;
      end else if (phase) begin
        product_low[m] <= low;
        product_high[m] <= high;
      end else begin
        product_low[m+2] <= low;
        product_high[m+2] <= high;
      end
    end
  end

  assign extreme_sum = (18'(gain_sum) <<< 7) - 18'(gain_sum) + 18'sd64;

  always_ff @(posedge clk) begin
    if (reset) begin
      extreme_low <= '0;
      extreme_high <= '0;
    end else begin
      extreme_low <= saturate_9(-11'(gain_sum));
      extreme_high <= saturate_9(11'(extreme_sum >>> 7));
    end
  end

  // ROUNDING
  for (genvar half = 0; half < 4; half++) begin : gen_combined
    logic signed [17:0] direct_sum;
    logic signed [17:0] negated_sum;

    assign direct_sum = (18'(product_high[half]) <<< 4) + 18'(product_low[half]);
    assign negated_sum = 18'sd128 - (18'(product_high[half]) <<< 4) - 18'(product_low[half]);

    always_ff @(posedge clk) begin
      if (reset) begin
        combined_ideal_table[9*(half+4) +: 9] <= '0;
        combined_ideal_table[9*(3-half) +: 9] <= '0;
      end else begin
        combined_ideal_table[9*(half+4) +: 9] <= saturate_9(11'(direct_sum >>> 7));
        if (mirror_to_min[half]) begin
          combined_ideal_table[9*(3-half) +: 9] <= extreme_low;
        end else if (mirror_to_max[half]) begin
          combined_ideal_table[9*(3-half) +: 9] <= extreme_high;
        end else begin
          combined_ideal_table[9*(3-half) +: 9] <= saturate_9(11'(negated_sum >>> 7));
        end
      end
    end
  end

endmodule
