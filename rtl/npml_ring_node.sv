// Ring node that passes frames on and turns addressed ones into register requests.
module npml_ring_node (
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       core_reset_n,      // rst_n, not synchronized
  input  logic [7:0] ring_in,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out,
  output logic       ring_out_frame,
  output logic       request,
  output logic       request_write,
  output logic [7:0] request_address,
  output logic [7:0] request_data,
  output logic       ring_ready,
  input  logic       acknowledge,
  input  logic [7:0] acknowledge_data,
  input  logic       core_ready
);

  localparam logic [1:0] OPERATION_WRITE = 2'b01;
  localparam logic [1:0] OPERATION_READ = 2'b10;
  localparam logic [1:0] OPERATION_FETCH = 2'b11;

  localparam logic [1:0] STATUS_NONE = 2'b00;
  localparam logic [1:0] STATUS_ACK = 2'b01;
  localparam logic [1:0] STATUS_BUSY = 2'b10;

  // CROSSING
  logic acknowledge_seen;
  logic core_ready_seen;
  logic core_reset_seen_n;

  npml_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  npml_sync u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  npml_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset_n),
    .q   (core_reset_seen_n)
  );

  // FRAME POSITION
  // The strobe history is sampled during reset as well, so that a frame
  // already running at the release is recognised as old and dropped whole.
  logic       strobe_last;
  logic       in_frame;
  logic [2:0] position;       // index of the next byte, 4 once past the data byte
  logic       frame_start;
  logic       passing;
  logic       hop_byte;
  logic       command_byte;
  logic       address_byte;
  logic       data_byte;

  always_ff @(posedge ring_clk) begin
    strobe_last <= ring_in_frame;
  end

  assign frame_start = ring_in_frame & ~strobe_last;
  assign passing = ring_in_frame & (frame_start | in_frame);
  assign hop_byte = passing & frame_start;
  assign command_byte = passing & ~frame_start & (position == 3'd1);
  assign address_byte = passing & ~frame_start & (position == 3'd2);
  assign data_byte = passing & ~frame_start & (position == 3'd3);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_frame <= 1'b0;
      position <= '0;
    end else begin
      in_frame <= passing;
      if (frame_start) begin
        position <= 3'd1;
      end else if (passing && position != 3'd4) begin
        position <= position + 3'd1;
      end
    end
  end

  // ADDRESSED FRAME
  logic       addressed;
  logic [1:0] operation;
  logic       access_operation;
  logic       fetch_hit;
  logic       node_busy;
  logic       can_take;
  logic       take;
  logic       reserved;       // taken, waiting for the address and data bytes
  logic       read_posted;
  logic       read_done;
  logic [7:0] holding;
  logic [1:0] status;

  assign operation = ring_in[1:0];
  assign access_operation = operation == OPERATION_WRITE || operation == OPERATION_READ;
  assign node_busy = reserved | request | acknowledge_seen;
  assign can_take = ring_ready & core_ready_seen & ~node_busy;
  assign take = command_byte & addressed & access_operation & can_take;

  always_comb begin
    status = STATUS_NONE;
    if (access_operation) begin
      status = can_take ? STATUS_ACK : STATUS_BUSY;
    end else if (operation == OPERATION_FETCH && read_posted) begin
      status = read_done ? STATUS_ACK : STATUS_BUSY;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      addressed <= 1'b0;
      fetch_hit <= 1'b0;
      reserved <= 1'b0;
    end else begin
      if (hop_byte) begin
        addressed <= ring_in == 8'd0;
      end
      if (command_byte) begin
        fetch_hit <= addressed & (operation == OPERATION_FETCH) & read_posted & read_done;
      end
      reserved <= take | reserved & address_byte;
    end
  end

  // REQUEST
  // Address, data and direction stay out of the ring reset, so that a request
  // cut by that reset keeps them stable until the core has seen it fall.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= operation == OPERATION_WRITE;
    end
    if (reserved && address_byte) begin
      request_address <= ring_in;
    end
    if (reserved && data_byte) begin
      request_data <= ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (reserved && data_byte && core_ready_seen) begin
      request <= 1'b1;
    end else if (acknowledge_seen || !core_ready_seen) begin
      request <= 1'b0;
    end
  end

  // HOLDING REGISTER
  // A read is posted at the data byte, so a READ frame cut short upstream
  // leaves the previous read and its data for FETCH. The core holds
  // acknowledge_data while acknowledge is high, so it is sampled only once the
  // synchronized acknowledge is seen.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      read_posted <= 1'b0;
      read_done <= 1'b0;
      holding <= '0;
    end else if (reserved && data_byte && !request_write) begin
      read_posted <= 1'b1;
      read_done <= 1'b0;
    end else if (request && acknowledge_seen && !request_write) begin
      read_done <= 1'b1;
      holding <= acknowledge_data;
    end
  end

  // RING OUTPUT
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in;
    if (hop_byte) begin
      out_byte = ring_in - 8'd1;
    end else if (command_byte && addressed) begin
      out_byte = {ring_in[7:6], status, ring_in[3:0]};
    end else if (data_byte && fetch_hit) begin
      out_byte = holding;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out <= out_byte;
      ring_out_frame <= passing;
    end
  end

  // READY FLAG
  // After a ring reset the flag stays low until the core's ready flag is seen
  // low, which the core gives only once it has seen this flag low. The core
  // then cannot hold a request or an acknowledge from before the reset when
  // the link comes up, however slow or stopped clk was. The core's flag falls
  // only on a clk edge, so rst_n itself takes the link down while it is seen,
  // and the node answers BUSY even with clk stopped.
  always_ff @(posedge ring_clk) begin
    if (ring_reset || !core_reset_seen_n) begin
      ring_ready <= 1'b0;
    end else if (!core_ready_seen) begin
      ring_ready <= 1'b1;
    end
  end

endmodule
