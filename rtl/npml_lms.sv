// Predictor LMS state update, a read-modify-write of the state SRAM with forwarding.
module npml_lms (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [5:0]   address,
  input  logic [8:0]   error_last_a,
  input  logic [8:0]   error_last_b,
  input  logic [9:0]   error_combined,
  input  logic [4:1]   cancel,
  input  logic [127:0] pred_a,
  input  logic [127:0] pred_b,
  input  logic [127:0] mean,
  input  logic [3:0]   step_p,
  input  logic [3:0]   step_mu,
  input  logic [1:0]   bank,
  input  logic         stale_bank_valid,
  input  logic [1:0]   stale_bank,
  input  logic         coef_write_valid,
  input  logic [5:0]   coef_write_item,
  input  logic         read_request,
  input  logic [5:0]   read_address,
  output logic         pred_write_valid,
  output logic [3:0]   pred_write_pattern,
  output logic [7:0]   pred_write_pa,
  output logic [7:0]   pred_write_pb,
  output logic [7:0]   pred_write_mu,
  output logic         read_done,
  output logic [63:0]  read_word
);

  localparam int HISTORY = 4;

  // CLOCK GATE
  logic               coef_mark;
  logic               stage1_live;
  logic               stage2_live;
  logic [HISTORY-1:0] history_live;
  logic [1:0]         fetch;
  logic               gate_enable;
  logic               gated_clk;

  assign coef_mark = coef_write_valid & (coef_write_item[5:4] == 2'b00);
  assign gate_enable = reset | capture | read_request | stage1_live | stage2_live | (|history_live) | (|fetch)
                     | read_done | stale_bank_valid | coef_mark;

  npml_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STATE SRAM
  logic [63:0] memory_data;
  logic [63:0] memory_word;
  logic        write_enable;
  logic [5:0]  history_address [HISTORY];
  logic [59:0] history_word [HISTORY];

  npml_sram_2p_64x64 u_sram (
    .clk           (gated_clk),
    .read_enable   (capture | read_request),
    .read_address  (read_request ? read_address : address),
    .read_data     (memory_data),
    .write_enable  (write_enable),
    .write_address (history_address[1]),
    .write_data    ({4'b0, history_word[1]})
  );

  always_ff @(posedge gated_clk) begin
    memory_word <= memory_data;
  end

  // STAGE 1: COEFFICIENTS AND PRODUCTS
  logic [5:0]        stage1_address;
  logic [15:0]       stage1_select;  // pattern, one-hot
  logic signed [8:0] stage1_last_a;
  logic signed [8:0] stage1_last_b;
  logic signed [9:0] stage1_combined;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_live <= 1'b0;
    end else begin
      stage1_live <= capture;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_address <= address;
    stage1_select <= 16'd1 << address[3:0];
    stage1_last_a <= error_last_a;
    stage1_last_b <= error_last_b;
    stage1_combined <= error_combined;
  end

  logic [7:0]         coef_pa;
  logic [7:0]         coef_pb;
  logic [7:0]         coef_mu;
  logic [HISTORY-1:0] match;

  always_comb begin
    coef_pa = '0;
    coef_pb = '0;
    coef_mu = '0;
    for (int branch = 0; branch < 16; branch++) begin
      coef_pa = coef_pa | (pred_a[8*branch +: 8] & {8{stage1_select[branch]}});
      coef_pb = coef_pb | (pred_b[8*branch +: 8] & {8{stage1_select[branch]}});
      coef_mu = coef_mu | (mean[8*branch +: 8] & {8{stage1_select[branch]}});
    end
  end

  // SIGN OF W
  // The sign of w is read from T = 64 (e_z - mu) - 32 - (p_a e'_a + p_b e'_b), because w > 0 exactly when T > 0
  // and w < 0 exactly when T < -63, so the rounding shift needs no adder of its own. T is one carry-save sum of
  // the negated partial products, reduced to four rows here and finished in stage 2. A negated row ~x needs a
  // +1, and those ones join the constant 32 in the low six bits of the 64 (e_z - mu - 1) row.
  localparam int ROWS = 17;

  function automatic logic [37:0] compress(input logic [18:0] first, input logic [18:0] second,
                                           input logic [18:0] third);
    logic [17:0] carry;
    carry = (first[17:0] & second[17:0]) | (first[17:0] & third[17:0]) | (second[17:0] & third[17:0]);
    return {carry, 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [3:0] count_ones(input logic [6:0] value);
    logic [3:0] count;
    count = 4'd0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      count = count + 4'(value[bit_index]);
    end
    return count;
  endfunction

  logic [18:0] last_a;
  logic [18:0] last_b;
  logic [3:0]  ones;
  logic [10:0] centered_less_one;
  logic [18:0] row [ROWS];
  logic [18:0] tree1 [12];
  logic [18:0] tree2 [8];
  logic [18:0] tree3 [6];
  logic [18:0] tree4 [4];

  assign last_a = 19'(stage1_last_a);
  assign last_b = 19'(stage1_last_b);
  assign ones = count_ones(coef_pa[6:0]) + count_ones(coef_pb[6:0]);
  assign centered_less_one = 11'(stage1_combined) + {{3{~coef_mu[7]}}, ~coef_mu};

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      row[bit_index] = coef_pa[bit_index] ? ~(last_a << bit_index) : 19'd0;
      row[bit_index+8] = coef_pb[bit_index] ? ~(last_b << bit_index) : 19'd0;
    end
    row[7] = coef_pa[7] ? (last_a << 7) : 19'd0;
    row[15] = coef_pb[7] ? (last_b << 7) : 19'd0;
    row[16] = {centered_less_one[10], centered_less_one[10], centered_less_one, 6'd32 + 6'(ones)};
  end

  for (genvar group = 0; group < 5; group++) begin : gen_tree1
    assign {tree1[2*group+1], tree1[2*group]} = compress(row[3*group], row[3*group+1], row[3*group+2]);
  end
  assign tree1[10] = row[15];
  assign tree1[11] = row[16];

  for (genvar group = 0; group < 4; group++) begin : gen_tree2
    assign {tree2[2*group+1], tree2[2*group]} = compress(tree1[3*group], tree1[3*group+1], tree1[3*group+2]);
  end

  for (genvar group = 0; group < 2; group++) begin : gen_tree3
    assign {tree3[2*group+1], tree3[2*group]} = compress(tree2[3*group], tree2[3*group+1], tree2[3*group+2]);
  end
  assign tree3[4] = tree2[6];
  assign tree3[5] = tree2[7];

  for (genvar group = 0; group < 2; group++) begin : gen_tree4
    assign {tree4[2*group+1], tree4[2*group]} = compress(tree3[3*group], tree3[3*group+1], tree3[3*group+2]);
  end

  // STAGE 2: UPDATE
  logic [5:0]         stage2_address;
  logic [18:0]        stage2_rows [4];
  logic [1:0]         stage2_sign_a;  // zero, negative
  logic [1:0]         stage2_sign_b;
  logic [7:0]         stage2_pa;
  logic [7:0]         stage2_pb;
  logic [7:0]         stage2_mu;
  logic [19:0]        stage2_increment_p;
  logic [19:0]        stage2_increment_mu;
  logic               stage2_stale;
  logic [HISTORY-1:0] stage2_source;  // forwarded entry, one-hot
  logic               stage2_memory;

  // Forwarding select and the stale lookup, one stage early, with the state the write history and the stale bits
  // will have next cycle. A stale entry overrides forwarding.
  logic               mark_now;
  logic [63:0]        stale;
  logic               stale_next;
  logic               commit;
  logic [HISTORY-1:0] live_next;
  logic [HISTORY-1:0] hit_next;

  assign mark_now = (stale_bank_valid & (stage1_address[5:4] == stale_bank))
                  | (coef_mark & (stage1_address == {bank, coef_write_item[3:0]}));
  assign match[0] = (stage1_address == stage2_address);
  for (genvar index = 1; index < HISTORY; index++) begin : gen_match
    assign match[index] = (stage1_address == history_address[index-1]);
  end
  assign live_next = {history_live[2], history_live[1] & ~cancel[4], history_live[0] & ~cancel[3], commit};
  assign hit_next = match & live_next;
  assign stale_next = mark_now | (stale[stage1_address] & ~(commit & match[0]));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage2_live <= 1'b0;
    end else begin
      stage2_live <= stage1_live & ~cancel[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_address <= stage1_address;
    for (int index = 0; index < 4; index++) begin
      stage2_rows[index] <= tree4[index];
    end
    stage2_sign_a <= {stage1_last_a == 9'sd0, stage1_last_a[8]};
    stage2_sign_b <= {stage1_last_b == 9'sd0, stage1_last_b[8]};
    stage2_pa <= coef_pa;
    stage2_pb <= coef_pb;
    stage2_mu <= coef_mu;
    stage2_increment_p <= 20'd1 << step_p;
    stage2_increment_mu <= 20'd1 << step_mu;
    stage2_stale <= stale_next;
    stage2_source[0] <= ~stale_next & hit_next[0];
    stage2_source[1] <= ~stale_next & hit_next[1] & ~hit_next[0];
    stage2_source[2] <= ~stale_next & hit_next[2] & ~hit_next[1] & ~hit_next[0];
    stage2_source[3] <= ~stale_next & hit_next[3] & ~hit_next[2] & ~hit_next[1] & ~hit_next[0];
    stage2_memory <= ~stale_next & ~(|hit_next);
  end

  // Base of the update: a stale entry starts from the working coefficients
  logic [59:0] base;

  always_comb begin
    base = memory_word[59:0] & {60{stage2_memory}};
    base = base | ({stage2_mu, 12'b0, stage2_pb, 12'b0, stage2_pa, 12'b0} & {60{stage2_stale}});
    for (int index = 0; index < HISTORY; index++) begin
      base = base | (history_word[index] & {60{stage2_source[index]}});
    end
  end

  // Sign of w from the last rows of T: w > 0 when T - 1 >= 0, w < 0 when T + 63 < 0. Only the sign of each sum
  // is needed, so it is taken from a parallel-prefix carry into the top bit.
  function automatic logic negative_sum(input logic [18:0] first, input logic [18:0] second);
    logic [17:0] carry_out;
    logic [17:0] carry_through;
    carry_out = first[17:0] & second[17:0];
    carry_through = first[17:0] ^ second[17:0];
    for (int span = 1; span < 18; span = span * 2) begin
      for (int bit_index = 17; bit_index >= span; bit_index--) begin
        carry_out[bit_index] = carry_out[bit_index] | (carry_through[bit_index] & carry_out[bit_index-span]);
        carry_through[bit_index] = carry_through[bit_index] & carry_through[bit_index-span];
      end
    end
    return first[18] ^ second[18] ^ carry_out[17];
  endfunction

  logic [18:0] tree5 [3];
  logic [18:0] tree6 [2];
  logic [18:0] above [2];
  logic [18:0] below [2];
  logic        rise;
  logic        fall;

  assign {tree5[1], tree5[0]} = compress(stage2_rows[0], stage2_rows[1], stage2_rows[2]);
  assign tree5[2] = stage2_rows[3];
  assign {tree6[1], tree6[0]} = compress(tree5[0], tree5[1], tree5[2]);
  assign {above[1], above[0]} = compress(tree6[0], tree6[1], 19'h7ffff);
  assign {below[1], below[0]} = compress(tree6[0], tree6[1], 19'd63);
  assign rise = ~negative_sum(above[0], above[1]);
  assign fall = negative_sum(below[0], below[1]);

  function automatic logic [19:0] stepped(input logic [19:0] value, input logic [19:0] increment, input logic down);
    logic [20:0] sum;
    if (down) begin
      sum = {value[19], value} - {1'b0, increment};
    end else begin
      sum = {value[19], value} + {1'b0, increment};
    end
    if (sum[20] == sum[19]) begin
      return sum[19:0];
    end
    return down ? 20'h80000 : 20'h7ffff;
  endfunction

  // Candidates are formed for either sign of w, which arrives last
  function automatic logic [19:0] moved(input logic [19:0] value, input logic [19:0] increment, input logic [1:0] sign,
                                        input logic rise_now, input logic fall_now);
    logic [19:0] up;
    logic [19:0] down;
    logic [19:0] if_rise;
    logic [19:0] if_fall;
    up = stepped(value, increment, 1'b0);
    down = stepped(value, increment, 1'b1);
    if_rise = sign[1] ? value : (sign[0] ? down : up);
    if_fall = sign[1] ? value : (sign[0] ? up : down);
    if (rise_now) begin
      return if_rise;
    end
    if (fall_now) begin
      return if_fall;
    end
    return value;
  endfunction

  logic [19:0] next_pa;
  logic [19:0] next_pb;
  logic [19:0] next_mu;

  assign next_pa = moved(base[19:0], stage2_increment_p, stage2_sign_a, rise, fall);
  assign next_pb = moved(base[39:20], stage2_increment_p, stage2_sign_b, rise, fall);
  assign next_mu = moved(base[59:40], stage2_increment_mu, 2'b00, rise, fall);
  assign commit = stage2_live & ~cancel[2];

  // STALE ENTRIES
  // A mark set in the cycle of an update wins over the update's clear. Each entry is written by a constant-index
  // loop, since a variable part-select is simulated wrongly once Yosys has written it back as Verilog.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stale <= '1;
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (commit && stage2_address == 6'(entry)) begin
          stale[entry] <= 1'b0;
        end
        if (stale_bank_valid && stale_bank == 2'(entry / 16)) begin
          stale[entry] <= 1'b1;
        end
        if (coef_mark && {bank, coef_write_item[3:0]} == 6'(entry)) begin
          stale[entry] <= 1'b1;
        end
      end
    end
  end

  // WRITE HISTORY
  // Entry 0 drives pred_write, entry 1 the SRAM write, and entries 2 and 3 cover the writes a read cannot see yet.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      history_live <= '0;
    end else begin
      history_live[0] <= commit;
      history_live[1] <= history_live[0] & ~cancel[3];
      history_live[2] <= history_live[1] & ~cancel[4];
      history_live[3] <= history_live[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    history_address[0] <= stage2_address;
    history_word[0] <= {next_mu, next_pb, next_pa};
    for (int index = 1; index < HISTORY; index++) begin
      history_address[index] <= history_address[index-1];
      history_word[index] <= history_word[index-1];
    end
  end

  assign write_enable = history_live[1] & ~cancel[4];

  // PREDICTOR WRITE
  assign pred_write_valid = history_live[0] & ~cancel[3];
  assign pred_write_pattern = history_address[0][3:0];
  assign pred_write_pa = history_word[0][19:12];
  assign pred_write_pb = history_word[0][39:32];
  assign pred_write_mu = history_word[0][59:52];

  // FIRMWARE READ
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch <= '0;
      read_done <= 1'b0;
    end else begin
      fetch <= {fetch[0], read_request};
      read_done <= fetch[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch[1]) begin
      read_word <= memory_word;
    end
  end

endmodule
