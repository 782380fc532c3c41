`timescale 1ns/1ps

module npml_ring_chain_tb;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic         ring_in_frame;
  logic [7:0]   ring_mid;
  logic         ring_mid_frame;
  logic [7:0]   ring_out;
  logic         ring_out_frame;
  logic [1:0]   tr_valid;
  logic [1:0]   tr_bit;
  logic [1:0]   bm_valid;
  logic [7:0]   tr_sample[2][2];
  logic [8:0]   tr_combined[2];
  logic [159:0] bm_metric[2];
  logic [15:0]  scan_out[2];

  // TWO NODES ON ONE RING
  npml u_first (
    .clk            (clk),
    .rst_n          (rst_n),
    .afe_valid      (1'b0),
    .afe_sample_a   (6'd0),
    .afe_sample_b   (6'd0),
    .tr_valid       (tr_valid[0]),
    .tr_bit         (tr_bit[0]),
    .tr_sample_a    (tr_sample[0][0]),
    .tr_sample_b    (tr_sample[0][1]),
    .tr_ideal       (),
    .tr_combined    (tr_combined[0]),
    .bm_valid       (bm_valid[0]),
    .bm_metric      (bm_metric[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_mid),
    .ring_out_frame (ring_mid_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out[0])
  );

  npml u_second (
    .clk            (clk),
    .rst_n          (rst_n),
    .afe_valid      (1'b0),
    .afe_sample_a   (6'd0),
    .afe_sample_b   (6'd0),
    .tr_valid       (tr_valid[1]),
    .tr_bit         (tr_bit[1]),
    .tr_sample_a    (tr_sample[1][0]),
    .tr_sample_b    (tr_sample[1][1]),
    .tr_ideal       (),
    .tr_combined    (tr_combined[1]),
    .bm_valid       (bm_valid[1]),
    .bm_metric      (bm_metric[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_mid),
    .ring_in_frame  (ring_mid_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out[1])
  );

  initial begin
    clk = 0;
    forever #0.4545 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #2.718;
    forever #4.0 ring_clk = ~ring_clk;
  end

  task automatic fail(string msg);
    $display("RING CHAIN FAIL: %s", msg);
    $finish;
  endtask

  // One frame out, and the frame that comes back after both nodes.
  task automatic frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                       input logic [7:0] data, output logic [7:0] back[4]);
    logic [7:0] tx[4];
    tx = '{hop, command, address, data};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      if (i >= 2) begin
        if (ring_out_frame !== 1'b1)
          fail("frame did not come back two ring cycles later");
        back[i - 2] = ring_out;
      end
      ring_in <= i < 4 ? tx[i] : 8'h00;
      ring_in_frame <= i < 4;
    end
    repeat (6)
      @(negedge ring_clk);
  endtask

  task automatic write(int node, logic [7:0] address, logic [7:0] data);
    logic [7:0] back[4];
    for (int tries = 0; tries < 50; tries++) begin
      frame(8'(node), 8'h01, address, data, back);
      if (back[0] !== 8'(node - 2) || back[2] !== address || back[3] !== data)
        fail($sformatf("write to node %0d came back as %h %h %h %h", node, back[0], back[1], back[2], back[3]));
      if (back[1] === 8'h11)
        return;
      if (back[1] !== 8'h21)
        fail($sformatf("write to node %0d has status %h", node, back[1]));
    end
    fail("write refused 50 times");
  endtask

  task automatic read(int node, logic [7:0] address, output logic [7:0] data);
    logic [7:0] back[4];
    int tries;
    tries = 0;
    do begin
      frame(8'(node), 8'h02, address, 8'h00, back);
      tries++;
      if (tries > 50 || back[0] !== 8'(node - 2))
        fail("read not taken");
    end while (back[1] !== 8'h12);
    tries = 0;
    do begin
      frame(8'(node), 8'h03, 8'h00, 8'h00, back);
      tries++;
      if (tries > 50 || back[0] !== 8'(node - 2))
        fail("fetch not answered");
    end while (back[1] !== 8'h13);
    data = back[3];
  endtask

  initial begin
    logic [7:0] d;
    logic [7:0] back[4];
    rst_n = 0;
    ring_rst_n = 0;
    ring_in = 0;
    ring_in_frame = 0;
    #40;
    rst_n = 1;
    ring_rst_n = 1;
    #100;

    // Each write reaches only the node that HOP addresses
    write(0, 8'h08, 8'h05);
    write(1, 8'h08, 8'h0a);
    read(0, 8'h08, d);
    if (d !== 8'h05)
      fail($sformatf("first node ZONE %h", d));
    read(1, 8'h08, d);
    if (d !== 8'h0a)
      fail($sformatf("second node ZONE %h", d));
    write(1, 8'h08, 8'h13);
    read(0, 8'h08, d);
    if (d !== 8'h05)
      fail($sformatf("first node ZONE %h after a write to the second", d));
    read(1, 8'h08, d);
    if (d !== 8'h13)
      fail($sformatf("second node ZONE %h", d));

    // A frame for a third node passes both, with HOP lowered by two and nothing else changed
    frame(8'd2, 8'h01, 8'h08, 8'h1f, back);
    if (back[0] !== 8'd0 || back[1] !== 8'h01 || back[2] !== 8'h08 || back[3] !== 8'h1f)
      fail($sformatf("frame for a third node came back as %h %h %h %h", back[0], back[1], back[2], back[3]));
    read(0, 8'h08, d);
    if (d !== 8'h05)
      fail("first node acted on a frame for a third node");
    read(1, 8'h08, d);
    if (d !== 8'h13)
      fail("second node acted on a frame for a third node");

    $display("RING CHAIN PASS");
    $finish;
  end

  initial begin
    #200_000;
    fail("watchdog");
  end

endmodule
