// Core side of the four-phase register handshake with the ring node.
module npml_handshake (
  input  logic       clk,
  input  logic       reset,
  input  logic       request,
  input  logic       request_write,
  input  logic [7:0] request_address,
  input  logic [7:0] request_data,
  input  logic       ring_ready,
  output logic       acknowledge,
  output logic [7:0] acknowledge_data,
  output logic       core_ready,
  output logic       access_valid,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_data,
  input  logic       access_done,
  input  logic [7:0] access_read_data
);

  // CROSSING
  logic request_seen;
  logic ring_ready_seen;

  npml_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  npml_sync u_ring_ready_sync (
    .clk (clk),
    .d   (ring_ready),
    .q   (ring_ready_seen)
  );

  // READY FLAG
  // The flag falls while the ring is not ready and rises only once the core
  // has seen the ring ready with its request low. The ring node keeps
  // ring_ready low after its reset until it has seen this flag low, so the
  // link comes up at any ratio of the two clocks.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else if (!ring_ready_seen) begin
      core_ready <= 1'b0;
    end else if (!request_seen) begin
      core_ready <= 1'b1;
    end
  end

  // REQUEST TAKING
  // A request is armed only by seeing it low while the ring is ready, so a
  // request left high from before either reset is never taken.
  logic armed;
  logic active;     // taken, waiting for the register file
  logic serving;    // the taken request has stayed high
  logic take;

  assign take = armed & ring_ready_seen & request_seen & ~active & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!ring_ready_seen) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
      if (take) begin
        active <= 1'b1;
      end else if (access_done) begin
        active <= 1'b0;
      end
    end
  end

  // After a ring reset the node can raise a new request while the core still
  // works on the old one, so an access whose request fell is never acknowledged.
  always_ff @(posedge clk) begin
    if (reset) begin
      serving <= 1'b0;
    end else if (take) begin
      serving <= 1'b1;
    end else if (!request_seen) begin
      serving <= 1'b0;
    end
  end

  // The ring node holds these while request is high, and request_seen
  // qualifies the capture.
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // ACKNOWLEDGE
  // The read data register has no reset, so it stays stable if the core
  // resets while the ring node is sampling it.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (active && access_done) begin
      acknowledge <= serving & request_seen;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (active && access_done) begin
      acknowledge_data <= access_read_data;
    end
  end

endmodule
