package npml_model_pkg;

  localparam int FIR_TAPS = 5;
  localparam int MAX_TAPS = 8;
  localparam int PIN_DEPTH = 2048;

  // WORKING COEFFICIENTS
  typedef struct packed {
    logic [15:0][7:0] pa;
    logic [15:0][7:0] pb;
    logic [15:0][7:0] mu;
    logic [15:0][7:0] k;
    logic [15:0][9:0] c;
    logic [MAX_TAPS-1:0][9:0] ha;
    logic [MAX_TAPS-1:0][9:0] hb;
    logic [8:0] ga;
    logic [8:0] gb;
    logic [7:0] t0;
    logic [7:0] t1;
    logic [7:0] t2;
    logic [3:0] shift;
  } coef_t;

  // PAIR AND DECISION RECORDS
  typedef struct {
    int o;
    int lag_o;                     // metric cycle of the pair behind y[n-1]
    bit lag_reset;                 // y[n-1] is the zero of a reset
    bit lag_known;
    int ya;
    int yb;
    int ypa;
    int ypb;
    int z;
    bit known;
    logic [MAX_TAPS-1:0][7:0] xa;
    logic [MAX_TAPS-1:0][7:0] xb;
  } pair_t;

  typedef struct {
    int a;
    pair_t pr;
    int p;
    int d;
    bit skip;
    bit by_load;
    bit by_read;
    int load_first;                // earliest load that skips the pair
    bit en_pred;
    bit en_fir;
    bit en_stats;
    int step_p;
    int step_mu;
    int step_f;
    int ea;
    int eb;
    int epa;
    int epb;
    int wsign;
  } action_t;

  // SCHEDULED EVENTS
  typedef enum int {EV_LOAD, EV_SWAP, EV_READ_SKIP, EV_COEF, EV_REG} event_kind_t;

  typedef struct {
    event_kind_t kind;
    int cycle;
    int arg;
    logic [63:0] data;
  } event_t;

  function automatic longint sat(longint v, int n);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (n - 1)) - 1;
    lo = -(longint'(1) <<< (n - 1));
    if (v > hi)
      return hi;
    if (v < lo)
      return lo;
    return v;
  endfunction

  function automatic longint satu(longint v, int n);
    longint hi;
    hi = (longint'(1) <<< n) - 1;
    if (v > hi)
      return hi;
    if (v < 0)
      return 0;
    return v;
  endfunction

  function automatic int sgn(longint v);
    if (v > 0)
      return 1;
    if (v < 0)
      return -1;
    return 0;
  endfunction

  function automatic longint sext(longint v, int n);
    longint m;
    m = (longint'(1) <<< n) - 1;
    v = v & m;
    if (v >= (longint'(1) <<< (n - 1)))
      v = v - (longint'(1) <<< n);
    return v;
  endfunction

  function automatic int level(int v, int bit_index);
    return ((v >> bit_index) & 1) != 0 ? 1 : -1;
  endfunction

  function automatic int ideal(coef_t cf, int v);
    longint s;
    s = sext(cf.t0, 8) * level(v, 0) + sext(cf.t1, 8) * level(v, 1) + sext(cf.t2, 8) * level(v, 2);
    return int'(sat(s, 8));
  endfunction

  function automatic int combined_ideal(coef_t cf, int v);
    longint g;
    g = sext(cf.ga, 9) + sext(cf.gb, 9);
    return int'(sat((g * ideal(cf, v) + 64) >>> 7, 9));
  endfunction

  class npml_model;

    // CYCLE AND PINS
    int t;
    int last_reset;
    bit pin_v[PIN_DEPTH];
    int pin_a[PIN_DEPTH];
    int pin_b[PIN_DEPTH];

    // REGISTERS
    logic [7:0] regs[256];
    int skew_a;
    int skew_b;
    int undef_until;
    logic [7:0] read_data[8];
    logic [7:0] read_mask[8];

    // COEFFICIENTS AND ADAPTATION STATE
    coef_t cur;
    coef_t hist[16];
    int bank;
    int fir_acc[2][MAX_TAPS];
    int lms_acc[64][3];
    bit lms_stale[64];
    bit lms_known[64];
    logic [63:0] zone_sram[4][256];
    bit zone_known[4][256];

    // STATISTICS
    int active;
    longint sums[2][16][14];
    int count[2][16];
    bit flag[2][16];
    int skip_load;
    int skip_read;
    int skip_fw;

    // DATA PATH
    int fh_a[MAX_TAPS];
    int fh_b[MAX_TAPS];
    int unk_a;
    int unk_b;
    int yp_a;
    int yp_b;
    int yp_o;
    bit yp_reset;
    bit yp_known;
    int npairs;
    pair_t pairs[32];

    // DETECTOR
    int pm[8];
    int surv[8];
    int dh;
    action_t inflight[$];
    event_t events[$];
    int loads[$];
    int coef_writes[$];
    int coef_items[$];
    int read_skip[$];

    // PREDICTIONS FOR THE CURRENT CYCLE
    bit exp_bm_check;
    bit exp_bm_valid;
    logic [159:0] exp_bm_metric;
    logic [15:0] exp_bm_known;
    bit exp_tr_valid;
    bit exp_tr_bit;
    int exp_tr_o;                  // metric cycle of the pair on the tr outputs
    int exp_tr_sa;
    int exp_tr_sb;
    int exp_tr_z;
    int exp_tr_ideal;
    bit exp_tr_known;
    bit exp_tr_ideal_known;
    string lost;

    // STATISTICS OF THE RUN
    int c_choices;
    int c_offset_decided;
    int rounding_edges;
    int load_elders;
    int late_decisions;
    int mixed_lags;
    int load_drops;

    function new();
      t = 0;
      last_reset = -1;
      lost = "";
      for (int i = 0; i < PIN_DEPTH; i++)
        pin_v[i] = 0;
      for (int s = 0; s < 4; s++)
        for (int a = 0; a < 256; a++)
          zone_known[s][a] = 0;
      for (int e = 0; e < 64; e++)
        lms_known[e] = 0;
      c_choices = 0;
      c_offset_decided = 0;
      rounding_edges = 0;
      load_elders = 0;
      late_decisions = 0;
      mixed_lags = 0;
      load_drops = 0;
      reset_state();
    endfunction

    function npml_model clone();
      npml_model c;
      c = new this;
      return c;
    endfunction

    // RESET OF THE CLK DOMAIN
    function void reset_state();
      for (int i = 0; i < 256; i++)
        regs[i] = 0;
      for (int i = 0; i < 8; i++) begin
        read_data[i] = 0;
        read_mask[i] = 8'hff;
      end
      skew_a = 0;
      skew_b = 0;
      undef_until = -1;
      cur = '0;
      for (int i = 0; i < 16; i++)
        hist[i] = '0;
      bank = 0;
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < MAX_TAPS; k++)
          fir_acc[r][k] = 0;
      for (int e = 0; e < 64; e++)
        lms_stale[e] = 1;
      active = 0;
      for (int w = 0; w < 2; w++)
        for (int p = 0; p < 16; p++) begin
          count[w][p] = 0;
          flag[w][p] = 0;
          for (int s = 0; s < 14; s++)
            sums[w][p][s] = 0;
        end
      skip_load = 0;
      skip_read = 0;
      skip_fw = 0;
      for (int k = 0; k < MAX_TAPS; k++) begin
        fh_a[k] = 0;
        fh_b[k] = 0;
      end
      unk_a = 0;
      unk_b = 0;
      yp_a = 0;
      yp_b = 0;
      yp_o = 0;
      yp_reset = 1;
      yp_known = 1;
      npairs = 0;
      for (int q = 0; q < 8; q++) begin
        pm[q] = 0;
        surv[q] = 0;
      end
      dh = 0;
      inflight.delete();
      events.delete();
      loads.delete();
      coef_writes.delete();
      coef_items.delete();
      read_skip.delete();
    endfunction

    // REGISTER WRITES TAKEN BY THE CORE
    function void write_reg(int addr, logic [7:0] data);
      case (addr)
        8'h01, 8'h02, 8'h03, 8'h04, 8'h06, 8'h08, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14:
          regs[addr] = data;
        8'h05: begin
          regs[addr] = data;
          skew_a = {data[2:0], regs[8'h04]};
          undef_until = t + 1040 + 64;
        end
        8'h07: begin
          regs[addr] = data;
          skew_b = {data[2:0], regs[8'h06]};
          undef_until = t + 1040 + 64;
        end
        8'h09: begin
          for (int b = 0; b < 8; b++)
            if (data[b])
              strobe(b);
        end
        default:
          if (addr >= 8'h18 && addr <= 8'h1f)
            regs[addr] = data;
      endcase
    endfunction

    function logic [63:0] write_data();
      logic [63:0] d;
      for (int i = 0; i < 8; i++)
        d[8*i +: 8] = regs[8'h18 + i];
      return d;
    endfunction

    function void set_read(logic [63:0] d, logic [63:0] m);
      for (int i = 0; i < 8; i++) begin
        read_data[i] = d[8*i +: 8];
        read_mask[i] = m[8*i +: 8];
      end
    endfunction

    // COMMAND STROBES IN IDLE
    function void strobe(int b);
      case (b)
        0: begin
          zone_load(regs[8'h08][4:0]);
          loads.push_back(t);
        end
        1: swap();
        2: read_coef();
        3: coef_write(regs[8'h10], write_data());
        4: begin
          zone_sram[regs[8'h11][1:0]][regs[8'h12]] = write_data();
          zone_known[regs[8'h11][1:0]][regs[8'h12]] = 1;
        end
        5: set_read(zone_sram[regs[8'h11][1:0]][regs[8'h12]],
                    zone_known[regs[8'h11][1:0]][regs[8'h12]] ? 64'hffff_ffff_ffff_ffff : 64'h0);
        6: read_stats();
        7: read_lms();
      endcase
    endfunction

    function void zone_load(int zone);
      for (int w = 0; w < 8; w++) begin
        logic [63:0] b0;
        logic [63:0] b1;
        b0 = zone_sram[0][{zone[4:0], w[2:0]}];
        b1 = zone_sram[1][{zone[4:0], w[2:0]}];
        cur.pa[w] = b0[7:0];
        cur.pb[w] = b0[15:8];
        cur.mu[w] = b0[23:16];
        cur.k[w] = b0[31:24];
        cur.c[w] = b0[41:32];
        cur.pa[8 + w] = b1[7:0];
        cur.pb[8 + w] = b1[15:8];
        cur.mu[8 + w] = b1[23:16];
        cur.k[8 + w] = b1[31:24];
        cur.c[8 + w] = b1[41:32];
      end
      for (int k = 0; k < MAX_TAPS; k++) begin
        logic [63:0] b2;
        b2 = zone_sram[2][{zone[4:0], k[2:0]}];
        cur.ha[k] = k < FIR_TAPS ? b2[9:0] : 10'd0;
        cur.hb[k] = k < FIR_TAPS ? b2[25:16] : 10'd0;
        fir_acc[0][k] = int'(sext(cur.ha[k], 10)) * 64;
        fir_acc[1][k] = int'(sext(cur.hb[k], 10)) * 64;
      end
      begin
        logic [63:0] b3;
        b3 = zone_sram[3][{zone[4:0], 3'd0}];
        cur.ga = b3[8:0];
        cur.gb = b3[24:16];
        cur.t0 = b3[39:32];
        cur.t1 = b3[47:40];
        cur.t2 = b3[55:48];
        cur.shift = b3[59:56];
      end
      bank = zone & 3;
      for (int p = 0; p < 16; p++)
        lms_stale[bank * 16 + p] = 1;
    endfunction

    function void swap();
      active = 1 - active;
      for (int p = 0; p < 16; p++) begin
        count[active][p] = 0;
        flag[active][p] = 0;
        for (int s = 0; s < 14; s++)
          sums[active][p][s] = 0;
      end
    endfunction

    function void read_coef();
      int item;
      logic [63:0] d;
      item = regs[8'h10];
      d = 0;
      if (item < 16) begin
        d[7:0] = cur.pa[item];
        d[15:8] = cur.pb[item];
        d[23:16] = cur.mu[item];
        d[31:24] = cur.k[item];
        d[39:32] = cur.c[item][7:0];
        d[41:40] = cur.c[item][9:8];
      end
      else if (item < 24) begin
        if (item - 16 < FIR_TAPS)
          d[9:0] = cur.ha[item - 16];
      end
      else if (item < 32) begin
        if (item - 24 < FIR_TAPS)
          d[9:0] = cur.hb[item - 24];
      end
      else if (item == 32) begin
        d[8:0] = cur.ga;
        d[24:16] = cur.gb;
      end
      else if (item == 33) begin
        d[7:0] = cur.t0;
        d[15:8] = cur.t1;
        d[23:16] = cur.t2;
        d[27:24] = cur.shift;
      end
      set_read(d, 64'h0000_ffff_ffff_ffff);
    endfunction

    function void coef_write(int item, logic [63:0] d);
      if (item < 16) begin
        cur.pa[item] = d[7:0];
        cur.pb[item] = d[15:8];
        cur.mu[item] = d[23:16];
        cur.k[item] = d[31:24];
        cur.c[item] = {d[41:40], d[39:32]};
        lms_stale[bank * 16 + item] = 1;
        coef_writes.push_back(t);
        coef_items.push_back(item);
      end
      else if (item < 16 + FIR_TAPS) begin
        cur.ha[item - 16] = d[9:0];
        fir_acc[0][item - 16] = int'(sext(d[9:0], 10)) * 64;
        coef_writes.push_back(t);
        coef_items.push_back(item);
      end
      else if (item >= 24 && item < 24 + FIR_TAPS) begin
        cur.hb[item - 24] = d[9:0];
        fir_acc[1][item - 24] = int'(sext(d[9:0], 10)) * 64;
        coef_writes.push_back(t);
        coef_items.push_back(item);
      end
    endfunction

    function void read_stats();
      int p;
      int i;
      int w;
      logic [63:0] d;
      p = regs[8'h13][3:0];
      i = regs[8'h13][6:4];
      w = 1 - active;
      d = 0;
      if (i < 7) begin
        d[22:0] = sums[w][p][2 * i][22:0];
        d[45:23] = sums[w][p][2 * i + 1][22:0];
      end
      d[46] = flag[w][p];
      d[63:48] = count[w][p][15:0];
      set_read(d, 64'hffff_7fff_ffff_ffff);
    endfunction

    function void read_lms();
      int e;
      logic [63:0] d;
      e = regs[8'h14][5:0];
      d = 0;
      d[19:0] = lms_acc[e][0][19:0];
      d[39:20] = lms_acc[e][1][19:0];
      d[59:40] = lms_acc[e][2][19:0];
      set_read(d, lms_known[e] ? 64'h0fff_ffff_ffff_ffff : 64'h0);
    endfunction

    // REGISTER READS: expected value and compared bits
    function void read_reg(int addr, output logic [7:0] value, output logic [7:0] mask);
      value = 0;
      mask = 8'hff;
      case (addr)
        8'h00: value = 8'ha7;
        8'h01, 8'h03, 8'h05, 8'h07: begin
          value = regs[addr];
          mask = 8'h07;
        end
        8'h02, 8'h04, 8'h06, 8'h10, 8'h12: value = regs[addr];
        8'h08: begin
          value = regs[addr];
          mask = 8'h1f;
        end
        8'h0a: begin
          value = {6'd0, active[0], 1'b0};
          mask = 8'h07;
        end
        8'h0b: value = skip_load[7:0];
        8'h0c: value = skip_load[15:8];
        8'h0d: value = skip_read[7:0];
        8'h0e: value = skip_read[15:8];
        8'h0f: value = skip_fw[7:0];
        8'h11: begin
          value = regs[addr];
          mask = 8'h03;
        end
        8'h13: begin
          value = regs[addr];
          mask = 8'h7f;
        end
        8'h14: begin
          value = regs[addr];
          mask = 8'h3f;
        end
        8'h15:
          for (int p = 0; p < 8; p++)
            value[p] = flag[1 - active][p];
        8'h16:
          for (int p = 0; p < 8; p++)
            value[p] = flag[1 - active][8 + p];
        default:
          if (addr >= 8'h18 && addr <= 8'h1f)
            value = regs[addr];
          else if (addr >= 8'h20 && addr <= 8'h27) begin
            value = read_data[addr - 8'h20];
            mask = read_mask[addr - 8'h20];
          end
      endcase
    endfunction

    // EVENTS INSIDE TRAFFIC, AT A CYCLE THAT THE BENCH HYPOTHESIZES
    function void schedule(event_kind_t kind, int cycle, int arg, logic [63:0] data);
      event_t e;
      e.kind = kind;
      e.cycle = cycle;
      e.arg = arg;
      e.data = data;
      events.push_back(e);
      if (kind == EV_LOAD)
        loads.push_back(cycle);
      if (kind == EV_READ_SKIP)
        read_skip.push_back(cycle);
    endfunction

    function void apply_events();
      for (int i = 0; i < events.size(); i++)
        if (events[i].cycle == t) begin
          case (events[i].kind)
            EV_LOAD: zone_load(events[i].arg);
            EV_SWAP: swap();
            EV_COEF: coef_write(events[i].arg, events[i].data);
            EV_REG: write_reg(events[i].arg, events[i].data[7:0]);
            default: ;
          endcase
        end
    endfunction

    function bit in_load_window(int o, int lo, int hi);
      foreach (loads[i])
        if (o >= loads[i] + lo && o <= loads[i] + hi)
          return 1;
      return 0;
    endfunction

    // CYCLE STEP: predictions for cycle t, then the inputs of cycle t
    function void step(bit rst, bit av, int sa, int sb, bit obs_valid, logic [159:0] obs_metric);
      apply_events();

      foreach (inflight[i])
        if (inflight[i].a + 6 == t) begin
          count_skip(inflight[i]);
          land_pred(inflight[i]);
        end
      foreach (inflight[i])
        if (inflight[i].a + 4 == t)
          land_fir(inflight[i]);
      exp_tr_valid = 0;
      foreach (inflight[i])
        if (inflight[i].a + 3 == t) begin
          action_t act;
          act = inflight[i];
          residual_sign(act);
          inflight[i] = act;
        end
      foreach (inflight[i])
        if (inflight[i].a + 2 == t) begin
          action_t act;
          act = inflight[i];
          decide_cycle(act);
          inflight[i] = act;
        end
      while (inflight.size() > 0 && inflight[0].a + 6 <= t)
        void'(inflight.pop_front());

      hist[t & 15] = cur;
      pair_cycle(obs_valid, obs_metric);

      if (rst) begin
        reset_state();
        last_reset = t;
      end
      pin_v[t & (PIN_DEPTH - 1)] = av && !rst;
      pin_a[t & (PIN_DEPTH - 1)] = sa;
      pin_b[t & (PIN_DEPTH - 1)] = sb;
      t++;
    endfunction

    // ALIGNER, FIR, COMBINER, METRICS AND DETECTOR FOR THE PAIR LEAVING IN CYCLE t
    function void pair_cycle(bit obs_valid, logic [159:0] obs_metric);
      int ca;
      int cb;
      bit va;
      bit vb;
      bit defined;
      bit valid;
      coef_t cf_tap;
      coef_t cf_gain;
      coef_t cf_pred;
      coef_t cf_scale;
      pair_t pr;
      int m[16];
      bit mknown;
      int ska;
      int skb;
      int s_tab[8];
      int zs_tab[8];
      int offset[16];

      ska = skew_a > 1024 ? 1024 : skew_a;
      skb = skew_b > 1024 ? 1024 : skew_b;
      ca = t - 16 - ska;
      cb = t - 16 - skb;
      va = ca > last_reset && pin_v[ca & (PIN_DEPTH - 1)];
      vb = cb > last_reset && pin_v[cb & (PIN_DEPTH - 1)];
      defined = t > undef_until;
      if (va) begin
        for (int k = MAX_TAPS - 1; k > 0; k--)
          fh_a[k] = fh_a[k - 1];
        fh_a[0] = pin_a[ca & (PIN_DEPTH - 1)];
        if (unk_a > 0)
          unk_a--;
      end
      if (vb) begin
        for (int k = MAX_TAPS - 1; k > 0; k--)
          fh_b[k] = fh_b[k - 1];
        fh_b[0] = pin_b[cb & (PIN_DEPTH - 1)];
        if (unk_b > 0)
          unk_b--;
      end
      if (!defined) begin
        unk_a = FIR_TAPS;
        unk_b = FIR_TAPS;
      end
      valid = defined ? (va && vb) : obs_valid;
      exp_bm_check = defined;
      exp_bm_valid = valid;
      if (!valid) begin
        exp_bm_known = 0;
        return;
      end

      cf_tap = hist[(t - 13) & 15];
      cf_gain = hist[(t - 11) & 15];
      cf_pred = hist[(t - 8) & 15];
      cf_scale = hist[(t - 4) & 15];

      pr.o = t;
      begin
        longint acc_a;
        longint acc_b;
        acc_a = 0;
        acc_b = 0;
        for (int k = 0; k < FIR_TAPS; k++) begin
          acc_a += sext(cf_tap.ha[k], 10) * fh_a[k];
          acc_b += sext(cf_tap.hb[k], 10) * fh_b[k];
        end
        pr.ya = int'(sat((acc_a + 64) >>> 7, 8));
        pr.yb = int'(sat((acc_b + 64) >>> 7, 8));
        pr.z = int'(sat((sext(cf_gain.ga, 9) * pr.ya + sext(cf_gain.gb, 9) * pr.yb + 64) >>> 7, 9));
      end
      pr.ypa = yp_a;
      pr.ypb = yp_b;
      pr.lag_o = yp_o;
      pr.lag_reset = yp_reset;
      pr.lag_known = yp_known;
      pr.known = defined && unk_a == 0 && unk_b == 0 && !in_load_window(t, 0, 31);
      for (int k = 0; k < MAX_TAPS; k++) begin
        pr.xa[k] = fh_a[k];
        pr.xb[k] = fh_b[k];
      end
      mknown = pr.known && pr.lag_known;
      yp_a = pr.ya;
      yp_b = pr.yb;
      yp_o = t;
      yp_reset = 0;

      // Taps written from L-1 to L+14 mix in an order that the model does not follow
      yp_known = defined && unk_a == 0 && unk_b == 0 && !in_load_window(t - 13, -1, 14);

      for (int v = 0; v < 8; v++) begin
        s_tab[v] = ideal(cf_gain, v);
        zs_tab[v] = combined_ideal(cf_gain, v);
      end
      for (int j = 0; j < 16; j++) begin
        longint ez;
        longint epa;
        longint epb;
        longint pred;
        longint w;
        longint mm;
        ez = pr.z - zs_tab[j & 7];
        epa = pr.ypa - s_tab[j >> 1];
        epb = pr.ypb - s_tab[j >> 1];
        pred = (sext(cf_pred.pa[j], 8) * epa + sext(cf_pred.pb[j], 8) * epb + 32) >>> 6;
        w = sat(ez - pred - sext(cf_pred.mu[j], 8), 10);
        mm = satu(((longint'(cf_scale.k[j]) * w * w) >> cf_scale.shift) + longint'(cf_scale.c[j]), 10);
        m[j] = mknown ? int'(mm) : int'(obs_metric[10 * j +: 10]);
        offset[j] = int'(cf_scale.c[j]);
        exp_bm_metric[10 * j +: 10] = m[j];
      end
      exp_bm_known = mknown ? 16'hffff : 16'h0000;
      pairs[npairs & 31] = pr;
      acs(m, offset);
    endfunction

    // ADD-COMPARE-SELECT AND DECISION
    function void acs(int m[16], int offset[16]);
      int npm[8];
      int nsurv[8];
      int best;
      for (int q = 0; q < 8; q++) begin
        int c0;
        int c1;
        int sel;
        c0 = (pm[q >> 1] + m[q]) & 8191;
        c1 = (pm[4 + (q >> 1)] + m[8 + q]) & 8191;
        sel = ((c1 - c0) & 8191) >= 4096 ? 1 : 0;
        npm[q] = sel ? c1 : c0;
        nsurv[q] = (((sel ? surv[4 + (q >> 1)] : surv[q >> 1]) << 1) | (q & 1)) & 16'hffff;
        begin
          int u0;
          int u1;
          int usel;
          u0 = (pm[q >> 1] + m[q] - offset[q]) & 8191;
          u1 = (pm[4 + (q >> 1)] + m[8 + q] - offset[8 + q]) & 8191;
          usel = ((u1 - u0) & 8191) >= 4096 ? 1 : 0;
          c_choices++;
          if (usel != sel)
            c_offset_decided++;
        end
      end
      for (int q = 0; q < 8; q++) begin
        pm[q] = npm[q];
        surv[q] = nsurv[q];
      end
      best = 0;
      for (int q = 1; q < 8; q++)
        if (((pm[q] - pm[best]) & 8191) >= 4096)
          best = q;
      if (npairs >= 15) begin
        action_t act;
        act.a = t;
        act.pr = pairs[(npairs - 15) & 31];
        act.d = (surv[best] >> 15) & 1;
        dh = ((dh << 1) | act.d) & 15;
        act.p = dh;
        inflight.push_back(act);
      end
      npairs++;
    endfunction

    // DECISION CYCLE D: skips, statistics, residuals
    function void decide_cycle(inout action_t act);
      int c;
      int l;
      act.en_pred = regs[8'h01][0];
      act.en_fir = regs[8'h01][1];
      act.en_stats = regs[8'h01][2];
      act.step_p = regs[8'h02][3:0];
      act.step_mu = regs[8'h02][7:4];
      act.step_f = regs[8'h03][2:0];
      c = act.p & 7;
      l = act.p >> 1;
      act.ea = act.pr.ya - ideal(cur, c);
      act.eb = act.pr.yb - ideal(cur, c);
      act.epa = act.pr.ypa - ideal(cur, l);
      act.epb = act.pr.ypb - ideal(cur, l);
      act.by_load = 0;
      act.by_read = 0;
      act.load_first = 0;
      foreach (loads[i]) begin
        int l;
        bit window;
        bit waited;
        bit lagged;
        l = loads[i];
        if (act.pr.o >= l - 29 && act.pr.o <= l - 22 && t > l)
          load_elders++;
        window = act.pr.o >= l - 21 && act.pr.o <= l + 31;
        waited = act.pr.o < l - 21 && t >= l - 4;
        lagged = act.pr.o > l + 31 && !act.pr.lag_reset && act.pr.lag_o <= l + 27;
        if (window || waited || lagged) begin
          if (!act.by_load || l < act.load_first)
            act.load_first = l;
          act.by_load = 1;
        end

        // Cases that the frozen rule let through: a late FIR step of the loaded taps with a predictor write
        // between the branch's load word and the stale mark, and a lagged sample filtered in L-1 to L+14
        if (waited && t >= l && act.en_fir && act.en_pred && t + 4 >= l + 8 + (act.p & 7) && t + 4 <= l + 14)
          late_decisions++;
        if (lagged && act.pr.lag_o >= l + 12 && (act.en_pred || act.en_fir || act.en_stats))
          mixed_lags++;
      end
      if (!act.by_load)
        foreach (read_skip[i])
          if (read_skip[i] == t)
            act.by_read = 1;
      act.skip = act.by_load || act.by_read;
      if (act.skip)
        return;
      if ((!act.pr.known || !act.pr.lag_known) && (act.en_pred || act.en_fir || act.en_stats)) begin
        if (lost == "")
          $sformat(lost, "cycle %0d: update of a pair whose values the model does not know", t);
        return;
      end
      if (act.en_stats)
        accumulate(act);
    endfunction

    function void accumulate(action_t act);
      longint v[14];
      longint ns[14];
      bit over;
      int p;
      p = act.p;
      if (flag[active][p])
        return;
      v[0] = act.ea;
      v[1] = act.eb;
      v[2] = act.epa;
      v[3] = act.epb;
      v[4] = act.ea * act.ea;
      v[5] = act.eb * act.eb;
      v[6] = act.epa * act.epa;
      v[7] = act.epb * act.epb;
      v[8] = act.ea * act.eb;
      v[9] = act.ea * act.epa;
      v[10] = act.ea * act.epb;
      v[11] = act.eb * act.epa;
      v[12] = act.eb * act.epb;
      v[13] = act.epa * act.epb;
      over = count[active][p] >= 65535;
      for (int s = 0; s < 14; s++) begin
        ns[s] = sums[active][p][s] + v[s];
        if (ns[s] > 4194303 || ns[s] < -4194304)
          over = 1;
      end
      if (over) begin
        flag[active][p] = 1;
        return;
      end
      for (int s = 0; s < 14; s++)
        sums[active][p][s] = ns[s];
      count[active][p]++;
    endfunction

    // CYCLE D+1: residual sign with the coefficients visible now, and the timing-recovery outputs
    function void residual_sign(inout action_t act);
      longint ez;
      longint product;
      longint pred;
      longint w;
      int p;
      p = act.p;
      ez = act.pr.z - combined_ideal(cur, p & 7);
      product = sext(cur.pa[p], 8) * (act.pr.ypa - ideal(cur, p >> 1))
              + sext(cur.pb[p], 8) * (act.pr.ypb - ideal(cur, p >> 1));
      pred = (product + 32) >>> 6;
      w = sat(ez - pred - sext(cur.mu[p], 8), 10);
      act.wsign = sgn(w);
      if (!act.skip && act.en_pred && ((product + 32) & 63) == 63 && (w == 0 || w == 1))
        rounding_edges++;
      act.ea = act.pr.ya - ideal(cur, p & 7);
      act.eb = act.pr.yb - ideal(cur, p & 7);
      act.epa = act.pr.ypa - ideal(cur, p >> 1);
      act.epb = act.pr.ypb - ideal(cur, p >> 1);

      exp_tr_valid = 1;
      exp_tr_bit = act.d;
      exp_tr_o = act.pr.o;
      exp_tr_sa = act.pr.ya;
      exp_tr_sb = act.pr.yb;
      exp_tr_z = act.pr.z;
      exp_tr_known = act.pr.known;
      exp_tr_ideal = int'(sat(combined_ideal(cur, p & 7), 8));
      exp_tr_ideal_known = !in_load_window(t, -4, 36);
    endfunction

    // CYCLE D+4: skip counters
    function void count_skip(action_t act);
      if (act.by_load && skip_load < 65535)
        skip_load++;
      if (act.by_read && skip_read < 65535)
        skip_read++;
    endfunction

    // CYCLE D+2: FIR taps
    // A pair skipped by a load and decided in L-4 or L-3 still steps the taps seen in L-2 and L-1. The load
    // overwrites them, but a lagged sample filtered then keeps the step. The step of a pair decided in L-2 is
    // seen only from L on, where the model does not follow the taps.
    function void land_fir(action_t act);
      if (!act.en_fir || act.by_read || (act.by_load && t >= act.load_first))
        return;
      if (!act.pr.known) begin
        if (act.by_load && lost == "")
          $sformat(lost, "cycle %0d: tap step before a load of a pair whose values the model does not know", t);
        return;
      end
      for (int k = 0; k < FIR_TAPS; k++) begin
        bit held_a;
        bit held_b;
        held_a = 0;
        held_b = 0;
        foreach (coef_writes[i])
          if (coef_writes[i] == t) begin
            if (coef_items[i] == 16 + k)
              held_a = 1;
            if (coef_items[i] == 24 + k)
              held_b = 1;
          end
        if (!held_a) begin
          fir_acc[0][k] = int'(sat(fir_acc[0][k] + sgn(act.ea) * sgn(sext(act.pr.xa[k], 8)) * (1 << act.step_f), 16));
          cur.ha[k] = fir_acc[0][k][15:6];
        end
        if (!held_b) begin
          fir_acc[1][k] = int'(sat(fir_acc[1][k] + sgn(act.eb) * sgn(sext(act.pr.xb[k], 8)) * (1 << act.step_f), 16));
          cur.hb[k] = fir_acc[1][k][15:6];
        end
      end
    endfunction

    // CYCLE D+4: predictor taps and mean
    function void land_pred(action_t act);
      int e;
      int p;
      p = act.p;

      // Predictor updates that a load skips inside a drop window, counted only in SKIP_LOAD
      if (act.by_load && act.en_pred)
        foreach (coef_writes[i])
          if (coef_items[i] == p && t >= coef_writes[i] && t <= coef_writes[i] + 3) begin
            load_drops++;
            break;
          end
      if (act.skip || !act.en_pred || !act.pr.known)
        return;
      foreach (coef_writes[i])
        if (coef_items[i] == p && t >= coef_writes[i] && t <= coef_writes[i] + 3) begin
          if (skip_fw < 255)
            skip_fw++;
          return;
        end
      e = bank * 16 + p;
      if (lms_stale[e]) begin
        lms_acc[e][0] = int'(sext(cur.pa[p], 8)) * 4096;
        lms_acc[e][1] = int'(sext(cur.pb[p], 8)) * 4096;
        lms_acc[e][2] = int'(sext(cur.mu[p], 8)) * 4096;
      end
      lms_acc[e][0] = int'(sat(lms_acc[e][0] + act.wsign * sgn(act.epa) * (1 << act.step_p), 20));
      lms_acc[e][1] = int'(sat(lms_acc[e][1] + act.wsign * sgn(act.epb) * (1 << act.step_p), 20));
      lms_acc[e][2] = int'(sat(lms_acc[e][2] + act.wsign * (1 << act.step_mu), 20));
      cur.pa[p] = lms_acc[e][0][19:12];
      cur.pb[p] = lms_acc[e][1][19:12];
      cur.mu[p] = lms_acc[e][2][19:12];
      lms_stale[e] = 0;
      lms_known[e] = 1;
    endfunction

  endclass

endpackage
