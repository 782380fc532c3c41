// Reset synchronizer that asserts asynchronously and releases after two clock edges.
module npml_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic clear_n;
  logic release_meta;
  logic release_stable;

  // Test mode holds the reset released so that scan owns every flop.
  assign clear_n = async_reset_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_meta <= 1'b0;
      release_stable <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_stable <= release_meta;
    end
  end

  assign sync_reset_n = release_stable | test_mode;

endmodule
