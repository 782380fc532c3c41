`timescale 1ns/1ps

module npml_tb;

  import npml_model_pkg::*;

  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;
  localparam int MAX_CANDIDATES = 800;
  localparam int LINK_FRAMES = 24;

  // REGISTER ADDRESSES
  localparam int A_ID = 8'h00;
  localparam int A_CONTROL = 8'h01;
  localparam int A_STEP_PRED = 8'h02;
  localparam int A_STEP_FIR = 8'h03;
  localparam int A_SKEW_A_LO = 8'h04;
  localparam int A_SKEW_A_HI = 8'h05;
  localparam int A_SKEW_B_LO = 8'h06;
  localparam int A_SKEW_B_HI = 8'h07;
  localparam int A_ZONE = 8'h08;
  localparam int A_COMMAND = 8'h09;
  localparam int A_STATUS = 8'h0a;
  localparam int A_SKIP_LOAD_LO = 8'h0b;
  localparam int A_SKIP_READ_LO = 8'h0d;
  localparam int A_SKIP_FW = 8'h0f;
  localparam int A_COEF_SELECT = 8'h10;
  localparam int A_ZONE_SRAM = 8'h11;
  localparam int A_ZONE_ADDRESS = 8'h12;
  localparam int A_STATS_ADDRESS = 8'h13;
  localparam int A_LMS_ADDRESS = 8'h14;
  localparam int A_OVERFLOW_LO = 8'h15;
  localparam int A_WRITE_DATA = 8'h18;
  localparam int A_READ_DATA = 8'h20;

  // DUT PINS
  logic         clk = 1'b0;                 // no falling edge at time zero
  logic         rst_n;
  logic         afe_valid;
  logic [5:0]   afe_sample_a;
  logic [5:0]   afe_sample_b;
  logic         tr_valid;
  logic         tr_bit;
  logic [7:0]   tr_sample_a;
  logic [7:0]   tr_sample_b;
  logic [7:0]   tr_ideal;
  logic [8:0]   tr_combined;
  logic         bm_valid;
  logic [159:0] bm_metric;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic         ring_in_frame;
  logic [7:0]   ring_out;
  logic         ring_out_frame;
  logic [15:0]  scan_out;

  npml dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .afe_valid      (afe_valid),
    .afe_sample_a   (afe_sample_a),
    .afe_sample_b   (afe_sample_b),
    .tr_valid       (tr_valid),
    .tr_bit         (tr_bit),
    .tr_sample_a    (tr_sample_a),
    .tr_sample_b    (tr_sample_b),
    .tr_ideal       (tr_ideal),
    .tr_combined    (tr_combined),
    .bm_valid       (bm_valid),
    .bm_metric      (bm_metric),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // RUN OPTIONS
  string test;
  int seed;
  real period_ns;

  // CLOCKS
  // A test may change the clk period or hold clk low. The hold is polled at each half period, so clk
  // stops at its next falling edge and starts again with a rising edge up to half a period after the release.
  real clk_period_ns;
  bit  clk_hold;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_period_ns = period_ns;
    clk_hold = 0;
    clk = 0;
    forever begin
      #(clk_period_ns / 2.0);
      if (clk || !clk_hold)
        clk = ~clk;
    end
  end

  // A test may slow ring_clk or hold it low, in the same way as clk.
  real ring_half_ns = 4.0;
  bit  ring_clk_hold = 0;

  initial begin
    ring_clk = 0;
    #3.1416;
    forever begin
      #(ring_half_ns);
      if (ring_clk || !ring_clk_hold)
        ring_clk = ~ring_clk;
    end
  end

  // RANDOM NUMBERS
  int unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // Unit normal times 16, from a sum of twelve uniforms.
  function automatic int gauss16();
    int s;
    s = 0;
    for (int i = 0; i < 12; i++)
      s += int'(rnd() & 255);
    return (s - 1530) / 16;
  endfunction

  // FAILURE AND COUNTS
  int n_metric;
  int n_tr;
  int n_reg;
  int n_hold;
  int n_ring;
  int n_refused;
  int refuse_limit;

  task automatic fail(string msg);
    $display("BENCH FAIL cycle %0d: %s", cyc, msg);
    $finish;
  endtask

  // STIMULUS STATE
  int  cyc;
  bit  traffic;
  int  gap_pct;
  int  pace_pairs;
  int  pace_cycles;
  bit  const_mode;
  int  const_a;
  int  const_b;
  bit  swing;
  int  swing_a;
  int  swing_b;
  int  sigma_a;
  int  sigma_b;
  bit  ones_mode;
  bit  zeros_mode;
  bit  pattern_noise;
  int  isi_pct;
  int  bits_hist;
  int  s_prev;
  int  pair_index;
  bit  alter_b;
  int  alter_period;
  int  alter_phase;

  bit  drv_valid;
  int  drv_a;
  int  drv_b;

  // Pause of the traffic, in cycles after the start of the last event write
  int  event_start;
  int  pause_from;
  int  pause_to;

  // OBSERVED OUTPUTS OF THE CYCLE
  bit           o_bm_valid;
  logic [159:0] o_bm_metric;
  bit           o_tr_valid;
  bit           o_tr_bit;
  logic [7:0]   o_tr_sa;
  logic [7:0]   o_tr_sb;
  logic [8:0]   o_tr_z;
  logic [7:0]   o_tr_ideal;
  logic [159:0] last_bm_metric;
  logic [33:0]  last_tr;
  bit           bm_seen;
  bit           tr_seen;

  // CHANNEL
  function automatic int channel_level(int b, int i);
    return ((b >> i) & 1) != 0 ? 1 : -1;
  endfunction

  function automatic int clamp6(int v16);
    int x;
    x = v16 >= 0 ? (v16 + 8) / 16 : -((-v16 + 8) / 16);
    if (x > 31)
      x = 31;
    if (x < -32)
      x = -32;
    return x;
  endfunction

  task automatic next_pair(output int xa, output int xb);
    int b;
    int s;
    int na;
    int nb;
    int scale;
    if (const_mode) begin
      xa = swing && pair_index % 2 == 1 ? swing_a : const_a;
      xb = swing && pair_index % 2 == 1 ? swing_b : const_b;
    end
    else begin
      b = ones_mode ? 1 : zeros_mode ? 0 : int'(rnd() & 1);
      bits_hist = ((bits_hist << 1) | b) & 15;
      s = 16 * channel_level(bits_hist, 0) + 32 * channel_level(bits_hist, 1) + 16 * channel_level(bits_hist, 2);
      scale = 16;
      if (pattern_noise && (bits_hist & 8) != 0)
        scale = 48;
      na = gauss16() * sigma_a * scale / 256;
      nb = gauss16() * sigma_b * scale / 256;
      xa = clamp6(s * 6 + s_prev * 6 * isi_pct / 100 + na);
      xb = clamp6(s * 6 + s_prev * 6 * isi_pct / 100 + nb);
      s_prev = s;
    end
    if (alter_b && pair_index % alter_period == alter_phase)
      xb = xb >= 0 ? xb - 9 : xb + 9;
    pair_index++;
  endtask

  // DRIVE AND SAMPLE AT THE FALLING EDGE
  always @(negedge clk) begin
    o_bm_valid = bm_valid;
    o_bm_metric = bm_metric;
    o_tr_valid = tr_valid;
    o_tr_bit = tr_bit;
    o_tr_sa = tr_sample_a;
    o_tr_sb = tr_sample_b;
    o_tr_z = tr_combined;
    o_tr_ideal = tr_ideal;

    if (traffic && (pace_cycles == 0 || cyc * pace_pairs % pace_cycles < pace_pairs) && int'(rnd() % 100) >= gap_pct
        && !(cyc - event_start >= pause_from && cyc - event_start <= pause_to)) begin
      next_pair(drv_a, drv_b);
      drv_valid = 1;
    end
    else begin
      drv_valid = 0;
      drv_a = int'(rnd() % 64) - 32;
      drv_b = int'(rnd() % 64) - 32;
    end
    afe_valid = drv_valid;
    afe_sample_a = drv_a[5:0];
    afe_sample_b = drv_b[5:0];
  end

  // RESET PINS
  // Test steps set the drive variables, and these processes copy them to the pins in the same time step.
  // The scheduler of Verilator 5.046 misses writes made inside a class method, so logic between such a pin
  // and an event control (a mutant gate on the reset clear) was evaluated only at start-up. The copies are
  // edge-controlled because a plain @(x) copy is made combinational and has the same fault.
  logic rst_n_drive;
  logic ring_rst_n_drive;

  always @(edge rst_n_drive)
    rst_n = rst_n_drive;

  always @(edge ring_rst_n_drive)
    ring_rst_n = ring_rst_n_drive;

  // RESET SEEN IN THE CYCLE
  // The core reset ends at the second clock edge after the pin is released, so the cycle after the one
  // in which the pin rises is still a reset cycle.
  // A pin that falls at the very time of a rising edge reaches the flops after that edge, so the edge is
  // judged by the state set at the previous one whichever process runs first.
  bit rst_cycle;
  bit rst_pin_cycle;
  bit rst_at_edge;
  realtime rst_fall_time = -1.0;
  bit judging;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    rst_cycle = 1;
    rst_pin_cycle = 1;
  end

  // MODEL CANDIDATES
  npml_model cands[$];
  string     last_mismatch;

  function automatic string compare(npml_model m, output int nm, output int nt);
    nm = 0;
    nt = 0;
    if (m.lost != "")
      return m.lost;
    if (m.exp_bm_check) begin
      if (o_bm_valid !== m.exp_bm_valid)
        return $sformatf("bm_valid %0d, model %0d", o_bm_valid, m.exp_bm_valid);
      nm++;
      if (m.exp_bm_valid)
        for (int j = 0; j < 16; j++)
          if (m.exp_bm_known[j]) begin
            if (o_bm_metric[10 * j +: 10] !== m.exp_bm_metric[10 * j +: 10])
              return $sformatf("metric %0d is %0d, model %0d", j, o_bm_metric[10 * j +: 10], m.exp_bm_metric[10 * j +: 10]);
            nm++;
          end
    end
    if (o_tr_valid !== m.exp_tr_valid)
      return $sformatf("tr_valid %0d, model %0d", o_tr_valid, m.exp_tr_valid);
    nt++;
    if (m.exp_tr_valid) begin
      if (o_tr_bit !== m.exp_tr_bit)
        return $sformatf("tr_bit %0d, model %0d", o_tr_bit, m.exp_tr_bit);
      nt++;
      if (m.exp_tr_known) begin
        if (o_tr_sa !== m.exp_tr_sa[7:0] || o_tr_sb !== m.exp_tr_sb[7:0] || o_tr_z !== m.exp_tr_z[8:0])
          return $sformatf("tr samples %0d %0d %0d, model %0d %0d %0d", $signed(o_tr_sa), $signed(o_tr_sb),
                           $signed(o_tr_z), m.exp_tr_sa, m.exp_tr_sb, m.exp_tr_z);
        nt += 3;
      end
      if (m.exp_tr_ideal_known) begin
        if (o_tr_ideal !== m.exp_tr_ideal[7:0])
          return $sformatf("tr_ideal %0d, model %0d", $signed(o_tr_ideal), m.exp_tr_ideal);
        nt++;
      end
    end
    return "";
  endfunction

  task automatic model_cycle(bit rst);
    npml_model keep[$];
    string first;
    int nm;
    int nt;
    int cm;
    int ct;
    first = "";
    cm = 0;
    ct = 0;
    foreach (cands[i]) begin
      string msg;
      cands[i].step(rst, drv_valid, drv_a, drv_b, o_bm_valid, o_bm_metric);
      if (judging)
        msg = compare(cands[i], nm, nt);
      else
        msg = "";
      if (msg == "") begin
        if (keep.size() == 0) begin
          cm = nm;
          ct = nt;
        end
        keep.push_back(cands[i]);
      end
      else if (first == "")
        first = msg;
    end
    if (keep.size() == 0)
      fail($sformatf("%s (%0d model candidates)", first, cands.size()));
    cands = keep;
    n_metric += cm;
    n_tr += ct;
    if (rst)
      judging = 1;
  endtask

  // HOLD OF OUTPUTS WHILE NOT VALID
  task automatic hold_check(bit rst);
    if (judging && !rst) begin
      if (!o_bm_valid && bm_seen) begin
        if (o_bm_metric !== last_bm_metric)
          fail("bm_metric changed while bm_valid was low");
        n_hold++;
      end
      if (!o_tr_valid && tr_seen) begin
        if ({o_tr_bit, o_tr_sa, o_tr_sb, o_tr_z, o_tr_ideal} !== last_tr)
          fail($sformatf("tr outputs changed while tr_valid was low: bit,a,b,z,ideal %h, before %h",
                         {o_tr_bit, o_tr_sa, o_tr_sb, o_tr_z, o_tr_ideal}, last_tr));
        n_hold++;
      end
    end
    if (o_bm_valid)
      bm_seen = 1;
    if (o_tr_valid)
      tr_seen = 1;
    if (rst) begin
      bm_seen = 0;
      tr_seen = 0;
    end
    last_bm_metric = o_bm_metric;
    last_tr = {o_tr_bit, o_tr_sa, o_tr_sb, o_tr_z, o_tr_ideal};
  endtask

  // FIGURES MEASURED AT THE PORTS
  int  afe_fifo[$];
  int  latency_worst;
  int  skew_max;
  bit  measure;
  int  window_first;
  int  window_last;
  int  window_count;
  bit  probe;
  int  probe_o[$];
  logic [159:0] probe_m[$];
  int  probe_d[$];
  bit  drv_history[4096];
  bit  bm_history[4096];
  int  first_pair_cycle;
  int  z_high;
  int  z_low;
  bit  tap_probe;
  int  tap_probe_o[$];
  int  tap_probe_a[$];
  int  tap_probe_b[$];

  always @(posedge clk) begin
    bit rst;
    rst = rst_fall_time == $realtime ? rst_at_edge : rst_cycle;
    hold_check(rst);
    model_cycle(rst);
    if (rst)
      afe_fifo.delete();
    else if (drv_valid)
      afe_fifo.push_back(cyc);
    if (o_bm_valid && !rst && judging) begin
      if (afe_fifo.size() > 0 && measure) begin
        if (cyc - afe_fifo[0] - skew_max > latency_worst)
          latency_worst = cyc - afe_fifo[0] - skew_max;
      end
      if (afe_fifo.size() > 0)
        void'(afe_fifo.pop_front());
      if (measure) begin
        if (window_count == 0)
          window_first = cyc;
        window_last = cyc;
        window_count++;
      end
      if (probe) begin
        probe_o.push_back(cyc);
        probe_m.push_back(o_bm_metric);
      end
    end
    if (o_tr_valid && probe)
      probe_d.push_back(o_tr_bit);
    if (o_tr_valid && tap_probe && judging && !rst) begin
      tap_probe_o.push_back(cands[0].exp_tr_o);
      tap_probe_a.push_back(int'($signed(o_tr_sa)));
      tap_probe_b.push_back(int'($signed(o_tr_sb)));
    end
    if (o_tr_valid && judging && !rst) begin
      if (o_tr_z === 9'h0ff)
        z_high++;
      if (o_tr_z === 9'h100)
        z_low++;
    end
    drv_history[cyc & 4095] = drv_valid;
    bm_history[cyc & 4095] = o_bm_valid;
    cyc++;
    rst_cycle = !rst_n || (rst_pin_cycle && rst_n);
    rst_pin_cycle = !rst_n;
    rst_at_edge = rst_cycle;
    if (rst && !rst_cycle)
      first_pair_cycle = cyc;
  end

  // CANDIDATE FORKS FOR EVENTS WHOSE CORE CYCLE IS NOT KNOWN
  task automatic fork_event(event_kind_t kind, int lo, int hi, int arg, logic [63:0] data);
    npml_model next[$];
    foreach (cands[i])
      for (int c = lo; c <= hi; c++) begin
        npml_model m;
        if (c < cands[i].t)
          continue;
        m = cands[i].clone();
        m.schedule(kind, c, arg, data);
        next.push_back(m);
      end
    if (next.size() > MAX_CANDIDATES)
      fail($sformatf("%0d model candidates, too many to follow", next.size()));
    cands = next;
  endtask

  // Candidates for a zone load and a coefficient write strobed together, for each load cycle and each wait of
  // the write behind it
  task automatic fork_load_write(int lo, int hi, int zone, int wait_lo, int wait_hi, int item, logic [63:0] data);
    npml_model next[$];
    foreach (cands[i])
      for (int c = lo; c <= hi; c++)
        for (int w = wait_lo; w <= wait_hi; w++) begin
          npml_model m;
          if (c < cands[i].t)
            continue;
          m = cands[i].clone();
          m.schedule(EV_LOAD, c, zone, 0);
          m.schedule(EV_COEF, c + w, item, data);
          next.push_back(m);
        end
    if (next.size() > MAX_CANDIDATES)
      fail($sformatf("%0d model candidates, too many to follow", next.size()));
    cands = next;
  endtask

  // Drops every candidate but one after a reset that cleared what they differed in. Their LMS SRAM words
  // may still differ, so those are marked unknown.
  task automatic collapse();
    npml_model m;
    m = cands[0];
    for (int e = 0; e < 64; e++)
      m.lms_known[e] = 0;
    cands.delete();
    cands.push_back(m);
  endtask

  int ring_gap;
  logic [63:0] zone_words[4][8];

  // RING PINS
  // The test steps set the next byte before the rising edge, and this process drives it at the falling edge,
  // so the pins change in a module process and not inside a class method.
  logic [7:0] ring_next;
  bit         ring_next_frame;
  logic [7:0] ring_out_sample;
  bit         ring_out_frame_sample;
  int         ring_out_bytes;

  always @(negedge ring_clk) begin
    ring_out_sample = ring_out;
    ring_out_frame_sample = ring_out_frame;
    if (ring_out_frame === 1'b1)
      ring_out_bytes++;
    ring_in = ring_next;
    ring_in_frame = ring_next_frame;
  end

  // RING RESET RELEASE AT THE PINS
  // Ring edges count from the last release, and cyc is kept at each of the first eight.
  int ring_assert_cycle;
  int ring_release_cycle;
  int ring_release_edges;
  int ring_first_byte_edge;
  int cyc_at_ring_edge[9];
  realtime clk_rise_time;

  always @(negedge ring_rst_n)
    ring_assert_cycle = cyc;

  always @(posedge ring_rst_n) begin
    ring_release_cycle = cyc;
    ring_release_edges = 0;
    ring_first_byte_edge = -1;
  end

  always @(posedge ring_clk) begin
    ring_release_edges++;
    if (ring_release_edges < 9)
      cyc_at_ring_edge[ring_release_edges] = cyc;
    if (ring_rst_n === 1'b1 && ring_first_byte_edge < 0 && ring_in_frame === 1'b1)
      ring_first_byte_edge = ring_release_edges;
  end

  always @(posedge clk)
    clk_rise_time = $realtime;

  // DATA BYTE AT THE NODE'S INPUT
  // cyc at the ring edge that samples the DATA byte of the last frame, where the node raises a taken request
  int frame_bytes_in;
  int cyc_at_data_byte;

  // ring_clk edges from the last fall of rst_n to the edge that samples the COMMAND byte of the last frame
  int ring_edges_from_rst;
  int rst_edges_at_command;

  always @(negedge rst_n)
    ring_edges_from_rst = 0;

  always @(posedge ring_clk) begin
    frame_bytes_in = ring_in_frame === 1'b1 ? frame_bytes_in + 1 : 0;
    ring_edges_from_rst++;
    if (frame_bytes_in == 2)
      rst_edges_at_command = ring_edges_from_rst;
    if (frame_bytes_in == 4)
      cyc_at_data_byte = cyc;
  end

  task automatic apply_write(int addr, logic [7:0] data);
    foreach (cands[i])
      cands[i].write_reg(addr, data);
  endtask

  // STIMULUS DEFAULTS
  task automatic stimulus_defaults();
    traffic = 0;
    gap_pct = 0;
    pace_pairs = 0;
    pace_cycles = 0;
    const_mode = 0;
    ones_mode = 0;
    zeros_mode = 0;
    event_start = 0;
    pause_from = 1;
    pause_to = 0;
    pattern_noise = 0;
    isi_pct = 0;
    sigma_a = 16;
    sigma_b = 16;
    bits_hist = 0;
    s_prev = 0;
    pair_index = 0;
    swing = 0;
    alter_b = 0;
    alter_period = 1;
    alter_phase = 0;
    ring_gap = 4;
    skew_max = 0;
    measure = 0;
    probe = 0;
    refuse_limit = 400;
    tap_probe = 0;
  endtask

  // Test steps are class methods, so the simulator keeps each as one routine instead of copying it into every caller.
  class driver;

    // RING DRIVER AND TESTS
    task agent_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3,
                     output logic [7:0] r0, output logic [7:0] r1, output logic [7:0] r2,
                     output logic [7:0] r3, output bit seen);
      logic [7:0] tx[4];
      logic [7:0] rx[4];
      tx[0] = b0;
      tx[1] = b1;
      tx[2] = b2;
      tx[3] = b3;
      seen = 1;
      for (int i = 0; i < 6; i++) begin
        @(posedge ring_clk);
        if (i >= 2) begin
          rx[i - 2] = ring_out_sample;
          if (ring_out_frame_sample !== 1'b1)
            seen = 0;
        end
        ring_next_frame = i < 4;
        ring_next = i < 4 ? tx[i] : 8'(rnd());
      end
      r0 = rx[0];
      r1 = rx[1];
      r2 = rx[2];
      r3 = rx[3];
      repeat (ring_gap)
        @(posedge ring_clk);
    endtask

    task agent_op(input logic [1:0] op, input logic [7:0] addr, input logic [7:0] data,
                            output bit ack, output bit busy, output logic [7:0] rdata);
      logic [7:0] r0;
      logic [7:0] r1;
      logic [7:0] r2;
      logic [7:0] r3;
      bit seen;
      agent_frame(8'd0, {6'd0, op}, addr, data, r0, r1, r2, r3, seen);
      if (!seen)
        fail("addressed frame did not come back on ring_out");
      if (r0 !== 8'd255 || r2 !== addr || r1[1:0] !== op || r1[7:6] !== 2'b00 || r1[3:2] !== 2'b00)
        fail($sformatf("returned frame %h %h %h %h for op %0d address %h", r0, r1, r2, r3, op, addr));
      if (op != OP_FETCH && r3 !== data)
        fail("DATA changed in a frame that was not a FETCH");
      ack = r1[4];
      busy = r1[5];
      if (ack && busy)
        fail("ACK and BUSY together");
      rdata = r3;
      n_ring++;
      if (busy && op != OP_FETCH)
        n_refused++;
    endtask

    task agent_write(input int addr, input logic [7:0] data);
      bit ack;
      bit busy;
      logic [7:0] r;
      for (int tries = 0; tries < refuse_limit; tries++) begin
        agent_op(OP_WRITE, addr[7:0], data, ack, busy, r);
        if (ack)
          return;
        if (!busy)
          fail("WRITE answered with neither ACK nor BUSY");
      end
      fail($sformatf("WRITE of %02h refused %0d times", addr[7:0], refuse_limit));
    endtask

    task agent_read(input int addr, output logic [7:0] data);
      bit ack;
      bit busy;
      logic [7:0] r;
      int tries;
      tries = 0;
      do begin
        agent_op(OP_READ, addr[7:0], 8'(rnd()), ack, busy, r);
        if (!ack && !busy)
          fail("READ answered with neither ACK nor BUSY");
        tries++;
        if (tries >= refuse_limit)
          fail($sformatf("READ of %02h refused %0d times", addr[7:0], refuse_limit));
      end while (!ack);
      tries = 0;
      do begin
        agent_op(OP_FETCH, 8'(rnd()), 8'(rnd()), ack, busy, data);
        if (!ack && !busy)
          fail("FETCH of a posted read answered with neither ACK nor BUSY");
        tries++;
        if (tries >= refuse_limit)
          fail($sformatf("FETCH of the read of %02h pending %0d times", addr[7:0], refuse_limit));
      end while (!ack);
    endtask

    task ring_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3,
                              output logic [7:0] r0, output logic [7:0] r1, output logic [7:0] r2,
                              output logic [7:0] r3, output bit seen);
      agent_frame(b0, b1, b2, b3, r0, r1, r2, r3, seen);
    endtask

    task ring_op(input logic [1:0] op, input logic [7:0] addr, input logic [7:0] data,
                           output bit ack, output bit busy, output logic [7:0] rdata);
      agent_op(op, addr, data, ack, busy, rdata);
    endtask

    task rwrite(input int addr, input logic [7:0] data);
      agent_write(addr, data);
      apply_write(addr, data);
    endtask

    task rread(input int addr, output logic [7:0] data);
      agent_read(addr, data);
    endtask

    // Reads a register and keeps the model candidates that predict it.
    task check_reg(input int addr);
      logic [7:0] d;
      npml_model keep[$];
      logic [7:0] v0;
      logic [7:0] m0;
      rread(addr, d);
      foreach (cands[i]) begin
        logic [7:0] v;
        logic [7:0] m;
        cands[i].read_reg(addr, v, m);
        if (i == 0) begin
          v0 = v;
          m0 = m;
        end
        if (((d ^ v) & m) == 0)
          keep.push_back(cands[i]);
      end
      if (keep.size() == 0)
        fail($sformatf("register %h reads %h, model %h (mask %h, %0d candidates)", addr, d, v0, m0, cands.size()));
      cands = keep;
      if (m0 != 0)
        n_reg++;
    endtask

    task check_read_data(int bytes);
      for (int i = 0; i < bytes; i++)
        check_reg(A_READ_DATA + i);
    endtask

    task wait_cycles(int n);
      repeat (n)
        @(posedge clk);
    endtask

    task ring_sync();
      logic [7:0] d;
      rread(A_ID, d);
      if (d !== 8'ha7)
        fail($sformatf("ID reads %h", d));
    endtask

    // COMMAND WRITE INSIDE TRAFFIC: candidates for each core cycle in the window
    task event_write(int addr, logic [7:0] data, event_kind_t kind, int width, int arg, logic [63:0] evdata,
                     int first = 20);
      bit ack;
      bit busy;
      logic [7:0] r;
      int lo;
      ring_sync();
      @(negedge ring_clk);
      event_start = cyc;
      lo = cyc + first;
      fork_event(kind, lo, lo + width, arg, evdata);
      ring_op(OP_WRITE, addr[7:0], data, ack, busy, r);
      if (!ack)
        fail("event write was not taken");
    endtask

    // LOAD_ZONE and WRITE_COEF in one COMMAND write inside traffic
    task load_write_event(int zone, int item, logic [63:0] data);
      bit ack;
      bit busy;
      logic [7:0] r;
      rwrite(A_ZONE, zone[7:0]);
      rwrite(A_COEF_SELECT, item[7:0]);
      for (int i = 0; i < 6; i++)
        rwrite(A_WRITE_DATA + i, data[8 * i +: 8]);
      ring_sync();
      @(negedge ring_clk);
      event_start = cyc;
      fork_load_write(cyc + 44, cyc + 53, zone, 16, 30, item, data);
      ring_op(OP_WRITE, A_COMMAND, 8'h09, ack, busy, r);
      if (!ack)
        fail("load and coefficient write was not taken");
    endtask

    // ZONE SRAM AND ZONE LOADS
    task write_zone_word(int sram, int address, logic [63:0] word);
      logic [7:0] v;
      logic [7:0] m;
      cands[0].read_reg(A_ZONE_SRAM, v, m);
      if (v[1:0] != sram[1:0])
        rwrite(A_ZONE_SRAM, sram[7:0]);
      rwrite(A_ZONE_ADDRESS, address[7:0]);
      for (int i = 0; i < 8; i++)
        if (cands[0].regs[A_WRITE_DATA + i] !== word[8 * i +: 8])
          rwrite(A_WRITE_DATA + i, word[8 * i +: 8]);
      rwrite(A_COMMAND, 8'h10);
    endtask

    task program_zone(int zone);
      for (int w = 0; w < 8; w++) begin
        write_zone_word(0, zone * 8 + w, zone_words[0][w]);
        write_zone_word(1, zone * 8 + w, zone_words[1][w]);
      end
      for (int k = 0; k < FIR_TAPS; k++)
        write_zone_word(2, zone * 8 + k, zone_words[2][k]);
      write_zone_word(3, zone * 8, zone_words[3][0]);
    endtask

    task wait_status_idle();
      logic [7:0] d;
      for (int i = 0; i < 100; i++) begin
        rread(A_STATUS, d);
        if (d[0] == 0 && d[2] == 0)
          return;
      end
      fail("STATUS stays busy");
    endtask

    task load_zone(int zone);
      rwrite(A_ZONE, zone[7:0]);
      rwrite(A_COMMAND, 8'h01);
      wait_status_idle();
      check_reg(A_STATUS);
      wait_cycles(80);
    endtask

    function logic [63:0] branch_word(int pa, int pb, int mu, int k, int c);
      logic [63:0] w;
      w = 0;
      w[7:0] = pa[7:0];
      w[15:8] = pb[7:0];
      w[23:16] = mu[7:0];
      w[31:24] = k[7:0];
      w[41:32] = c[9:0];
      return w;
    endfunction

    function logic [63:0] gain_word(int ga, int gb, int t0, int t1, int t2, int shift);
      logic [63:0] w;
      w = 0;
      w[8:0] = ga[8:0];
      w[24:16] = gb[8:0];
      w[39:32] = t0[7:0];
      w[47:40] = t1[7:0];
      w[55:48] = t2[7:0];
      w[59:56] = shift[3:0];
      return w;
    endfunction

    task set_taps(int ha[MAX_TAPS], int hb[MAX_TAPS]);
      for (int k = 0; k < 8; k++) begin
        zone_words[2][k] = 0;
        zone_words[2][k][9:0] = ha[k][9:0];
        zone_words[2][k][25:16] = hb[k][9:0];
      end
    endtask

    // Realistic set for the channel above: the main tap undoes the 3/8 AFE scale, the second the 10% ISI.
    task make_zone_real(int ga, int gb, bit variance_terms);
      int ha[MAX_TAPS];
      int hb[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++) begin
        ha[k] = k == 0 ? 341 : k == 1 ? -34 : rnd_range(-4, 4);
        hb[k] = k == 0 ? 341 : k == 1 ? -34 : rnd_range(-4, 4);
      end
      set_taps(ha, hb);
      zone_words[3][0] = gain_word(ga, gb, 16, 32, 16, 4);
      for (int j = 0; j < 16; j++) begin
        int k;
        int c;
        k = rnd_range(40, 88);
        c = rnd_range(0, 40);
        if (variance_terms) begin
          if (j >= 8) begin
            k = 8;
            c = 60;
          end
          else begin
            k = 72;
            c = 0;
          end
        end
        if (j < 8)
          zone_words[0][j] = branch_word(rnd_range(2, 8), rnd_range(1, 4), rnd_range(-2, 2), k, c);
        else
          zone_words[1][j - 8] = branch_word(rnd_range(2, 8), rnd_range(1, 4), rnd_range(-2, 2), k, c);
      end
    endtask

    // Probe set: identity taps and a large mean, so every first update of a branch lowers its mean by one.
    task make_zone_probe();
      int ha[MAX_TAPS];
      int hb[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++) begin
        ha[k] = k == 0 ? 128 : 0;
        hb[k] = k == 0 ? 128 : 0;
      end
      set_taps(ha, hb);
      zone_words[3][0] = gain_word(64, 64, 8, 4, 2, 4);
      for (int w = 0; w < 8; w++) begin
        zone_words[0][w] = branch_word(0, 0, 100, 1, 0);
        zone_words[1][w] = branch_word(0, 0, 100, 1, 0);
      end
    endtask

    // Large taps and a small target, so the residuals are large and the sums overflow quickly.
    task make_zone_overflow();
      int ha[MAX_TAPS];
      int hb[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++) begin
        ha[k] = k == 0 ? 511 : 0;
        hb[k] = k == 0 ? 480 : 0;
      end
      set_taps(ha, hb);
      zone_words[3][0] = gain_word(64, 64, 4, 2, 1, 8);
      for (int w = 0; w < 8; w++) begin
        zone_words[0][w] = branch_word(3, 2, 1, 1, 5);
        zone_words[1][w] = branch_word(3, 2, 1, 1, 5);
      end
    endtask

    // Taps well above unity and full-scale gains, so y and z reach their rails and the residuals span 10 bits.
    task make_zone_loud(int ga, int gb, int tap_b, int target, int shift, int k_low, int k_high, int c_low, int c_high);
      int ha[MAX_TAPS];
      int hb[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++) begin
        ha[k] = k == 0 ? 511 : k == 1 ? 160 : 0;
        hb[k] = k == 0 ? tap_b : k == 1 ? (tap_b < 0 ? -160 : 160) : 0;
      end
      set_taps(ha, hb);
      zone_words[3][0] = gain_word(ga, gb, target, target / 2, target + target / 4, shift);
      for (int j = 0; j < 16; j++) begin
        logic [63:0] w;
        w = branch_word(rnd_range(-6, 6), rnd_range(-6, 6), rnd_range(-20, 20), rnd_range(k_low, k_high),
                        rnd_range(c_low, c_high));
        if (j < 8)
          zone_words[0][j] = w;
        else
          zone_words[1][j - 8] = w;
      end
    endtask

    // Identity taps and offsets that keep the detector on the alternating path, so pattern 5 is decided on
    // every other pair with a residual that the predictor cannot cancel.
    task make_zone_rails(int sign);
      int ha[MAX_TAPS];
      int hb[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++) begin
        ha[k] = k == 0 ? 128 : 0;
        hb[k] = k == 0 ? 128 : 0;
      end
      set_taps(ha, hb);
      zone_words[3][0] = gain_word(255, 255, 2 * sign, 30 * sign, 2 * sign, 6);
      for (int j = 0; j < 16; j++) begin
        logic [63:0] w;
        if (j == 5)
          w = branch_word(0, 0, 0, 1, 0);
        else if (j == 10)
          w = branch_word(0, 0, 3, 1, 0);
        else
          w = branch_word(0, 0, 0, 0, 1023);
        if (j < 8)
          zone_words[0][j] = w;
        else
          zone_words[1][j - 8] = w;
      end
    endtask

    // Identity taps, no gain on reader a, zero targets and every branch but 15 at the largest offset, so a constant
    // input is decided as all ones with fixed residuals
    task make_zone_edge();
      int ha[MAX_TAPS];
      int hb[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++) begin
        ha[k] = k == 0 ? 128 : 0;
        hb[k] = k == 0 ? 128 : 0;
      end
      set_taps(ha, hb);
      zone_words[3][0] = gain_word(0, 255, 0, 0, 0, 0);
      for (int w = 0; w < 8; w++) begin
        zone_words[0][w] = branch_word(0, 0, 0, 0, 1023);
        zone_words[1][w] = w == 7 ? branch_word(65, 0, 0, 64, 0) : branch_word(0, 0, 0, 0, 1023);
      end
    endtask

    // Identity taps and the ideal of pattern 7 at 28 with every branch but 15 at the largest offset, so constant
    // samples of 29 and 27 are decided as all ones with residuals of 1 and -1
    task make_zone_count();
      int ha[MAX_TAPS];
      int hb[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++) begin
        ha[k] = k == 0 ? 128 : 0;
        hb[k] = k == 0 ? 128 : 0;
      end
      set_taps(ha, hb);
      zone_words[3][0] = gain_word(64, 64, 14, 8, 6, 0);
      for (int w = 0; w < 8; w++) begin
        zone_words[0][w] = branch_word(0, 0, 0, 0, 1023);
        zone_words[1][w] = w == 7 ? branch_word(0, 0, 0, 16, 0) : branch_word(0, 0, 0, 0, 1023);
      end
    endtask

    // The realistic channel with one branch word for every pattern, p_b = -0.75, so p_b * e'_b is positive
    // whenever the lagged residual is negative.
    task make_zone_negative();
      make_zone_real(90, 38, 0);
      for (int w = 0; w < 8; w++) begin
        zone_words[0][w] = branch_word(4, -48, 0, 64, 20);
        zone_words[1][w] = branch_word(4, -48, 0, 64, 20);
      end
    endtask

    // RESETS
    task core_reset(real length_ns);
      rst_n_drive = 1'b0;
      #(length_ns);
      rst_n_drive = 1'b1;
      $display("core reset of %0.1f ns released in cycle %0d", length_ns, cyc);
    endtask

    task both_reset(real length_ns);
      rst_n_drive = 1'b0;
      ring_rst_n_drive = 1'b0;
      #(length_ns);
      rst_n_drive = 1'b1;
      ring_rst_n_drive = 1'b1;
    endtask

    // Random activity, then both resets at a random phase at their minimum length.
    task start();
      traffic = 1;
      gap_pct = 30;
      repeat (rnd_range(5, 40))
        @(negedge clk);
      #(real'(rnd() % 1000) / 137.0);
      both_reset(32.0);
      traffic = 0;
      wait_cycles(8);
      repeat (30)
        @(negedge ring_clk);
    endtask

    task stop_traffic();
      traffic = 0;
      wait_cycles(60);
    endtask

    // Next step of a run from the state of a run's start: clk at its period, default stimulus, a new model from
    // this cycle on, and both resets. SRAM contents stay, and every step programs the zones it loads.
    task fresh_start();
      npml_model m;
      clk_hold = 0;
      clk_period_ns = period_ns;
      ring_clk_hold = 0;
      ring_half_ns = 4.0;
      stimulus_defaults();
      @(negedge clk);
      m = new();
      m.t = cyc;
      cands.delete();
      cands.push_back(m);
      judging = 0;
      start();
    endtask

    task set_skews(int a, int b);
      rwrite(A_SKEW_A_LO, a[7:0]);
      rwrite(A_SKEW_A_HI, {5'd0, a[10:8]});
      rwrite(A_SKEW_B_LO, b[7:0]);
      rwrite(A_SKEW_B_HI, {5'd0, b[10:8]});
      ring_sync();
    endtask

    task set_adaptation(int control, int step_p, int step_mu, int step_f);
      rwrite(A_STEP_PRED, {step_mu[3:0], step_p[3:0]});
      rwrite(A_STEP_FIR, step_f[7:0]);
      rwrite(A_CONTROL, control[7:0]);
      ring_sync();
    endtask

    // STATISTICS READ-BACK
    task read_stats(int pattern, int sram);
      rwrite(A_STATS_ADDRESS, {1'b0, sram[2:0], pattern[3:0]});
      rwrite(A_COMMAND, 8'h40);
      check_read_data(8);
    endtask

    task read_lms(int entry);
      rwrite(A_LMS_ADDRESS, entry[7:0]);
      rwrite(A_COMMAND, 8'h80);
      check_read_data(8);
    endtask

    task read_coef(int item);
      rwrite(A_COEF_SELECT, item[7:0]);
      rwrite(A_COMMAND, 8'h04);
      check_read_data(6);
    endtask

    task check_counters();
      for (int a = A_SKIP_LOAD_LO; a <= A_SKIP_FW; a++)
        check_reg(a);
      check_reg(A_OVERFLOW_LO);
      check_reg(A_OVERFLOW_LO + 1);
      check_reg(A_STATUS);
      $display("skip counts: load %0d, read %0d, coefficient write %0d", cands[0].skip_load, cands[0].skip_read,
               cands[0].skip_fw);
    endtask

    task swap_idle();
      rwrite(A_COMMAND, 8'h02);
      ring_sync();
      wait_cycles(10);
    endtask

    // TESTS

    task test_workload();
      int latency_update;
      string offsets;
      int offset_a;
      int offset_b;
      int offset_cycle;
      make_zone_probe();
      program_zone(1);
      make_zone_real(90, 38, 0);
      program_zone(6);

      // Probe for the metric-to-update delay. Every pair has the same samples and identity taps, so a branch's
      // metric stays constant until the first predictor update of that branch lands. For branch j the first
      // pair n decided as pattern j is found from tr_bit, and the first later pair n' whose metric j differs is
      // found from bm_metric. The update became visible when pair n' read its coefficients, at O(n') - 8, so
      // O(n') - 8 - O(n) is the delay from the pair's metrics to its update.
      load_zone(1);
      set_adaptation(1, 0, 11, 0);
      const_mode = 1;
      const_a = 10;
      const_b = 10;
      probe = 1;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(90);
      stop_traffic();
      probe = 0;
      latency_update = -1;
      for (int j = 0; j < 16; j++) begin
        int n;
        int pattern;
        n = -1;
        pattern = 0;
        for (int i = 0; i < probe_d.size() && n < 0; i++) begin
          pattern = ((pattern << 1) | probe_d[i]) & 15;
          if (pattern == j)
            n = i;
        end
        if (n < 0)
          continue;
        for (int i = n + 1; i < probe_m.size(); i++)
          if (probe_m[i][10 * j +: 10] != probe_m[n][10 * j +: 10]) begin
            if (probe_o[i] - 8 - probe_o[n] > latency_update)
              latency_update = probe_o[i] - 8 - probe_o[n];
            break;
          end
      end
      if (latency_update < 0)
        fail("the probe saw no metric change from a predictor update");

      // Reader offsets
      // +offsets=A,B runs the sustained read with reader a delayed by A samples and reader b by B, each 16 to
      // 1,024, so that both delay memories serve it. The aligned stream is undefined for 1,040 cycles after a
      // skew write, and the model knows a reader's FIR history again only after FIR_TAPS valid samples. The
      // skews are therefore written with adaptation off, and a short burst after the undefined span refills
      // the FIR history before adaptation resumes.
      offset_cycle = -1;
      if ($value$plusargs("offsets=%s", offsets)) begin
        if ($sscanf(offsets, "%d,%d", offset_a, offset_b) != 2)
          fail($sformatf("+offsets=%s is not two numbers A,B", offsets));
        if (offset_a < 16 || offset_a > 1024 || offset_b < 16 || offset_b > 1024)
          fail($sformatf("+offsets=%s: each offset must be 16 to 1024", offsets));
        set_adaptation(0, 0, 11, 0);
        set_skews(offset_a, offset_b);
        skew_max = offset_a > offset_b ? offset_a : offset_b;
        offset_cycle = cyc;
        wait_cycles(1040 + 64 + 8);
        traffic = 1;
        wait_cycles(4 * FIR_TAPS);
        traffic = 0;
        wait_cycles(skew_max + 40);
      end

      // Sustained workload
      load_zone(6);
      set_adaptation(7, 9, 9, 3);
      if (offset_cycle >= 0)
        $display("offsets %0d and %0d set in cycle %0d, %0d cycles before the sustained read", offset_a, offset_b,
                 offset_cycle, cyc - offset_cycle);
      const_mode = 0;
      sigma_a = 24;
      sigma_b = 40;
      isi_pct = 10;
      gap_pct = 0;
      measure = 1;
      $display("FIGURE sustained_start_ns %0d", int'($realtime));
      traffic = 1;
      wait_cycles(4000);
      traffic = 0;
      $display("FIGURE sustained_end_ns %0d", int'($realtime));
      if (offset_cycle >= 0)
        wait_cycles(skew_max);
      wait_cycles(40);
      measure = 0;
      wait_cycles(30);

      // Read-back of the adapted state and the statistics
      for (int j = 0; j < 16; j++)
        read_coef(j);
      for (int i = 16; i < 30; i++)
        read_coef(i);
      read_coef(32);
      read_coef(33);
      for (int p = 0; p < 16; p += 5)
        read_lms(32 + p);
      swap_idle();
      for (int p = 0; p < 16; p++)
        read_stats(p, 0);
      for (int s = 1; s < 7; s++) begin
        read_stats(6, s);
        read_stats(9, s);
      end
      check_counters();

      if (window_count == 0)
        fail("no metrics in the sustained window");
      $display("FIGURE metrics_per_cycle %0.3f", real'(window_count) / real'(window_last - window_first + 1));
      $display("FIGURE sample_to_metric_cycles %0d", latency_worst);
      $display("FIGURE metric_to_update_cycles %0d", latency_update);
      if (latency_update > 27)
        fail("metric-to-update delay above the limit of 27 cycles");
    endtask

    task test_skew();
      int phases[10][2] = '{'{15, 0}, '{16, 0}, '{1023, 0}, '{1024, 0}, '{0, 15}, '{0, 16}, '{0, 1023},
                            '{0, 1024}, '{1023, 1024}, '{2000, 16}};
      make_zone_real(80, 48, 0);
      program_zone(3);
      load_zone(3);
      const_mode = 0;
      sigma_a = 16;
      sigma_b = 16;
      isi_pct = 10;
      foreach (phases[i]) begin
        $display("skews %0d and %0d from cycle %0d", phases[i][0], phases[i][1], cyc);
        set_skews(phases[i][0], phases[i][1]);
        wait_cycles(1140);
        gap_pct = i % 2 == 0 ? 0 : 25;
        traffic = 1;

        // Pairs form only where both readers' delayed streams overlap, so the burst outlasts the skew difference
        wait_cycles(300 + (phases[i][0] > phases[i][1] ? phases[i][0] - phases[i][1] : phases[i][1] - phases[i][0]));
        traffic = 0;
        wait_cycles(1100);
        check_reg(A_SKEW_A_LO);
        check_reg(A_SKEW_A_HI);
        check_reg(A_SKEW_B_LO);
        check_reg(A_SKEW_B_HI);
      end
    endtask

    task test_zone_traffic();
      make_zone_real(90, 38, 0);
      program_zone(5);
      make_zone_real(70, 58, 0);
      program_zone(10);
      make_zone_real(100, 28, 0);
      program_zone(9);
      load_zone(5);
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(500);
      rwrite(A_ZONE, 8'd10);
      ones_mode = 1;
      event_write(A_COMMAND, 8'h01, EV_LOAD, 110, 10, 0);
      wait_cycles(120);
      ones_mode = 0;
      wait_cycles(500);
      rwrite(A_ZONE, 8'd9);
      event_write(A_COMMAND, 8'h01, EV_LOAD, 110, 9, 0);
      wait_cycles(600);
      stop_traffic();
      check_counters();
      for (int j = 0; j < 16; j++)
        read_coef(j);
      read_coef(16);
      read_coef(24);
      read_coef(32);
      read_coef(33);
      read_lms(16 + 15);
      read_lms(32 + 15);
      swap_idle();
      for (int p = 0; p < 16; p++)
        read_stats(p, 0);
      read_stats(15, 1);
      read_stats(15, 3);

      // Zone loads with pairs spread evenly at 4 in 9 cycles
      // The detector then holds pairs that are 22 to 29 cycles old at any load cycle, and the load skips them
      // when they are decided in L-4 or later. Zone 10 takes zone 9's taps first, because the first pair after a
      // load window can have its lagged sample from a pair made while the taps were being loaded. Only the
      // statistics adapt, so the targets alone, which the two zones share, set every update.
      for (int k = 0; k < FIR_TAPS; k++)
        write_zone_word(2, 10 * 8 + k, zone_words[2][k]);
      load_zone(9);
      set_adaptation(4, 9, 9, 3);
      pace_pairs = 4;
      pace_cycles = 9;
      for (int pass = 0; pass < 2; pass++) begin
        int zone;
        zone = pass == 0 ? 10 : 9;
        foreach (cands[i])
          cands[i].load_elders = 0;
        traffic = 1;
        wait_cycles(300);
        rwrite(A_ZONE, zone[7:0]);
        event_write(A_COMMAND, 8'h01, EV_LOAD, 110, zone, 0);
        wait_cycles(300);
        stop_traffic();
        check_counters();
        swap_idle();
        for (int p = 0; p < 16; p++)
          read_stats(p, 0);
        foreach (cands[i])
          if (cands[i].load_elders == 0)
            fail("no pair older than the load window was still undecided at the load");

        // The candidates left differ only in sums that are never read, so one is kept for the next load
        collapse();
      end
      pace_pairs = 0;
      pace_cycles = 0;
    endtask

    // Zone load in traffic with a pause placed around L. The load becomes active 48 or 49 cycles after the
    // write starts, so the candidates span 44 to 53.
    task gap_load(int zone, int pause_start, int pause_end, int after);
      rwrite(A_ZONE, zone[7:0]);
      pause_from = pause_start;
      pause_to = pause_end;
      foreach (cands[i]) begin
        cands[i].late_decisions = 0;
        cands[i].mixed_lags = 0;
      end
      event_write(A_COMMAND, 8'h01, EV_LOAD, 9, zone, 0, 44);
      wait_cycles(after);
      pause_from = 1;
      pause_to = 0;
    endtask

    task read_zone_state(int zone);
      for (int j = 0; j < 16; j++)
        read_coef(j);
      for (int k = 0; k < FIR_TAPS; k++) begin
        read_coef(16 + k);
        read_coef(24 + k);
      end
      for (int p = 0; p < 16; p += 5)
        read_lms((zone & 3) * 16 + p);
      check_counters();
      swap_idle();
      for (int p = 0; p < 16; p += 3)
        read_stats(p, 0);
    endtask

    task test_zone_gaps();
      string part;
      int reached;
      if (!$value$plusargs("part=%s", part))
        part = "all";
      if (part != "all" && part != "late_decision" && part != "lagged_sample" && part != "scattered")
        fail({"unknown part ", part});
      make_zone_real(90, 38, 0);
      program_zone(25);
      make_zone_real(70, 58, 0);
      program_zone(26);

      load_zone(25);
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(300);

      // LATE DECISION
      // No metrics leave from about L-27 to L-3, so the 15 pairs left in the detector, all of pattern 0, are
      // decided in L to L+14 although their metrics left before L-21
      if (part == "all" || part == "late_decision") begin
        reached = 1 << 30;
        zeros_mode = 1;
        gap_load(26, 5, 29, 20);
        zeros_mode = 0;
        wait_cycles(280);
        stop_traffic();
        read_zone_state(26);
        foreach (cands[i])
          if (cands[i].late_decisions < reached)
            reached = cands[i].late_decisions;
        $display("pairs decided late across the load: %0d", reached);
        if (reached == 0)
          fail("no pair decided after the load with its tap and predictor writes inside the load");
      end

      // LAGGED SAMPLE
      // Metrics leave in every cycle up to about L+20 and then not until L+36, so the first pair after the window
      // has its y[n-1] from a pair filtered while the taps were being written
      if (part == "all" || part == "lagged_sample") begin
        traffic = 1;
        wait_cycles(100);
        gap_load(part == "all" ? 25 : 26, 53, 67, 300);
        stop_traffic();
        read_zone_state(part == "all" ? 25 : 26);
        reached = 1 << 30;
        foreach (cands[i])
          if (cands[i].mixed_lags < reached)
            reached = cands[i].mixed_lags;
        $display("pairs after the load window with y[n-1] filtered during the tap writes: %0d", reached);
        if (reached == 0)
          fail("no pair after the load window with y[n-1] filtered during the tap writes");
      end

      // SCATTERED
      // Random gaps, so that both kinds of skip meet the window rule in whatever order the pauses give
      if (part == "all" || part == "scattered") begin
        gap_pct = 45;
        traffic = 1;
        wait_cycles(100);
        gap_load(26, 1, 0, 300);
        stop_traffic();
        read_zone_state(26);
        gap_pct = 0;
      end
    endtask

    task test_window();
      int refill;
      make_zone_real(90, 38, 0);
      program_zone(7);
      load_zone(7);
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(600);

      // Swap inside a run of ones, so pattern 15 is hit on every pair across the swap
      ones_mode = 1;
      wait_cycles(30);
      event_write(A_COMMAND, 8'h02, EV_SWAP, 80, 0, 0);
      wait_cycles(90);
      ones_mode = 0;
      wait_cycles(300);
      stop_traffic();
      for (int p = 0; p < 16; p++)
        read_stats(p, 0);
      for (int s = 1; s < 7; s++) begin
        read_stats(15, s);
        read_stats(3, s);
      end
      check_counters();
      $display("window swap in traffic: %0d model candidates after the read-back", cands.size());

      // Firmware read of a statistics SRAM against the updates
      rwrite(A_STATS_ADDRESS, 8'h2f);
      traffic = 1;
      wait_cycles(200);
      event_write(A_COMMAND, 8'h40, EV_READ_SKIP, 80, 0, 0);
      foreach (cands[i])
        cands[i].read_stats();
      wait_cycles(200);
      stop_traffic();
      check_read_data(8);
      check_counters();
      swap_idle();
      for (int p = 0; p < 16; p++)
        read_stats(p, 0);
      read_stats(15, 1);
      read_stats(15, 6);
      check_counters();

      // Refill of pattern 15 alone over a window that held sums
      // Entry 11 differs from entry 15 only in bit 2 of the pattern. It stays cleared over the sums of the window's
      // earlier use while 15 counts, and both are read back just after the swap that freezes them.
      // The taps have drifted from unit DC gain in the traffic above, and a run of ones would then be decided as
      // alternating bits, so the zone is loaded again and only the statistics adapt.
      load_zone(7);
      set_adaptation(4, 9, 9, 3);

      // Ones first into the active window, so the decisions still held in the detector are ones too
      ones_mode = 1;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(40);
      stop_traffic();
      refill = 1 - cands[0].active;
      foreach (cands[i])
        if (cands[i].count[refill][11] == 0)
          fail("pattern 11 has no earlier sums in the window about to be cleared");

      // The gaps make each burst's first update of pattern 15 read its entry from the SRAM, not from a forwarded write
      swap_idle();
      for (int burst = 0; burst < 4; burst++) begin
        traffic = 1;
        wait_cycles(20);
        traffic = 0;
        wait_cycles(12);
      end
      wait_cycles(50);
      ones_mode = 0;
      swap_idle();
      foreach (cands[i])
        if (cands[i].active == refill || cands[i].count[refill][15] <= 20 || cands[i].count[refill][11] != 0)
          fail("the refill did not leave pattern 15 counted and pattern 11 cleared in the frozen window");
      $display("refill of window %0d: pattern 15 counted %0d times", refill, cands[0].count[refill][15]);

      // Read-back
      read_stats(15, 0);
      read_stats(11, 0);
      read_stats(11, 4);
      check_counters();

      // Statistics read as cleared after a reset of the core
      core_reset(40.0);
      wait_cycles(20);
      read_stats(15, 0);
      swap_idle();
      read_stats(15, 0);
      check_counters();
    endtask

    task test_r1_gain();
      logic [159:0] first_pass[$];
      int index[$];
      make_zone_real(128, 0, 0);
      program_zone(2);
      sigma_a = 16;
      sigma_b = 64;
      isi_pct = 10;
      for (int pass = 0; pass < 2; pass++) begin
        int unsigned saved;
        int n;
        core_reset(32.0);
        wait_cycles(4);
        load_zone(2);
        set_adaptation(4, 0, 0, 0);
        saved = 32'h1234_5678 + seed;
        rng_state = saved;
        bits_hist = 0;
        s_prev = 0;
        pair_index = 0;
        alter_b = pass == 1;
        alter_period = 17;
        alter_phase = 9;
        gap_pct = 0;
        measure = 0;
        n = 0;
        probe_m.delete();
        probe_o.delete();
        probe = 1;
        @(posedge clk);
        saved = 32'h1234_5678 + seed;
        rng_state = saved;
        traffic = 1;
        wait_cycles(1200);
        stop_traffic();
        probe = 0;
        if (pass == 0)
          first_pass = probe_m;
        else begin
          int same;
          int changed;
          same = 0;
          changed = 0;
          if (probe_m.size() != first_pass.size())
            fail($sformatf("the two passes have different pair counts, %0d and %0d", first_pass.size(), probe_m.size()));
          for (int i = 0; i < probe_m.size(); i++) begin
            if (i % 17 == 9) begin
              if (probe_m[i] !== first_pass[i])
                fail($sformatf("pair %0d: metrics depend on reader b's current sample with g_b = 0", i));
              same++;
            end
            if (i % 17 == 10 && probe_m[i] !== first_pass[i])
              changed++;
          end
          if (same == 0 || changed == 0)
            fail("reader b changes had no visible effect on the lagged term");
          $display("pairs with reader b changed: %0d equal, %0d following pairs changed", same, changed);
        end
      end
      alter_b = 0;
      swap_idle();
      for (int p = 0; p < 16; p += 3)
        read_stats(p, 0);
      check_counters();

      // Combiner at both rails, with equal gains and with gains of opposite sign on inverted taps
      make_zone_loud(255, 255, 511, 8, 10, 1, 3, 0, 40);
      program_zone(14);
      make_zone_loud(255, -256, -511, 8, 10, 1, 3, 0, 40);
      program_zone(15);
      sigma_a = 24;
      sigma_b = 24;
      for (int zone = 14; zone < 16; zone++) begin
        z_high = 0;
        z_low = 0;
        load_zone(zone);
        set_adaptation(0, 0, 0, 0);
        gap_pct = 0;
        traffic = 1;
        wait_cycles(500);
        stop_traffic();
        read_coef(32);
        if (z_high == 0 || z_low == 0)
          fail($sformatf("zone %0d: tr_combined reached 255 %0d times and -256 %0d times", zone, z_high, z_low));
        $display("zone %0d: tr_combined at 255 %0d times, at -256 %0d times", zone, z_high, z_low);
      end
    endtask

    task test_r2_variance();
      int scale_shifts[4] = '{15, 15, 13, 12};
      int offset_low[4] = '{0, 512, 0, 0};
      int offset_high[4] = '{1023, 1023, 40, 40};
      make_zone_real(90, 38, 1);
      program_zone(4);
      load_zone(4);
      set_adaptation(4, 0, 0, 0);
      pattern_noise = 1;
      sigma_a = 40;
      sigma_b = 48;
      isi_pct = 10;
      gap_pct = 10;
      traffic = 1;
      wait_cycles(1500);
      stop_traffic();
      if (cands[0].c_offset_decided == 0)
        fail("no survivor choice was decided by the offset c");
      $display("survivor choices decided by c: %0d of %0d", cands[0].c_offset_decided, cands[0].c_choices);
      swap_idle();
      for (int p = 0; p < 16; p++)
        read_stats(p, 0);

      // Scale k * w^2 from 2^20 to 2^26 with the largest shifts. An unsaturated metric at shift s that is at least
      // 2^(20-s) above its offset has a product of at least 2^20.
      pattern_noise = 0;
      sigma_a = 40;
      sigma_b = 40;
      gap_pct = 0;
      foreach (scale_shifts[i]) begin
        int shift;
        int exact;
        int top;
        shift = scale_shifts[i];
        make_zone_loud(255, 255, 511, 40, shift, 240, 255, offset_low[i], offset_high[i]);
        program_zone(21 + i);
        load_zone(21 + i);
        set_adaptation(0, 0, 0, 0);
        probe_m.delete();
        probe_o.delete();
        probe_d.delete();
        probe = 1;
        traffic = 1;
        wait_cycles(600);
        stop_traffic();
        probe = 0;
        exact = 0;
        top = 0;
        foreach (probe_m[n])
          for (int j = 0; j < 16; j++) begin
            int m;
            int c;
            m = probe_m[n][10 * j +: 10];
            c = j < 8 ? int'(zone_words[0][j][41:32]) : int'(zone_words[1][j - 8][41:32]);
            if (m == 1023)
              top++;
            else if (m - c >= (1 << (20 - shift)))
              exact++;
          end
        if (exact == 0 || top == 0)
          fail($sformatf("shift %0d: %0d metrics from products of 2^20 or more, %0d saturated", shift, exact, top));
        $display("shift %0d: %0d metrics from products of 2^20 or more, %0d saturated", shift, exact, top);
      end
    endtask

    task test_overflow();
      logic [63:0] d;
      int edges;
      int frozen;
      make_zone_overflow();
      program_zone(11);
      load_zone(11);
      set_adaptation(7, 6, 6, 2);
      const_mode = 1;
      const_a = 31;
      const_b = 30;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(700);
      const_mode = 0;
      sigma_a = 24;
      sigma_b = 24;
      isi_pct = 0;
      wait_cycles(300);
      stop_traffic();
      swap_idle();
      check_counters();
      for (int s = 0; s < 7; s++)
        read_stats(15, s);
      for (int p = 0; p < 15; p += 2)
        read_stats(p, 2);
      if (!cands[0].flag[1 - cands[0].active][15])
        fail("the run did not overflow the statistics of pattern 15");

      // Predictor accumulators of pattern 5 driven to both rails at the largest steps, with w of each sign
      for (int sign = 1; sign >= -1; sign -= 2) begin
        int rail;
        make_zone_rails(sign);
        program_zone(17);
        load_zone(17);
        set_adaptation(1, 11, 11, 0);
        // A constant input costs both phases of the alternating path the same, so the phase would be left
        // to the path metrics of earlier traffic. Every other pair is lowered to fix it on pattern 5.
        const_mode = 1;
        const_a = sign > 0 ? 28 : -24;
        const_b = sign > 0 ? 24 : -28;
        swing = 1;
        swing_a = 15 * sign;
        swing_b = 15 * sign;
        gap_pct = 0;
        traffic = 1;
        wait_cycles(900);
        stop_traffic();
        const_mode = 0;
        swing = 0;
        read_lms(16 + 5);
        read_lms(16 + 10);
        read_coef(5);
        read_coef(10);
        check_counters();
        rail = sign > 0 ? 32'h7ffff : -32'h80000;
        if (cands[0].lms_acc[16 + 5][0] != rail || cands[0].lms_acc[16 + 5][1] != -1 - rail
            || cands[0].lms_acc[16 + 5][2] != rail)
          fail($sformatf("pattern 5 accumulators %h %h %h, not at the rails", cands[0].lms_acc[16 + 5][0],
                         cands[0].lms_acc[16 + 5][1], cands[0].lms_acc[16 + 5][2]));
      end

      // Negative p_b against negative e'_b
      // Many pairs then have e_z above mu and still w < 0. At the largest steps a wrong sign of w leaves the
      // coefficients one off at once, so it shows in the next metrics of its pattern.
      make_zone_negative();
      program_zone(18);
      load_zone(18);
      set_adaptation(1, 11, 11, 0);
      sigma_a = 24;
      sigma_b = 40;
      isi_pct = 10;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(300);
      stop_traffic();
      read_lms(32 + 9);
      for (int j = 0; j < 16; j++)
        if (!cands[0].cur.pb[j][7])
          fail($sformatf("p_b of pattern %0d rose to %0d, out of the negative range this run is for", j, $signed(cands[0].cur.pb[j])));

      // Predictor term one below a rounding step
      // p_a = 65 against e'_a = 31 makes p_a * e'_a + 32 = 2047, and e_z = 32, so w is 1 with the loaded mean of 0.
      // At step 0 each update raises the accumulators by one and leaves the coefficients as loaded.
      make_zone_edge();
      program_zone(19);
      load_zone(19);
      set_adaptation(1, 0, 0, 0);
      const_mode = 1;
      const_a = 31;
      const_b = 16;
      gap_pct = 0;
      edges = cands[0].rounding_edges;
      traffic = 1;
      wait_cycles(300);
      stop_traffic();
      read_lms(48 + 15);
      if (cands[0].rounding_edges - edges < 200)
        fail($sformatf("%0d updates with w on a rounding step, too few", cands[0].rounding_edges - edges));

      // SKIP_FW past 128 and into saturation
      // Every pair is pattern 15 and the write leaves branch 15 as it is, so each write drops exactly four updates
      // whatever its core cycle, and the model may take it when the ring answers.
      d = branch_word(65, 0, 0, 64, 0);
      for (int i = 0; i < 6; i++)
        rwrite(A_WRITE_DATA + i, d[8 * i +: 8]);
      rwrite(A_COEF_SELECT, 8'd15);
      for (int block = 0; block < 2; block++) begin
        traffic = 1;
        wait_cycles(40);
        repeat (33)
          rwrite(A_COMMAND, 8'h08);
        stop_traffic();
        check_reg(A_SKIP_FW);
      end
      if (cands[0].skip_fw != 255)
        fail($sformatf("SKIP_FW model count %0d after 66 dropping writes", cands[0].skip_fw));

      // The same pairs with a mean of 1, so w is 0 on the rounding step and nothing may move
      d = branch_word(65, 0, 1, 64, 0);
      rwrite(A_WRITE_DATA + 2, d[23:16]);
      rwrite(A_COMMAND, 8'h08);
      edges = cands[0].rounding_edges;
      traffic = 1;
      wait_cycles(300);
      stop_traffic();
      read_lms(48 + 15);
      read_coef(15);
      if (cands[0].rounding_edges - edges < 200)
        fail($sformatf("%0d updates with w on a rounding step, too few", cands[0].rounding_edges - edges));
      const_mode = 0;

      // Count of one entry past 65,535
      // Residuals of 1 and -1 keep every sum of pattern 15 below 2^17, so the count alone stops the entry. About 185
      // pairs of the pattern follow the stop, so a count that wraps reads far from 65,535.
      make_zone_count();
      program_zone(30);
      load_zone(30);
      set_adaptation(4, 0, 0, 0);
      swap_idle();
      const_mode = 1;
      const_a = 29;
      const_b = 27;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(65536 + 200);
      stop_traffic();
      const_mode = 0;
      swap_idle();
      frozen = 1 - cands[0].active;
      if (!cands[0].flag[frozen][15] || cands[0].count[frozen][15] != 65535 || cands[0].sums[frozen][15][4] >= 1 << 17)
        fail($sformatf("pattern 15 has count %0d, flag %0d and a sum of e_a squared of %0d, not stopped by its count",
                       cands[0].count[frozen][15], cands[0].flag[frozen][15], cands[0].sums[frozen][15][4]));
      $display("pattern 15 stopped by its count at %0d with a sum of e_a of %0d", cands[0].count[frozen][15],
               cands[0].sums[frozen][15][0]);
      for (int s = 0; s < 7; s++)
        read_stats(15, s);
      check_counters();
    endtask

    task test_coef_race();
      logic [63:0] d;
      make_zone_real(90, 38, 0);
      program_zone(13);
      load_zone(13);
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      ones_mode = 1;
      d = branch_word(-20, 15, 6, 50, 30);
      for (int i = 0; i < 6; i++)
        rwrite(A_WRITE_DATA + i, d[8 * i +: 8]);
      rwrite(A_COEF_SELECT, 8'd15);
      gap_pct = 0;
      traffic = 1;
      wait_cycles(300);
      event_write(A_COMMAND, 8'h08, EV_COEF, 80, 15, d);
      wait_cycles(300);
      stop_traffic();
      check_counters();
      read_lms(16 + 15);
      read_coef(15);

      // FIR tap write against FIR updates
      d = 0;
      d[9:0] = 10'd300;
      rwrite(A_WRITE_DATA, d[7:0]);
      rwrite(A_WRITE_DATA + 1, d[15:8]);
      rwrite(A_COEF_SELECT, 8'd16);
      ones_mode = 0;
      traffic = 1;
      wait_cycles(200);
      event_write(A_COMMAND, 8'h08, EV_COEF, 80, 16, d);
      wait_cycles(300);
      stop_traffic();
      read_coef(16);
      read_coef(17);
      read_coef(15);
      check_counters();

      // Coefficient write behind a zone load
      // Both strobes come in one COMMAND write, so the write of branch 15 lands just after the load ends and drops
      // the predictor updates of pairs that the load already skips. In a run of ones all four are pattern 15, and
      // each pair counts in SKIP_LOAD alone. The write is placed only after the stale mark at L+15, so waits of
      // 16 to 30 cycles are followed, and every one of them drops updates of skipped pairs.
      make_zone_real(70, 58, 0);
      program_zone(29);
      load_zone(13);
      set_adaptation(7, 9, 9, 3);
      foreach (cands[i])
        cands[i].load_drops = 0;
      ones_mode = 1;
      traffic = 1;
      wait_cycles(200);
      load_write_event(29, 15, branch_word(-12, 10, 4, 56, 24));
      wait_cycles(300);
      stop_traffic();
      ones_mode = 0;
      check_counters();
      read_lms(16 + 15);
      read_coef(15);
      foreach (cands[i])
        if (cands[i].load_drops != 4)
          fail($sformatf("%0d predictor updates skipped by the load fell in the write's drop window, not 4",
                         cands[i].load_drops));
      $display("updates skipped by the load inside the write's drop window: %0d, model candidates %0d",
               cands[0].load_drops, cands.size());
    endtask

    task test_reset_core();
      logic [7:0] d;
      bit ack;
      bit busy;
      make_zone_real(90, 38, 0);
      program_zone(8);
      load_zone(8);
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      gap_pct = 5;
      traffic = 1;
      wait_cycles(400);

      // Core reset alone in traffic, at the minimum length; samples go on from the first cycle after it
      #(real'(rnd() % 1000) / 311.0);
      core_reset(32.0);
      wait_cycles(300);
      check_reg(A_CONTROL);
      check_reg(A_ZONE);
      stop_traffic();

      // Pairs at the end of a core reset in traffic with adaptation on. The reset ends at the second clk edge
      // after the release, so the pair presented in the cycle before that edge is ignored and the pair in the
      // cycle after it has metrics 16 cycles later.
      load_zone(8);
      set_adaptation(7, 9, 9, 3);
      gap_pct = 0;
      traffic = 1;
      wait_cycles(300);
      @(negedge clk);
      rst_n_drive = 1'b0;
      repeat (36)
        @(negedge clk);
      #0.2;
      rst_n_drive = 1'b1;
      wait_cycles(40);
      if (first_pair_cycle < 0 || !drv_history[(first_pair_cycle - 1) & 4095] || !drv_history[first_pair_cycle & 4095])
        fail("no pairs presented at the end of the core reset");
      if (bm_history[(first_pair_cycle + 15) & 4095])
        fail("bm_valid for the pair presented in the last cycle of the core reset");
      if (!bm_history[(first_pair_cycle + 16) & 4095])
        fail("no bm_valid for the pair presented in the first cycle after the core reset");
      wait_cycles(260);
      check_reg(A_CONTROL);
      stop_traffic();
      swap_idle();
      for (int p = 0; p < 16; p += 5)
        read_stats(p, 0);

      // Core reset with pairs in flight and no pair after it, then a zone load and adaptation from the first pair
      load_zone(8);
      set_adaptation(7, 9, 9, 3);
      traffic = 1;
      wait_cycles(300);
      @(negedge clk);
      rst_n_drive = 1'b0;
      traffic = 0;
      repeat (36)
        @(negedge clk);
      #0.2;
      rst_n_drive = 1'b1;
      load_zone(8);
      set_adaptation(7, 9, 9, 3);
      traffic = 1;
      wait_cycles(300);
      stop_traffic();
      check_counters();
      read_lms(5);
      read_lms(10);
      swap_idle();
      for (int p = 0; p < 16; p += 3)
        read_stats(p, 0);

      // Every clock gate closed at the reset: adaptation switched off with updates in flight
      load_zone(8);
      set_adaptation(7, 9, 9, 3);
      traffic = 1;
      gap_pct = 0;
      wait_cycles(300);
      event_write(A_CONTROL, 8'h00, EV_REG, 80, A_CONTROL, 0);
      wait_cycles(120);
      core_reset(32.0);
      wait_cycles(4);
      collapse();
      wait_cycles(200);
      stop_traffic();
      load_zone(8);
      set_adaptation(7, 9, 9, 3);
      traffic = 1;
      wait_cycles(600);
      stop_traffic();
      for (int j = 0; j < 16; j += 3)
        read_coef(j);
      read_coef(17);
      swap_idle();
      for (int p = 0; p < 16; p++)
        read_stats(p, 0);

      // Ring requests while the core is in reset are refused
      rst_n_drive = 1'b0;
      wait_cycles(60);
      for (int i = 0; i < 3; i++) begin
        ring_op(OP_WRITE, A_ZONE, 8'h13, ack, busy, d);
        if (!busy || ack)
          fail("WRITE taken while the core was in reset");
        ring_op(OP_READ, A_ID, 8'h00, ack, busy, d);
        if (!busy || ack)
          fail("READ taken while the core was in reset");
      end
      rst_n_drive = 1'b1;
      check_reg(A_ZONE);

      // Core reset in each cycle of a ring-to-core write
      for (int k = 0; k < 48; k++) begin
        rwrite(A_ZONE, 8'h00);
        ring_sync();
        @(negedge ring_clk);
        fork
          ring_op(OP_WRITE, A_ZONE, 8'h15, ack, busy, d);
          begin
            @(posedge ring_clk);
            @(posedge ring_clk);
            @(posedge ring_clk);
            #(real'(k) * 0.909 + 0.23);
            core_reset(32.0);
          end
        join
        if (ack)
          apply_write(A_ZONE, 8'h15);
        foreach (cands[i])
          cands[i].write_reg(A_ZONE, 8'h00);
        check_reg(A_ZONE);
      end
    endtask

    task test_reset_ring();
      logic [7:0] d;
      logic [7:0] r0;
      logic [7:0] r1;
      logic [7:0] r2;
      logic [7:0] r3;
      bit seen;
      bit ack;
      bit busy;
      int taken;
      make_zone_real(90, 38, 0);
      program_zone(12);
      load_zone(12);
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      gap_pct = 5;
      traffic = 1;
      wait_cycles(300);

      // Ring reset alone in traffic, a frame during it, and a frame in the first ring cycle after the reset ends
      @(negedge ring_clk);
      #1.37;
      ring_rst_n_drive = 1'b0;
      ring_frame(8'd0, {6'd0, OP_WRITE}, A_ZONE, 8'h1d, r0, r1, r2, r3, seen);
      if (seen)
        fail("a frame passed the node during the ring reset");
      if (ring_out_frame !== 1'b0)
        fail("ring_out_frame high during the ring reset");
      @(posedge ring_clk);
      #0.5;
      ring_rst_n_drive = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_gap = 0;
      ring_frame(8'd0, {6'd0, OP_WRITE}, A_ZONE, 8'h0c, r0, r1, r2, r3, seen);
      ring_gap = 4;
      if (!seen || r0 !== 8'd255 || (r1[5:4] != 2'b01 && r1[5:4] != 2'b10))
        fail($sformatf("first frame after the ring reset not acted on: %h %h %h %h", r0, r1, r2, r3));
      if (r1[4])
        apply_write(A_ZONE, 8'h0c);
      repeat (4)
        @(negedge ring_clk);
      ring_op(OP_FETCH, 8'h00, 8'h5a, ack, busy, d);
      if (ack || busy || d !== 8'h5a)
        fail("FETCH with no read posted since the ring reset changed the frame");
      wait_cycles(200);
      stop_traffic();
      check_reg(A_ZONE);
      check_reg(A_CONTROL);
      check_reg(A_STEP_PRED);
      for (int j = 0; j < 16; j += 5)
        read_coef(j);

      // Frames at the end of a ring reset. The reset ends at the second ring_clk edge after the release, so a
      // frame whose first byte is sampled at that edge was under way and is dropped whole, and a frame whose
      // first byte comes one cycle later is acted on.
      for (int late = 0; late < 2; late++) begin
        int bytes;
        rwrite(A_ZONE, 8'h02);
        ring_sync();
        @(negedge ring_clk);
        ring_rst_n_drive = 1'b0;
        repeat (5)
          @(posedge ring_clk);
        #0.5;
        ring_rst_n_drive = 1'b1;
        if (late == 1)
          @(posedge ring_clk);
        bytes = ring_out_bytes;
        ring_frame(8'd0, {6'd0, OP_WRITE}, A_ZONE, 8'h11, r0, r1, r2, r3, seen);
        if (late == 0 && ring_out_bytes != bytes)
          fail($sformatf("%0d bytes passed on of a frame under way at the end of the ring reset", ring_out_bytes - bytes));
        if (late == 1) begin
          if (!seen || r0 !== 8'd255 || (r1[5:4] != 2'b01 && r1[5:4] != 2'b10))
            fail($sformatf("frame in the first cycle after the ring reset not acted on: %h %h %h %h", r0, r1, r2, r3));
          if (r1[4])
            apply_write(A_ZONE, 8'h11);
        end
        repeat (4)
          @(negedge ring_clk);
        check_reg(A_ZONE);
      end

      // Ring reset in each cycle of a ring-to-core write
      taken = 0;
      for (int k = 0; k < 48; k++) begin
        logic [7:0] value;
        logic [7:0] previous;
        value = 8'(k + 1);
        rread(A_ZONE, previous);
        @(negedge ring_clk);
        fork
          ring_frame(8'd0, {6'd0, OP_WRITE}, A_ZONE, value, r0, r1, r2, r3, seen);
          begin
            @(posedge ring_clk);
            @(posedge ring_clk);
            @(posedge ring_clk);
            #(real'(k) * 0.909 + 0.41);
            ring_rst_n_drive = 1'b0;
            #32.0;
            ring_rst_n_drive = 1'b1;
          end
        join
        repeat (4)
          @(negedge ring_clk);
        rread(A_ZONE, d);
        if (d[4:0] != value[4:0] && d[4:0] != previous[4:0])
          fail($sformatf("ZONE reads %h after a ring reset during its write of %h (was %h)", d, value, previous));
        if (d[4:0] == value[4:0] && value[4:0] != previous[4:0]) begin
          apply_write(A_ZONE, value);
          taken++;
        end
        check_reg(A_ZONE);
      end
      $display("ring resets during a write: %0d of 48 writes completed", taken);

      // Both resets together in each cycle of a ring-to-core write
      for (int k = 0; k < 24; k++) begin
        rwrite(A_ZONE, 8'h00);
        ring_sync();
        @(negedge ring_clk);
        fork
          ring_frame(8'd0, {6'd0, OP_WRITE}, A_ZONE, 8'h17, r0, r1, r2, r3, seen);
          begin
            @(posedge ring_clk);
            @(posedge ring_clk);
            @(posedge ring_clk);
            #(real'(k) * 1.818 + 0.57);
            both_reset(32.0);
          end
        join
        foreach (cands[i])
          cands[i].write_reg(A_ZONE, 8'h00);
        repeat (4)
          @(negedge ring_clk);
        check_reg(A_ZONE);
      end
    endtask

    task test_ring();
      logic [7:0] r0;
      logic [7:0] r1;
      logic [7:0] r2;
      logic [7:0] r3;
      logic [7:0] d;
      bit seen;
      bit ack;
      bit busy;
      int busy_seen;
      int hops[5] = '{1, 2, 7, 128, 255};

      // FETCH with no read posted since the ring reset
      ring_op(OP_FETCH, 8'h00, 8'h5a, ack, busy, d);
      if (ack || busy || d !== 8'h5a)
        fail("FETCH with no read posted changed the frame");

      // Frames for other nodes pass unchanged but for HOP
      rwrite(A_ZONE, 8'h03);
      foreach (hops[i]) begin
        ring_frame(8'(hops[i]), {6'd0, OP_WRITE}, A_ZONE, 8'h1e, r0, r1, r2, r3, seen);
        if (!seen || r0 !== 8'(hops[i] - 1) || r1 !== {6'd0, OP_WRITE} || r2 !== A_ZONE || r3 !== 8'h1e)
          fail($sformatf("frame with HOP %0d came back as %h %h %h %h", hops[i], r0, r1, r2, r3));
        ring_frame(8'(hops[i]), 8'hc0 | {6'd0, OP_READ}, A_ID, 8'h44, r0, r1, r2, r3, seen);
        if (!seen || r0 !== 8'(hops[i] - 1) || r1 !== (8'hc0 | {6'd0, OP_READ}) || r3 !== 8'h44)
          fail($sformatf("READ with HOP %0d came back as %h %h %h %h", hops[i], r0, r1, r2, r3));
      end
      ring_frame(8'd0, {6'd0, OP_NOP}, A_ZONE, 8'h1e, r0, r1, r2, r3, seen);
      if (!seen || r0 !== 8'd255 || r1 !== 8'h00 || r3 !== 8'h1e)
        fail("NOP came back changed");
      check_reg(A_ZONE);

      // Command bits other than the operation and status pass through the addressed node
      ring_frame(8'd0, 8'hc0 | {6'd0, OP_WRITE}, A_ZONE, 8'h06, r0, r1, r2, r3, seen);
      if (!seen || r1[7:6] !== 2'b11 || r1[3:0] !== {2'b00, OP_WRITE})
        fail($sformatf("COMMAND byte %h came back as %h", 8'hc0 | OP_WRITE, r1));
      if (r1[4])
        apply_write(A_ZONE, 8'h06);
      ring_sync();
      check_reg(A_ZONE);

      // A second request while one is pending is refused
      ring_gap = 1;
      busy_seen = 0;
      ring_sync();
      ring_op(OP_WRITE, A_ZONE, 8'h09, ack, busy, d);
      if (!ack)
        fail("write on an idle ring was not taken");
      apply_write(A_ZONE, 8'h09);
      ring_op(OP_WRITE, A_ZONE, 8'h0a, ack, busy, d);
      if (!busy)
        fail("second WRITE while the first was pending was not refused");
      ring_op(OP_READ, A_ID, 8'h00, ack, busy, d);
      if (ack)
        ring_op(OP_FETCH, 8'h00, 8'h00, ack, busy, d);
      else
        fail("READ after a finished write was not taken");
      if (!busy && !(ack && d === 8'ha7))
        fail("FETCH right after its READ neither BUSY nor the read's data");
      ring_gap = 4;
      check_reg(A_ZONE);
      for (int i = 0; i < 2; i++) begin
        ring_op(OP_FETCH, 8'h00, 8'h00, ack, busy, d);
        if (!ack || d !== 8'h09)
          fail("FETCH does not return the holding register again");
      end

      // Register map
      for (int a = 0; a < 48; a++)
        if (a != A_COMMAND && a != A_SKEW_A_HI && a != A_SKEW_B_HI) begin
          rwrite(a, 8'(rnd()));
          check_reg(a);
        end
      for (int a = 0; a < 48; a++)
        check_reg(a);
      rwrite(8'h80, 8'h55);
      check_reg(8'h80);
      check_reg(8'hff);
      check_reg(A_COMMAND);

      // Zone SRAM words with unused bits, and every coefficient item
      for (int i = 0; i < 6; i++) begin
        logic [63:0] w;
        w = {rnd(), rnd()};
        write_zone_word(i % 4, rnd_range(0, 255), w);
        rwrite(A_COMMAND, 8'h20);
        check_read_data(8);
      end

      // READ_DATA keeps the last read across zone SRAM writes
      for (int sram = 0; sram < 4; sram++) begin
        write_zone_word(sram, rnd_range(0, 255), {rnd(), rnd()});
        check_read_data(8);
      end
      make_zone_real(90, 38, 0);
      zone_words[0][3][63:42] = 22'h2a5a5;
      program_zone(20);
      load_zone(20);
      rwrite(A_ZONE_ADDRESS, 8'(20 * 8 + 3));
      rwrite(A_ZONE_SRAM, 8'd0);
      rwrite(A_COMMAND, 8'h20);
      check_read_data(8);
      for (int item = 0; item < 40; item++)
        read_coef(item);
      for (int item = 0; item < 36; item++) begin
        for (int i = 0; i < 6; i++)
          rwrite(A_WRITE_DATA + i, 8'(rnd()));
        rwrite(A_COEF_SELECT, item[7:0]);
        rwrite(A_COMMAND, 8'h0c);
        check_read_data(6);
      end
      check_counters();
    endtask

    // ZONE LOADS AGAINST A CORE RESET AND FIRMWARE STROBES

    // Calibration zone taps
    task make_zone_marker(bit marked);
      int ha[MAX_TAPS];
      int hb[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++) begin
        ha[k] = k == 0 || (marked && k == 4) ? 128 : 0;
        hb[k] = ha[k];
      end
      set_taps(ha, hb);
    endtask

    // Falling ring_clk edge at a set offset from the last clk rise. At 910 ps and 8 ns each offset comes back
    // every 91 ring cycles, and a frame started at the same offset crosses into the core in the same cycle.
    task align_ring_phase(inout real phase);
      @(negedge ring_clk);
      if (phase < 0.0) begin
        phase = $realtime - clk_rise_time;
        return;
      end
      for (int i = 0; i < 1000; i++) begin
        if ($realtime - clk_rise_time > phase - 0.0005 && $realtime - clk_rise_time < phase + 0.0005)
          return;
        @(negedge ring_clk);
      end
      fail($sformatf("no falling ring_clk edge %0.3f ns after a clk rise in 1000 ring cycles", phase));
    endtask

    task keep_load_at(int cycle);
      npml_model keep[$];
      foreach (cands[i]) begin
        bit hit;
        hit = 0;
        foreach (cands[i].events[e])
          if (cands[i].events[e].kind == EV_LOAD && cands[i].events[e].cycle == cycle)
            hit = 1;
        if (hit)
          keep.push_back(cands[i]);
      end
      if (keep.size() == 0)
        fail($sformatf("no model candidate has its load in cycle %0d, where the taps place it", cycle));
      cands = keep;
    endtask

    // Cycle of L after the start of a LOAD_ZONE write, read from the taps at the pins. Zone 30 has unit taps
    // and zone 31 adds tap 4 of each reader, so constant samples double y_a and y_b. Tap 4 of reader a is
    // written in L+5 and used at O-13, so the first pair with the new y_a has O = L+19, and reader b's tap 4
    // follows one cycle later.
    task calibrate_load(inout real phase, output int offset);
      bit ack;
      bit busy;
      logic [7:0] r;
      int first_a;
      int first_b;
      int start;
      load_zone(30);
      set_adaptation(0, 0, 0, 0);
      const_mode = 1;
      const_a = 10;
      const_b = 12;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(40);
      rwrite(A_ZONE, 8'd31);
      ring_sync();
      align_ring_phase(phase);
      start = cyc;
      fork_event(EV_LOAD, start + 30, start + 70, 31, 0);
      tap_probe_o.delete();
      tap_probe_a.delete();
      tap_probe_b.delete();
      tap_probe = 1;
      ring_op(OP_WRITE, A_COMMAND, 8'h01, ack, busy, r);
      if (!ack)
        fail("calibration load was not taken");
      wait_cycles(130);
      tap_probe = 0;
      stop_traffic();
      const_mode = 0;

      // Single step on each reader
      first_a = -1;
      first_b = -1;
      foreach (tap_probe_o[i]) begin
        if (first_a < 0 && tap_probe_a[i] == 20)
          first_a = tap_probe_o[i];
        if (first_b < 0 && tap_probe_b[i] == 24)
          first_b = tap_probe_o[i];
        if (tap_probe_a[i] != (first_a < 0 ? 10 : 20) || tap_probe_b[i] != (first_b < 0 ? 12 : 24))
          fail($sformatf("pair with metrics in cycle %0d has y_a %0d and y_b %0d across the calibration load",
                         tap_probe_o[i], tap_probe_a[i], tap_probe_b[i]));
      end
      if (first_a < 0 || first_b < 0 || tap_probe_o[0] >= first_a)
        fail("the calibration load did not show in y_a and y_b");
      if (first_b != first_a + 1)
        fail($sformatf("tap 4 of reader a used from the pair of cycle %0d and of reader b from %0d, not one cycle later",
                       first_a, first_b));
      offset = first_a - 19 - start;
      keep_load_at(start + offset);
      $display("calibration: L %0d cycles after the COMMAND write started, at %0.3f ns after a clk rise", offset, phase);
    endtask

    // READ_COEF of the bytes an item fills
    task read_item(int item);
      rwrite(A_COEF_SELECT, item[7:0]);
      rwrite(A_COMMAND, 8'h04);
      check_read_data(item < 16 ? 6 : item < 32 ? 2 : 4);
    endtask

    // Core reset in cycle L + point
    task reset_in_load(real phase, int offset, int point);
      bit ack;
      bit busy;
      logic [7:0] r;
      int start;
      int reset_cycle;
      load_zone(4);
      set_adaptation(7, 9, 9, 3);
      gap_pct = 0;
      traffic = 1;
      wait_cycles(200);
      rwrite(A_ZONE, 8'd9);
      ring_sync();
      align_ring_phase(phase);
      start = cyc;
      fork_event(EV_LOAD, start + offset, start + offset, 9, 0);
      fork
        ring_op(OP_WRITE, A_COMMAND, 8'h01, ack, busy, r);
        begin
          while (cyc < start + offset + point)
            @(negedge clk);
          reset_cycle = cyc;
          rst_n_drive = 1'b0;
          #32.0;
          rst_n_drive = 1'b1;
        end
      join
      if (!ack)
        fail("load before the core reset was not taken");
      if (reset_cycle < start + offset)
        $display("core reset in cycle L%0d (L = %0d)", reset_cycle - start - offset, start + offset);
      else
        $display("core reset in cycle L+%0d (L = %0d)", reset_cycle - start - offset, start + offset);
      if (reset_cycle != start + offset + point)
        fail($sformatf("core reset in cycle %0d, not L%0d", reset_cycle, point));
      for (int c = start + offset - 60; c < reset_cycle; c++)
        if (!drv_history[c & 4095])
          fail($sformatf("no pair at the pins in cycle %0d, so pairs are not decided in every cycle up to the reset", c));
      wait_cycles(10);
      stop_traffic();

      // Nothing of the load after the reset
      check_reg(A_ZONE);
      check_counters();
      foreach (cands[i])
        if (cands[i].cur != '0)
          fail("the model keeps coefficients after the core reset");
      read_item(0);
      read_item(15);
      read_item(16);
      read_item(16 + FIR_TAPS - 1);
      read_item(24);
      read_item(24 + FIR_TAPS - 1);
      read_item(32);
      read_item(33);
    endtask

    task test_reset_load();
      int points[4] = '{-3, 1, 8, 14};
      real phase;
      int offset;
      int repeat_offset;
      make_zone_real(90, 38, 0);
      make_zone_marker(0);
      program_zone(30);
      make_zone_marker(1);
      program_zone(31);
      make_zone_real(90, 38, 0);
      program_zone(4);
      make_zone_real(70, 58, 0);
      program_zone(9);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;

      phase = -1.0;
      calibrate_load(phase, offset);

      // Resets at four points of the load
      // L-3 lies after the COMMAND write reaches the register file, L+1 after the tap steps of pairs skipped
      // by the load and before their count, L+8 inside the tap writes, and L+14 at the last of them.
      foreach (points[i])
        reset_in_load(phase, offset, points[i]);

      // Adaptation on zero coefficients after the reset. The residuals and w are zero, so each update writes
      // back its starting value: zero from a stale LMS entry and a cleared tap accumulator.
      if (!cands[0].lms_known[0] || cands[0].lms_acc[0][0] == 0)
        fail("pattern 0 of bank 0 has no adapted LMS state from before the reset");
      set_adaptation(3, 9, 9, 3);
      gap_pct = 0;
      traffic = 1;
      wait_cycles(150);
      stop_traffic();
      if (cands[0].lms_stale[0])
        fail("no update of pattern 0 in bank 0 after the reset");
      read_lms(0);
      read_item(0);
      for (int k = 0; k < FIR_TAPS; k++) begin
        read_item(16 + k);
        read_item(24 + k);
      end

      // Fresh load and traffic
      load_zone(9);
      set_adaptation(7, 9, 9, 3);
      gap_pct = 10;
      traffic = 1;
      wait_cycles(300);
      stop_traffic();
      check_counters();
      for (int j = 0; j < 16; j += 5)
        read_coef(j);
      read_coef(16);
      read_coef(24);
      for (int p = 0; p < 16; p += 5)
        read_lms(16 + p);
      swap_idle();
      for (int p = 0; p < 16; p += 3)
        read_stats(p, 0);

      // Calibration repeated
      calibrate_load(phase, repeat_offset);
      if (repeat_offset != offset)
        fail($sformatf("L came %0d cycles after the write in the second calibration, %0d in the first", repeat_offset, offset));
    endtask

    // Candidates for LOAD_ZONE, READ_COEF and WRITE_COEF strobed together, for each load cycle and each wait of
    // the write. Reads in L+16 to L+49 see the same coefficients in continuous traffic, since the load's last
    // write is in L+14 and the first kept update lands in L+50, so the read is placed in L+16.
    task fork_load_read_write(int lo, int hi, int zone, int wait_lo, int wait_hi, int item, logic [63:0] data);
      npml_model next[$];
      foreach (cands[i])
        for (int c = lo; c <= hi; c++)
          for (int w = wait_lo; w <= wait_hi; w++) begin
            npml_model m;
            if (c < cands[i].t)
              continue;
            m = cands[i].clone();
            m.schedule(EV_LOAD, c, zone, 0);
            m.schedule(EV_REG, c + 16, A_COMMAND, 64'h04);
            m.schedule(EV_COEF, c + w, item, data);
            next.push_back(m);
          end
      if (next.size() > MAX_CANDIDATES)
        fail($sformatf("%0d model candidates, too many to follow", next.size()));
      cands = next;
    endtask

    // Model's READ_COEF of an item, now or after a load
    function logic [63:0] model_item(int item, int zone = -1);
      npml_model m;
      logic [63:0] d;
      m = cands[0].clone();
      if (zone >= 0)
        m.zone_load(zone);
      m.regs[A_COEF_SELECT] = item[7:0];
      m.read_coef();
      for (int i = 0; i < 8; i++)
        d[8 * i +: 8] = m.read_data[i];
      return d;
    endfunction

    task test_load_write();
      int items[5] = '{18, 27, 16, 12, 3};
      int load_cycle;
      int write_cycle;
      logic [63:0] earlier;
      logic [63:0] loaded;
      logic [63:0] d;
      bit ack;
      bit busy;
      logic [7:0] r;
      make_zone_real(90, 38, 0);
      program_zone(5);
      make_zone_real(70, 58, 0);
      zone_words[2][0][9:0] = 10'd320;
      zone_words[2][0][25:16] = 10'd330;
      zone_words[2][2][9:0] = 10'd9;
      zone_words[2][3][25:16] = -10'sd9;
      zone_words[3][0] = gain_word(70, 58, 14, 32, 18, 5);
      program_zone(6);
      load_zone(5);

      // IDLE
      // Gains and targets read behind a load
      for (int item = 32; item < 34; item++) begin
        int zone;
        zone = item == 32 ? 6 : 5;
        earlier = model_item(item);
        rwrite(A_ZONE, zone[7:0]);
        rwrite(A_COEF_SELECT, item[7:0]);
        rwrite(A_COMMAND, 8'h05);
        if (model_item(item) == earlier)
          fail($sformatf("item %0d is the same in both zones", item));
        check_read_data(6);
      end

      // Load, read and write in one COMMAND, and load and write alone
      foreach (items[i]) begin
        int zone;
        zone = i % 2 == 0 ? 6 : 5;
        earlier = model_item(items[i]);
        loaded = model_item(items[i], zone);
        d = {rnd(), rnd()};
        d[63:42] = 0;
        rwrite(A_ZONE, zone[7:0]);
        rwrite(A_COEF_SELECT, items[i][7:0]);
        for (int b = 0; b < 6; b++)
          rwrite(A_WRITE_DATA + b, d[8 * b +: 8]);
        rwrite(A_COMMAND, i % 2 == 0 ? 8'h0d : 8'h09);
        if (loaded[41:0] == earlier[41:0] || loaded[41:0] == model_item(items[i])[41:0])
          fail($sformatf("item %0d: the load or the write leaves it as it was, so the order is not seen", items[i]));
        check_read_data(6);
        read_coef(items[i]);
      end

      // Updates from the written branch
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(300);
      stop_traffic();
      if (cands[0].lms_stale[32 + 3])
        fail("no update of the written branch 3");
      read_lms(32 + 3);
      read_coef(3);
      check_counters();

      // IN TRAFFIC
      // Tap 0 of reader a is loaded in L+13, so a write that did not wait would be overwritten
      load_zone(5);
      set_adaptation(7, 9, 9, 3);
      traffic = 1;
      wait_cycles(200);
      d = 0;
      d[9:0] = 10'd300;
      rwrite(A_ZONE, 8'd6);
      rwrite(A_COEF_SELECT, 8'd16);
      rwrite(A_WRITE_DATA, d[7:0]);
      rwrite(A_WRITE_DATA + 1, d[15:8]);
      ring_sync();
      @(negedge ring_clk);
      event_start = cyc;
      fork_load_read_write(cyc + 44, cyc + 53, 6, 16, 40, 16, d);
      ring_op(OP_WRITE, A_COMMAND, 8'h0d, ack, busy, r);
      if (!ack)
        fail("load with a coefficient read and write was not taken");
      wait_cycles(300);
      stop_traffic();
      check_read_data(6);
      read_coef(16);
      read_coef(24);
      check_counters();
      read_lms(32 + 15);
      foreach (cands[0].events[e]) begin
        if (cands[0].events[e].kind == EV_LOAD)
          load_cycle = cands[0].events[e].cycle;
        if (cands[0].events[e].kind == EV_COEF)
          write_cycle = cands[0].events[e].cycle;
      end
      $display("load with a tap read and write in traffic: L %0d cycles after the write started, tap write in L+%0d, %0d model candidates left",
               load_cycle - event_start, write_cycle - load_cycle, cands.size());
    endtask

    // RING RESET WITH CLK SLOW OR STOPPED
    // Witness registers feed nothing in the data path, so writes to them in traffic need no event in the model.
    function int witness_register(int i);
      int regs[16] = '{A_ZONE, A_COEF_SELECT, A_ZONE_SRAM, A_ZONE_ADDRESS, A_STATS_ADDRESS, A_LMS_ADDRESS,
                       A_SKEW_A_LO, A_SKEW_B_LO, A_WRITE_DATA, A_WRITE_DATA + 1, A_WRITE_DATA + 2, A_WRITE_DATA + 3,
                       A_WRITE_DATA + 4, A_WRITE_DATA + 5, A_WRITE_DATA + 6, A_WRITE_DATA + 7};
      return regs[i];
    endfunction

    // Single WRITE of a changed value
    task witness_write(inout int next, output bit ack);
      int addr;
      logic [7:0] v;
      logic [7:0] m;
      logic [7:0] r;
      bit busy;
      if (next >= 16)
        fail("no witness register left");
      addr = witness_register(next);
      next++;
      cands[0].read_reg(addr, v, m);
      ring_op(OP_WRITE, addr[7:0], v ^ m, ack, busy, r);
      if (!ack && !busy)
        fail("WRITE answered with neither ACK nor BUSY");
      if (ack)
        apply_write(addr, v ^ m);
      if (ack)
        $display("cycle %0d: WRITE of %02h answered ACK", cyc, addr[7:0]);
      else
        $display("cycle %0d: WRITE of %02h answered BUSY", cyc, addr[7:0]);
    endtask

    // Witness writes and reads of ID until one is taken
    // A READ refused with BUSY is followed by a FETCH, which must find no read posted since the ring reset.
    task link_up(int limit, inout int next, output int refused);
      bit ack;
      bit busy;
      logic [7:0] d;
      int tries;
      refused = 0;
      for (int i = 0; i < limit; i++) begin
        if (i % 2 == 0) begin
          witness_write(next, ack);
          if (ack)
            return;
        end
        else begin
          ring_op(OP_READ, A_ID, 8'(rnd()), ack, busy, d);
          if (!ack && !busy)
            fail("READ answered with neither ACK nor BUSY");
          if (ack)
            $display("cycle %0d: READ of ID answered ACK", cyc);
          else
            $display("cycle %0d: READ of ID answered BUSY", cyc);
          if (ack) begin
            tries = 0;
            do begin
              ring_op(OP_FETCH, 8'(rnd()), 8'(rnd()), ack, busy, d);
              if (!ack && !busy)
                fail("FETCH of a posted read answered with neither ACK nor BUSY");
              tries++;
              if (!ack && tries >= limit)
                fail($sformatf("FETCH of the read of ID pending %0d times", limit));
            end while (!ack);
            if (d !== 8'ha7)
              fail($sformatf("FETCH of the read of ID returned %h", d));
            return;
          end
          ring_op(OP_FETCH, 8'(rnd()), 8'h3c, ack, busy, d);
          if (ack || busy || d !== 8'h3c)
            fail($sformatf("FETCH after a refused READ answered ACK %0d BUSY %0d DATA %h, as if a read were posted",
                           ack, busy, d));
        end
        refused++;
      end
      fail($sformatf("no WRITE or READ taken in %0d frames after the ring reset", limit));
    endtask

    task check_witnesses(int count);
      for (int i = 0; i < count; i++)
        check_reg(witness_register(i));
    endtask

    // Writes and reads after link up
    task ring_traffic();
      logic [7:0] d;
      for (int i = 0; i < 4; i++) begin
        rwrite(A_ZONE_ADDRESS, 8'(rnd()));
        check_reg(A_ZONE_ADDRESS);
        rwrite(A_WRITE_DATA + i, 8'(rnd()));
        check_reg(A_WRITE_DATA + i);
      end
      ring_sync();
      check_reg(A_STATUS);
    endtask

    task test_ring_slow_clk();
      real slow_ns;
      int next;
      int refused;
      if (!$value$plusargs("clk_ns=%f", slow_ns))
        slow_ns = 50.0;
      if (slow_ns < 33.0)
        fail("clk_ns below 33 cannot hold the first frame after the ring reset inside one clk period");

      // Zone at the specified clock
      make_zone_real(90, 38, 0);
      program_zone(27);
      load_zone(27);
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      gap_pct = 30;

      // Slow clk in traffic
      @(negedge clk);
      clk_period_ns = slow_ns;
      traffic = 1;
      wait_cycles(20);
      refuse_limit = LINK_FRAMES;
      ring_traffic();

      // Ring reset over four clk edges, released so that the first frame after it lies between two clk edges.
      // The frame's first byte is sampled at the third ring_clk edge after the release, which falls up to one
      // ring period after a clk edge T, and its data byte 24 ns later, before the next clk edge at T + clk_ns.
      @(negedge ring_clk);
      ring_rst_n_drive = 1'b0;
      wait_cycles(3);
      @(posedge clk);
      #(slow_ns - 24.0);
      @(posedge ring_clk);
      #0.5;
      ring_rst_n_drive = 1'b1;
      @(posedge ring_clk);
      next = 0;
      link_up(LINK_FRAMES, next, refused);
      $display("slow clk of %0.1f ns: ring reset over %0d clk edges, first frame at ring edge %0d after the release, clk edges %0d to %0d over its bytes, link up after %0d refused frames",
               slow_ns, ring_release_cycle - ring_assert_cycle, ring_first_byte_edge, cyc_at_ring_edge[3],
               cyc_at_ring_edge[6], refused);
      if (ring_release_cycle - ring_assert_cycle < 2)
        fail("the ring reset did not span two clk edges");
      if (ring_first_byte_edge != 3)
        fail($sformatf("first frame byte at ring edge %0d after the release, not in the first cycle after the reset", ring_first_byte_edge));
      if (cyc_at_ring_edge[3] != cyc_at_ring_edge[6])
        fail("a clk edge fell inside the first frame after the ring reset");

      // Witness read-back and more requests
      check_witnesses(next);
      ring_traffic();
      wait_cycles(20);
      stop_traffic();
      check_counters();
      read_coef(5);
      read_coef(16);
      read_lms(48 + 5);
    endtask

    // Two cases: clk stopped before the ring reset, so the core cannot see it, and clk stopped while the reset
    // is asserted, after the core has seen it start
    task test_ring_clk_stop();
      string part;
      int next;
      int refused;
      int stop_cycle;
      bit ack;
      bit busy;
      logic [7:0] d;
      if (!$value$plusargs("part=%s", part))
        part = "all";
      if (part != "all" && part != "before_reset" && part != "during_reset")
        fail({"unknown part ", part});

      // Idle core with known registers
      rwrite(A_CONTROL, 8'h05);
      rwrite(A_STEP_PRED, 8'h93);
      refuse_limit = LINK_FRAMES;
      ring_traffic();

      // BEFORE RESET
      // Clk held low, then a ring reset and frames from the first ring cycle after it. The core cannot have
      // seen the reset, so the link is down and every WRITE and READ is refused.
      if (part == "all" || part == "before_reset") begin
        @(posedge clk);
        clk_hold = 1;
        @(negedge clk);
        stop_cycle = cyc;
        @(negedge ring_clk);
        ring_rst_n_drive = 1'b0;
        repeat (5)
          @(posedge ring_clk);
        #0.5;
        ring_rst_n_drive = 1'b1;
        @(posedge ring_clk);
        next = 0;
        witness_write(next, ack);
        if (ack)
          fail("WRITE answered ACK in the first ring cycle after a ring reset, with clk stopped since before the reset");
        ring_op(OP_READ, A_ID, 8'h00, ack, busy, d);
        if (ack || !busy)
          fail($sformatf("READ with clk stopped after a ring reset answered ACK %0d BUSY %0d, not BUSY", ack, busy));
        ring_op(OP_FETCH, 8'h00, 8'h3c, ack, busy, d);
        if (ack || busy || d !== 8'h3c)
          fail("FETCH after a refused READ found a read posted");
        witness_write(next, ack);
        if (ack)
          fail("WRITE answered ACK with clk stopped after a ring reset");
        $display("clk stopped from cycle %0d to %0d (clk %b), ring reset from cycle %0d, first frame at ring edge %0d after the release",
                 stop_cycle, cyc, clk, ring_assert_cycle, ring_first_byte_edge);
        if (cyc != stop_cycle || ring_assert_cycle != stop_cycle || clk !== 1'b0)
          fail("clk ran during the ring reset or the frames after it");
        if (ring_first_byte_edge != 3)
          fail($sformatf("first frame byte at ring edge %0d after the release, not in the first cycle after the reset",
                         ring_first_byte_edge));

        // Clk restarted
        clk_hold = 0;
        link_up(LINK_FRAMES, next, refused);
        $display("link up after %0d refused frames once clk ran again", refused);
        check_witnesses(next);
        check_reg(A_CONTROL);
        check_reg(A_STEP_PRED);
        ring_traffic();
      end

      // DURING RESET
      // The core sees the ring reset over 40 clk edges before clk stops, and the release and the first frame
      // come while it is stopped. That frame may be taken or refused.
      if (part == "all" || part == "during_reset") begin
        @(negedge ring_clk);
        ring_rst_n_drive = 1'b0;
        wait_cycles(40);
        clk_hold = 1;
        @(negedge clk);
        stop_cycle = cyc;
        @(posedge ring_clk);
        #0.5;
        ring_rst_n_drive = 1'b1;
        @(posedge ring_clk);
        next = 0;
        witness_write(next, ack);
        $display("ring reset from cycle %0d, clk stopped from cycle %0d to %0d (clk %b), first frame at ring edge %0d after the release",
                 ring_assert_cycle, stop_cycle, cyc, clk, ring_first_byte_edge);
        if (cyc != stop_cycle || stop_cycle - ring_assert_cycle < 2 || clk !== 1'b0)
          fail("clk did not run over the start of the ring reset and stay stopped over its release and the frame after it");
        if (ring_first_byte_edge != 3)
          fail($sformatf("first frame byte at ring edge %0d after the release, not in the first cycle after the reset",
                         ring_first_byte_edge));
        clk_hold = 0;
        refused = 0;
        if (!ack)
          link_up(LINK_FRAMES, next, refused);
        $display("link up after %0d more refused frames once clk ran again", refused);
        check_witnesses(next);
        check_reg(A_CONTROL);
        ring_traffic();
      end
    endtask

    // WRITE IN FLIGHT ACROSS A RING RESET WITH CLK STOPPED
    // Clk stops 0, 1 and 2 clk edges after the node raises a WRITE of STEP_PRED. The request passes a two-flop
    // synchronizer and the acknowledge is a flop, so the core cannot acknowledge it before the third edge.
    task test_ring_stop_write();
      bit ack;
      bit busy;
      logic [7:0] r;
      logic [7:0] previous;
      logic [7:0] value;
      logic [7:0] mask;
      logic [7:0] d;
      int next;
      int refused;
      int stop_cycle;
      int refused_before;
      int completed;
      realtime busy_start;
      realtime busy_end;

      // Idle core with known registers
      rwrite(A_STEP_PRED, 8'h93);
      refuse_limit = LINK_FRAMES;
      ring_traffic();
      completed = 0;

      for (int edges = 0; edges < 3; edges++) begin
        // WRITE raised, clk stopped
        cands[0].read_reg(A_STEP_PRED, previous, mask);
        value = previous ^ 8'h33;
        ring_sync();
        @(negedge ring_clk);
        // The frame's DATA byte is sampled at its fifth rising ring_clk edge.
        fork
          ring_op(OP_WRITE, A_STEP_PRED, value, ack, busy, r);
          begin
            repeat (5)
              @(posedge ring_clk);
            repeat (edges)
              @(posedge clk);
            clk_hold = 1;
          end
        join
        stop_cycle = cyc;
        $display("WRITE of STEP_PRED answered ACK %0d, DATA byte in cycle %0d, clk stopped after cycle %0d (clk %b)",
                 ack, cyc_at_data_byte, stop_cycle, clk);
        if (!ack)
          fail("WRITE before the clk stop was not taken");
        if (stop_cycle - cyc_at_data_byte != edges || clk !== 1'b0)
          fail($sformatf("clk stopped %0d edges after the DATA byte of the WRITE, not %0d", stop_cycle - cyc_at_data_byte,
                         edges));

        // Ring reset with clk stopped
        @(posedge ring_clk);
        #0.5;
        ring_rst_n_drive = 1'b0;
        #32.0;
        ring_rst_n_drive = 1'b1;
        @(posedge ring_clk);

        // WRITE frames for 1 us
        // Eight frames of 16 ring cycles, each to a witness register of its own, which leaves eight witness
        // registers for the 16 frames that the link may take to come up.
        ring_gap = 10;
        next = 0;
        busy_start = $realtime;
        for (int i = 0; i < 8; i++) begin
          witness_write(next, ack);
          if (ack)
            fail("WRITE answered ACK with clk stopped after a ring reset");
        end
        busy_end = $realtime;
        ring_gap = 4;
        $display("%0d WRITE frames over %0.0f ns after the ring reset, first at ring edge %0d after the release",
                 next, busy_end - busy_start, ring_first_byte_edge);
        if (cyc != stop_cycle || clk !== 1'b0)
          fail("clk ran during the ring reset or the frames after it");
        if (ring_first_byte_edge != 3)
          fail($sformatf("first frame byte at ring edge %0d after the release, not in the first cycle after the reset",
                         ring_first_byte_edge));

        // Clk restarted, link up
        clk_hold = 0;
        link_up(16, next, refused);
        $display("link up after %0d refused frames once clk ran again", refused);

        // Requests after link up
        refused_before = n_refused;
        check_witnesses(next);
        rread(A_STEP_PRED, d);
        if (d !== previous && d !== value)
          fail($sformatf("STEP_PRED reads %h after a ring reset cut its write of %h (was %h)", d, value, previous));
        if (d === value) begin
          apply_write(A_STEP_PRED, value);
          completed++;
          $display("write cut %0d clk edges after its DATA byte: STEP_PRED reads %h, the write completed", edges, d);
        end
        else
          $display("write cut %0d clk edges after its DATA byte: STEP_PRED reads %h, the write did not happen", edges, d);
        check_reg(A_STEP_PRED);
        ring_traffic();
        if (n_refused != refused_before)
          fail($sformatf("%0d WRITE or READ frames answered BUSY after the link came up", n_refused - refused_before));
      end
      check_witnesses(16);
      $display("writes cut by a ring reset with clk stopped: %0d of 3 completed", completed);
    endtask

    // LMS STATE READ IN TRAFFIC
    // Candidates for each cycle Q in which a READ_LMS strobe can take the LMS SRAM's read port. The read returns
    // the word of cycle Q and displaces the update of the pair decided in Q.
    task fork_lms_read(int lo, int hi);
      npml_model next[$];
      foreach (cands[i])
        for (int c = lo; c <= hi; c++) begin
          npml_model m;
          if (c < cands[i].t)
            continue;
          m = cands[i].clone();
          m.schedule(EV_READ_SKIP, c, 0, 0);
          m.schedule(EV_REG, c, A_COMMAND, 64'h80);
          next.push_back(m);
        end
      if (next.size() > MAX_CANDIDATES)
        fail($sformatf("%0d model candidates, too many to follow", next.size()));
      cands = next;
    endtask

    // In a run of ones every pair updates entry {2, 15}, and the update after the displaced one shows whether a
    // skipped update was forwarded. Branch 15 starts with a mean of 20 over quiet samples and a small step, so
    // its mean falls by one step on every pair for about 1,000 pairs and the word read pins Q. A small k keeps
    // branch 15 the best branch meanwhile.
    task test_lms_read();
      bit ack;
      bit busy;
      logic [7:0] r;
      int entry;
      make_zone_real(90, 38, 0);
      zone_words[1][7] = branch_word(4, 2, 20, 8, 0);
      program_zone(22);
      load_zone(22);
      set_adaptation(7, 9, 6, 3);
      sigma_a = 4;
      sigma_b = 6;
      isi_pct = 10;
      entry = 2 * 16 + 15;
      rwrite(A_LMS_ADDRESS, entry[7:0]);
      ones_mode = 1;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(60);
      ring_sync();
      @(negedge ring_clk);
      event_start = cyc;
      fork_lms_read(cyc + 20, cyc + 100);
      ring_op(OP_WRITE, A_COMMAND, 8'h80, ack, busy, r);
      if (!ack)
        fail("READ_LMS in traffic was not taken");
      wait_cycles(200);
      stop_traffic();
      ones_mode = 0;
      check_read_data(8);
      check_counters();
      foreach (cands[i])
        if (cands[i].skip_read != 1 || !cands[i].lms_known[entry])
          fail("the LMS state read did not displace exactly one update, or its entry was never updated");
      if (cands.size() != 1)
        fail($sformatf("%0d cycles of the LMS state read fit the word read and the counters", cands.size()));
      foreach (cands[0].events[e])
        if (cands[0].events[e].kind == EV_READ_SKIP)
          $display("LMS state read in traffic: port taken %0d cycles after the COMMAND write started, %0d model candidates left",
                   cands[0].events[e].cycle - event_start, cands.size());
      read_lms(entry);
      read_coef(15);
      read_coef(16);
      read_coef(24);
    endtask

    // LINK AFTER A CORE RESET
    // READ of ID until one is taken, then FETCH until it returns. A READ lost to the reset may still be posted, so
    // FETCH may answer BUSY until the new read completes.
    task read_id_after_reset(input int limit, output int refused, output int pending);
      bit ack;
      bit busy;
      logic [7:0] d;
      refused = 0;
      do begin
        ring_op(OP_READ, A_ID, 8'(rnd()), ack, busy, d);
        if (!ack && !busy)
          fail("READ after a core reset answered with neither ACK nor BUSY");
        if (!ack)
          refused++;
        if (refused >= limit)
          fail($sformatf("READ of ID refused %0d times after a core reset", limit));
      end while (!ack);
      pending = 0;
      do begin
        ring_op(OP_FETCH, 8'(rnd()), 8'h3c, ack, busy, d);
        if (!ack && !busy)
          fail("FETCH of the READ of ID found no read posted");
        if (busy)
          pending++;
        if (pending >= limit)
          fail($sformatf("FETCH of the READ of ID pending %0d times after a core reset", limit));
      end while (!ack);
      if (d !== 8'ha7)
        fail($sformatf("FETCH of the READ of ID after a core reset returned %h", d));
      ring_op(OP_FETCH, 8'(rnd()), 8'h3c, ack, busy, d);
      if (!ack || d !== 8'ha7)
        fail($sformatf("second FETCH of the READ of ID answered ACK %0d BUSY %0d DATA %h", ack, busy, d));
    endtask

    // CORE RESET AGAINST A READ
    // A READ of ZONE is cut by a core reset in each clk cycle from just after its COMMAND byte to 56 ns after its
    // DATA byte, which spans the core's acknowledge and the node's sample of the read data. A reset before the
    // DATA byte must lose the read. A later one may lose it or return its data, never cleared data.
    task test_reset_read();
      logic [7:0] d;
      logic [7:0] value;
      bit ack;
      bit busy;
      int lost;
      int returned;
      int lost_after_data;
      int refused;
      int pending;
      int pending_most;
      realtime data_time;
      realtime reset_time;
      realtime last_lost;
      realtime first_returned;
      lost = 0;
      returned = 0;
      lost_after_data = 0;
      pending_most = 0;
      last_lost = -1000.0;
      first_returned = 1000.0;
      for (int k = 0; k < 80; k++) begin
        value = 8'(k % 31 + 1);
        rwrite(A_ZONE, value);
        ring_sync();
        @(negedge ring_clk);
        fork
          ring_op(OP_READ, A_ZONE, 8'(rnd()), ack, busy, d);
          begin
            repeat (3)
              @(posedge ring_clk);
            data_time = $realtime + 4.0 * ring_half_ns;
            #(real'(k) * 0.909 + 0.23);
            reset_time = $realtime;
            rst_n_drive = 1'b0;
            #32.0;
            rst_n_drive = 1'b1;
          end
        join
        if (!ack)
          fail("READ before the core reset was not taken");

        // Read's data or BUSY
        ring_op(OP_FETCH, 8'(rnd()), 8'h3c, ack, busy, d);
        if (!ack && !busy)
          fail("FETCH after a READ cut by a core reset found no read posted");
        if (ack && d !== value)
          fail($sformatf("FETCH after a core reset %0.2f ns from the DATA byte of a READ of ZONE (%h) returned %h",
                         reset_time - data_time, value, d));
        if (ack && reset_time < data_time)
          fail($sformatf("READ cut by a core reset %0.2f ns before its DATA byte returned data", data_time - reset_time));
        if (ack) begin
          returned++;
          if (reset_time - data_time < first_returned)
            first_returned = reset_time - data_time;
        end
        else begin
          lost++;
          if (reset_time > data_time)
            lost_after_data++;
          if (reset_time - data_time > last_lost)
            last_lost = reset_time - data_time;
        end

        // Later READ of another address
        read_id_after_reset(LINK_FRAMES, refused, pending);
        if (pending > pending_most)
          pending_most = pending;
        check_reg(A_ZONE);
      end
      $display("core reset against a READ: %0d reads lost (%0d with the reset after the DATA byte, the latest %0.2f ns after it), %0d returned (the earliest with the reset %0.2f ns after the DATA byte), FETCH of the next read pending at most %0d times",
               lost, lost_after_data, last_lost, returned, first_returned, pending_most);
      if (lost_after_data == 0 || returned == 0)
        fail("the sweep did not reach both a read lost after its DATA byte and a read returned");
    endtask

    // CORE RESET WITH CLK STOPPED
    // A WRITE of STEP_PRED is sent with clk stopped, before rst_n, or raised 0, 1 or 2 clk edges before the stop,
    // and rst_n is released while clk stays stopped. The core cannot acknowledge the write before the third edge,
    // so it must not be done. A WRITE sent once rst_n is asserted must be refused with BUSY.
    task test_clk_stop_reset();
      bit ack;
      bit busy;
      logic [7:0] r;
      logic [7:0] d;
      logic [7:0] value;
      int stop_cycle;
      int release_cycle;
      int refused;
      int pending;
      int busy_frames;
      int reset_pairs;
      refuse_limit = LINK_FRAMES;
      for (int edges = -2; edges < 3; edges++) begin
        rwrite(A_CONTROL, 8'h05);
        rwrite(A_STEP_PRED, 8'h93);
        ring_sync();
        value = 8'h93 ^ 8'h33;
        if (edges < 0) begin
          @(posedge clk);
          clk_hold = 1;
          @(negedge clk);
          stop_cycle = cyc;

          // The node sees rst_n through a two-flop synchronizer of ring_clk and may still take a COMMAND byte at
          // the third edge of the reset, so the frame starts two edges in.
          if (edges == -2) begin
            rst_n_drive = 1'b0;
            repeat (2)
              @(posedge ring_clk);
          end
          @(negedge ring_clk);
          ring_op(OP_WRITE, A_STEP_PRED, value, ack, busy, r);
          if (edges == -2 && (ack || !busy))
            fail($sformatf("WRITE with clk stopped, COMMAND byte %0d ring_clk edges into a core reset, answered ACK %0d BUSY %0d",
                           rst_edges_at_command, ack, busy));
          if (edges == -1 && !ack)
            fail("WRITE with clk stopped and the link up was not taken");
        end
        else begin
          @(negedge ring_clk);
          fork
            ring_op(OP_WRITE, A_STEP_PRED, value, ack, busy, r);
            begin
              repeat (5)
                @(posedge ring_clk);
              repeat (edges)
                @(posedge clk);
              clk_hold = 1;
            end
          join
          stop_cycle = cyc;
          if (!ack)
            fail("WRITE before the clk stop was not taken");
          if (stop_cycle - cyc_at_data_byte != edges || clk !== 1'b0)
            fail($sformatf("clk stopped %0d edges after the DATA byte of the WRITE, not %0d",
                           stop_cycle - cyc_at_data_byte, edges));
        end

        // Core reset with clk stopped
        @(posedge ring_clk);
        #0.5;
        rst_n_drive = 1'b0;
        #40.0;
        rst_n_drive = 1'b1;
        ring_op(OP_WRITE, A_ZONE, 8'h0b, ack, busy, r);
        if (ack)
          fail("a second WRITE was taken with clk stopped");
        if (cyc != stop_cycle || clk !== 1'b0)
          fail("clk ran during the core reset");

        // Clk restarted
        clk_hold = 0;
        read_id_after_reset(LINK_FRAMES, refused, pending);
        rread(A_STEP_PRED, d);
        if (edges == -2)
          $display("WRITE refused during a core reset with clk stopped from cycle %0d: STEP_PRED reads %h, link up after %0d refused frames",
                   stop_cycle, d, refused);
        else if (edges == -1)
          $display("WRITE taken with clk stopped from cycle %0d, then a core reset: STEP_PRED reads %h, link up after %0d refused frames",
                   stop_cycle, d, refused);
        else
          $display("WRITE %0d clk edges after its DATA byte, core reset with clk stopped from cycle %0d: STEP_PRED reads %h, link up after %0d refused frames",
                   edges, stop_cycle, d, refused);
        if (d === value)
          fail($sformatf("STEP_PRED reads %h: the WRITE sent before or during a core reset with clk stopped was done after it", d));
        check_reg(A_STEP_PRED);
        check_reg(A_CONTROL);
      end

      // Reset held across the restart, in traffic
      make_zone_real(90, 38, 0);
      program_zone(8);
      load_zone(8);
      set_adaptation(7, 9, 9, 3);
      sigma_a = 24;
      sigma_b = 32;
      isi_pct = 10;
      gap_pct = 0;
      traffic = 1;
      wait_cycles(200);
      @(posedge clk);
      clk_hold = 1;
      @(negedge clk);
      stop_cycle = cyc;
      #3.7;
      rst_n_drive = 1'b0;
      #60.0;
      if (cyc != stop_cycle)
        fail("clk ran before the core reset");
      clk_hold = 0;

      // Requests once the node has seen the reset
      repeat (4)
        @(posedge ring_clk);
      busy_frames = 0;
      for (int i = 0; i < 3; i++) begin
        ring_op(OP_WRITE, A_ZONE, 8'h0e, ack, busy, r);
        if (ack)
          fail("WRITE taken while the core was in reset after clk ran again");
        ring_op(OP_READ, A_ID, 8'h00, ack, busy, r);
        if (ack)
          fail("READ taken while the core was in reset after clk ran again");
        busy_frames += 2;
      end
      release_cycle = cyc;
      rst_n_drive = 1'b1;
      reset_pairs = 0;
      for (int c = stop_cycle; c < release_cycle; c++)
        if (drv_history[c & 4095])
          reset_pairs++;
      wait_cycles(300);
      stop_traffic();
      $display("core reset asserted with clk stopped in cycle %0d and held to cycle %0d: %0d pairs presented and %0d requests refused during it",
               stop_cycle, release_cycle, reset_pairs, busy_frames);
      if (reset_pairs == 0 || release_cycle - stop_cycle > 4000)
        fail("no pairs presented during the core reset, or too long a reset to count them");
      read_id_after_reset(LINK_FRAMES, refused, pending);
      check_reg(A_CONTROL);
      check_reg(A_STEP_PRED);
      check_reg(A_ZONE);
      check_counters();
    endtask

    // LINK DOWN DURING A CORE RESET WITH CLK STOPPED
    // With the link up and idle and clk stopped low, rst_n is held 40 or 80 ns before a WRITE of ZONE and a READ
    // of ZONE, in either order. Both must be answered BUSY and leave the holding register as it was. rst_n is then
    // released before or after clk starts again, and a WRITE between the two must be refused too, because the
    // core has not left its reset. ZONE must read its reset value once the link is up again.
    task test_clk_stop_reset_busy();
      bit ack;
      bit busy;
      logic [7:0] r;
      logic [7:0] d;
      real hold_ns;
      bit release_first;
      bit read_first;
      int stop_cycle;
      int refused;
      int pending;
      int refused_most;
      int busy_frames;
      int edges_least;
      int edges_most;
      refuse_limit = LINK_FRAMES;
      refused_most = 0;
      busy_frames = 0;
      edges_least = 1000;
      edges_most = 0;
      for (int k = 0; k < 8; k++) begin
        hold_ns = k[0] ? 80.0 : 40.0;
        release_first = k[1];
        read_first = k[2];

        // Link up and idle
        rwrite(A_ZONE, 8'(k + 17));
        check_reg(A_ZONE);
        ring_sync();
        repeat (20)
          @(posedge ring_clk);

        // Core reset with clk stopped low
        @(posedge clk);
        clk_hold = 1;
        @(negedge clk);
        stop_cycle = cyc;
        #(real'(rnd() % 8000) / 1000.0);
        rst_n_drive = 1'b0;
        #(hold_ns);
        for (int i = 0; i < 2; i++) begin
          if ((i == 1) == read_first) begin
            ring_op(OP_WRITE, A_ZONE, 8'h05, ack, busy, r);
            if (ack || !busy)
              fail($sformatf("WRITE of ZONE with clk stopped, COMMAND byte %0d ring_clk edges into a core reset of %0.0f ns before the frames, answered ACK %0d BUSY %0d",
                             rst_edges_at_command, hold_ns, ack, busy));
          end
          else begin
            ring_op(OP_READ, A_ZONE, 8'(rnd()), ack, busy, r);
            if (ack || !busy)
              fail($sformatf("READ of ZONE with clk stopped, COMMAND byte %0d ring_clk edges into a core reset of %0.0f ns before the frames, answered ACK %0d BUSY %0d",
                             rst_edges_at_command, hold_ns, ack, busy));
          end
          busy_frames++;
          if (rst_edges_at_command < edges_least)
            edges_least = rst_edges_at_command;
          if (rst_edges_at_command > edges_most)
            edges_most = rst_edges_at_command;
        end

        // Holding register as before the reset
        ring_op(OP_FETCH, 8'(rnd()), 8'h3c, ack, busy, d);
        if (!ack || d !== 8'ha7)
          fail($sformatf("FETCH after the refused frames answered ACK %0d BUSY %0d DATA %h, not the read of ID before them",
                         ack, busy, d));
        if (cyc != stop_cycle || clk !== 1'b0)
          fail("clk ran during the core reset");

        // Release and restart in either order
        if (release_first) begin
          rst_n_drive = 1'b1;
          repeat (4)
            @(posedge ring_clk);
          ring_op(OP_WRITE, A_ZONE, 8'h05, ack, busy, r);
          if (ack || !busy)
            fail($sformatf("WRITE of ZONE after rst_n was released with clk still stopped answered ACK %0d BUSY %0d",
                           ack, busy));
          if (cyc != stop_cycle)
            fail("clk ran before the restart");
          clk_hold = 0;
        end
        else begin
          clk_hold = 0;
          wait_cycles(20);
          ring_op(OP_WRITE, A_ZONE, 8'h05, ack, busy, r);
          if (ack || !busy)
            fail($sformatf("WRITE of ZONE in a core reset after clk ran again answered ACK %0d BUSY %0d", ack, busy));
          rst_n_drive = 1'b1;
        end
        busy_frames++;

        // Link up again, ZONE at its reset value
        read_id_after_reset(LINK_FRAMES, refused, pending);
        if (refused > refused_most)
          refused_most = refused;
        rread(A_ZONE, d);
        if (d !== 8'h00)
          fail($sformatf("ZONE reads %h after a core reset with clk stopped (held %0.0f ns, released %s the restart), not 00",
                         d, hold_ns, release_first ? "before" : "after"));
        n_reg++;
      end
      $display("core reset with clk stopped and the link idle: 8 resets held 40 or 80 ns before the frames and released before or after the restart, %0d WRITE and READ frames answered BUSY (COMMAND byte %0d to %0d ring_clk edges after rst_n fell), ZONE read 00 after each and the link up after at most %0d refused frames",
               busy_frames, edges_least, edges_most, refused_most);
    endtask

    // SLOW RING_CLK AGAINST A CORE RESET OF MINIMUM LENGTH
    // At a ring_clk period P the minimum core reset is 3 P plus two clk cycles. The reset starts between the HOP
    // and DATA bytes of a WRITE of ZONE, after the node has judged the WRITE and before the core can see it.
    // The write must not be done, and the link must come up again.
    task test_slow_ring_reset();
      real ring_ns;
      real reset_ns;
      bit ack;
      bit busy;
      logic [7:0] r;
      int refused;
      int pending;
      int refused_most;
      if (!$value$plusargs("ring_ns=%f", ring_ns))
        ring_ns = 40.0;
      reset_ns = 3.0 * ring_ns + 2.0 * period_ns;
      @(negedge ring_clk);
      ring_half_ns = ring_ns / 2.0;
      refuse_limit = LINK_FRAMES;
      refused_most = 0;
      for (int k = 0; k < 18; k++) begin
        rwrite(A_ZONE, 8'(k + 1));
        ring_sync();
        @(negedge ring_clk);
        fork
          ring_op(OP_WRITE, A_ZONE, 8'(k + 11), ack, busy, r);
          begin
            repeat (2)
              @(posedge ring_clk);
            #(real'(k) * ring_ns / 6.0 + 0.37);
            rst_n_drive = 1'b0;
            #(reset_ns);
            rst_n_drive = 1'b1;
          end
        join
        if (!ack)
          fail("WRITE before the core reset was not taken");
        read_id_after_reset(LINK_FRAMES, refused, pending);
        if (refused > refused_most)
          refused_most = refused;
        check_reg(A_ZONE);
      end
      $display("ring_clk of %0.1f ns, core resets of %0.2f ns across 18 WRITE frames: no write done, link up after at most %0d refused frames",
               ring_ns, reset_ns, refused_most);
      @(negedge ring_clk);
      ring_half_ns = 4.0;
    endtask

    // RING RESET WITH RING_CLK STOPPED
    // ring_clk is held low, ring_rst_n asserted, and ring_clk runs again with the reset still asserted. The
    // reset acts from the first ring_clk edge: frames from the first ring cycle are dropped whole, and the read
    // posted before the reset is gone.
    task test_ring_clk_stop_reset();
      logic [7:0] r0;
      logic [7:0] r1;
      logic [7:0] r2;
      logic [7:0] r3;
      logic [7:0] d;
      bit seen;
      bit ack;
      bit busy;
      int bytes;
      int next;
      int refused;
      int stop_cycle;
      refuse_limit = LINK_FRAMES;
      rwrite(A_CONTROL, 8'h05);
      rwrite(A_ZONE, 8'h09);
      ring_sync();
      @(posedge ring_clk);
      ring_clk_hold = 1;
      @(negedge ring_clk);
      stop_cycle = cyc;
      ring_rst_n_drive = 1'b0;
      wait_cycles(80);
      bytes = ring_out_bytes;
      ring_clk_hold = 0;

      // Frames from the first ring cycle after the restart, reset still asserted
      ring_frame(8'd0, {6'd0, OP_WRITE}, A_ZONE, 8'h1a, r0, r1, r2, r3, seen);
      if (seen || ring_out_bytes != bytes)
        fail($sformatf("%0d bytes of a WRITE passed the node in a ring reset asserted with ring_clk stopped",
                       ring_out_bytes - bytes));
      ring_frame(8'd0, {6'd0, OP_FETCH}, 8'h00, 8'h3c, r0, r1, r2, r3, seen);
      if (seen || ring_out_bytes != bytes)
        fail("a FETCH passed the node in a ring reset asserted with ring_clk stopped");
      ring_rst_n_drive = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      $display("ring_clk stopped and ring reset asserted in cycle %0d, released in cycle %0d after two frames", stop_cycle,
               ring_release_cycle);

      // No read posted since the reset, registers kept
      ring_op(OP_FETCH, 8'h00, 8'h3c, ack, busy, d);
      if (ack || busy || d !== 8'h3c)
        fail($sformatf("FETCH after a ring reset asserted with ring_clk stopped answered ACK %0d BUSY %0d DATA %h, as if the read of ID were still posted",
                       ack, busy, d));
      next = 0;
      link_up(LINK_FRAMES, next, refused);
      $display("link up after %0d refused frames", refused);
      check_witnesses(next);
      check_reg(A_CONTROL);
      ring_traffic();
    endtask

    // RING RESET BEHIND A COMMAND WRITE WITH CLK SLOW
    // LOAD_ZONE and WRITE_COEF of branch 3 in one COMMAND write, so the coefficient write waits for the load to end.
    // At a 50 ns clk that wait outlasts a ring reset and the return of the link, so a WRITE of COEF_SELECT taken
    // after the reset reaches the core while the strobe still waits. The core must hold it until the strobe has
    // started, so branch 3 takes WRITE_DATA and branch 5 keeps its loaded value.
    task test_ring_reset_command();
      logic [63:0] d;
      logic [7:0] r;
      bit ack;
      bit busy;
      int command_cycle;
      int write_cycle;
      int tries;
      int taken;
      int reached;
      int base;
      bit done;
      npml_model next[$];
      make_zone_real(90, 38, 0);
      program_zone(14);
      make_zone_real(70, 58, 0);
      program_zone(15);
      load_zone(14);
      @(negedge clk);
      clk_period_ns = 50.0;
      taken = 0;
      reached = 0;
      for (int k = 0; k < 8; k++) begin
        int zone;
        zone = k % 2 == 0 ? 15 : 14;
        d = {rnd(), rnd()};
        d[63:42] = 0;
        rwrite(A_ZONE, zone[7:0]);
        rwrite(A_COEF_SELECT, 8'd3);
        for (int b = 0; b < 6; b++)
          rwrite(A_WRITE_DATA + b, d[8 * b +: 8]);
        ring_sync();
        if (d[41:0] == model_item(3)[41:0] || d[41:0] == model_item(5, zone)[41:0])
          fail("the written value equals branch 3 before the command or branch 5 after the load");

        // COMMAND write, ring reset k clk edges after its DATA byte
        @(negedge ring_clk);
        fork
          ring_op(OP_WRITE, A_COMMAND, 8'h09, ack, busy, r);
          begin
            repeat (5)
              @(posedge ring_clk);
            repeat (k)
              @(posedge clk);
            #0.3;
            ring_rst_n_drive = 1'b0;
            #32.0;
            ring_rst_n_drive = 1'b1;
          end
        join
        command_cycle = cyc_at_data_byte;
        if (!ack)
          fail("COMMAND write before the ring reset was not taken");
        repeat (3)
          @(posedge ring_clk);

        // Candidates with the command done and not done
        base = cands[0].loads.size();
        next.delete();
        foreach (cands[i]) begin
          npml_model m;
          m = cands[i].clone();
          m.write_reg(A_COMMAND, 8'h09);
          next.push_back(m);
          next.push_back(cands[i]);
        end
        cands = next;

        // WRITE of COEF_SELECT once the link is up
        tries = 0;
        do begin
          ring_op(OP_WRITE, A_COEF_SELECT, 8'd5, ack, busy, r);
          if (!ack && !busy)
            fail("WRITE after the ring reset answered with neither ACK nor BUSY");
          tries++;
          if (!ack && tries >= LINK_FRAMES)
            fail($sformatf("WRITE of COEF_SELECT refused %0d times after the ring reset", tries));
        end while (!ack);
        write_cycle = cyc_at_data_byte;
        apply_write(A_COEF_SELECT, 8'd5);

        // Branches 3 and 5
        read_coef(3);
        read_coef(5);
        done = cands[0].loads.size() > base;
        foreach (cands[i])
          if ((cands[i].loads.size() > base) != done)
            fail("the read-back does not tell whether the COMMAND write was done");
        if (done)
          taken++;
        // The coefficient write starts after L+15, and L is at least six cycles after the command's two-flop
        // crossing, so a WRITE whose DATA byte comes less than 22 cycles after the command's is in the core first.
        if (done && write_cycle + 2 < command_cycle + 24)
          reached++;
        $display("ring reset %0d clk edges after the DATA byte of LOAD_ZONE and WRITE_COEF: command done %0d, WRITE of COEF_SELECT taken after %0d frames with its DATA byte %0d cycles after the command's",
                 k, done, tries, write_cycle - command_cycle);
      end
      $display("ring resets behind a COMMAND write: %0d of 8 commands done, %0d with the next WRITE at the core before the coefficient write could start",
               taken, reached);
      if (reached == 0)
        fail("no WRITE reached the core while the coefficient write was waiting");
      @(negedge clk);
      clk_period_ns = period_ns;
      check_counters();
    endtask

    // FRAMES CUT SHORT
    // The strobe falls after the COMMAND or ADDRESS byte of a WRITE or READ of ZONE for this node.
    task cut_frame(input logic [7:0] command, input logic [7:0] data, input int bytes, output logic [7:0] status,
                   output int passed);
      int first_count;
      first_count = ring_out_bytes;
      for (int i = 0; i < 6; i++) begin
        @(posedge ring_clk);
        if (i == 3)
          status = ring_out_sample;
        ring_next_frame = i < bytes;
        ring_next = i == 0 ? 8'd0 : i == 1 ? command : i == 2 ? 8'(A_ZONE) : i == 3 ? data : 8'(rnd());
      end
      repeat (ring_gap)
        @(posedge ring_clk);
      passed = ring_out_bytes - first_count;
    endtask

    // No write done, no read posted, and the next whole frame taken. Every case runs, and the step fails at its
    // end with the first fault seen.
    task test_cut_frames();
      string faults[$];
      logic [7:0] status;
      logic [7:0] old_value;
      logic [7:0] new_value;
      logic [7:0] d;
      bit ack;
      bit busy;
      int passed;
      int tries;
      for (int bytes = 2; bytes <= 3; bytes++)
        for (int read = 0; read < 2; read++) begin
          string name;
          if (read)
            name = bytes == 2 ? "READ cut after its COMMAND byte" : "READ cut after its ADDRESS byte";
          else
            name = bytes == 2 ? "WRITE cut after its COMMAND byte" : "WRITE cut after its ADDRESS byte";
          old_value = 8'(rnd_range(1, 15));
          new_value = old_value ^ 8'h10;
          rwrite(A_ZONE, old_value);
          ring_sync();
          cut_frame({6'd0, read ? OP_READ : OP_WRITE}, new_value, bytes, status, passed);
          if (passed != bytes)
            fail($sformatf("%s: %0d bytes passed on, not %0d", name, passed, bytes));
          if (status[5:4] != 2'b01)
            fail($sformatf("%s: COMMAND byte came back as %h, so the node did not take it", name, status));

          // Holding register of the read of ID
          // The FETCH carries ZONE and a third value, so that a request left over from the cut frame shows in ZONE.
          ring_op(OP_FETCH, 8'(A_ZONE), old_value ^ 8'h08, ack, busy, d);
          if (!ack || d !== 8'ha7) begin
            faults.push_back($sformatf("cycle %0d, %s: FETCH answered ACK %0d BUSY %0d DATA %h, not the read of ID (a7)",
                                       cyc, name, ack, busy, d));
            $display("%s", faults[$]);
          end

          // Next whole frame
          ring_op(OP_READ, A_ZONE, 8'(rnd()), ack, busy, d);
          if (!ack) begin
            faults.push_back($sformatf("cycle %0d, %s: the next whole frame, a READ of ZONE, was answered BUSY %0d",
                                       cyc, name, busy));
            $display("%s", faults[$]);
            rread(A_ZONE, d);
          end
          else begin
            tries = 0;
            do begin
              ring_op(OP_FETCH, 8'h00, 8'h3c, ack, busy, d);
              tries++;
              if (!ack && !busy)
                fail($sformatf("%s: FETCH of the READ of ZONE found no read posted", name));
              if (tries >= refuse_limit)
                fail($sformatf("%s: FETCH of the READ of ZONE pending %0d times", name, tries));
            end while (!ack);
          end
          if (d[4:0] !== old_value[4:0]) begin
            faults.push_back($sformatf("cycle %0d, %s: ZONE reads %h, written %h before the cut frame",
                                       cyc, name, d, old_value));
            $display("%s", faults[$]);
            apply_write(A_ZONE, d);
          end
          check_reg(A_ZONE);
          $display("%s: %0d bytes passed on, COMMAND returned %h, ZONE reads %h", name, passed, status, d);
        end
      if (faults.size() > 0)
        fail($sformatf("%0d faults in 4 cut frames, the first at %s", faults.size(), faults[0]));
    endtask

  endclass

  // WATCHDOG
  initial begin
    #3_000_000;
    fail("watchdog");
  end

  // MAIN
  initial begin
    npml_model m;
    driver drive;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 7);
    m = new();
    cands.push_back(m);
    cyc = 0;
    judging = 0;
    rst_cycle = 0;
    rst_n = 1;
    rst_n_drive = 1;
    ring_rst_n = 1;
    ring_rst_n_drive = 1;
    ring_in = 0;
    ring_in_frame = 0;
    ring_next = 0;
    ring_next_frame = 0;
    afe_valid = 0;
    afe_sample_a = 0;
    afe_sample_b = 0;
    latency_worst = 0;
    window_count = 0;
    n_metric = 0;
    n_tr = 0;
    n_reg = 0;
    n_hold = 0;
    n_ring = 0;
    n_refused = 0;
    ring_out_bytes = 0;
    frame_bytes_in = 0;
    ring_edges_from_rst = 0;
    rst_edges_at_command = -1;
    cyc_at_data_byte = -1;
    first_pair_cycle = -1;
    z_high = 0;
    z_low = 0;
    stimulus_defaults();

    drive = new();
    drive.start();
    case (test)
      "workload": drive.test_workload();
      "skew": drive.test_skew();
      "zone_traffic": drive.test_zone_traffic();
      "zone_gaps": drive.test_zone_gaps();
      "window": begin
        drive.test_window();
        drive.fresh_start();
        drive.test_lms_read();
      end
      "r1_gain": drive.test_r1_gain();
      "r2_variance": drive.test_r2_variance();
      "overflow": drive.test_overflow();
      "coef_race": begin
        drive.test_coef_race();
        drive.fresh_start();
        drive.test_load_write();
      end
      "reset_core": begin
        drive.test_reset_core();
        drive.fresh_start();
        drive.test_reset_load();
        drive.fresh_start();
        drive.test_reset_read();
        drive.test_clk_stop_reset();
        drive.test_clk_stop_reset_busy();
        drive.test_slow_ring_reset();
      end
      "reset_ring": begin
        drive.test_reset_ring();
        drive.fresh_start();
        drive.test_ring_clk_stop();
        drive.test_ring_stop_write();
        drive.fresh_start();
        drive.test_ring_clk_stop_reset();
        drive.test_ring_reset_command();
      end
      "ring": begin
        drive.test_ring();
        drive.fresh_start();
        drive.test_ring_slow_clk();
        drive.fresh_start();
        drive.test_cut_frames();
      end

      // Later steps of the runs above, each alone, for a run by hand
      "load_write": drive.test_load_write();
      "reset_load": drive.test_reset_load();
      "ring_clk_stop": drive.test_ring_clk_stop();
      "ring_slow_clk": drive.test_ring_slow_clk();
      "ring_stop_write": drive.test_ring_stop_write();
      "reset_read": drive.test_reset_read();
      "clk_stop_reset": drive.test_clk_stop_reset();
      "clk_stop_reset_busy": drive.test_clk_stop_reset_busy();
      "slow_ring_reset": drive.test_slow_ring_reset();
      "ring_clk_stop_reset": drive.test_ring_clk_stop_reset();
      "ring_reset_command": drive.test_ring_reset_command();
      "cut_frames": drive.test_cut_frames();
      "lms_read": drive.test_lms_read();
      default: fail({"unknown test ", test});
    endcase
    drive.wait_cycles(20);

    $display("compared: %0d metric values, %0d tr values, %0d register reads, %0d holds, %0d ring frames, %0d model candidates left",
             n_metric, n_tr, n_reg, n_hold, n_ring, cands.size());
    if (n_metric + n_tr == 0 || n_reg == 0)
      fail("the run compared nothing");
    $display("BENCH PASS");
    $finish;
  end

endmodule
