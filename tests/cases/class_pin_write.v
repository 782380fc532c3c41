`timescale 1ns/1ps

module class_pin_write_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic flip,
  output logic sync_reset_n
);

  logic clear_n;
  logic meta;

  // The gate that the mutant netlist puts on the reset clear, with the mutant off
  assign clear_n = rst_n ^ flip;

  always_ff @(posedge clk or negedge clear_n)
    if (!clear_n) begin
      meta <= 1'b0;
      sync_reset_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_reset_n <= meta;
    end

endmodule

module class_pin_write;

  logic clk = 1'b0;
  logic rst_n;
  logic rst_n_drive;
  logic flip;
  logic sync_reset_n;

  class_pin_write_sync dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .flip         (flip),
    .sync_reset_n (sync_reset_n)
  );

  initial forever #5 clk = ~clk;

`ifdef PIN_COPY
  always @(edge rst_n_drive)
    rst_n = rst_n_drive;
`endif

  // The pin falls 8 ns before a rising edge, so the synchronizer must read 0 well after it
  class driver;
    task pulse();
      #27;
`ifdef PIN_COPY
      rst_n_drive = 1'b0;
`else
      rst_n = 1'b0;
`endif
      #20;
      if (sync_reset_n === 1'b0)
        $display("sync_reset_n %b with rst_n %b: cleared", sync_reset_n, rst_n);
      else
        $display("sync_reset_n %b with rst_n %b: missed", sync_reset_n, rst_n);
      $finish;
    endtask
  endclass

  initial begin
    driver d;
    rst_n = 1'b1;
    rst_n_drive = 1'b1;
    flip = 1'b0;
    d = new();
    d.pulse();
  end

endmodule
