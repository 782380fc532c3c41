// Delays each reader's sample stream by its own programmed skew.
module npml_aligner (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [5:0]  in_sample_a,
  input  logic [5:0]  in_sample_b,
  input  logic [10:0] skew_a,
  input  logic [10:0] skew_b,
  output logic        aligned_valid_a,
  output logic [5:0]  aligned_sample_a,
  output logic        aligned_valid_b,
  output logic [5:0]  aligned_sample_b
);

  localparam int READERS = 2;
  localparam int LINE_DEPTH = 16;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 7;
  localparam int WORD_BITS = SLOTS * SLOT_BITS;

  // LINE INDEX
  logic [9:0] line_index;  // sample index held in line stage 0

  always_ff @(posedge clk) begin
    if (reset) begin
      line_index <= '0;
    end else begin
      line_index <= line_index + 10'd1;
    end
  end

  // VALID LINE
  // Both readers see the same input strobe, so one line of valid bits serves both.
  logic [LINE_DEPTH-1:0] line_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE_DEPTH-2:0], in_valid};
    end
  end

  // READERS
  logic [10:0]          skew [READERS];
  logic [5:0]           in_sample [READERS];
  logic [READERS-1:0]   use_memory;
  logic [READERS-1:0]   word_write;
  logic [63:0]          write_data [READERS];
  logic [9:0]           read_index [READERS];
  logic [63:0]          read_data [READERS];
  logic [READERS-1:0]   out_valid;
  logic [5:0]           out_sample [READERS];

  assign skew[0] = skew_a;
  assign skew[1] = skew_b;
  assign in_sample[0] = in_sample_a;
  assign in_sample[1] = in_sample_b;

  for (genvar r = 0; r < READERS; r++) begin : gen_reader
    // Skew decode
    // A skew of 1024 or more reads the word written 1024 samples back, which is index offset zero.
    logic [9:0] skew_offset;
    logic [3:0] line_tap;
    logic       from_memory;

    assign skew_offset = skew[r][10] ? 10'd0 : skew[r][9:0];
    assign line_tap = skew[r][3:0];
    assign from_memory = skew[r][10] | (skew[r][9:4] != 6'd0);
    assign use_memory[r] = from_memory;

    // Register line
    logic [LINE_DEPTH-1:0][5:0] line_sample;

    always_ff @(posedge clk) begin
      line_sample <= {line_sample[LINE_DEPTH-2:0], in_sample[r]};
    end

    // Memory write
    // The first eight line stages form the word, with stage 0 in the top slot.
    logic [WORD_BITS-1:0] write_word;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
      assign write_word[slot*SLOT_BITS +: SLOT_BITS] = {line_valid[SLOTS-1-slot], line_sample[SLOTS-1-slot]};
    end

    assign word_write[r] = from_memory & (line_index[2:0] == 3'd7);
    assign write_data[r] = {{(64-WORD_BITS){1'b0}}, write_word};

    // Memory read
    // A word read in cycle t is selected in t+2, so the address leads the slot by two samples.
    logic [2:0]           read_slot;
    logic [WORD_BITS-1:0] read_word;
    logic [63:WORD_BITS]  unused_read_bits;

    assign read_index[r] = line_index - skew_offset + 10'd2;
    assign read_slot = line_index[2:0] - skew_offset[2:0];
    assign unused_read_bits = read_data[r][63:WORD_BITS];

    always_ff @(posedge clk) begin
      read_word <= read_data[r][WORD_BITS-1:0];
    end

    // Output select
    logic       selected_valid;
    logic [5:0] selected_sample;

    always_comb begin
      if (from_memory) begin
        {selected_valid, selected_sample} = read_word[read_slot*SLOT_BITS +: SLOT_BITS];
      end else begin
        selected_valid = line_valid[line_tap];
        selected_sample = line_sample[line_tap];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid[r] <= 1'b0;
      end else begin
        out_valid[r] <= selected_valid;
      end
    end

    always_ff @(posedge clk) begin
      out_sample[r] <= selected_sample;
    end
  end

  // DELAY MEMORIES
  npml_sram_2p_128x64 u_line_a (
    .clk           (clk),
    .read_enable   (use_memory[0]),
    .read_address  (read_index[0][9:3]),
    .read_data     (read_data[0]),
    .write_enable  (word_write[0]),
    .write_address (line_index[9:3]),
    .write_data    (write_data[0])
  );

  npml_sram_2p_128x64 u_line_b (
    .clk           (clk),
    .read_enable   (use_memory[1]),
    .read_address  (read_index[1][9:3]),
    .read_data     (read_data[1]),
    .write_enable  (word_write[1]),
    .write_address (line_index[9:3]),
    .write_data    (write_data[1])
  );

  assign aligned_valid_a = out_valid[0];
  assign aligned_sample_a = out_sample[0];
  assign aligned_valid_b = out_valid[1];
  assign aligned_sample_b = out_sample[1];

endmodule
