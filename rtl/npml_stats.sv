// Pattern statistics, a read-modify-write of seven 32x46 SRAMs with counts, flags and valid bits in flops.
module npml_stats (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        capture,
  input  logic        window,
  input  logic [3:0]  pattern,
  input  logic [8:0]  error_a,
  input  logic [8:0]  error_b,
  input  logic [8:0]  error_last_a,
  input  logic [8:0]  error_last_b,
  input  logic [4:1]  cancel,
  input  logic        window_swap,
  input  logic        active_window,
  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic        read_done,
  output logic [63:0] read_word,
  output logic [15:0] overflow_flags
);

  localparam int SRAMS = 7;
  localparam int SUMS = 2 * SRAMS;
  localparam int PRODUCTS = SUMS - 4;
  localparam int HISTORY = 3;
  localparam int WIDTH = 23 * SUMS;

  // Residual order: e_a, e_b, e'_a, e'_b. Product j makes sum j+4.
  function automatic int first_operand(input int product);
    case (product)
      0, 4, 5, 6: return 0;
      1, 7, 8:    return 1;
      2, 9:       return 2;
      default:    return 3;
    endcase
  endfunction

  function automatic int second_operand(input int product);
    case (product)
      0:       return 0;
      1, 4:    return 1;
      2, 5, 7: return 2;
      default: return 3;
    endcase
  endfunction

  // CLOCK GATE
  logic               stage1_live;
  logic               stage2_live;
  logic               stage3_live;
  logic [HISTORY-2:0] history_live;  // the last entry needs none, its select is made from entry 1
  logic [1:0]         fetch_valid;
  logic               gate_enable;
  logic               gated_clk;

  assign gate_enable = reset | capture | stage1_live | stage2_live | stage3_live | (|history_live) | read_request
                     | (|fetch_valid) | read_done | window_swap;

  npml_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A swap clears the frozen window, so every update in flight to it is dropped
  function automatic logic cleared(input logic entry_window, input logic swap, input logic active);
    return swap & (entry_window != active);
  endfunction

  // STAGE 1: READ AND PARTIAL PRODUCTS
  logic [4:0]        stage1_address;
  logic signed [8:0] stage1_residual [4];
  logic              stage1_read;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_live <= 1'b0;
    end else begin
      stage1_live <= capture;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_address <= {window, pattern};
    stage1_residual[0] <= error_a;
    stage1_residual[1] <= error_b;
    stage1_residual[2] <= error_last_a;
    stage1_residual[3] <= error_last_b;
  end

  assign stage1_read = stage1_live & ~cancel[1];

  // Each 9x9 product is split at bit 5 of its second operand and finished in stage 2
  logic signed [14:0] low [PRODUCTS];
  logic signed [12:0] high [PRODUCTS];

  always_comb begin
    for (int product = 0; product < PRODUCTS; product++) begin
      low[product] = stage1_residual[first_operand(product)]
                    * $signed({1'b0, stage1_residual[second_operand(product)][4:0]});
      high[product] = stage1_residual[first_operand(product)] * $signed(stage1_residual[second_operand(product)][8:5]);
    end
  end

  // STATISTICS SRAMS
  logic [4:0]       fetch_address;
  logic [WIDTH-1:0] memory_data;
  logic [WIDTH-1:0] memory_sums;
  logic             write;
  logic             store;
  logic [4:0]       history_address [HISTORY];
  logic [WIDTH-1:0] history_sums [HISTORY];
  logic [15:0]      history_count [HISTORY];
  logic             history_hold;
  logic [SUMS-1:0]  history_overflow;
  logic             stopped;
  logic             history_flag [1:HISTORY-1];

  // A swap strobed with the read acts first, so the read sees the window frozen by it
  assign fetch_address = {~(active_window ^ window_swap), read_address[3:0]};

  for (genvar index = 0; index < SRAMS; index++) begin : gen_sram
    logic read_here;

    assign read_here = read_request & (read_address[6:4] == 3'(index));

    npml_sram_2p_32x46 u_sram (
      .clk           (gated_clk),
      .read_enable   (stage1_read | read_here),
      .read_address  (read_here ? fetch_address : stage1_address),
      .read_data     (memory_data[46*index +: 46]),
      .write_enable  (store),
      .write_address (history_address[0]),
      .write_data    (history_sums[0][46*index +: 46])
    );
  end

  always_ff @(posedge gated_clk) begin
    memory_sums <= memory_data;
  end

  // STAGE 2: PRODUCTS
  logic [4:0]         stage2_address;
  logic signed [8:0]  stage2_residual [4];
  logic signed [14:0] stage2_low [PRODUCTS];
  logic signed [12:0] stage2_high [PRODUCTS];
  logic [4:0]         stage3_address;
  logic [HISTORY-1:0] match;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage2_live <= 1'b0;
    end else begin
      stage2_live <= stage1_read & ~cleared(stage1_address[4], window_swap, active_window);
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_address <= stage1_address;
    for (int index = 0; index < 4; index++) begin
      stage2_residual[index] <= stage1_residual[index];
    end
    for (int product = 0; product < PRODUCTS; product++) begin
      stage2_low[product] <= low[product];
      stage2_high[product] <= high[product];
    end
  end

  logic signed [17:0] term [SUMS];

  always_comb begin
    for (int sum = 0; sum < 4; sum++) begin
      term[sum] = 18'(stage2_residual[sum]);
    end
    for (int product = 0; product < PRODUCTS; product++) begin
      term[product+4] = 18'(stage2_low[product]) + (18'(stage2_high[product]) <<< 5);
    end
  end

  // Entry state, read as zero while the valid bit is clear. The lookup is made one stage early, because a write
  // landing in between is forwarded. A firmware read shares it, since the pair whose update the read displaced is
  // the only one that could be in stage 2 then.
  logic [31:0] entry_valid;
  logic [15:0] entry_count [32];
  logic [31:0] entry_flag;
  logic [4:0]  fetch_entry [2];
  logic [4:0]  lookup;

  assign lookup = fetch_valid[0] ? fetch_entry[0] : stage2_address;

  // Forwarding select, one stage early, with the liveness the write history will have next cycle
  logic               commit;
  logic [HISTORY-1:0] live_next;
  logic [HISTORY-1:0] hit_next;

  assign match[0] = (stage2_address == stage3_address);
  for (genvar index = 1; index < HISTORY; index++) begin : gen_match
    assign match[index] = (stage2_address == history_address[index-1]);
  end
  assign live_next = {history_live[1], write, commit};
  assign hit_next = match & live_next;

  // STAGE 3: ACCUMULATE
  logic signed [17:0] stage3_term [SUMS];
  logic [HISTORY-1:0] stage3_select;
  logic               stage3_memory;
  logic               stage3_valid;
  logic [15:0]        stage3_count;
  logic               stage3_flag;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage3_live <= 1'b0;
    end else begin
      stage3_live <= stage2_live & ~cancel[2] & ~cleared(stage2_address[4], window_swap, active_window);
    end
  end

  always_ff @(posedge gated_clk) begin
    stage3_address <= stage2_address;
    for (int sum = 0; sum < SUMS; sum++) begin
      stage3_term[sum] <= term[sum];
    end
    stage3_select[0] <= hit_next[0];
    stage3_select[1] <= hit_next[1] & ~hit_next[0];
    stage3_select[2] <= hit_next[2] & ~hit_next[1] & ~hit_next[0];
    stage3_memory <= ~(|hit_next) & entry_valid[lookup];
    stage3_valid <= entry_valid[lookup];
    stage3_count <= entry_count[lookup];
    stage3_flag <= entry_flag[lookup];
  end

  // Forwarding
  logic [WIDTH-1:0] base_sums;
  logic [15:0]      base_count;
  logic             base_flag;

  always_comb begin
    base_sums = memory_sums & {WIDTH{stage3_memory}};
    base_count = stage3_count & {16{stage3_memory}};
    base_flag = (stage3_flag & stage3_memory) | (stopped & stage3_select[0]);
    for (int index = 0; index < HISTORY; index++) begin
      base_sums = base_sums | (history_sums[index] & {WIDTH{stage3_select[index]}});
      base_count = base_count | (history_count[index] & {16{stage3_select[index]}});
    end
    for (int index = 1; index < HISTORY; index++) begin
      base_flag = base_flag | (history_flag[index] & stage3_select[index]);
    end
  end

  logic [WIDTH-1:0]   added_sums;
  logic [SUMS-1:0]    overflow;
  logic signed [23:0] total [SUMS];

  always_comb begin
    for (int sum = 0; sum < SUMS; sum++) begin
      total[sum] = 24'($signed(base_sums[23*sum +: 23])) + 24'(stage3_term[sum]);
      overflow[sum] = (total[sum][23] != total[sum][22]);
      added_sums[23*sum +: 23] = total[sum][22:0];
    end
  end

  // Overflow stop: the entry keeps its sums and count and raises its flag. A stopped update writes only the flag,
  // so its record may carry sums past the range, but only later stopped updates of the entry forward them. The
  // stop is formed from registered overflow bits in the next stage, where it is ready early.
  assign stopped = history_hold | (|history_overflow);
  assign commit = stage3_live & ~cancel[3] & ~cleared(stage3_address[4], window_swap, active_window);

  // WRITE HISTORY
  // Entry 0 drives the SRAM write, and entries 1 and 2 cover the writes a read cannot see yet.
  assign store = write & ~stopped;
  assign write = history_live[0] & ~cancel[4] & ~cleared(history_address[0][4], window_swap, active_window);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      history_live <= '0;
    end else begin
      history_live[0] <= commit;
      history_live[1] <= write;
    end
  end

  always_ff @(posedge gated_clk) begin
    history_address[0] <= stage3_address;
    history_sums[0] <= added_sums;
    history_count[0] <= base_count + 16'd1;
    history_hold <= base_flag | (&base_count);
    history_overflow <= overflow;
    for (int index = 1; index < HISTORY; index++) begin
      history_address[index] <= history_address[index-1];
      history_sums[index] <= history_sums[index-1];
      history_count[index] <= history_count[index-1];
    end
    history_flag[1] <= stopped;
    for (int index = 2; index < HISTORY; index++) begin
      history_flag[index] <= history_flag[index-1];
    end
  end

  // ENTRY STATE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      if (write) begin
        entry_valid[history_address[0]] <= 1'b1;
      end
      if (window_swap) begin
        entry_valid[{~active_window, 4'b0000} +: 16] <= '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write) begin
      entry_flag[history_address[0]] <= stopped;
    end
    if (store) begin
      entry_count[history_address[0]] <= history_count[0];
    end
  end

  assign overflow_flags = active_window ? entry_flag[15:0] & entry_valid[15:0] : entry_flag[31:16] & entry_valid[31:16];

  // FIRMWARE READ
  logic [2:0]  fetch_index [2];
  logic [45:0] fetch_sums;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_valid <= '0;
      read_done <= 1'b0;
    end else begin
      fetch_valid <= {fetch_valid[0], read_request};
      read_done <= fetch_valid[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_index[0] <= read_address[6:4];
    fetch_entry[0] <= fetch_address;
    fetch_index[1] <= fetch_index[0];
    fetch_entry[1] <= fetch_entry[0];
  end

  always_comb begin
    fetch_sums = '0;
    for (int index = 0; index < SRAMS; index++) begin
      if (fetch_index[1] == 3'(index)) begin
        fetch_sums = memory_sums[46*index +: 46];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid[1]) begin
      if (stage3_valid) begin
        read_word <= {stage3_count, 1'b0, stage3_flag, fetch_sums};
      end else begin
        read_word <= '0;
      end
    end
  end

endmodule
