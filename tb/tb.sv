`timescale 1ns/1ps

module tb;
  import ec_pkg::*;

  // SIZES AND CODES
  localparam int HN = 4096;                  // history depth in clk_sym cycles
  localparam int HM = HN - 1;
  localparam int NIDX = NEXT_INDEX_BASE + 24;
  localparam int MAXVER = 160;
  localparam int NEVER = 32'h3fff_ffff;

  localparam int RUN = 0;
  localparam int DRAIN = 1;
  localparam int QUIET = 2;

  localparam int OK = 0;
  localparam int ADDRESS = 1;
  localparam int REFUSED = 2;

  localparam int A_ID = 16'h0000;
  localparam int A_CONTROL = 16'h0001;
  localparam int A_DELAY = 16'h0002;
  localparam int A_ADAPT = 16'h0003;
  localparam int A_STATUS = 16'h0004;

  localparam int ID_VALUE = 'hEC10 << 8 | TAIL_TAPS;   // base revision 1 in [15:12], metal revision 0 in [11:8]
  localparam int REFUSED_SEEN = 1 << 14;                // STATUS bit, write 1 to clear
  localparam int A_MEMTEST = 16'h0005;
  localparam int A_MEMSTATUS = 16'h0006;
  localparam int A_MEMFAIL = 16'h0007;

  localparam int SM_ZERO = 0;
  localparam int SM_RAND = 1;
  localparam int SM_CONST = 2;

  localparam int XM_ZERO = 0;
  localparam int XM_CHAN = 1;
  localparam int XM_RAND = 2;
  localparam int XM_FULL = 3;

  localparam int EM_ZERO = 0;
  localparam int EM_CONST = 1;
  localparam int EM_RAND = 2;
  localparam int EM_PULSE = 3;               // err_const only in cycles marked in ovr_err

  // RUN OPTIONS
  string test = "workload";
  int seed = 1;
  int errors = 0;
  int watchdog_cycles = 40000;
  real sym_half_ns = 4.0;

  // RANDOM NUMBERS
  int unsigned rng_state = 32'h2545_f491;

  function automatic void seed_random();
    rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    int unsigned span;
    span = unsigned'(hi - lo + 1);
    return lo + int'(rnd() % span);
  endfunction

  function automatic int sx(int value, int width);
    return (value <<< (32 - width)) >>> (32 - width);
  endfunction

  function automatic int sat(int value, int width);
    int limit;
    limit = (1 << (width - 1)) - 1;
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int clamp(int value, int lo, int hi);
    if (value > hi) return hi;
    if (value < lo) return lo;
    return value;
  endfunction

  // CLOCKS
  logic clk_sym = 1'b0;
  logic clk_mgmt = 1'b0;
  logic clk_scan = 1'b0;
  event mgmt_strobe;                         // 10 ps before each clk_mgmt rising edge
  bit mgmt_stopped = 1'b0;                   // clk_mgmt stays low from its next period on

  initial begin
    real period_ns;
    period_ns = 8.0;
    if ($value$plusargs("period_ns=%f", period_ns)) sym_half_ns = period_ns / 2.0;
    forever #(sym_half_ns) clk_sym = ~clk_sym;
  end

  // clk_mgmt runs at 40.1 ns so that its phase against clk_sym drifts through every
  // position. Its edges sit 50 ps past the 0.1 ns grid and the reset edges 20 ps past
  // it, so neither ever meets a clk_sym edge.
  initial begin
    #(1.45);
    forever begin
      #(20.09);
      if (mgmt_stopped) begin
        #(20.01);
      end else begin
        ->mgmt_strobe;
        #(0.01) clk_mgmt = 1'b1;
        #(20.0) clk_mgmt = 1'b0;
      end
    end
  end

  initial begin
    #(0.33);
    forever #(10.0) clk_scan = ~clk_scan;
  end

  // PORTS
  logic rst_sym_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  logic [3:0] rst_pair_n = 4'h0;
  logic [9:0] afe_sample [4] = '{4{10'd0}};
  logic [2:0] pcs_symbol [4] = '{4{3'd0}};
  logic pcs_symbol_valid = 1'b0;
  logic pcs_lpi_quiet = 1'b0;
  logic pcs_lpi_wake = 1'b0;
  logic [7:0] dec_error [4] = '{4{8'd0}};
  logic dec_error_valid = 1'b0;
  logic [7:0] cfg_in_data = 8'd0;
  logic cfg_in_valid = 1'b0;
  logic cfg_out_ready = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;

  wire [11:0] dut_sample [4];
  wire dut_valid;
  wire dut_in_ready;
  wire [7:0] dut_out_data;
  wire dut_out_valid;
  wire [7:0] dut_scan_out;

  wire [11:0] mdl_sample [4];
  wire mdl_valid;
  wire mdl_in_ready;
  wire [7:0] mdl_out_data;
  wire mdl_out_valid;

  greengage_ec dut (
    .clk_sym(clk_sym),
    .clk_mgmt(clk_mgmt),
    .clk_scan(clk_scan),
    .rst_sym_n(rst_sym_n),
    .rst_mgmt_n(rst_mgmt_n),
    .rst_pair_n(rst_pair_n),
    .afe_sample0(afe_sample[0]),
    .afe_sample1(afe_sample[1]),
    .afe_sample2(afe_sample[2]),
    .afe_sample3(afe_sample[3]),
    .pcs_symbol0(pcs_symbol[0]),
    .pcs_symbol1(pcs_symbol[1]),
    .pcs_symbol2(pcs_symbol[2]),
    .pcs_symbol3(pcs_symbol[3]),
    .pcs_symbol_valid(pcs_symbol_valid),
    .pcs_lpi_quiet(pcs_lpi_quiet),
    .pcs_lpi_wake(pcs_lpi_wake),
    .dec_error0(dec_error[0]),
    .dec_error1(dec_error[1]),
    .dec_error2(dec_error[2]),
    .dec_error3(dec_error[3]),
    .dec_error_valid(dec_error_valid),
    .dec_sample0(dut_sample[0]),
    .dec_sample1(dut_sample[1]),
    .dec_sample2(dut_sample[2]),
    .dec_sample3(dut_sample[3]),
    .dec_sample_valid(dut_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(dut_in_ready),
    .cfg_out_data(dut_out_data),
    .cfg_out_valid(dut_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  ec_model model (
    .clk_sym(clk_sym),
    .clk_mgmt(clk_mgmt),
    .clk_scan(clk_scan),
    .rst_sym_n(rst_sym_n),
    .rst_mgmt_n(rst_mgmt_n),
    .rst_pair_n(rst_pair_n),
    .afe_sample0(afe_sample[0]),
    .afe_sample1(afe_sample[1]),
    .afe_sample2(afe_sample[2]),
    .afe_sample3(afe_sample[3]),
    .pcs_symbol0(pcs_symbol[0]),
    .pcs_symbol1(pcs_symbol[1]),
    .pcs_symbol2(pcs_symbol[2]),
    .pcs_symbol3(pcs_symbol[3]),
    .pcs_symbol_valid(pcs_symbol_valid),
    .pcs_lpi_quiet(pcs_lpi_quiet),
    .pcs_lpi_wake(pcs_lpi_wake),
    .dec_error0(dec_error[0]),
    .dec_error1(dec_error[1]),
    .dec_error2(dec_error[2]),
    .dec_error3(dec_error[3]),
    .dec_error_valid(dec_error_valid),
    .dec_sample0(mdl_sample[0]),
    .dec_sample1(mdl_sample[1]),
    .dec_sample2(mdl_sample[2]),
    .dec_sample3(mdl_sample[3]),
    .dec_sample_valid(mdl_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(mdl_in_ready),
    .cfg_out_data(mdl_out_data),
    .cfg_out_valid(mdl_out_valid),
    .cfg_out_ready(cfg_out_ready)
  );

  // FAILURE AND END OF RUN
  int cyc = 0;                               // clk_sym cycle, counted at each rising edge

  bit failed = 1'b0;

  function automatic void fail(string what);
    if (!failed) $display("BENCH FAIL cycle %0d time %0t: %s", cyc, $time, what);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("CHECK FAILED cycle %0d time %0t: %s", cyc, $time, what);
      errors++;
      if (errors >= 10) fail($sformatf("%0d failed checks", errors));
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_sym);
      if (cyc > watchdog_cycles) fail("watchdog: the run did not finish");
    end
  end

  // BENCH CONFIGURATION SHADOW
  int sh_d = 0;
  int sh_s [4] = '{4{0}};
  int sh_L = 0;
  bit lms_echo = 1'b0;                       // echo coefficients may be moving
  bit lms_next = 1'b0;

  // TRAFFIC SETTINGS
  int sym_mode [4] = '{4{SM_ZERO}};
  int sym_const [4] = '{4{0}};
  int illegal_pm = 0;                        // illegal codes per thousand random symbols
  int invalid_pm = 0;                        // cycles with pcs_symbol_valid low, per thousand
  bit lpi_silence = 1'b0;                    // symbols are 0 while the line is quiet
  int smp_mode = XM_ZERO;
  int smp_amp = 100;
  bit noise_en = 1'b0;
  bit dec_loop = 1'b0;
  int dec_lat = 0;
  int err_mode = EM_ZERO;
  int err_const [4] = '{4{0}};

  // channel impulse responses, echo in units of A/1024 and NEXT in A/256
  int h_echo [48];
  int h_next [4][8];

  initial begin
    int base [8];
    base = '{20000, 36000, 28000, 15000, 6000, -2000, -5000, -4000};
    for (int k = 0; k < 48; k++) begin
      if (k < 8) h_echo[k] = base[k];
      else if (k < 40) h_echo[k] = ((k % 2) ? -1 : 1) * int'(3000.0 * (0.88 ** (k - 8)));
      else h_echo[k] = 0;
    end
    h_next[0] = '{0, 0, 0, 0, 0, 0, 0, 0};
    h_next[1] = '{600, 900, 500, 200, 100, 50, 20, 0};
    h_next[2] = '{300, 450, 250, 100, 50, 20, 0, 0};
    h_next[3] = '{150, 220, 120, 50, 20, 0, 0, 0};
  end

  // HISTORIES, indexed by clk_sym cycle modulo HN
  int sym_h [4][HN];                         // code on the port
  int tx_h [4][HN];                          // symbol value on the line
  int eff_h [4][HN];                         // symbol taken into S0
  int smp_h [4][HN];
  int out_h [4][HN];
  bit symv_h [HN];
  bit quiet_h [HN];
  bit wake_h [HN];
  bit acc_h [HN];
  bit rstseen_h [HN];
  bit vld_h [HN];
  int gnum_h [HN];
  int gcyc_h [HN];
  bit prst_h [4][HN];
  bit clr_h [4][HN];
  int r_h [4][HN];
  bit fp_h [4][HN];
  bit pchk_h [HN];
  int st_h [HN];                             // controller state and drain count in the cycle
  int k_h [HN];

  // scheduled stimulus for future cycles
  bit ovr_sym_on [4][HN];
  int ovr_sym [4][HN];
  bit ovr_smp_on [4][HN];
  int ovr_smp [4][HN];
  bit ovr_inv [HN];
  bit ovr_quiet [HN];
  bit ovr_wake [HN];
  bit ovr_err [HN];
  int errq [4][HN];
  bit errv [HN];

  initial begin
    for (int i = 0; i < HN; i++) begin
      symv_h[i] = 0; quiet_h[i] = 0; wake_h[i] = 0; acc_h[i] = 0; rstseen_h[i] = 1;
      vld_h[i] = 0; gnum_h[i] = 0; gcyc_h[i] = 0; pchk_h[i] = 0; st_h[i] = RUN; k_h[i] = 0;
      ovr_inv[i] = 0; ovr_quiet[i] = 0; ovr_wake[i] = 0; ovr_err[i] = 0; errv[i] = 0;
      for (int p = 0; p < 4; p++) begin
        sym_h[p][i] = 0; tx_h[p][i] = 0; eff_h[p][i] = 0; smp_h[p][i] = 0; out_h[p][i] = 0;
        prst_h[p][i] = 1; clr_h[p][i] = 1; r_h[p][i] = 0; fp_h[p][i] = 0;
        ovr_sym_on[p][i] = 0; ovr_sym[p][i] = 0; ovr_smp_on[p][i] = 0; ovr_smp[p][i] = 0;
        errq[p][i] = 0;
      end
    end
  end

  // CONTROLLER AND PARTITION RESET MODEL
  bit top_f1 = 1'b0;                         // top reset synchronizer
  bit top_f2 = 1'b0;
  bit symrst_seen = 1'b1;                    // rst_sym_n was low since the last edge
  int st = RUN;
  int drain_k = 0;
  int last_nonrun = 0;
  int gcount = 0;
  bit ps1 [4] = '{4{1'b0}};                  // partition synchronizer and plain flops
  bit ps2 [4] = '{4{1'b0}};
  bit pp1 [4] = '{4{1'b0}};
  bit pp2 [4] = '{4{1'b0}};
  int rpos [4] = '{4{0}};                    // refresh counter
  bit fpass [4] = '{4{1'b0}};                // first-pass flag
  int wr_addr [4] = '{4{0}};
  bit wr_on [4] = '{4{1'b0}};
  int n0 [4] = '{4{0}};                      // first cycle out of the last partition reset
  int raw_fall [4] = '{4{0}};
  int raw_rise [4] = '{4{0}};

  // Memory test of each partition: the refresh stays as after a reset from the
  // restart edge through the March, 6401 of the partition's edges, and done
  // rises 6719 + L edges after the restart edge.
  localparam int HOLD_EDGES = 6401;
  localparam int DONE_EDGES = 6719;

  int mt_start [4] = '{4{NEVER}};            // start edge of the write that started the last test
  int mt_restart [4] = '{4{NEVER}};          // its restart edge
  int mt_hold [4] = '{4{0}};                 // edges of the hold left
  int mt_count [4] = '{4{-1}};               // edges since the restart edge, -1 when no test runs
  int mt_done [4] = '{4{NEVER}};             // edge at which done rose

  function automatic bit raw_n(int p);
    return rst_sym_n & rst_pair_n[p];
  endfunction

  function automatic bit legal(int code);
    return (code & 7) inside {0, 1, 2, 6, 7};
  endfunction

  always @(negedge rst_sym_n) begin
    top_f1 = 1'b0;
    top_f2 = 1'b0;
    symrst_seen = 1'b1;
  end

  always @(rst_sym_n or rst_pair_n) begin
    for (int p = 0; p < 4; p++) begin
      if (!raw_n(p)) begin
        ps1[p] = 1'b0;
        ps2[p] = 1'b0;
      end
    end
  end

  always @(posedge clk_sym) begin
    int c;
    int ci;
    bit rst_c;
    bit held;
    bit a;
    bit gated;
    bit closing;
    c = cyc;
    ci = c & HM;
    rst_c = symrst_seen || !rst_sym_n;
    held = !top_f2 || rst_c;
    a = !held && (wake_h[ci] || (st == RUN && !quiet_h[ci]));
    acc_h[ci] = a;
    rstseen_h[ci] = rst_c;
    st_h[ci] = held ? RUN : st;
    k_h[ci] = drain_k;
    for (int p = 0; p < 4; p++)
      eff_h[p][ci] = (a && symv_h[ci] && legal(sym_h[p][ci])) ? sx(sym_h[p][ci], 3) : 0;
    gated = held || (st != QUIET);
    closing = !held && st == DRAIN && drain_k == 0;
    if (held || st != RUN) last_nonrun = c;
    if (gated) begin
      gnum_h[ci] = gcount;
      gcyc_h[gcount & HM] = c;
      gcount++;
    end

    for (int p = 0; p < 4; p++) begin
      bit was_out;
      prst_h[p][ci] = !pp2[p];
      clr_h[p][ci] = !pp2[p] || closing;
      r_h[p][ci] = rpos[p];
      fp_h[p][ci] = fpass[p] && !(gated && pp2[p] && c == mt_restart[p]);
      was_out = pp2[p];
      if (gated) begin
        if (pp2[p]) begin
          if (c == mt_restart[p]) begin
            mt_hold[p] = HOLD_EDGES;
            mt_count[p] = 0;
          end else if (mt_count[p] >= 0) begin
            mt_count[p]++;
            if (mt_count[p] == DONE_EDGES + sh_L) begin
              mt_done[p] = c;
              mt_count[p] = -1;
            end
          end
          if (mt_hold[p] > 0) begin
            mt_hold[p]--;
            rpos[p] = 0;
            fpass[p] = 1'b0;
            wr_on[p] = 1'b0;
          end else begin
            if (wr_on[p] && wr_addr[p] == 312) fpass[p] = 1'b1;
            wr_addr[p] = rpos[p];
            wr_on[p] = 1'b1;
            rpos[p] = (rpos[p] + 1) % 313;
          end
        end
        pp2[p] = pp1[p];
        pp1[p] = ps2[p];
        ps2[p] = ps1[p];
        ps1[p] = 1'b1;
      end
      if (!raw_n(p)) begin
        ps1[p] = 1'b0;
        ps2[p] = 1'b0;
      end
      if (!pp2[p]) begin
        rpos[p] = 0;
        fpass[p] = 1'b0;
        wr_on[p] = 1'b0;
        mt_hold[p] = 0;
        mt_count[p] = -1;
        mt_start[p] = NEVER;
        mt_restart[p] = NEVER;
        mt_done[p] = NEVER;
      end
      if (!was_out && pp2[p]) n0[p] = c + 1;
    end

    if (held) begin
      st = RUN;
      drain_k = 0;
    end else if (wake_h[ci]) begin
      st = RUN;
    end else if (st == RUN && quiet_h[ci]) begin
      st = DRAIN;
      drain_k = sh_L + 4;
    end else if (st == DRAIN) begin
      if (drain_k == 0) st = QUIET;
      else drain_k--;
    end

    if (rst_sym_n) begin
      top_f2 = top_f1;
      top_f1 = 1'b1;
    end
    symrst_seen = !rst_sym_n;
    cyc = c + 1;
  end

  // COEFFICIENT VERSIONS
  // Each version holds every coefficient of a partition from the cycle after hi on.
  // Between lo and hi the changed coefficients are unknown.
  int cv_val [4][MAXVER][NIDX];
  bit cv_kn [4][MAXVER][NIDX];
  bit cv_chg [4][MAXVER][NIDX];
  int cv_lo [4][MAXVER];
  int cv_hi [4][MAXVER];
  int nver [4] = '{4{0}};

  function automatic bit is_coef(int idx);
    return (idx < ECHO_TAPS) || (idx >= NEXT_INDEX_BASE && idx < NEXT_INDEX_BASE + 24);
  endfunction

  function automatic bit lms_moves(int idx);
    return idx < NEXT_INDEX_BASE ? lms_echo : lms_next;
  endfunction

  int pend_p = -1;                           // version of a coefficient write in flight
  int pend_v = 0;

  function automatic int new_version(int p, int lo, int hi);
    int v;
    if (nver[p] == MAXVER) begin
      if (pend_p == p) pend_v--;
      for (int i = 1; i < MAXVER; i++) begin
        cv_lo[p][i-1] = cv_lo[p][i];
        cv_hi[p][i-1] = cv_hi[p][i];
        for (int k = 0; k < NIDX; k++) begin
          cv_val[p][i-1][k] = cv_val[p][i][k];
          cv_kn[p][i-1][k] = cv_kn[p][i][k];
          cv_chg[p][i-1][k] = cv_chg[p][i][k];
        end
      end
      nver[p] = MAXVER - 1;
    end
    v = nver[p];
    for (int k = 0; k < NIDX; k++) begin
      cv_val[p][v][k] = v > 0 ? cv_val[p][v-1][k] : 0;
      cv_kn[p][v][k] = v > 0 ? cv_kn[p][v-1][k] : 1'b0;
      cv_chg[p][v][k] = 1'b0;
    end
    cv_lo[p][v] = lo;
    cv_hi[p][v] = hi;
    nver[p] = v + 1;
    return v;
  endfunction

  function automatic void coefs_cleared(int p, int lo, int hi);
    int v;
    v = new_version(p, lo, hi);
    for (int k = 0; k < NIDX; k++) begin
      cv_val[p][v][k] = 0;
      cv_kn[p][v][k] = is_coef(k) && !lms_moves(k);
      cv_chg[p][v][k] = 1'b1;
    end
  endfunction

  function automatic void coefs_moving(int lo, bit echo, bit next);
    for (int p = 0; p < 4; p++) begin
      int v;
      v = new_version(p, lo, lo);
      for (int k = 0; k < NIDX; k++) begin
        if ((k < NEXT_INDEX_BASE && echo) || (k >= NEXT_INDEX_BASE && next)) begin
          cv_kn[p][v][k] = 1'b0;
          cv_chg[p][v][k] = 1'b1;
        end
      end
    end
  endfunction

  function automatic bit coef_at(int p, int idx, int n, output int value);
    value = 0;
    for (int v = nver[p] - 1; v >= 0; v--) begin
      if (n > cv_hi[p][v]) begin
        value = cv_val[p][v][idx];
        return cv_kn[p][v][idx];
      end
      if (n >= cv_lo[p][v] && cv_chg[p][v][idx]) return 1'b0;
    end
    return 1'b0;
  endfunction

  // reset events update the shadow: registers return to defaults, coefficients to 0
  always @(negedge rst_sym_n) begin
    sh_d = 0;
    sh_s = '{4{0}};
    sh_L = 0;
    lms_echo = 1'b0;
    lms_next = 1'b0;
  end

  bit raw_q [4] = '{4{1'b0}};
  always @(rst_sym_n or rst_pair_n) begin
    for (int p = 0; p < 4; p++) begin
      if (raw_q[p] && !raw_n(p)) raw_fall[p] = cyc;
      if (!raw_q[p] && raw_n(p)) begin
        raw_rise[p] = cyc;
        coefs_cleared(p, raw_fall[p], cyc + 8);
      end
      raw_q[p] = raw_n(p);
    end
  end

  // RESET PULSES
  logic [5:0] rst_q = 6'h00;                 // rst_mgmt_n, rst_sym_n, rst_pair_n[0..3]
  real rst_fall [6] = '{6{0.0}};
  real rst_len [6] = '{6{0.0}};              // length of the last pulse on the port, ns

  always @(rst_mgmt_n or rst_sym_n or rst_pair_n) begin
    logic [5:0] now;
    now = {rst_pair_n, rst_sym_n, rst_mgmt_n};
    for (int i = 0; i < 6; i++) begin
      if (rst_q[i] && !now[i]) rst_fall[i] = $realtime;
      if (!rst_q[i] && now[i]) rst_len[i] = $realtime - rst_fall[i];
    end
    rst_q = now;
  end

  // SAMPLE PREDICTION FROM THE SPECIFICATION
  bit pred_en = 1'b0;
  bit dbg = 1'b0;                            // print the terms of a failing prediction
  int pred_from = 0;
  int pred_checks = 0;
  int pred_skips = 0;
  int est_e [4];
  int est_n [4][4];
  bit est_ok [4];

  function automatic int table_addr(int y0, int y1, int y2, int y3);
    int i;
    i = (y0 + 2) + 5 * (y1 + 2) + 25 * (y2 + 2) + 125 * (y3 + 2);
    return i <= 312 ? i : 624 - i;
  endfunction

  // cycle in which the refresh computed the word that a read of address a at m returns
  function automatic int word_cycle(int p, int m, int a);
    int back;
    back = (r_h[p][(m - 1) & HM] - a + 313) % 313;
    return gcyc_h[(gnum_h[(m - 1) & HM] - back) & HM];
  endfunction

  function automatic void estimate(int p, int m);
    int y [48];
    int lastclr;
    int nw;
    int nw4;
    int cval;
    int p03;
    int p47;
    int tail;
    int n03;
    int n47;
    bit ok;
    bit k_ok;
    est_ok[p] = 1'b0;
    est_e[p] = 0;
    for (int v = 1; v < 4; v++) est_n[p][v] = 0;

    if (prst_h[p][(m + 2) & HM] || prst_h[p][(m + 3) & HM]) begin
      est_ok[p] = 1'b1;
      return;
    end
    for (int j = m - 5; j <= m + 1; j++) if (prst_h[p][j & HM]) return;

    lastclr = m - 60;
    for (int j = m - 1; j > m - 60; j--) begin
      if (clr_h[p][j & HM]) begin
        lastclr = j;
        break;
      end
    end
    for (int k = 0; k < 48; k++) y[k] = (m - k - 1 > lastclr) ? eff_h[p][(m - k - 2 - sh_d) & HM] : 0;

    ok = 1'b1;
    p03 = 0;
    p47 = 0;
    tail = 0;
    nw = word_cycle(p, m, table_addr(y[0], y[1], y[2], y[3]));
    nw4 = word_cycle(p, m - 4, table_addr(y[4], y[5], y[6], y[7]));
    if (fp_h[p][m & HM]) begin
      for (int k = 0; k < 4; k++) begin
        k_ok = coef_at(p, k, nw, cval);
        ok &= k_ok;
        p03 += (cval >>> 4) * y[k];
      end
      p03 = sat(p03, 16);
    end
    if (fp_h[p][(m - 4) & HM]) begin
      for (int k = 0; k < 4; k++) begin
        k_ok = coef_at(p, 4 + k, nw4, cval);
        ok &= k_ok;
        p47 += (cval >>> 4) * y[4 + k];
      end
      p47 = sat(p47, 16);
    end
    for (int k = 8; k < ECHO_TAPS; k++) begin
      k_ok = coef_at(p, k, m, cval);
      ok &= k_ok;
      tail += (cval >>> 4) * y[k];
    end
    est_e[p] = sat((p03 + p47 + tail + 8) >>> 4, 14);
    if (dbg)
      $display("  partition %0d read %0d: window %0d %0d %0d %0d | %0d %0d %0d %0d, words of cycles %0d and %0d, ready %b %b, P03 %0d P47 %0d tail %0d",
               p, m, y[0], y[1], y[2], y[3], y[4], y[5], y[6], y[7], nw, nw4, fp_h[p][m & HM], fp_h[p][(m - 4) & HM], p03, p47, tail);

    for (int v = 1; v < 4; v++) begin
      n03 = 0;
      n47 = 0;
      if (fp_h[p][m & HM]) begin
        for (int k = 0; k < 4; k++) begin
          k_ok = coef_at(p, NEXT_INDEX_BASE + 8 * (v - 1) + k, nw, cval);
          ok &= k_ok;
          n03 += (cval >>> 4) * y[k];
        end
        n03 = sat(n03, 10);
      end
      if (fp_h[p][(m - 4) & HM]) begin
        for (int k = 0; k < 4; k++) begin
          k_ok = coef_at(p, NEXT_INDEX_BASE + 8 * (v - 1) + 4 + k, nw4, cval);
          ok &= k_ok;
          n47 += (cval >>> 4) * y[4 + k];
        end
        n47 = sat(n47, 10);
      end
      est_n[p][v] = (n03 + n47 + 2) >>> 2;
    end
    est_ok[p] = ok;
  endfunction

  function automatic void predict_and_check(int c);
    int m;
    int z;
    int x;
    m = c - 5;

    // The symbol line stops with its clock in quiet, so cycles whose tail span
    // reaches back into a stop are left to the model.
    if (c - last_nonrun < 70) return;
    for (int p = 0; p < 4; p++) estimate(p, m);
    if (!(est_ok[0] && est_ok[1] && est_ok[2] && est_ok[3])) begin
      pred_skips++;
      return;
    end
    for (int q = 0; q < 4; q++) begin
      x = sx(smp_h[q][(c - 3 - sh_s[q]) & HM], 10);
      z = 4 * x - est_e[q];
      for (int v = 1; v < 4; v++) z -= est_n[(q - v) & 3][v];
      z = clamp(z, -2048, 2047);
      if (sx(32'(dut_sample[q]), 12) != z) begin
        $display("PREDICTION cycle %0d pair %0d: dec_sample %0d, expected %0d (x %0d, echo %0d, next %0d %0d %0d)",
                 c, q, sx(32'(dut_sample[q]), 12), z, x, est_e[q],
                 est_n[(q - 1) & 3][1], est_n[(q - 2) & 3][2], est_n[(q - 3) & 3][3]);
        dbg = 1'b1;
        for (int p = 0; p < 4; p++) estimate(p, m);
        fail("cancelled sample differs from the specification");
      end
    end
    pred_checks++;
    pchk_h[c & HM] = 1'b1;
  endfunction

  // VALID PREDICTION
  int valid_chk_from = 0;

  function automatic bit predict_valid(int c);
    int u;
    if (symrst_seen || !rst_sym_n) return 1'b0;
    for (int q = 0; q < 4; q++) begin
      u = c - 3 - sh_s[q];
      if (!acc_h[u & HM]) return 1'b0;
      for (int j = u; j < c; j++) if (rstseen_h[j & HM]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // OUTPUT COMPARISON
  bit cmp_on = 1'b0;
  bit cmp_out_data = 1'b0;                   // response data is defined once a response was loaded
  int compares = 0;

  task automatic compare_outputs(string where);
    bit bad;
    bad = 1'b0;
    if (!cmp_on) return;
    if (dut_out_valid || mdl_out_valid) cmp_out_data = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (dut_sample[q] !== mdl_sample[q]) begin
        $display("MISMATCH %s cycle %0d time %0t dec_sample%0d dut %0d model %0d", where, cyc, $time, q,
                 sx(32'(dut_sample[q]), 12), sx(32'(mdl_sample[q]), 12));
        bad = 1'b1;
      end
    end
    if (dut_valid !== mdl_valid) begin
      $display("MISMATCH %s cycle %0d time %0t dec_sample_valid dut %b model %b", where, cyc, $time, dut_valid, mdl_valid);
      bad = 1'b1;
    end
    if (dut_in_ready !== mdl_in_ready) begin
      $display("MISMATCH %s cycle %0d time %0t cfg_in_ready dut %b model %b", where, cyc, $time, dut_in_ready, mdl_in_ready);
      bad = 1'b1;
    end
    if (dut_out_valid !== mdl_out_valid) begin
      $display("MISMATCH %s cycle %0d time %0t cfg_out_valid dut %b model %b", where, cyc, $time, dut_out_valid, mdl_out_valid);
      bad = 1'b1;
    end
    if (cmp_out_data && dut_out_data !== mdl_out_data) begin
      $display("MISMATCH %s cycle %0d time %0t cfg_out_data dut %02h model %02h", where, cyc, $time, dut_out_data, mdl_out_data);
      bad = 1'b1;
    end
    compares++;
    if (bad) fail("dut and model disagree");
  endtask

  // PER-CYCLE WORK ON clk_sym
  int valid_count = 0;
  int count_from = NEVER;
  int count_to = NEVER;
  int resid_from = NEVER;
  longint resid_sum [64];
  int resid_cnt [64];
  int sat_hi = 0;
  int sat_lo = 0;

  initial for (int i = 0; i < 64; i++) begin resid_sum[i] = 0; resid_cnt[i] = 0; end

  function automatic int channel(int q, int u);
    longint acc;
    int delay;
    int x;
    acc = 0;
    delay = 4 + sh_d - sh_s[q];
    for (int k = 0; k < 48; k++) acc += longint'(h_echo[k]) * tx_h[q][(u - delay - k) & HM];
    for (int v = 1; v < 4; v++)
      for (int k = 0; k < 8; k++) acc += longint'(4 * h_next[v][k]) * tx_h[(q - v) & 3][(u - delay - k) & HM];
    x = int'((acc + 512) >>> 10);
    if (noise_en) x += rnd_range(-1, 1);
    return clamp(x, -512, 511);
  endfunction

  function automatic int gen_code(int p, int c, bit silent);
    int ci;
    ci = c & HM;
    if (ovr_sym_on[p][ci]) begin
      ovr_sym_on[p][ci] = 1'b0;
      return ovr_sym[p][ci] & 7;
    end
    if (silent) return 0;
    case (sym_mode[p])
      SM_RAND: begin
        if (illegal_pm > 0 && rnd_range(0, 999) < illegal_pm) return rnd_range(3, 5);
        return rnd_range(-2, 2) & 7;
      end
      SM_CONST: return sym_const[p] & 7;
      default: return 0;
    endcase
  endfunction

  function automatic int gen_sample(int q, int c);
    int ci;
    ci = c & HM;
    if (ovr_smp_on[q][ci]) begin
      ovr_smp_on[q][ci] = 1'b0;
      return ovr_smp[q][ci];
    end
    case (smp_mode)
      XM_CHAN: return channel(q, c);
      XM_RAND: return rnd_range(-smp_amp, smp_amp);
      XM_FULL: begin
        case (rnd_range(0, 3))
          0: return -512;
          1: return 511;
          default: return rnd_range(-512, 511);
        endcase
      end
      default: return 0;
    endcase
  endfunction

  always @(negedge clk_sym) begin
    int c;
    int ci;
    bit quiet;
    bit wake;
    bit silent;
    bit valid;
    c = cyc;
    ci = c & HM;

    // observe and compare
    vld_h[ci] = dut_valid;
    pchk_h[ci] = 1'b0;
    for (int q = 0; q < 4; q++) out_h[q][ci] = sx(32'(dut_sample[q]), 12);
    compare_outputs("clk_sym");
    if (cmp_on && c >= valid_chk_from && dut_valid !== predict_valid(c))
      fail($sformatf("dec_sample_valid is %b, the specification gives %b", dut_valid, predict_valid(c)));
    if (cmp_on && (sym_view_low() || !rst_mgmt_n) && dut_in_ready)
      fail("cfg_in_ready is high while rst_mgmt_n or the decoder's view of rst_sym_n is asserted");
    if (cmp_on && pred_en && c >= pred_from && dut_valid) predict_and_check(c);
    if (dut_valid && c >= count_from && c < count_to) valid_count++;
    if (dut_valid && c >= resid_from && (c - resid_from) / 500 < 64) begin
      for (int q = 0; q < 4; q++) resid_sum[(c - resid_from) / 500] += out_h[q][ci] < 0 ? -out_h[q][ci] : out_h[q][ci];
      resid_cnt[(c - resid_from) / 500] += 4;
    end
    if (dut_valid) begin
      for (int q = 0; q < 4; q++) begin
        if (out_h[q][ci] == 2047) sat_hi++;
        if (out_h[q][ci] == -2048) sat_lo++;
      end
    end
    for (int q = 0; q < 4; q++) errq[q][(c + dec_lat) & HM] = clamp(out_h[q][ci], -128, 127);
    errv[(c + dec_lat) & HM] = dut_valid;

    // drive the inputs of this cycle, which the scan check does on clk_scan in scan mode
    if (!scan_mode) begin
      quiet = ovr_quiet[ci];
      wake = ovr_wake[ci];
      ovr_quiet[ci] = 1'b0;
      ovr_wake[ci] = 1'b0;
      pcs_lpi_quiet = quiet;
      pcs_lpi_wake = wake;
      quiet_h[ci] = quiet;
      wake_h[ci] = wake;
      silent = lpi_silence && !wake && (quiet || st != RUN);
      valid = !ovr_inv[ci] && !(invalid_pm > 0 && rnd_range(0, 999) < invalid_pm);
      ovr_inv[ci] = 1'b0;
      pcs_symbol_valid = valid;
      symv_h[ci] = valid;
      for (int p = 0; p < 4; p++) begin
        int code;
        code = gen_code(p, c, silent);
        pcs_symbol[p] = 3'(code);
        sym_h[p][ci] = code;
        tx_h[p][ci] = (valid && legal(code)) ? sx(code, 3) : 0;
      end
      for (int q = 0; q < 4; q++) begin
        int x;
        x = gen_sample(q, c);
        afe_sample[q] = 10'(x);
        smp_h[q][ci] = x;
      end
      if (dec_loop) begin
        for (int q = 0; q < 4; q++) dec_error[q] = 8'(errq[q][ci]);
        dec_error_valid = errv[ci];
      end else begin
        for (int q = 0; q < 4; q++) begin
          case (err_mode)
            EM_CONST: dec_error[q] = 8'(err_const[q]);
            EM_RAND: dec_error[q] = 8'(rnd_range(-128, 127));
            EM_PULSE: dec_error[q] = ovr_err[ci] ? 8'(err_const[q]) : 8'd0;
            default: dec_error[q] = 8'd0;
          endcase
        end
        dec_error_valid = err_mode == EM_PULSE ? ovr_err[ci] : (err_mode != EM_ZERO);
        ovr_err[ci] = 1'b0;
      end
    end else begin
      quiet_h[ci] = 1'b0;
      wake_h[ci] = 1'b0;
      symv_h[ci] = 1'b0;
    end
  end

  // THE DECODER'S VIEW OF RST_SYM_N
  // It falls at the first clk_mgmt edge after rst_sym_n falls and rises at the
  // third after rst_sym_n rises: two synchronizer stages that rst_sym_n clears,
  // then one retiming stage. cfg_in_ready and the decoder's registers follow it
  // at clk_mgmt edges only.
  bit sym_view [3] = '{3{1'b0}};
  real view_fall_time = 0.0;                 // clk_mgmt edge at which the view last fell
  real mgmt_edge_time = -1.0;

  always @(negedge rst_sym_n) begin
    sym_view[0] = 1'b0;
    sym_view[1] = 1'b0;
  end

  always @(posedge clk_mgmt) begin
    mgmt_edge_time = $realtime;
    if (sym_view[2] && !sym_view[1]) view_fall_time = $realtime;
    sym_view[2] = sym_view[1];
    if (rst_sym_n) begin
      sym_view[1] = sym_view[0];
      sym_view[0] = 1'b1;
    end
  end

  // In scan mode the synchronizers are bypassed and the view is rst_sym_n itself.
  function automatic bit sym_view_low();
    return scan_mode ? !rst_sym_n : !sym_view[2];
  endfunction

  // cfg_in_ready changes at a rising clk_mgmt edge, or at once when rst_mgmt_n
  // falls, and at no other time: the host and the decoder must agree at each
  // edge on whether a byte was taken.
  always @(dut_in_ready) begin
    if (cmp_on && !scan_mode && rst_mgmt_n && $realtime != mgmt_edge_time)
      fail($sformatf("cfg_in_ready changed to %b between clk_mgmt edges", dut_in_ready));
  end

  // CONFIGURATION MONITOR
  int mgmt_epoch = 0;
  bit xfer_open = 1'b0;                      // a request was taken and its response is not complete
  bit xfer_wr = 1'b0;
  int rq_n = 0;
  int rq_len = 3;
  logic [7:0] rs [4];
  int rs_n = 0;
  int resp_count = 0;
  int resp_status = 0;
  int resp_data = 0;
  real resp_load_time = 0.0;                 // clk_mgmt edge at which the response was loaded
  real req_taken_time = 0.0;                 // clk_mgmt edge that took the last request byte
  int req_cycle = 0;                         // first clk_sym edge after it
  bit resp_seen = 1'b0;
  bit out_held = 1'b0;                       // a response byte is waiting for cfg_out_ready
  logic [7:0] out_last = 8'd0;
  int resp_first_cycle = 0;
  event req_trigger;                         // the byte before the last is on the port
  event req_taken;

  always @(negedge rst_mgmt_n) begin
    mgmt_epoch++;
    xfer_open = 1'b0;
    resp_seen = 1'b0;
    out_held = 1'b0;
    rq_n = 0;
    rs_n = 0;
  end

  always @(mgmt_strobe) begin
    compare_outputs("clk_mgmt");
    if (cmp_on && (sym_view_low() || !rst_mgmt_n) && dut_in_ready)
      fail("cfg_in_ready is high while rst_mgmt_n or the decoder's view of rst_sym_n is asserted");
    if (cmp_on && !rst_mgmt_n && dut_out_valid) fail("cfg_out_valid is high while rst_mgmt_n is asserted");
    if (cmp_on && rst_mgmt_n) begin
      if (xfer_open && dut_in_ready) fail("cfg_in_ready is high while a transfer is in flight");
      if (cfg_in_valid && dut_in_ready) begin
        if (rq_n == 0) rq_len = cfg_in_data[7] ? 6 : 3;
        if (rq_n == 0) xfer_wr = cfg_in_data[7];
        rq_n++;
        if (rq_n == rq_len) begin
          rq_n = 0;
          xfer_open = 1'b1;
          req_taken_time = $realtime + 0.01;
          req_cycle = cyc;
          ->req_taken;
        end
      end
      if (out_held && !(dut_out_valid && dut_out_data == out_last))
        fail("a response byte changed or was withdrawn before it was accepted");
      out_held = dut_out_valid && !cfg_out_ready;
      out_last = dut_out_data;
      if (dut_out_valid && rs_n == 0 && !resp_seen) begin
        resp_seen = 1'b1;
        resp_load_time = $realtime - 40.09;  // the clk_mgmt edge before this strobe
      end
      if (dut_out_valid && cfg_out_ready) begin
        if (!xfer_open) fail("a response byte came without a request");
        if (rs_n == 0) begin
          resp_first_cycle = cyc;
          if (dut_out_data[7] != xfer_wr) fail("response status bit 7 does not repeat the header");
          if (dut_out_data[1:0] == 2'd3) fail("response outcome 3 is not defined");
        end
        rs[rs_n] = dut_out_data;
        rs_n++;
        if (rs_n == (xfer_wr ? 1 : 4)) begin
          rs_n = 0;
          resp_seen = 1'b0;
          xfer_open = 1'b0;
          resp_status = int'(rs[0][1:0]);
          resp_data = xfer_wr ? 0 : int'({rs[1], rs[2], rs[3]});
          if (!xfer_wr && resp_status != OK && resp_data != 0) fail("read data is not 0 in a response that is not OK");
          resp_count++;
        end
      end
    end
  end

  bit bp_en = 1'b0;
  bit gap_en = 1'b0;

  always @(negedge clk_mgmt) cfg_out_ready = bp_en ? (rnd_range(0, 3) != 0) : 1'b1;

  // CONFIGURATION DRIVER
  task automatic xfer(input bit wr, input int addr, input int wdata,
                      output int status, output int rdata, output bit done);
    logic [7:0] bytes [6];
    int n;
    int epoch;
    int count0;
    int taken;
    int waited;
    int idx;
    bit coef;
    bit lost;
    n = wr ? 6 : 3;
    bytes[0] = {wr, 7'(rnd())};
    bytes[1] = 8'(addr >> 8);
    bytes[2] = 8'(addr);
    bytes[3] = 8'(wdata >> 16);
    bytes[4] = 8'(wdata >> 8);
    bytes[5] = 8'(wdata);
    idx = addr & 255;
    coef = addr >= 16'h1000 && addr < 16'h1400 && is_coef(idx);
    status = -1;
    rdata = 0;
    done = 1'b0;
    lost = 1'b0;
    taken = 0;
    count0 = 0;
    epoch = mgmt_epoch;

    // the write is unknown to the predictor until it has been answered
    if (wr && addr == A_DELAY) begin
      valid_chk_from = NEVER;
      pred_from = NEVER;
    end
    if (wr && coef) begin
      pend_p = (addr >> 8) & 3;
      pend_v = new_version(pend_p, cyc, NEVER);
      cv_kn[pend_p][pend_v][idx] = 1'b0;
      cv_chg[pend_p][pend_v][idx] = 1'b1;
    end
    if (wr && addr == A_CONTROL && (wdata & 3) != 0) begin
      lms_echo |= wdata[0];
      lms_next |= wdata[1];
      coefs_moving(cyc, wdata[0], wdata[1]);
    end

    // request bytes; a byte waiting across rst_mgmt_n is taken once ready returns
    for (int i = 0; i < n && !lost; i++) begin
      @(negedge clk_mgmt);
      if (gap_en && rnd_range(0, 3) == 0) begin
        cfg_in_valid = 1'b0;
        @(negedge clk_mgmt);
      end
      lost = taken > 0 && epoch != mgmt_epoch;
      if (!lost) begin
        cfg_in_data = bytes[i];
        cfg_in_valid = 1'b1;
        if (i == n - 2) ->req_trigger;
        forever begin
          @(mgmt_strobe);
          if (taken > 0 && epoch != mgmt_epoch) break;
          if (rst_mgmt_n && dut_in_ready) break;
        end
        lost = taken > 0 && epoch != mgmt_epoch;
        if (taken == 0) epoch = mgmt_epoch;
        if (i == n - 1) count0 = resp_count;
        taken++;
      end
    end
    @(negedge clk_mgmt);
    cfg_in_valid = 1'b0;
    cfg_in_data = 8'(rnd());

    // response
    waited = 0;
    while (!lost && resp_count == count0 && epoch == mgmt_epoch) begin
      @(negedge clk_mgmt);
      waited++;
      if (waited > 400) fail($sformatf("no response to the request for address 0x%04h", addr));
    end
    lost |= epoch != mgmt_epoch;
    if (!lost) begin
      status = resp_status;
      rdata = resp_data;
      done = 1'b1;
    end

    // bench bookkeeping of what the request did
    if (wr && coef) begin
      cv_hi[pend_p][pend_v] = cyc;
      for (int v = pend_v + 1; v < nver[pend_p]; v++) begin
        cv_kn[pend_p][v][idx] = 1'b0;
        cv_chg[pend_p][v][idx] = 1'b1;
      end
      if (done && status == OK) begin
        cv_val[pend_p][pend_v][idx] = coef_format(idx, wdata);
        cv_kn[pend_p][pend_v][idx] = !lms_moves(idx);
      end else if (done && pend_v > 0) begin
        cv_val[pend_p][pend_v][idx] = cv_val[pend_p][pend_v - 1][idx];
        cv_kn[pend_p][pend_v][idx] = cv_kn[pend_p][pend_v - 1][idx];
      end
      pend_p = -1;
    end
    if (!wr && coef && done && status == OK && !lms_moves(idx)) begin
      int v;
      v = new_version((addr >> 8) & 3, resp_first_cycle, resp_first_cycle);
      cv_val[(addr >> 8) & 3][v][idx] = sx(rdata, 24);
      cv_kn[(addr >> 8) & 3][v][idx] = 1'b1;
      cv_chg[(addr >> 8) & 3][v][idx] = 1'b1;
    end
    if (wr && done && status == OK && addr == A_CONTROL) begin
      lms_echo = wdata[0];
      lms_next = wdata[1];
    end
    if (wr && done && status == OK && addr == A_DELAY) begin
      sh_d = wdata & 3;
      for (int q = 0; q < 4; q++) sh_s[q] = (wdata >> (4 + q)) & 1;
      sh_L = (wdata >> 8) & 31;
    end
    if (wr && addr == A_DELAY) begin
      valid_chk_from = cyc + 8;
      pred_from = cyc + 64;
    end
  endtask

  // One process owns the packet driver; the tests hand it requests, which keeps a
  // single copy of the driver in the compiled bench.
  bit srv_req = 1'b0;
  bit srv_wr = 1'b0;
  int srv_addr = 0;
  int srv_wdata = 0;
  int srv_status = 0;
  int srv_rdata = 0;
  bit srv_done = 1'b0;

  initial begin
    forever begin
      wait (srv_req);
      xfer(srv_wr, srv_addr, srv_wdata, srv_status, srv_rdata, srv_done);
      srv_req = 1'b0;
    end
  end

  task automatic xact(input bit wr, input int addr, input int wdata,
                      output int status, output int rdata, output bit done);
    while (srv_req) @(negedge clk_mgmt);
    srv_wr = wr;
    srv_addr = addr;
    srv_wdata = wdata;
    srv_req = 1'b1;
    wait (!srv_req);
    status = srv_status;
    rdata = srv_rdata;
    done = srv_done;
  endtask

  task automatic reg_write(int addr, int data, int expect_status = OK);
    int status;
    int rdata;
    bit done;
    xact(1'b1, addr, data, status, rdata, done);
    if (!done) fail($sformatf("write of 0x%04h lost its response", addr));
    if (expect_status >= 0 && status != expect_status)
      fail($sformatf("write of 0x%04h answered %0d, expected %0d", addr, status, expect_status));
  endtask

  task automatic reg_read(int addr, output int data, input int expect_status = OK);
    int status;
    bit done;
    xact(1'b0, addr, 0, status, data, done);
    if (!done) fail($sformatf("read of 0x%04h lost its response", addr));
    if (expect_status >= 0 && status != expect_status)
      fail($sformatf("read of 0x%04h answered %0d, expected %0d", addr, status, expect_status));
  endtask

  function automatic int coef_addr(int p, int idx);
    return 16'h1000 + 16'h100 * p + idx;
  endfunction

  task automatic coef_write(int p, int idx, int value, int expect_status = OK);
    reg_write(coef_addr(p, idx), value & 24'hffffff, expect_status);
  endtask

  task automatic coef_read(int p, int idx, output int value, input int expect_status = OK);
    int data;
    reg_read(coef_addr(p, idx), data, expect_status);
    value = sx(data, 24);
  endtask

  // expected read-back of a written coefficient
  function automatic int coef_format(int idx, int value);
    return idx < NEXT_INDEX_BASE ? sx(value, 20) : sx(value, 14);
  endfunction

  // HELPERS
  task automatic cycles(int n);
    repeat (n) @(negedge clk_sym);
  endtask

  task automatic until_cycle(int c);
    while (cyc < c) @(negedge clk_sym);
  endtask

  task automatic reset_edge(int offset_ns);
    @(negedge clk_sym);
    #(0.52 + offset_ns);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!(fpass[0] && fpass[1] && fpass[2] && fpass[3])) begin
      @(negedge clk_sym);
      guard++;
      if (guard > 2000) fail("partitions never finished their first refresh pass");
    end
    cycles(8);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (!(rst_mgmt_n && rst_sym_n && dut_in_ready && !xfer_open)) begin
      @(negedge clk_mgmt);
      guard++;
      if (guard > 400) fail("configuration port never returned to idle");
    end
  endtask

  function automatic void put_symbol(int p, int c, int value);
    ovr_sym_on[p][c & HM] = 1'b1;
    ovr_sym[p][c & HM] = value & 7;
  endfunction

  function automatic void put_sample(int q, int c, int value);
    ovr_smp_on[q][c & HM] = 1'b1;
    ovr_smp[q][c & HM] = value;
  endfunction

  // y_0 of a partition in cycle m holds the symbol on the port in cycle m - 2 - d
  function automatic void put_window(int p, int m, int w0, int w1, int w2, int w3);
    put_symbol(p, m - 2 - sh_d, w0);
    put_symbol(p, m - 3 - sh_d, w1);
    put_symbol(p, m - 4 - sh_d, w2);
    put_symbol(p, m - 5 - sh_d, w3);
  endfunction

  function automatic int delay_word(int d, int s_bits, int loop);
    return (d & 3) | ((s_bits & 15) << 4) | ((loop & 31) << 8);
  endfunction

  function automatic int adapt_word(int mu_echo, int mu_next, int dead_zone);
    return (mu_echo & 7) | ((mu_next & 7) << 4) | ((dead_zone & 127) << 8);
  endfunction

  task automatic power_on();
    repeat (6) @(negedge clk_sym);
    cmp_on = 1'b1;
    repeat (6) @(negedge clk_sym);
    #(1.52);
    rst_mgmt_n = 1'b1;
    rst_sym_n = 1'b1;
    rst_pair_n = 4'hf;
    wait_ready();
    wait_idle();
  endtask

  task automatic start_traffic();
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
    smp_mode = XM_RAND;
    smp_amp = 120;
  endtask

  // PARTS OF A RUN
  // A run of several parts starts each part as a run of its own starts: from every
  // reset at once, with the bench's settings and its random numbers as at power-on.
  // Counts that a part checks start again from 0, and the summary adds them up.
  int pred_checks_before = 0;
  int pred_skips_before = 0;

  task automatic bench_defaults();
    for (int p = 0; p < 4; p++) begin
      sym_mode[p] = SM_ZERO;
      sym_const[p] = 0;
      err_const[p] = 0;
    end
    illegal_pm = 0;
    invalid_pm = 0;
    lpi_silence = 1'b0;
    smp_mode = XM_ZERO;
    smp_amp = 100;
    noise_en = 1'b0;
    dec_loop = 1'b0;
    dec_lat = 0;
    err_mode = EM_ZERO;
    bp_en = 1'b0;
    gap_en = 1'b0;
    pred_en = 1'b0;
    dbg = 1'b0;
    pred_from = 0;
    valid_chk_from = 0;
    valid_count = 0;
    count_from = NEVER;
    count_to = NEVER;
    resid_from = NEVER;
    sat_hi = 0;
    sat_lo = 0;
    for (int i = 0; i < 64; i++) begin
      resid_sum[i] = 0;
      resid_cnt[i] = 0;
    end
    for (int i = 0; i < HN; i++) begin
      ovr_inv[i] = 1'b0;
      ovr_quiet[i] = 1'b0;
      ovr_wake[i] = 1'b0;
      ovr_err[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        ovr_sym_on[p][i] = 1'b0;
        ovr_smp_on[p][i] = 1'b0;
      end
    end
  endtask

  task automatic next_part(string name);
    cycles(20);
    wait_idle();
    cycles(10);
    bench_defaults();
    reset_edge(0);
    rst_sym_n = 1'b0;
    rst_mgmt_n = 1'b0;
    rst_pair_n = 4'h0;
    repeat (12) @(negedge clk_sym);
    #(1.52);
    rst_mgmt_n = 1'b1;
    rst_sym_n = 1'b1;
    rst_pair_n = 4'hf;
    wait_ready();
    wait_idle();
    pred_checks_before += pred_checks;
    pred_skips_before += pred_skips;
    pred_checks = 0;
    pred_skips = 0;
    seed_random();
    $display("part %s from cycle %0d", name, cyc);
  endtask

  task automatic finish_run();
    cycles(20);
    wait_idle();
    cycles(10);
    $display("compares %0d, predicted samples %0d (skipped %0d)", compares, pred_checks_before + pred_checks,
             pred_skips_before + pred_skips);
    if (errors != 0) fail($sformatf("%0d failed checks", errors));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    int t_end;
    int s_bits;
    int value;
    real first;
    real last;
    int nbins;
    string line;
    bp_en = 1'b1;
    gap_en = 1'b1;
    s_bits = 4'b0101;
    dec_lat = 6;
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
    smp_mode = XM_CHAN;
    noise_en = 1'b1;
    dec_loop = 1'b1;
    reg_write(A_DELAY, delay_word(2, s_bits, 8 + dec_lat));
    reg_write(A_ADAPT, adapt_word(7, 5, 2));
    cycles(60);
    reg_write(A_CONTROL, 3);
    resid_from = cyc;
    count_from = cyc + 10;
    t_end = resid_from + 7000;

    // step size lowered in stages as the canceller converges
    cycles(600);
    reg_write(A_ADAPT, adapt_word(5, 4, 2));
    cycles(1200);
    reg_write(A_ADAPT, adapt_word(3, 3, 1));
    cycles(1800);
    reg_write(A_ADAPT, adapt_word(2, 2, 1));
    for (int p = 0; p < 4; p++) coef_read(p, p * 9, value);
    coef_read(1, NEXT_INDEX_BASE + 1, value);
    until_cycle(t_end);
    count_to = cyc;

    nbins = (count_to - resid_from) / 500;
    line = "residual by 500 cycles:";
    for (int i = 0; i < nbins; i++) line = {line, $sformatf(" %0.1f", real'(resid_sum[i]) / real'(resid_cnt[i]))};
    $display("%s", line);
    first = real'(resid_sum[0]) / real'(resid_cnt[0]);
    last = real'(resid_sum[nbins - 1]) / real'(resid_cnt[nbins - 1]);
    $display("residual mean |dec_sample| first %0.1f last %0.1f (A/4)", first, last);
    check(last < first / 8.0, "the residual did not fall by a factor of 8");
    $display("FIGURE samples_per_cycle %0.3f", real'(valid_count) / real'(count_to - count_from));
  endtask

  // LATENCY
  int tap0_lat = -1;
  int sample_lat = -1;

  task automatic probe(int q, int from, output int hit, output int value, output int hits);
    hit = -1;
    value = 0;
    hits = 0;
    until_cycle(from);
    repeat (24) begin
      @(negedge clk_sym);
      if (sx(32'(dut_sample[q]), 12) != 0) begin
        if (hit < 0) begin
          hit = cyc;
          value = sx(32'(dut_sample[q]), 12);
        end
        hits++;
      end
    end
  endtask

  task automatic latency_case(int d, int s_bits, bit figures);
    int t;
    int hit;
    int value;
    int hits;
    int lat;
    int s;
    reg_write(A_DELAY, delay_word(d, s_bits, 0));
    cycles(20);

    t = cyc + 3;
    put_symbol(0, t, 2);
    probe(0, t, hit, value, hits);
    lat = hit - t - 2;
    $display("d %0d s %04b: tap-0 of pair A at the subtractor %0d cycles after the port, value %0d", d, s_bits, lat, value);
    check(hits == 1 && value == -400, "a single tap-0 symbol must give one sample of -400");
    check(lat == 5 + d, "tap-0 latency must be 5 + d");
    if (figures) tap0_lat = lat;

    t = cyc + 3;
    put_symbol(2, t, -1);
    probe(3, t, hit, value, hits);
    lat = hit - t - 2;
    check(hits == 1 && value == 32, "a single NEXT symbol must give one sample of 32 on pair D");
    check(lat == 5 + d, "NEXT tap-0 latency must be 5 + d");

    for (int q = 0; q < 4; q++) begin
      s = (s_bits >> q) & 1;
      t = cyc + 3;
      put_sample(q, t, 100 + q);
      probe(q, t, hit, value, hits);
      lat = hit - t;
      check(hits == 1 && value == 4 * (100 + q), "a single sample must pass as 4x");
      check(lat == 3 + s, "sample latency must be 3 + s");
      if (q == 1) $display("d %0d s %04b: sample of pair B on dec_sample %0d cycles after the port", d, s_bits, lat);
      if (figures && q == 0) sample_lat = lat;
    end

    s = s_bits & 1;
    t = cyc + 3;
    put_symbol(0, t, 2);
    put_sample(0, t + 4 + d - s, 100);
    probe(0, t, hit, value, hits);
    check(hits == 0, "echo and sample must meet at an AFE delay of 4 + d - s");
  endtask

  task automatic run_latency();
    int value;
    int checks0;
    pred_en = 1'b1;
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_ZERO;
    smp_mode = XM_ZERO;
    coef_write(0, 0, 51200);
    coef_write(2, NEXT_INDEX_BASE, 2048);
    coef_read(0, 0, value);
    check(value == 51200, "echo coefficient read-back");
    cycles(330);
    for (int i = 0; i < 6; i++) begin
      int d_list [6];
      int s_list [6];
      d_list = '{3, 0, 1, 2, 3, 0};
      s_list = '{4'hf, 4'h0, 4'h5, 4'ha, 4'h0, 4'hf};
      latency_case(d_list[i], s_list[i], i == 0);
    end

    reg_write(A_DELAY, delay_word(3, 4'hf, 0));
    start_traffic();
    cycles(400);
    check(pred_checks > 600, "too few predicted samples");
    $display("FIGURE tap0_latency_cycles %0d", tap0_lat);
    $display("FIGURE sample_latency_cycles %0d", sample_lat);

    scan_clocking();
    scan_pair_reset();
    checks0 = pred_checks;
    start_traffic();
    cycles(400);
    check(pred_checks - checks0 > 300, "too few predicted samples after scan mode");
  endtask

  // SCAN CLOCK
  // Capture under scan_mode with scan_en low: the clock muxes select clk_scan,
  // the gates pass it on their functional enables (the controller is in RUN),
  // the synchronized resets are bypassed and every flop loads its functional D.
  // This holds alike for the RTL and for the netlists, whose scan flops load D
  // while scan_en is low; shift itself is the scan-shift simulation's job.
  // clk_sym keeps running, so a register left on clk_sym shows at once.
  // Partition B has no coefficients here and every other line is kept at zero
  // symbols, so every estimate is 0 and dec_sample is 4x of the sample 3 + s clk_scan
  // cycles earlier. The model has no scan, so it is not compared until a full reset
  // after scan mode.
  // clk_mgmt is stopped for the whole section and an ID read is sent on the
  // configuration port, so only clk_scan through u_clock_mux_mgmt can answer it.
  function automatic int scan_value(int q, int n);
    return ((n * 37 + q * 101) % 1000) - 500;
  endfunction

  localparam int SCAN_READ_FROM = 20;        // scan cycle of the first request byte
  localparam int SCAN_READ_BY = 60;          // scan cycle by which the response must be complete

  task automatic scan_clocking();
    int seen;
    logic [7:0] request [3];
    logic [7:0] response [4];
    int sent;
    int received;
    int answered;
    bit ready_seen;
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_ZERO;
    smp_mode = XM_ZERO;
    reg_write(A_DELAY, delay_word(3, 4'hf, 24));
    reg_write(A_ADAPT, adapt_word(7, 7, 0));
    reg_write(A_CONTROL, 3);
    mgmt_stopped = 1'b1;
    cycles(80);
    cmp_on = 1'b0;
    pred_en = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    pcs_symbol_valid = 1'b1;
    dec_error_valid = 1'b0;
    seen = 0;

    // ID read on the configuration port
    request = '{8'h00, 8'(A_ID >> 8), 8'(A_ID)};
    sent = 0;
    received = 0;
    answered = -1;
    ready_seen = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;

    // Partition B's line is filled with +2, then the partition is reset by a raw
    // pulse between two clk_scan edges (scan mode bypasses its synchronizer). With
    // L = 24 and errors valid from the release on, a line position that kept its
    // symbol would move the tail coefficients ahead of the single +2 sent later.
    for (int n = 0; n < 240; n++) begin
      @(negedge clk_scan);
      if (n >= 12) begin
        for (int q = 0; q < 4; q++) begin
          int expect_value;
          expect_value = 4 * scan_value(q, n - 3 - sh_s[q]);
          if (sx(32'(dut_sample[q]), 12) == expect_value) seen++;
          else check(1'b0, $sformatf("scan cycle %0d: dec_sample%0d is %0d, expected %0d", n, q, sx(32'(dut_sample[q]), 12), expect_value));
        end
        check(dut_valid, "dec_sample_valid must stay high on clk_scan");
      end
      for (int q = 0; q < 4; q++) afe_sample[q] = 10'(scan_value(q, n));
      pcs_symbol[1] = ((n >= 60 && n < 90) || n == 160) ? 3'd2 : 3'd0;
      for (int q = 0; q < 4; q++) dec_error[q] = 8'd100;
      dec_error_valid = n >= 100;

      // a byte shown here is taken at the next clk_scan rising edge if ready is high now
      if (dut_out_valid && received < 4) begin
        response[received] = dut_out_data;
        received++;
        if (received == 4) answered = n;
      end
      if (cfg_in_valid && ready_seen) sent++;
      cfg_in_valid = n >= SCAN_READ_FROM && sent < 3;
      cfg_in_data = sent < 3 ? request[sent] : 8'd0;
      ready_seen = dut_in_ready;
      if (n == SCAN_READ_BY) begin
        if (received < 4)
          check(1'b0, $sformatf("scan cycle %0d: the ID read got %0d of 4 response bytes with clk_mgmt stopped", n, received));
        else
          check(response[0] == 8'h00 && {response[1], response[2], response[3]} == 24'(ID_VALUE),
                $sformatf("scan cycle %0d: the ID read answered %02h %02h%02h%02h, expected 00 %06h", n,
                          response[0], response[1], response[2], response[3], 24'(ID_VALUE)));
      end

      if (n == 100) begin
        #(4.0) rst_pair_n[1] = 1'b0;
        #(4.0) rst_pair_n[1] = 1'b1;
      end
    end
    $display("scan mode: %0d samples followed clk_scan", seen);
    if (answered >= 0)
      $display("scan mode: the ID read was answered on clk_scan with clk_mgmt stopped, last byte at scan cycle %0d", answered);

    leave_scan();
  endtask

  // Back to functional mode through a full reset. A request byte that a failed scan
  // section left on the port is withdrawn, so that the next transfer starts clean.
  task automatic leave_scan();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    mgmt_stopped = 1'b0;
    cfg_in_valid = 1'b0;
    reset_edge(0);
    rst_sym_n = 1'b0;
    rst_mgmt_n = 1'b0;
    rst_pair_n = 4'h0;
    cycles(6);
    cmp_on = 1'b1;
    cycles(6);
    #(1.52);
    rst_mgmt_n = 1'b1;
    rst_sym_n = 1'b1;
    rst_pair_n = 4'hf;
    wait_ready();
    wait_idle();
    pred_en = 1'b1;
  endtask

  // PARTITION RESET IN CAPTURE
  // With scan_mode high a partition reset bypasses the synchronizer, so the shortest
  // pulse, 40 ns from the window after one clk_scan edge to the window after the
  // second edge on, holds the partition for two edges, against at least seven on
  // clk_sym. Each partition in turn reads its tables over a line of random symbols,
  // which fills its P47 and N47 chains with nonzero terms, and is reset for two or
  // three edges. Its estimates are 0 from the fall on, and every other line is
  // silent, so dec_sample is 4x of the sample 3 + s cycles earlier until the next
  // partition's turn.
  localparam int CAPTURE_TURN = 100;         // clk_scan cycles a partition
  localparam int CAPTURE_RESET = 60;         // cycle of the turn after whose rising edge the pulse falls

  task automatic scan_pair_reset();
    int edges [4];
    int checked;
    edges = '{2, 3, 2, 3};
    for (int p = 0; p < 4; p++) begin
      for (int k = 4; k < 8; k++) coef_write(p, k, 200000 - 30000 * (k - 4) * (p + 1));
      for (int v = 0; v < 3; v++)
        for (int k = 4; k < 8; k++) coef_write(p, NEXT_INDEX_BASE + 8 * v + k, 6000 - 900 * (k - 4) - 1700 * v);
    end
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_ZERO;
    smp_mode = XM_ZERO;
    cycles(330);
    cmp_on = 1'b0;
    pred_en = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    pcs_symbol_valid = 1'b1;
    dec_error_valid = 1'b0;
    checked = 0;

    for (int n = 0; n < 4 * CAPTURE_TURN; n++) begin
      int turn;
      int phase;
      turn = n / CAPTURE_TURN;
      phase = n % CAPTURE_TURN;
      @(negedge clk_scan);
      if (phase >= CAPTURE_RESET + 4) begin
        for (int q = 0; q < 4; q++) begin
          int expect_value;
          expect_value = 4 * scan_value(q, n - 3 - sh_s[q]);
          if (sx(32'(dut_sample[q]), 12) != expect_value)
            check(1'b0, $sformatf("scan cycle %0d, partition %0d reset over %0d edges: dec_sample%0d is %0d, expected %0d",
                                  n, turn, edges[turn], q, sx(32'(dut_sample[q]), 12), expect_value));
        end
        check(dut_valid, "dec_sample_valid must stay high on clk_scan");
        checked++;
      end
      for (int q = 0; q < 4; q++) begin
        afe_sample[q] = 10'(scan_value(q, n));
        pcs_symbol[q] = q == turn && phase < CAPTURE_RESET + 20 ? 3'(rnd_range(1, 2) * (rnd_range(0, 1) ? 1 : -1)) : 3'd0;
      end
      if (phase == CAPTURE_RESET) begin
        fork
          automatic int p = turn;
          begin
            @(posedge clk_scan);
            #(1.0) rst_pair_n[p] = 1'b0;
            repeat (edges[p]) @(posedge clk_scan);
            #(1.0) rst_pair_n[p] = 1'b1;
          end
        join_none
      end
    end
    $display("scan mode: partitions reset over 2, 3, 2 and 3 clk_scan edges, %0d cycles after the falls checked", checked);
    leave_scan();
  endtask

  // LPI STOP AND WAKE
  int worst_wake = 0;
  int lpi_cases = 0;

  function automatic string state_name(int state);
    case (state)
      RUN: return "RUN";
      DRAIN: return "DRAIN";
      QUIET: return "QUIET";
      default: return "?";
    endcase
  endfunction

  task automatic lpi_case(int j, bit level, bit flags, int settle);
    int q;
    int tw;
    int w2v;
    int invalid;
    int s;
    int value;
    s = sh_s[0];
    q = cyc + 4;
    tw = q + j;

    // an illegal code in the cycle before wake is not taken, one with wake is
    if (flags) begin
      put_symbol(1, tw - 1, 3);
      put_symbol(2, tw, 4);
    end
    if (level) begin
      for (int c = q; c < tw; c++) ovr_quiet[c & HM] = 1'b1;
    end else begin
      ovr_quiet[q & HM] = 1'b1;
    end
    ovr_wake[tw & HM] = 1'b1;
    until_cycle(tw + 30);
    w2v = -1;
    invalid = 0;
    for (int c = tw; c <= tw + 28; c++) begin
      if (vld_h[c & HM] && !vld_h[(c - 1) & HM] && w2v < 0) w2v = c - tw;
      if (!vld_h[c & HM]) invalid++;
    end
    if (j == 0) begin
      check(w2v < 0 && invalid == 0, "quiet and wake in one cycle must not stop the line");
    end else begin
      check(w2v == 3 + s, $sformatf("wake %0d cycles after quiet: first valid sample after %0d cycles, expected %0d", j, w2v, 3 + s));
      check(w2v >= 0 && w2v <= 16, $sformatf("wake %0d cycles after quiet: first valid sample after %0d cycles, limit 16", j, w2v));
      if (w2v > worst_wake) worst_wake = w2v;
      lpi_cases++;
    end
    $display("TABLE lpi_wake loop=%0d s=%0d quiet=%s wake=%0d state=%s k=%0d first_valid=%0d invalid=%0d",
             sh_L, s, level ? "level" : "pulse", j, state_name(st_h[tw & HM]), k_h[tw & HM], w2v, invalid);
    if (flags) begin
      reg_read(A_STATUS, value);
      check((value & 15) == 4, $sformatf("wake %0d cycles after quiet: illegal flags 0x%0h, only the code with wake is taken", j, value & 15));
      reg_write(A_STATUS, 15);
    end
    cycles(settle);
  endtask

  task automatic lpi_at_refresh(int target, int quiet_len);
    int q;
    int closing;
    int value;
    q = cyc + 4;
    closing = q + sh_L + 5;
    q += (target - (rpos[0] + (closing - cyc)) % 313 + 626) % 313;
    closing = q + sh_L + 5;
    for (int c = q; c < closing + quiet_len; c++) ovr_quiet[c & HM] = 1'b1;
    ovr_wake[(closing + quiet_len) & HM] = 1'b1;
    until_cycle(closing + 1);
    check(r_h[0][closing & HM] == target, $sformatf("stop placed at refresh position %0d instead of %0d", r_h[0][closing & HM], target));
    $display("stop with refresh position %0d in the closing cycle %0d, wake at %0d", target, closing, closing + quiet_len);
    until_cycle(closing + quiet_len + 40);
    coef_read(0, 0, value);
    coef_read(1, 5, value);
    coef_read(2, ECHO_TAPS - 1, value);
    coef_read(3, NEXT_INDEX_BASE + 13, value);
    $display("TABLE lpi_stop lms=on loop=%0d position=%0d quiet=%0d reads=4", sh_L, target, quiet_len);
    cycles(100);
  endtask

  // STATE ACROSS A STOP
  // With LMS off every coefficient is known, so the predictor checks each sample
  // from 70 cycles after wake. One tap is rewritten shortly before the stop, so that
  // partition closes with its tables partly refreshed. Every read after wake of a word
  // written before the closing edge shows a kept table, and for the rewritten
  // partition the old and new words show where the refresh went on.
  function automatic int kept_tap(int p);
    case (p)
      0: return 1;
      1: return 6;
      2: return NEXT_INDEX_BASE + 2;
      default: return NEXT_INDEX_BASE + 15;
    endcase
  endfunction

  task automatic lpi_kept_state(int part, int target, int quiet_len);
    int q;
    int closing;
    int tw;
    int first;
    int changed;
    int written;
    int value;
    int predicted;
    int kept;
    int old_words;
    int new_words;
    written = coef_format(kept_tap(part), kept_tap(part) < NEXT_INDEX_BASE ? 210000 : -4900);

    q = cyc + 240;
    closing = q + sh_L + 5;
    q += (target - (rpos[0] + (closing - cyc)) % 313 + 626) % 313;
    closing = q + sh_L + 5;
    tw = closing + quiet_len;
    quiet_then(q, tw);
    until_cycle(closing - 140);
    first = cyc;
    coef_write(part, kept_tap(part), written);
    changed = cyc;
    check(changed < q, "bench: the tap write must end before the quiet request");

    until_cycle(tw + 330);
    check(r_h[0][closing & HM] == target, $sformatf("stop placed at refresh position %0d instead of %0d", r_h[0][closing & HM], target));
    predicted = 0;
    kept = 0;
    old_words = 0;
    new_words = 0;
    for (int c = tw + 70; c < tw + 330; c++) begin
      if (!pchk_h[c & HM]) continue;
      predicted++;
      for (int p = 0; p < 4; p++) begin
        int m;
        int nw;
        m = c - 5;
        if (!fp_h[p][m & HM]) continue;
        nw = word_cycle(p, m, table_addr(eff_h[p][(m - 2 - sh_d) & HM], eff_h[p][(m - 3 - sh_d) & HM],
                                         eff_h[p][(m - 4 - sh_d) & HM], eff_h[p][(m - 5 - sh_d) & HM]));
        if (nw < closing) kept++;
        if (p == part && nw < first) old_words++;
        if (p == part && nw > changed && nw < closing) new_words++;
      end
    end
    check(predicted >= 200, $sformatf("only %0d of 260 samples predicted in the pass after wake", predicted));
    check(old_words > 0 && new_words > 0,
          $sformatf("partition %0d after wake: %0d reads of old and %0d of new words kept from before the stop", part, old_words, new_words));

    coef_read(part, kept_tap(part), value);
    check(value == written, $sformatf("partition %0d coefficient %0d is %0d after the stop, written %0d", part, kept_tap(part), value, written));
    for (int p = 0; p < 4; p++) begin
      int expect_value;
      coef_read(p, 0, value);
      if (coef_at(p, 0, cyc, expect_value)) check(value == expect_value, $sformatf("partition %0d tap 0 is %0d after the stop, written %0d", p, value, expect_value));
    end
    $display("TABLE lpi_state loop=%0d position=%0d quiet=%0d partition=%0d coefficient=%0d predicted=%0d kept=%0d kept_old=%0d kept_new=%0d reads=5",
             sh_L, target, quiet_len, part, kept_tap(part), predicted, kept, old_words, new_words);
  endtask

  task automatic run_lpi();
    int loop;

    // known coefficients across two stops
    pred_en = 1'b1;
    start_traffic();
    lpi_silence = 1'b1;
    reg_write(A_DELAY, delay_word(2, 4'b0101, 8));
    for (int p = 0; p < 4; p++) begin
      coef_write(p, 0, 150000 - 70000 * p);
      coef_write(p, 8 + 9 * p, -120000 + 50000 * p);
      coef_write(p, NEXT_INDEX_BASE + 8 * (p % 3) + 5, 3500 - 2000 * p);
    end
    cycles(330);
    lpi_kept_state(0, 100, 40);
    lpi_kept_state(3, 250, 150);
    pred_en = 1'b0;

    dec_lat = 23;
    loop = 8 + dec_lat;
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
    smp_mode = XM_CHAN;
    noise_en = 1'b1;
    dec_loop = 1'b1;
    lpi_silence = 1'b1;
    reg_write(A_DELAY, delay_word(3, 4'hf, loop));
    reg_write(A_ADAPT, adapt_word(6, 4, 1));
    reg_write(A_CONTROL, 3);
    cycles(400);

    // wake in every drain cycle, the closing cycle, the cycle after it and later in
    // quiet, then the refresh positions, then every drain cycle at loop delay 0
    for (int i = 0; i <= loop + 9 + 9; i++) begin
      int j;
      if (i == loop + 10) begin
        reg_write(A_DELAY, delay_word(3, 4'h0, 0));
        cycles(60);
      end
      j = i <= loop + 7 ? i : i == loop + 8 ? loop + 15 : i == loop + 9 ? loop + 60 : i - loop - 9;
      lpi_case(j, i % 2, j > 0 && (i % 6 == 1 || j == loop + 5 || j == loop + 6), rnd_range(15, 30));
      if (i == loop + 9) for (int k = 0; k < 3; k++) lpi_at_refresh(k == 0 ? 0 : 310 + k, 30 + 15 * k);
    end
    reg_write(A_DELAY, delay_word(3, 4'hf, loop));
    cycles(80);
    $display("wake positions tried %0d, worst wake to valid %0d cycles", lpi_cases, worst_wake);
    $display("FIGURE wake_to_valid_cycles %0d", worst_wake);
  endtask

  // RESETS DURING A TRANSFER
  // kinds: 0 rst_mgmt_n alone, 1 rst_sym_n alone, 2 both
  task automatic pulse(int kind, real len_ns);
    if (kind != 1) rst_mgmt_n = 1'b0;
    if (kind != 0) rst_sym_n = 1'b0;
    #(len_ns);
    rst_mgmt_n = 1'b1;
    rst_sym_n = 1'b1;
  endtask

  int replay_ok = 0;
  int replay_refused = 0;

  task automatic sweep_case(int kind, bit wr, int j, int p, int idx, inout int known);
    int new_value;
    int status;
    int rdata;
    int got;
    int count0;
    int responses;
    int expect_value;
    bit done;
    bit after;
    bit replay;
    real fall;
    real margin;
    new_value = coef_format(idx, rnd());
    if (new_value == known) new_value = known ^ 1;
    count0 = resp_count;
    fall = 1.0e12;
    fork
      begin
        @(req_trigger);
        repeat (j) @(negedge clk_sym);
        #(0.52 + 1.0 * rnd_range(0, 7));
        fall = $realtime;
        pulse(kind, 40.0);
      end
      xact(wr, coef_addr(p, idx), new_value & 24'hffffff, status, rdata, done);
    join
    cycles(6);
    wait_idle();
    cycles(6);
    wait_idle();
    responses = resp_count - count0;
    check(responses <= 1, "one request got more than one response");
    // The decoder sees rst_sym_n at the first clk_mgmt edge after the fall: a
    // response loaded up to that edge is the one performed before the reset, and
    // a request taken up to that edge is held across it and started again.
    after = done && resp_load_time > view_fall_time + 0.05;
    replay = after && req_taken_time < view_fall_time + 0.05;
    margin = resp_load_time - fall;

    // A read changes nothing, so the next read of the sweep checks the value and
    // rst_sym_n leaves it 0.
    if (wr) coef_read(p, idx, got);
    else got = kind == 0 ? known : 0;
    expect_value = known;
    case (kind)
      0: begin
        if (done && wr) check(status == OK && got == new_value, "a write answered across rst_mgmt_n must hold");
        if (done && !wr) check(status == OK && sx(rdata, 24) == known, "a read answered across rst_mgmt_n must return the value");
        if (!done && wr) check(got == known || got == new_value,
                               $sformatf("after rst_mgmt_n the coefficient is %0d, neither old %0d nor new %0d", got, known, new_value));
        if (!wr) check(got == known, "a read must not change the coefficient");
      end
      1: begin
        // A request held across the reset is started again as the partitions leave
        // reset, so it may find pair_alive low or high. Here both synchronizers
        // release at one edge and it is refused; the replay test makes the other.
        check(done, "rst_sym_n alone must not lose the response");
        check(responses == 1, "rst_sym_n alone must leave exactly one response");
        expect_value = 0;
        if (replay) begin
          check(status == OK || status == REFUSED,
                $sformatf("replayed %s at offset %0d answered %s", wr ? "write" : "read", j, status_name(status)));
          if (status == OK) replay_ok++;
          else replay_refused++;
          if (wr && status == OK) expect_value = new_value;
          if (!wr) check(rdata == 0, $sformatf("replayed read at offset %0d returned %0d, not the 0 of the reset", j, sx(rdata, 24)));
        end else if (after) begin
          check(status == OK, $sformatf("%s taken after rst_sym_n at offset %0d answered %s", wr ? "write" : "read", j, status_name(status)));
          if (wr) expect_value = new_value;
          else check(rdata == 0, $sformatf("read taken after rst_sym_n at offset %0d returned %0d", j, sx(rdata, 24)));
        end else begin
          if (wr) check(status == OK, "a write answered before rst_sym_n");
          else check(status == OK && sx(rdata, 24) == known, "a read answered before rst_sym_n must return the value");
        end
        check(got == expect_value,
              $sformatf("after rst_sym_n alone at offset %0d the coefficient is %0d, expected %0d (%s answered %s, loaded %0.1f ns after the fall)",
                        j, got, expect_value, wr ? "write" : "read", status_name(status), margin));

        // rst_sym_n clears the flag, and only a REFUSED answer loaded after it sets it again.
        check_refused_seen(status == REFUSED, $sformatf("after rst_sym_n alone at offset %0d, answer %s", j, status_name(status)));
      end
      default: begin
        check(!after, "no transfer may be answered across both resets");
        if (done && !wr) check(status == OK && sx(rdata, 24) == known, "a read answered before both resets must return the value");
        check(got == 0, "coefficients are 0 after both resets");
      end
    endcase
    $display("TABLE reset_sweep reset=%s transfer=%s offset=%0d pulse_ns=%0.2f answer=%s status=%s value=%s",
             kind == 0 ? "rst_mgmt_n" : kind == 1 ? "rst_sym_n" : "both", wr ? "write" : "read", j,
             kind == 0 ? rst_len[0] : rst_len[1], !done ? "dropped" : after ? "after" : "before", status_name(status),
             wr ? value_name(got, known, new_value) : done && status == OK ? value_name(sx(rdata, 24), known, new_value) : "-");
    known = got;
  endtask

  function automatic string value_name(int value, int old_value, int new_value);
    if (value == new_value) return "new";
    if (value == 0) return "zero";
    if (value == old_value) return "old";
    return "other";
  endfunction

  function automatic string status_name(int status);
    case (status)
      OK: return "OK";
      ADDRESS: return "ADDRESS";
      REFUSED: return "REFUSED";
      default: return "none";
    endcase
  endfunction

  task automatic run_reset_sweep(int kind);
    int p;
    int idx;
    int known;
    int span;
    int start;
    int status;
    int rdata;
    bit done;
    int cases;
    random_start();
    reg_write(A_CONTROL, 0);
    dec_loop = 1'b0;
    smp_mode = XM_RAND;
    invalid_pm = 0;
    cycles(20);
    cases = 0;
    for (int pass = 0; pass < 2; pass++) begin
      bit wr;
      wr = pass == 0;
      p = rnd_range(0, 3);
      idx = rnd_range(0, 1) ? rnd_range(0, ECHO_TAPS - 1) : NEXT_INDEX_BASE + rnd_range(0, 23);
      known = coef_format(idx, rnd()) | 1;
      if (kind != 1) set_refused_seen();
      coef_write(p, idx, known);
      fork
        begin
          @(req_trigger);
          start = cyc;
        end
        xact(wr, coef_addr(p, idx), known & 24'hffffff, status, rdata, done);
      join
      wait_idle();
      span = cyc - start + 2;
      $display("%s: %0d clk_sym cycles from the trigger to idle", wr ? "write" : "read", span);
      for (int j = 0; j <= span; j++) begin
        sweep_case(kind, wr, j, p, idx, known);
        cases++;
        if (!wr && known == 0) begin
          known = coef_format(idx, rnd()) | 1;
          coef_write(p, idx, known);
        end
      end
      if (kind == 0) check_refused_seen(1'b1, "after the sweep of rst_mgmt_n alone");
      if (kind == 2) check_refused_seen(1'b0, "after the sweep of both resets");
    end
    coef_read(p, idx, rdata);
    check(rdata == known, "coefficient after the read sweep");
    $display("reset positions tried %0d", cases);
    if (kind == 1) begin
      $display("replayed coefficient accesses: %0d REFUSED, %0d OK", replay_refused, replay_ok);
      check(replay_refused + replay_ok > 0, "the sweep must replay a coefficient access");

      // The held status has no reset and still reads REFUSED after this pulse,
      // which must not set the flag again.
      set_refused_seen();
      reset_edge(3);
      rst_sym_n = 1'b0;
      #(40.0);
      rst_sym_n = 1'b1;
      cycles(10);
      wait_idle();
      check_refused_seen(1'b0, "after rst_sym_n with REFUSED left in the held status");
    end
  endtask

  // RANDOM START
  task automatic random_start();
    dec_lat = rnd_range(0, 10);
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
    smp_mode = XM_CHAN;
    noise_en = 1'b1;
    dec_loop = 1'b1;
    invalid_pm = 5;
    reg_write(A_DELAY, delay_word(rnd_range(0, 3), rnd_range(0, 15), 8 + dec_lat));
    reg_write(A_ADAPT, adapt_word(rnd_range(4, 7), rnd_range(2, 6), rnd_range(0, 4)));
    reg_write(A_CONTROL, 3);
    cycles(rnd_range(300, 500));
    coef_write(rnd_range(0, 3), rnd_range(0, ECHO_TAPS - 1), rnd());
    cycles(rnd_range(50, 150));
  endtask

  // RESETS IN TRAFFIC
  // The request byte is put on the port before the reset and held, so it is taken
  // in the first cycle that the packet decoder accepts one.
  task automatic read_id_across(output int status, output int data);
    bit done;
    xact(1'b0, A_ID, 0, status, data, done);
    if (!done) fail("read of ID lost its response");
  endtask

  task automatic check_defaults();
    int value;
    reg_read(A_CONTROL, value);
    check(value == 0, "CONTROL must be 0 after rst_sym_n");
    reg_read(A_DELAY, value);
    check(value == 0, "DELAY must be 0 after rst_sym_n");
    reg_read(A_ADAPT, value);
    check(value == 0, "ADAPT must be 0 after rst_sym_n");
  endtask

  // REFUSED SEEN
  task automatic check_refused_seen(bit expected, string where);
    int value;
    reg_read(A_STATUS, value);
    check((value >> 15) == 0, $sformatf("STATUS[23:15] read 0x%0h %s", value >> 15, where));
    check(value[14] == expected, $sformatf("STATUS[14] is %0d %s, expected %0d", value[14], where, expected));
  endtask

  // A partition held in reset refuses one read, so that the flag is set.
  task automatic set_refused_seen();
    int value;
    rst_pair_n[3] = 1'b0;
    coef_read(3, 0, value, REFUSED);
    rst_pair_n[3] = 1'b1;
    cycles(8);
  endtask

  task automatic run_reset_traffic();
    int status;
    int data;
    int value;
    int edges;
    int flag_pair;
    int late_pair;
    int known [4];
    int c_r;
    int adapt;
    real mgmt_write_len;
    random_start();
    bp_en = 1'b1;
    gap_en = 1'b1;

    // rst_sym_n alone, with illegal codes placed around the first cycle taken
    fork
      read_id_across(status, data);
      begin
        @(negedge clk_mgmt);
        @(negedge clk_mgmt);
        reset_edge(rnd_range(0, 7));
        rst_sym_n = 1'b0;
        #(40.0);
        rst_sym_n = 1'b1;
        c_r = cyc;
      end
      begin
        wait (rst_sym_n == 1'b0);
        wait (rst_sym_n == 1'b1);
        edges = 0;
        while (!dut_in_ready) begin
          @(posedge clk_mgmt);
          edges++;
          #(0.1);
        end
      end
    join
    check(status == OK && data == ID_VALUE, "ID read across rst_sym_n");
    check(edges == 3, $sformatf("cfg_in_ready rose %0d clk_mgmt edges after rst_sym_n, expected 3", edges));
    $display("rst_sym_n alone: cfg_in_ready back after %0d clk_mgmt edges", edges);
    reg_write(A_STATUS, 15);
    check_defaults();
    $display("TABLE reset_event reset=rst_sym_n pulse_ns=%0.2f against=\"ID read in flight\" outcome=\"answered %s with the ID, cfg_in_ready back after %0d clk_mgmt edges, registers at reset values\"",
             rst_len[1], status_name(status), edges);

    flag_pair = rnd_range(0, 3);
    late_pair = (flag_pair + 2) & 3;
    fork
      begin
        reset_edge(rnd_range(0, 7));
        rst_sym_n = 1'b0;
        #(40.0);
        rst_sym_n = 1'b1;
      end
      begin
        wait (rst_sym_n == 1'b0);
        wait (rst_sym_n == 1'b1);
        c_r = cyc;
        put_symbol(flag_pair, c_r + 2, 3);
        put_symbol(late_pair, c_r + 1, 3);
        for (int p = 0; p < 4; p++) if (p != flag_pair && p != late_pair) put_symbol(p, c_r + 1, 4);
      end
    join
    cycles(10);
    check(acc_h[(c_r + 2) & HM] && !acc_h[(c_r + 1) & HM], "bench: first cycle taken after rst_sym_n");
    reg_read(A_STATUS, value);
    check((value & 15) == (1 << flag_pair), $sformatf("illegal flags 0x%0h after codes around the first taken cycle, expected 0x%0h", value & 15, 1 << flag_pair));
    reg_write(A_STATUS, 15);
    $display("TABLE reset_event reset=rst_sym_n pulse_ns=%0.2f against=\"illegal codes in the cycles around the first one taken\" outcome=\"flags 0x%0h, only the code of the first cycle taken was seen\"",
             rst_len[1], value & 15);

    // known coefficients, LMS off
    invalid_pm = 0;
    dec_loop = 1'b0;
    smp_mode = XM_RAND;
    reg_write(A_DELAY, delay_word(rnd_range(0, 3), rnd_range(0, 15), 4));
    for (int p = 0; p < 4; p++) begin
      known[p] = coef_format(p, rnd());
      coef_write(p, p, known[p]);
    end
    coef_write(1, NEXT_INDEX_BASE + 2, 3000);
    coef_write(3, 20, -70000);
    wait_ready();
    cycles(330);
    pred_en = 1'b1;

    // rst_mgmt_n alone during a write, then a request byte held across the reset
    fork
      begin
        int st2;
        int rd2;
        bit dn2;
        xact(1'b1, A_ADAPT, adapt_word(3, 3, 9), st2, rd2, dn2);
      end
      begin
        @(req_taken);
        repeat (rnd_range(0, 12)) @(negedge clk_sym);
        #(0.52 + 1.0 * rnd_range(0, 7));
        rst_mgmt_n = 1'b0;
        #(40.0);
        rst_mgmt_n = 1'b1;
      end
    join
    mgmt_write_len = rst_len[0];
    fork
      read_id_across(status, data);
      begin
        #(3.0);
        reset_edge(rnd_range(0, 7));
        rst_mgmt_n = 1'b0;
        #(40.0);
        rst_mgmt_n = 1'b1;
      end
    join
    check(status == OK && data == ID_VALUE, "ID read across rst_mgmt_n");
    reg_read(A_ADAPT, adapt);
    check(adapt == 0 || adapt == adapt_word(3, 3, 9), "ADAPT after rst_mgmt_n must be old or new");
    reg_read(A_DELAY, value);
    check(value == delay_word(sh_d, sh_s[0] | sh_s[1] << 1 | sh_s[2] << 2 | sh_s[3] << 3, 4), "rst_mgmt_n must leave DELAY");
    for (int p = 0; p < 4; p++) begin
      coef_read(p, p, value);
      check(value == known[p], "rst_mgmt_n must leave coefficients");
    end
    $display("TABLE reset_event reset=rst_mgmt_n pulse_ns=%0.2f against=\"ADAPT write in flight\" outcome=\"ADAPT %s, DELAY and coefficients kept\"",
             mgmt_write_len, adapt == 0 ? "old" : "new");
    $display("TABLE reset_event reset=rst_mgmt_n pulse_ns=%0.2f against=\"request byte held on the port\" outcome=\"answered %s with the ID once ready returned\"",
             rst_len[0], status_name(status));

    // Retrain: each partition is reset and released alone while the others run, has
    // its coefficients written again and finishes its first refresh pass before the
    // next one goes.
    for (int p = 0; p < 4; p++) begin
      int from;
      int compares0;
      int ready_at;
      int predicted;
      int low;
      int kept;
      reset_edge(rnd_range(0, 7));
      from = cyc;
      compares0 = compares;
      rst_pair_n[p] = 1'b0;
      #(40.0);
      rst_pair_n[p] = 1'b1;
      cycles(rnd_range(0, 3));
      coef_read(p, p, value);
      check(value == 0, "a partition reset clears its coefficients");
      reg_read(A_STATUS, value);
      check(((value >> 8) & 15) == 15, "every partition is out of reset after a partition reset");
      check(((value >> 4) & 15) == (15 & ~(1 << p)), "only the reset partition lost its ready bit");
      coef_write(p, p, known[p]);
      if (p == 1) coef_write(1, NEXT_INDEX_BASE + 2, 3000);
      if (p == 3) coef_write(3, 20, -70000);
      kept = 0;
      for (int o = 0; o < 4; o++) begin
        if (o != p) begin
          coef_read(o, o, value);
          check(value == known[o], "another partition's reset must leave this partition");
          kept += value == known[o];
        end
      end
      until_cycle(n0[p] + 330);
      reg_read(A_STATUS, value);
      check(((value >> 4) & 255) == 8'hff, "every partition is ready and out of reset after the retrain");

      ready_at = -1;
      predicted = 0;
      low = 0;
      for (int c = from; c < cyc; c++) begin
        if (ready_at < 0 && c > n0[p] && fp_h[p][c & HM]) ready_at = c;
        predicted += pchk_h[c & HM];
        low += !vld_h[c & HM];
      end
      check(low == 0, $sformatf("dec_sample_valid low in %0d cycles while partition %0d retrained", low, p));
      check(3 * predicted >= 2 * (cyc - from), $sformatf("only %0d of %0d samples predicted while partition %0d retrained", predicted, cyc - from, p));
      $display("TABLE retrain partition=%0d pulse_ns=%0.2f cycles=%0d released=%0d ready=%0d compares=%0d predicted=%0d valid_low=%0d others_kept=%0d",
               p, rst_len[2 + p], cyc - from, n0[p] - from, ready_at - from, compares - compares0, predicted, low, kept);
    end

    // The shortest partition pulse, with the partition's P47 and N47 chains full of
    // large terms and every coefficient known, so that the samples after the
    // release are predicted as well as compared with the model. The pulse holds
    // the partition's reset for at least seven edges, which flush the chains.
    for (int p = 0; p < 4; p++) begin
      int fall;
      int predicted;
      int offset;
      for (int k = 4; k < 8; k++) coef_write(p, k, 240000 - 110000 * (k - 4));
      for (int v = 0; v < 3; v++)
        for (int k = 4; k < 8; k++) coef_write(p, NEXT_INDEX_BASE + 8 * v + k, 7000 - 1500 * v - 900 * (k - 4));
      until_cycle(cyc + 330);
      offset = rnd_range(0, 7);
      reset_edge(offset);
      fall = cyc;
      rst_pair_n[p] = 1'b0;
      #(40.0);
      rst_pair_n[p] = 1'b1;
      cycles(8);
      until_cycle(n0[p] + 40);
      predicted = 0;
      for (int c = n0[p]; c < n0[p] + 40; c++) predicted += pchk_h[c & HM];
      check(predicted >= 30, $sformatf("only %0d of the 40 samples after partition %0d's release predicted", predicted, p));
      $display("partition %0d: %0.2f ns pulse on full chains, falling %0d.52 ns after clk_sym falls, out of reset %0d cycles later, %0d of the next 40 samples predicted",
               p, rst_len[2 + p], offset, n0[p] - fall, predicted);
    end

    // all resets together, with a request byte waiting
    fork
      read_id_across(status, data);
      begin
        #(5.0);
        reset_edge(rnd_range(0, 7));
        rst_sym_n = 1'b0;
        rst_mgmt_n = 1'b0;
        rst_pair_n = 4'h0;
        #(40.0);
        rst_sym_n = 1'b1;
        rst_mgmt_n = 1'b1;
        rst_pair_n = 4'hf;
      end
    join
    check(status == OK && data == ID_VALUE, "ID read across all resets");
    check_defaults();
    for (int p = 0; p < 4; p++) begin
      coef_read(p, p, value);
      check(value == 0, "coefficients are 0 after all resets");
    end
    $display("TABLE reset_event reset=\"all together\" pulse_ns=%0.2f against=\"request byte held on the port\" outcome=\"answered %s with the ID, registers at reset values, coefficients 0\"",
             rst_len[1], status_name(status));

    // overlapping resets of different lengths, LMS running
    reg_write(A_DELAY, delay_word(rnd_range(0, 3), rnd_range(0, 15), 8 + dec_lat));
    reg_write(A_ADAPT, adapt_word(6, 5, 1));
    smp_mode = XM_CHAN;
    dec_loop = 1'b1;
    reg_write(A_CONTROL, 3);
    wait_ready();
    cycles(200);
    reset_edge(rnd_range(0, 7));
    rst_pair_n[2] = 1'b0;
    #(24.0);
    rst_sym_n = 1'b0;
    #(40.0);
    rst_pair_n[2] = 1'b1;
    #(16.0);
    rst_sym_n = 1'b1;
    cycles(30);
    check_defaults();
    $display("TABLE reset_event reset=\"rst_pair_n[2], then rst_sym_n\" pulse_ns=\"%0.2f, %0.2f\" against=\"LMS running, overlapping pulses\" outcome=\"registers at reset values, outputs compared\"",
             rst_len[4], rst_len[1]);
    reg_write(A_CONTROL, 3);
    reg_write(A_ADAPT, adapt_word(6, 5, 1));
    cycles(100);
    reset_edge(rnd_range(0, 7));
    rst_pair_n[0] = 1'b0;
    rst_mgmt_n = 1'b0;
    #(40.0);
    rst_mgmt_n = 1'b1;
    #(8.0);
    rst_pair_n[0] = 1'b1;
    cycles(100);
    for (int p = 0; p < 4; p++) coef_read(p, 3 * p + 1, value);
    cycles(400);
    for (int p = 0; p < 4; p++) coef_read(p, NEXT_INDEX_BASE + p, value);
    check(pred_checks > 300, "too few predicted samples");
    $display("TABLE reset_event reset=\"rst_pair_n[0] with rst_mgmt_n\" pulse_ns=\"%0.2f, %0.2f\" against=\"LMS running\" outcome=\"coefficients read back, outputs compared\"",
             rst_len[2], rst_len[0]);

    // Each partition is reset in the middle of a refresh pass with its symbol line
    // full and errors valid from the release on. The first LMS updates after the
    // release and the words of the first pass, which are read in the second pass
    // until they are rewritten, both show a line or a counter that kept its state.
    dec_loop = 1'b0;
    err_mode = EM_RAND;
    smp_mode = XM_RAND;
    smp_amp = 120;
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
    reg_write(A_DELAY, delay_word(rnd_range(0, 3), rnd_range(0, 15), 20));
    reg_write(A_ADAPT, adapt_word(7, 7, 0));
    reg_write(A_CONTROL, 3);
    for (int p = 0; p < 4; p++) begin
      int position;
      position = rnd_range(100, 250);
      while (rpos[p] != position) @(negedge clk_sym);
      reset_edge(rnd_range(0, 7));
      rst_pair_n[p] = 1'b0;
      #(40.0);
      rst_pair_n[p] = 1'b1;
      cycles(8);
      until_cycle(n0[p] + 30);
      coef_read(p, 0, value);
      coef_read(p, 8, value);
      coef_read(p, NEXT_INDEX_BASE + 8 * (p % 3) + p, value);
      until_cycle(n0[p] + 313 + 150);
      $display("TABLE reset_event reset=rst_pair_n[%0d] pulse_ns=%0.2f against=\"LMS and refresh at position %0d\" outcome=\"first pass and LMS from the release compared\"",
               p, rst_len[2 + p], position);
    end
    reg_write(A_CONTROL, 0);
    err_mode = EM_ZERO;
  endtask

  // PARTITION RESET IN QUIET
  task automatic quiet_then(int quiet_at, int wake_at);
    for (int c = quiet_at; c < wake_at; c++) ovr_quiet[c & HM] = 1'b1;
    ovr_wake[wake_at & HM] = 1'b1;
  endtask

  task automatic run_quiet_reset();
    int q;
    int tw;
    int value;
    int n_wake;
    int tail_from;
    pred_en = 1'b1;
    start_traffic();
    lpi_silence = 1'b1;
    reg_write(A_DELAY, delay_word(1, 4'b0011, 5));
    for (int p = 0; p < 4; p++) begin
      coef_write(p, 1, 40000 - 15000 * p);
      coef_write(p, NEXT_INDEX_BASE + 8 * (p % 3) + 3, 1500 + 700 * p);
    end
    cycles(330);
    bp_en = 1'b1;
    gap_en = 1'b1;

    q = cyc + 5;
    tw = q + 5 + 5 + 40;
    quiet_then(q, tw);
    until_cycle(q + 5 + 5 + 6);
    check(st == QUIET, "bench: the line is quiet");
    reset_edge(rnd_range(0, 7));
    rst_pair_n[2] = 1'b0;
    #(40.0);
    rst_pair_n[2] = 1'b1;
    cycles(4);
    check(st == QUIET, "the partition reset must start and end in quiet");
    until_cycle(tw + 1);
    n_wake = cyc;

    // Only table reads carry a ready bit, so the tail term counts during the first pass.
    coef_write(2, 20, 250000);
    tail_from = cyc + 4;
    coef_read(2, 1, value);
    check(value == 0, "the partition reset in quiet must be taken at wake");
    coef_read(1, 1, value);
    check(value == 40000 - 15000, "other partitions keep their coefficients");
    coef_write(2, 0, -90000);
    coef_write(2, NEXT_INDEX_BASE + 2, -2500);
    until_cycle(n0[2] + 400);
    check(n0[2] > n_wake, "bench: partition C left reset after wake");
    $display("partition C out of reset at %0d, wake at %0d", n0[2], n_wake);
    begin
      int seen;
      int seen_end;
      seen = 0;
      for (int c = tail_from; c < n0[2] + 310; c++) seen += pchk_h[c & HM];
      check(seen > 50, $sformatf("only %0d samples predicted with a tail coefficient before the first pass ended", seen));
      seen_end = 0;
      for (int m = n0[2] + 300; m <= n0[2] + 330; m++) seen_end += pchk_h[(m + 5) & HM];
      check(seen_end > 15, $sformatf("only %0d samples predicted around the end of partition C's first pass", seen_end));
      quiet_reset_line("C", "off", tw, 2, rst_len[4], seen + seen_end);
    end

    // LMS running, two partitions reset in one quiet period
    reg_write(A_DELAY, delay_word(2, 4'b1000, 8 + 4));
    reg_write(A_ADAPT, adapt_word(6, 5, 1));
    dec_lat = 4;
    dec_loop = 1'b1;
    smp_mode = XM_CHAN;
    noise_en = 1'b1;
    reg_write(A_CONTROL, 3);
    cycles(300);
    q = cyc + 5;
    tw = q + 12 + 5 + 60;
    quiet_then(q, tw);
    until_cycle(q + 12 + 5 + 4);
    reset_edge(rnd_range(0, 7));
    rst_pair_n[0] = 1'b0;
    #(40.0);
    rst_pair_n[0] = 1'b1;
    cycles(6);
    reset_edge(rnd_range(0, 7));
    rst_pair_n[3] = 1'b0;
    #(56.0);
    rst_pair_n[3] = 1'b1;
    reg_read(A_STATUS, value);
    check(((value >> 12) & 3) == QUIET, "STATUS shows QUIET");
    until_cycle(tw + 400);
    for (int p = 0; p < 4; p++) coef_read(p, 2 * p, value);
    check(n0[0] > tw && n0[3] > tw, "bench: partitions A and D left reset after wake");
    quiet_reset_line("A", "on", tw, 0, rst_len[2], -1);
    quiet_reset_line("D", "on", tw, 3, rst_len[5], -1);

    // rst_sym_n in quiet
    q = cyc + 5;
    tw = q + 12 + 5 + 50;
    quiet_then(q, tw);
    until_cycle(q + 12 + 5 + 4);
    reset_edge(rnd_range(0, 7));
    rst_sym_n = 1'b0;
    #(40.0);
    rst_sym_n = 1'b1;
    until_cycle(tw + 50);
    check_defaults();
    cycles(300);
    check(pred_checks > 300, "too few predicted samples");
    quiet_reset_line("all, by rst_sym_n", "off", tw, 1, rst_len[1], -1);
  endtask

  // cycles counted from the wake request; the state is the controller's in the cycle
  // of the raw reset's release
  task automatic quiet_reset_line(string name, string lms, int tw, int p, real len_ns, int predicted);
    int ready_at;
    ready_at = -1;
    for (int c = n0[p]; c < cyc; c++) begin
      if (fp_h[p][c & HM]) begin
        ready_at = c;
        break;
      end
    end
    $display("TABLE quiet_reset partition=\"%s\" lms=%s pulse_ns=%0.2f fall=%0d rise=%0d state=%s released=%0d ready=%0d predicted=%0d",
             name, lms, len_ns, raw_fall[p] - tw, raw_rise[p] - tw, state_name(st_h[raw_rise[p] & HM]), n0[p] - tw,
             ready_at < 0 ? -1 : ready_at - tw, predicted);
  endtask

  // CONFIGURATION HAZARDS
  task automatic refused_in_drain(int p, int idx, bit wr, int expect_lpi);
    int status;
    int data;
    bit done;
    int q;
    fork
      begin
        @(req_taken);
        q = cyc + 1;
        ovr_quiet[q & HM] = 1'b1;
      end
      xact(wr, idx < 0 ? A_STATUS : coef_addr(p, idx), 5, status, data, done);
    join
    if (idx < 0) begin
      check(done && status == OK && ((data >> 12) & 3) == expect_lpi, $sformatf("STATUS read during the drain shows LPI state %0d", (data >> 12) & 3));
      check(data[14] == 1'b0, "no access was refused since the last clear");
    end else begin
      check(done && status == REFUSED, $sformatf("coefficient access during the drain answered %0d", status));
    end
    until_cycle(q + sh_L + 12);
    ovr_wake[(cyc + 2) & HM] = 1'b1;
    cycles(10);
    if (idx >= 0) begin
      check_refused_seen(1'b1, "after an access refused in the drain");
      reg_write(A_STATUS, REFUSED_SEEN);
    end
  endtask

  function automatic int next_pattern(int p, int i);
    return (i % 2 ? -83 : 83) * (24 * p + i + 1);
  endfunction

  task automatic run_hazards();
    int value;
    int target [3][2];
    int written;
    int lo;
    int bound;
    int status;
    int data;
    bit done;
    int flips;
    bit flag;
    bit prev_flag;
    int n_ok;
    int n_ref;
    bit seen;
    bp_en = 1'b1;
    gap_en = 1'b1;
    check_refused_seen(1'b0, "after power-on");

    for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
    smp_mode = XM_RAND;
    err_mode = EM_RAND;
    reg_write(A_DELAY, delay_word(0, 0, 8));
    reg_write(A_ADAPT, adapt_word(2, 2, 0));
    reg_write(A_CONTROL, 3);
    cycles(200);

    // configuration write and LMS update of one coefficient
    target = '{'{1, 0}, '{3, 30}, '{0, NEXT_INDEX_BASE + 10}};
    for (int i = 0; i < 3; i++) begin
      written = target[i][1] < NEXT_INDEX_BASE ? 300000 - 250000 * i : -6000;
      lo = cyc;
      coef_write(target[i][0], target[i][1], written);
      reg_write(A_CONTROL, 0);
      bound = (cyc - lo) * 8 + 8;
      coef_read(target[i][0], target[i][1], value);
      $display("written %0d during LMS, read back %0d", written, value);
      check(value - written <= bound && written - value <= bound, "a configuration write must win over the LMS update");
      reg_write(A_CONTROL, 3);
      coef_read(target[i][0], target[i][1], value);
    end
    reg_write(A_CONTROL, 0);

    // ADDRESS answers
    begin
      int bad [18];
      bad = '{16'h0008, 16'h0009, 16'h000f, 16'h00ff, 16'h0100, 16'h0fff, 16'h1000 + ECHO_TAPS, 16'h103f,
              16'h1040 + 24, 16'h107f, 16'h1080, 16'h10ff, 16'h1300 + ECHO_TAPS, 16'h1400, 16'h1401,
              16'h2000, 16'h8001, 16'hffff};
      for (int i = 0; i < 18; i++) begin
        reg_read(bad[i], data, ADDRESS);
        check(data == 0, "ADDRESS answer carries no data");
        reg_write(bad[i], 24'h5a5a5a, ADDRESS);
      end
      reg_read(A_DELAY, value);
      check(value == delay_word(0, 0, 8), "ADDRESS writes must change nothing");
      reg_read(A_ADAPT, value);
      check(value == adapt_word(2, 2, 0), "ADDRESS writes must change nothing");
      reg_write(A_ID, 24'h123456, -1);
      reg_read(A_ID, value);
      check(value == ID_VALUE, "ID is read-only");
      reg_write(A_DELAY, 24'hffffff);
      reg_read(A_DELAY, value);
      check(value == 24'h001ff3, "DELAY keeps only its fields");
      reg_write(A_ADAPT, 24'hffffff);
      reg_read(A_ADAPT, value);
      check(value == 24'h007f77, "ADAPT keeps only its fields");
      reg_write(A_CONTROL, 24'hfffffc);
      reg_read(A_CONTROL, value);
      check(value == 0, "CONTROL keeps only its fields");
      reg_write(A_DELAY, delay_word(0, 0, 8));
      reg_write(A_ADAPT, adapt_word(2, 2, 0));
      coef_write(0, ECHO_TAPS - 1, 24'h8abcde);
      coef_read(0, ECHO_TAPS - 1, value);
      check(value == sx(24'h0abcde, 20), "echo write takes [19:0]");
      coef_write(0, NEXT_INDEX_BASE + 23, 24'h7f3abc);
      coef_read(0, NEXT_INDEX_BASE + 23, value);
      check(value == sx(24'h3abc, 14), "NEXT write takes [13:0]");
    end

    // every NEXT index of every partition, each with its own value
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 24; i++) coef_write(p, NEXT_INDEX_BASE + i, next_pattern(p, i));
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 24; i++) begin
        coef_read(p, NEXT_INDEX_BASE + i, value);
        check(value == next_pattern(p, i), $sformatf("partition %0d NEXT index %0d reads %0d, written %0d",
                                                     p, NEXT_INDEX_BASE + i, value, next_pattern(p, i)));
      end
    end

    // REFUSED: stopped
    for (int c = cyc + 3; c < cyc + 600; c++) ovr_quiet[c & HM] = 1'b1;
    until_cycle(cyc + 3 + sh_L + 8);
    coef_write(0, 2, 1234, REFUSED);
    coef_read(0, 2, value, REFUSED);
    reg_read(A_STATUS, value);
    check(((value >> 12) & 3) == QUIET, "STATUS shows QUIET");
    check(value[14], "a coefficient access refused in QUIET sets STATUS[14]");
    reg_write(A_STATUS, 24'hffffff & ~REFUSED_SEEN);
    check_refused_seen(1'b1, "after a STATUS write with bit 14 low");
    // A set and a clear of STATUS[14] never meet at one edge from the port, since
    // each needs a transfer of its own and one transfer is in flight at a time.
    reg_write(A_STATUS, REFUSED_SEEN);
    check_refused_seen(1'b0, "after writing 1 to it");
    reg_write(A_ADAPT, adapt_word(2, 2, 0));
    for (int c = cyc; c < cyc + 600; c++) ovr_quiet[c & HM] = 1'b0;
    ovr_wake[(cyc + 2) & HM] = 1'b1;
    cycles(10);
    coef_read(0, 2, value);
    check(value != 1234, "a refused write must not be performed");

    // REFUSED: draining, at the largest loop delay
    reg_write(A_DELAY, delay_word(0, 0, 31));
    coef_read(2, 7, value);
    for (int i = 0; i < 4; i++)
      refused_in_drain(i < 2 ? 2 : i == 2 ? 1 : 0, i < 2 ? 7 : i == 2 ? NEXT_INDEX_BASE + 3 : -1, i != 1 && i != 3, DRAIN);
    coef_read(2, 7, data);
    check(data == value, "refused writes during the drain must not be performed");

    // REFUSED: partition held in reset
    reset_edge(3);
    rst_pair_n[1] = 1'b0;
    cycles(8);
    coef_write(1, 4, 777, REFUSED);
    coef_read(1, 4, value, REFUSED);
    coef_read(0, 4, value);
    reg_read(A_STATUS, value);
    check(((value >> 8) & 15) == 4'b1101, "STATUS shows partition B in reset");
    check(value[14], "an access to a partition in reset sets STATUS[14]");
    reset_edge(1);
    rst_pair_n[1] = 1'b1;
    cycles(10);
    coef_read(1, 4, value);
    check(value == 0, "coefficients are 0 after a partition reset");
    check_refused_seen(1'b1, "after the partition left reset");

    // REFUSED: partition reset during the access
    gap_en = 1'b0;
    n_ok = 0;
    n_ref = 0;
    seen = 1'b1;
    for (int j = 0; j < 16; j++) begin
      bit wr;
      wr = j % 2;
      coef_write(2, 5, 11111 + j);
      fork
        begin
          @(req_trigger);
          repeat (j) @(negedge clk_sym);
          #(0.52 + 1.0 * rnd_range(0, 7));
          rst_pair_n[2] = 1'b0;
          #(40.0);
          rst_pair_n[2] = 1'b1;
        end
        xact(wr, coef_addr(2, 5), 22222, status, data, done);
      join
      check(done && (status == OK || status == REFUSED), "partition reset during an access");
      if (!wr && status == OK) check(data == 11111 + j || data == 0, "a read answered OK returns the value before or after the reset");
      if (status == OK) n_ok++;
      else n_ref++;
      cycles(12);
      coef_read(2, 5, value);
      check(value == 0 || (wr && status == OK && value == 22222), "a partition reset leaves the coefficient 0 unless the write followed it");
      seen |= status == REFUSED;
      check_refused_seen(seen, $sformatf("after a partition reset during an access answered %s", status_name(status)));
      if (j % 3 == 2) begin
        reg_write(A_STATUS, REFUSED_SEEN);
        seen = 1'b0;
      end
      $display("TABLE pair_access transfer=%s offset=%0d pulse_ns=%0.2f status=%s value=%s", wr ? "write" : "read", j, rst_len[4],
               status_name(status), wr ? value_name(value, 11111 + j, 22222) : status == OK ? value_name(data, 11111 + j, -1) : "-");
    end
    $display("partition reset during an access: %0d OK, %0d REFUSED", n_ok, n_ref);
    check(n_ok > 0 && n_ref > 0, "the sweep must cover both outcomes");
    gap_en = 1'b1;

    // W1C of the illegal-symbol flags
    err_mode = EM_ZERO;
    wait_ready();
    reg_write(A_STATUS, 15);
    put_symbol(0, cyc + 5, 3);
    put_symbol(2, cyc + 9, 4);
    cycles(20);
    reg_read(A_STATUS, value);
    check((value & 15) == 4'b0101, "illegal codes on pairs A and C");
    reg_write(A_STATUS, 24'hfffff1);
    reg_read(A_STATUS, value);
    check((value & 15) == 4'b0100, "W1C clears only the written flag");
    check(((value >> 4) & 255) == 8'hff, "W1C leaves ready and alive");
    check((value >> 14) == 0, "W1C of every high bit clears STATUS[14] and leaves [23:15] at 0");
    reg_write(A_STATUS, 4);
    reg_read(A_STATUS, value);
    check((value & 15) == 0, "W1C clears the flag");

    // flag set and cleared in the same cycle: stop a stream of illegal codes at
    // each cycle around the clear
    prev_flag = 1'b0;
    flips = 0;
    for (int j = -2; j < 14; j++) begin
      int stop;
      fork
        begin
          for (int c = cyc + 2; c < cyc + 200; c++) put_symbol(3, c, 5);
          @(req_taken);
          stop = cyc + j;
          for (int c = stop + 1; c < stop + 200; c++) ovr_sym_on[3][c & HM] = 1'b0;
        end
        reg_write(A_STATUS, 8);
      join
      cycles(4);
      reg_read(A_STATUS, value);
      flag = value[3];
      if (j > -2 && flag != prev_flag) flips++;
      if (j == -2) check(!flag, "the clear must win once the codes stopped earlier");
      prev_flag = flag;
      reg_write(A_STATUS, 8);
    end
    check(flag, "a code taken after the clear must set the flag");
    check(flips == 1, "the flag outcome must change once across the clear cycle");
  endtask

  // REFRESH BYPASS AFTER A PARTITION RESET
  task automatic run_bypass();
    int base;
    pred_en = 1'b1;
    start_traffic();
    err_mode = EM_RAND;
    reg_write(A_DELAY, delay_word(1, 4'b0110, 3));
    reg_write(A_ADAPT, adapt_word(7, 7, 0));
    reg_write(A_CONTROL, 3);
    cycles(200);
    reg_write(A_CONTROL, 0);
    err_mode = EM_ZERO;
    cycles(330);

    // round A: windows of addresses 308 to 311 read before and after the first pass
    // ends. 308 and 309 are read at their write edges (bypass, not ready), 310 and
    // 311 before their writes, when the macro still holds words from before the reset.
    reset_edge(rnd_range(0, 7));
    rst_pair_n = 4'h0;
    #(40.0);
    rst_pair_n = 4'hf;
    cycles(8);
    base = n0[0];
    for (int m = base + 295; m < base + 345; m++) for (int p = 0; p < 4; p++) put_window(p, m, 0, 0, 0, 0);
    put_window(0, base + 309, -1, 0, 0, 0);
    put_window(1, base + 309, 1, -1, 0, 0);
    put_window(2, base + 310, -2, 0, 0, 0);
    put_window(3, base + 310, 2, -1, 0, 0);
    put_window(0, base + 318, 1, 0, 0, 0);
    put_window(1, base + 323, -1, 1, 0, 0);
    put_window(2, base + 328, 2, 0, 0, 0);
    put_window(3, base + 333, -2, 1, 0, 0);
    coef_write(0, 0, 300000);
    coef_write(1, 4, -250000);
    coef_write(2, NEXT_INDEX_BASE + 1, 5000);
    coef_write(3, 1, 180000);
    check(cyc < base + 290, "coefficient writes finished before the end of the first pass");
    until_cycle(base + 345);
    for (int m = base + 300; m <= base + 333; m++)
      if (m <= base + 317 || m == base + 318 || m == base + 323 || m == base + 328 || m == base + 333)
        check(pchk_h[(m + 5) & HM], $sformatf("read %0d cycles after the partition reset was not predicted", m - base));
    until_cycle(base + 700);
    for (int m = base + 620; m <= base + 632; m++)
      check(pchk_h[(m + 5) & HM], "second-pass reads were not predicted");

    // round B: constant windows of address 0 and 312 at their write edges
    reset_edge(rnd_range(0, 7));
    rst_pair_n = 4'h0;
    #(40.0);
    rst_pair_n = 4'hf;
    cycles(8);
    base = n0[0];
    for (int m = base + 295; m < base + 340; m++) begin
      put_window(0, m, 2, 2, 2, 2);
      put_window(1, m, -2, -2, -2, -2);
      put_window(2, m, 0, 0, 0, 0);
    end
    for (int m = base + 615; m < base + 640; m++) put_window(2, m, 0, 0, 0, 0);
    for (int m = base + 618; m < base + 632; m++) begin
      put_window(0, m, 2, 2, 2, 2);
      put_window(1, m, -2, -2, -2, -2);
    end
    put_window(3, base + 309, -1, 1, 0, 0);
    put_window(3, base + 625, 1, 0, 0, 0);
    coef_write(0, 0, 120000);
    coef_write(1, 5, -200000);
    coef_write(0, 6, 400000);
    coef_write(1, NEXT_INDEX_BASE + 8, -8000);
    until_cycle(base + 360);
    for (int m = base + 300; m <= base + 338; m++)
      check(pchk_h[(m + 5) & HM], $sformatf("read %0d cycles after the partition reset was not predicted", m - base));
    coef_write(0, 0, -170000);
    coef_write(1, 1, 99000);
    until_cycle(base + 700);
    for (int m = base + 620; m <= base + 632; m++)
      check(pchk_h[(m + 5) & HM], "second-pass reads were not predicted");
    check(pred_checks > 1000, "too few predicted samples");
  endtask

  // ILLEGAL SYMBOL CODES
  task automatic run_illegal();
    int value;
    int t;
    int codes [3];
    codes = '{3, 4, 5};
    pred_en = 1'b1;
    start_traffic();
    reg_write(A_DELAY, delay_word(2, 4'b1001, 3));
    for (int p = 0; p < 4; p++) begin
      coef_write(p, p, 150000 - 70000 * p);
      coef_write(p, 4 + p, -90000 + 40000 * p);
      coef_write(p, 8 + 9 * p + 3, 200000);
      coef_write(p, NEXT_INDEX_BASE + 8 * (p % 3) + p + 1, 4000 - 2500 * p);
    end
    cycles(330);
    reg_write(A_STATUS, 15);
    bp_en = 1'b1;
    gap_en = 1'b1;

    // Each code passes through window positions 0 to 3 and on through the tail span,
    // once between +2 neighbours, once between -2 neighbours and once among random ones.
    t = cyc + 10;
    for (int i = 0; i < 3; i++) begin
      for (int fill = -2; fill <= 4; fill += 4) begin
        for (int p = 0; p < 4; p++) begin
          if (fill <= 2) for (int k = 0; k < 7; k++) put_symbol(p, t + p + k, fill);
          put_symbol(p, t + p + 3, codes[(i + p) % 3]);
        end
        t += 60;
      end
    end
    until_cycle(t + 60);
    reg_read(A_STATUS, value);
    check((value & 15) == 15, "illegal codes set the flags of all pairs");
    reg_write(A_STATUS, 15);
    reg_read(A_STATUS, value);
    check((value & 15) == 0, "W1C clears all flags");

    // illegal codes while pcs_symbol_valid is low are not taken
    t = cyc + 10;
    for (int k = 0; k < 40; k += 4) begin
      ovr_inv[(t + k) & HM] = 1'b1;
      put_symbol(1, t + k, codes[k % 3]);
    end
    until_cycle(t + 60);
    reg_read(A_STATUS, value);
    check((value & 15) == 0, "codes not taken must not set a flag");

    // random codes with illegal ones among them
    illegal_pm = 30;
    invalid_pm = 20;
    cycles(1500);
    illegal_pm = 0;
    invalid_pm = 0;
    reg_read(A_STATUS, value);
    check((value & 15) == 15, "random illegal codes set the flags");
    cycles(100);
    check(pred_checks > 2000, "too few predicted samples");
  endtask

  // FULL SCALE
  // the LMS rail of every coefficient follows the sign of the error it adapts on
  function automatic int rail(int p, int idx);
    int pair;
    pair = idx < NEXT_INDEX_BASE ? p : (p + 1 + (idx - NEXT_INDEX_BASE) / 8) & 3;
    return (err_const[pair] > 0 ? 1 : -1) * (idx < NEXT_INDEX_BASE ? 524287 : 8191);
  endfunction

  task automatic lms_to_rails(int span);
    int lo;
    err_mode = EM_CONST;
    reg_write(A_CONTROL, 3);
    cycles(span);
    lo = cyc;
    reg_write(A_CONTROL, 0);
    err_mode = EM_ZERO;
    for (int p = 0; p < 4; p++) begin
      int v;
      v = new_version(p, lo, cyc);
      for (int k = 0; k < NIDX; k++) begin
        cv_val[p][v][k] = rail(p, k);
        cv_kn[p][v][k] = is_coef(k);
        cv_chg[p][v][k] = 1'b1;
      end
    end
  endtask

  task automatic check_rails();
    int value;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8 + 24; k++) begin
        int idx;
        idx = k < 8 ? k : NEXT_INDEX_BASE + k - 8;
        coef_read(p, idx, value);
        check(value == rail(p, idx), $sformatf("partition %0d coefficient %0d saturated at %0d, expected %0d", p, idx, value, rail(p, idx)));
      end
    end
    coef_read(2, ECHO_TAPS - 1, value);
    check(value == rail(2, ECHO_TAPS - 1), $sformatf("LMS saturates the tail at %0d, read %0d", rail(2, ECHO_TAPS - 1), value));
  endtask

  // COEFFICIENT WORDS AT THE RAILS
  // Every echo, tail and NEXT word of every partition is written through the
  // configuration port and read back after a single update edge, first at the most
  // negative value, where a zero step must still saturate it, then next to either rail.
  localparam int WORDS = ECHO_TAPS + 24;
  localparam int ECHO_MAX = (1 << 19) - 1;
  localparam int NEXT_MAX = (1 << 13) - 1;

  function automatic int word_index(int i);
    return i < ECHO_TAPS ? i : NEXT_INDEX_BASE + i - ECHO_TAPS;
  endfunction

  function automatic int word_max(int idx);
    return idx < NEXT_INDEX_BASE ? ECHO_MAX : NEXT_MAX;
  endfunction

  // pair whose error adapts the word
  function automatic int lane_pair(int p, int idx);
    return idx < NEXT_INDEX_BASE ? p : (p + 1 + (idx - NEXT_INDEX_BASE) / 8) & 3;
  endfunction

  // step of the single update edge: the lane's error sign, the history symbol of the
  // partition's constant line and 2^mu
  function automatic int word_step(int p, int idx, int dead_zone, int mu_echo, int mu_next);
    int error;
    int sign;
    error = err_const[lane_pair(p, idx)];
    sign = error > dead_zone ? 1 : error < -dead_zone ? -1 : 0;
    return sign * sym_const[p] * (1 << (idx < NEXT_INDEX_BASE ? mu_echo : mu_next));
  endfunction

  // values next to the rail that the step moves towards: well inside, one step
  // inside, at the rail, across it by less than a step, and most negative
  function automatic int rail_value(int idx, bit up, int kind);
    bit next;
    next = idx >= NEXT_INDEX_BASE;
    case (kind)
      // down: -2^19 + 2^13 and -2^13 + 2^5 after the step, so a lower compare that
      // loses a bit of the sum saturates them
      0: return up ? word_max(idx) - (next ? 20 : 50) : (next ? -8158 : -516092);
      1: return (up ? 1 : -1) * (word_max(idx) - (next ? 2 : 4));
      2: return (up ? 1 : -1) * word_max(idx);
      3: return (up ? 1 : -1) * (word_max(idx) - (next ? 1 : 2));
      default: return -word_max(idx) - 1;
    endcase
  endfunction

  task automatic write_words(int value [4][WORDS]);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < WORDS; i++) coef_write(p, word_index(i), value[p][i]);
  endtask

  task automatic check_words(string what, int expected [4][WORDS]);
    int value;
    int wrong;
    wrong = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < WORDS; i++) begin
        coef_read(p, word_index(i), value);
        if (value != expected[p][i]) begin
          wrong++;
          check(1'b0, $sformatf("%s: partition %0d coefficient %0d reads %0d, expected %0d",
                                what, p, word_index(i), value, expected[p][i]));
        end
      end
    end
    $display("%s: %0d words read back, %0d wrong", what, 4 * WORDS, wrong);
  endtask

  // one E2 valid edge with the errors of err_const, with LMS on
  task automatic update_edge();
    err_mode = EM_PULSE;
    reg_write(A_CONTROL, 3);
    ovr_err[(cyc + 2) & HM] = 1'b1;
    cycles(12);
    reg_write(A_CONTROL, 0);
  endtask

  task automatic coef_words();
    int value [4][WORDS];
    int expected [4][WORDS];

    // Most negative words. Lines A and C are silent and B and D hold +1, so every
    // word has a zero step from its history or from errors inside the dead zone,
    // but for the NEXT words of B and D whose victims' errors lie outside it.
    sym_const = '{0, 1, 0, 1};
    err_const = '{120, 50, 120, -50};
    reg_write(A_ADAPT, adapt_word(2, 1, 100));
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < WORDS; i++) value[p][i] = -word_max(word_index(i)) - 1;

    // errors valid in every cycle with LMS off: the words must hold
    err_mode = EM_CONST;
    write_words(value);
    cycles(20);
    check_words("most negative words, LMS off", value);

    for (int p = 0; p < 4; p++)
      for (int i = 0; i < WORDS; i++)
        expected[p][i] = sat(value[p][i] + word_step(p, word_index(i), 100, 2, 1), word_index(i) < NEXT_INDEX_BASE ? 20 : 14);
    update_edge();
    check_words("most negative words, one update edge", expected);

    // Next to the rails, one step of 4 (echo and tail) or 2 (NEXT) up, then down.
    // The kinds rotate over the words, shifted by one word from the upper rail to
    // the lower.
    for (int p = 0; p < 4; p++) sym_const[p] = 1;
    reg_write(A_ADAPT, adapt_word(2, 1, 0));
    for (int pass = 0; pass < 2; pass++) begin
      bit up;
      up = pass == 0;
      err_const = up ? '{100, 100, 100, 100} : '{-100, -100, -100, -100};
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < WORDS; i++) begin
          int idx;
          idx = word_index(i);
          value[p][i] = rail_value(idx, up, (idx + p + (up ? 0 : 2)) % 5);
          expected[p][i] = sat(value[p][i] + word_step(p, idx, 0, 2, 1), idx < NEXT_INDEX_BASE ? 20 : 14);
        end
      end
      err_mode = EM_ZERO;
      write_words(value);
      update_edge();
      check_words(up ? "words next to the upper rail, one step up" : "words next to the lower rail, one step down", expected);
    end
    err_mode = EM_ZERO;
  endtask

  task automatic run_fullscale();
    int value;
    pred_en = 1'b1;
    for (int p = 0; p < 4; p++) begin
      sym_mode[p] = SM_CONST;
      sym_const[p] = 2;
    end
    smp_mode = XM_RAND;
    err_const = '{100, 100, -100, -100};
    reg_write(A_ADAPT, adapt_word(7, 7, 0));
    lms_to_rails(2150);
    check_rails();

    // back across the whole range, so that every tap also meets the other rail
    for (int q = 0; q < 4; q++) err_const[q] = -err_const[q];
    lms_to_rails(4200);
    check_rails();

    for (int k = 0; k < 4; k++) coef_write(0, k, -524288);
    for (int k = 4; k < 8; k++) coef_write(1, k, -524288);
    coef_write(3, 8, -524288);
    coef_write(2, NEXT_INDEX_BASE + 0, 8191);
    coef_write(2, NEXT_INDEX_BASE + 1, -8192);
    coef_write(3, NEXT_INDEX_BASE + 4, -8192);
    coef_write(3, 1, 0);
    coef_write(3, 2, 0);
    cycles(330);

    for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
    smp_mode = XM_FULL;
    for (int i = 0; i < 24; i++) begin
      int p;
      int t;
      int v;
      p = rnd_range(0, 3);
      t = cyc + 4 + rnd_range(0, 10);
      v = rnd_range(0, 3);
      for (int k = 0; k < 10; k++) put_symbol(p, t + k, v == 0 ? 2 : v == 1 ? -2 : (k % 2 ? 2 : -2));
      cycles(40);
    end
    cycles(300);
    $display("saturated outputs: %0d at 2047, %0d at -2048", sat_hi, sat_lo);
    check(sat_hi > 20 && sat_lo > 20, "outputs must saturate at both ends");
    check(pred_checks > 1000, "too few predicted samples");

    // single NEXT updates of +8 and -1, which take a tap on the negative rail to
    // -8184, one step inside it
    begin
      int start_value [4][24];
      bit known [4][24];
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 24; i++) known[p][i] = coef_at(p, NEXT_INDEX_BASE + i, cyc, start_value[p][i]);
      for (int p = 0; p < 4; p++) begin
        sym_mode[p] = SM_CONST;
        sym_const[p] = 1;
      end
      smp_mode = XM_RAND;
      err_mode = EM_PULSE;
      reg_write(A_ADAPT, adapt_word(0, 3, 0));
      reg_write(A_CONTROL, 2);
      cycles(60);
      err_const = '{100, 100, 100, 100};
      ovr_err[(cyc + 2) & HM] = 1'b1;
      cycles(20);
      reg_write(A_ADAPT, adapt_word(0, 0, 0));
      err_const = '{-100, -100, -100, -100};
      ovr_err[(cyc + 2) & HM] = 1'b1;
      cycles(20);
      reg_write(A_CONTROL, 0);
      err_mode = EM_ZERO;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 24; i++) begin
          int expect_value;
          coef_read(p, NEXT_INDEX_BASE + i, value);
          expect_value = sat(sat(start_value[p][i] + 8, 14) - 1, 14);
          if (known[p][i])
            check(value == expect_value, $sformatf("partition %0d NEXT %0d: %0d after +8 and -1 from %0d, expected %0d",
                                                   p, i, value, start_value[p][i], expect_value));
        end
      end
    end

    coef_words();
  endtask

  // MEMORY TEST
  // Bank k of partition p is table k / 2 (echo, NEXT low, NEXT high), half k % 2
  // (codes 0 to 255 or 256 to 319), and bit 6p + k of MEMFAIL.
  localparam int MARCH_OPS = 6400;
  localparam int RECORD = RECORD_INDEX;

  function automatic int memtest_word(int start, bit inject, int bank, int code, int bitn);
    return (start & 15) | (int'(inject) << 4) | ((bank & 7) << 5) | ((code & 511) << 8) | ((bitn & 31) << 17);
  endfunction

  // Step n (1 to 6400) of the March: element, background, code, and whether it reads.
  // Elements 1 to 4 read a code at one edge and write it at the next.
  function automatic void march_step(int n, output int element, output bit background, output int code,
                                     output bit read);
    int k;
    background = n > MARCH_OPS / 2;
    k = (n - 1) % (MARCH_OPS / 2);
    if (k < 320) begin
      element = 0;
      code = k;
      read = 1'b0;
    end else if (k >= 2880) begin
      element = 5;
      code = k - 2880;
      read = 1'b1;
    end else begin
      element = (k - 320) / 640 + 1;
      code = (k - 320) % 640 / 2;
      if (element >= 3) code = 319 - code;
      read = k % 2 == 0;
    end
  endfunction

  // Last step of an element
  function automatic int element_end(int element, bit background);
    return int'(background) * MARCH_OPS / 2 + (element == 0 ? 320 : element == 5 ? 3200 : 320 + 640 * element);
  endfunction

  // Code that partition p reads at edge r of its test, -1 for none; no stop in between
  function automatic int read_code(int p, int r, output int element, output bit background);
    int n;
    int code;
    bit read;
    element = -1;
    background = 1'b0;
    if (mt_restart[p] == NEVER) return -1;
    n = r - mt_restart[p];
    if (n < 1 || n > MARCH_OPS) return -1;
    march_step(n, element, background, code, read);
    return read ? code : -1;
  endfunction

  function automatic int edge_after(real t);
    return int'($floor((t - sym_half_ns) / (2.0 * sym_half_ns))) + 1;
  endfunction

  // Start edge of a six-byte write sent from the clk_mgmt falling edge at time t
  // onto an idle port: the last byte is taken at the sixth rising edge, and the
  // request crosses in two clk_sym edges.
  function automatic int planned_start(real t);
    return edge_after(t + 6.0 * 40.1 + 20.1) + 2;
  endfunction

  // A MEMTEST write. An accepted start enters the refresh and done tracking at
  // its start edge, before the response returns.
  task automatic memtest_write(input int data, output int t0, input int expect_status = OK);
    int t;
    t = NEVER;
    fork
      begin
        @(req_taken);
        t = req_cycle + 2;
        if (expect_status == OK) begin
          for (int p = 0; p < 4; p++) begin
            if (data[p]) begin
              mt_start[p] = t;
              mt_restart[p] = t + 2;
              mt_done[p] = NEVER;
            end
          end
        end
      end
      reg_write(A_MEMTEST, data, expect_status);
    join
    t0 = t;
  endtask

  // A start shows busy from the edge after its start edge, and done two edges
  // after the partition's done edge.
  function automatic bit busy_at(int p, int s);
    return s > mt_start[p] && (mt_done[p] == NEVER || s <= mt_done[p] + 1);
  endfunction

  function automatic bit done_at(int p, int s);
    return mt_done[p] != NEVER && s >= mt_done[p] + 2;
  endfunction

  task automatic check_memstatus(string where, output int busy, output int done);
    int value;
    int s;
    fork
      begin
        @(req_taken);
        s = req_cycle + 2;
      end
      reg_read(A_MEMSTATUS, value);
    join
    busy = value & 15;
    done = (value >> 4) & 15;
    check((value >> 8) == 0, $sformatf("MEMSTATUS[23:8] read 0x%0h %s", value >> 8, where));
    for (int p = 0; p < 4; p++) begin
      check(busy[p] == busy_at(p, s) && done[p] == done_at(p, s),
            $sformatf("MEMSTATUS of partition %0d sampled at edge %0d %s: busy %0d done %0d, expected %0d %0d",
                      p, s, where, busy[p], done[p], busy_at(p, s), done_at(p, s)));
    end
  endtask

  // Expected first-fail records
  bit rec_valid [4] = '{4{1'b0}};
  int rec_code [4] = '{4{0}};
  int rec_bank [4] = '{4{0}};
  int rec_bit [4] = '{4{0}};
  int rec_element [4] = '{4{0}};
  bit rec_background [4] = '{4{1'b0}};

  function automatic void set_record(int p, bit valid, int code = 0, int bank = 0, int bitn = 0, int element = 0,
                                     bit background = 1'b0);
    rec_valid[p] = valid;
    rec_code[p] = code;
    rec_bank[p] = bank;
    rec_bit[p] = bitn;
    rec_element[p] = element;
    rec_background[p] = background;
  endfunction

  task automatic check_record(int p, string where);
    int low;
    int high;
    coef_read(p, RECORD, low);
    coef_read(p, RECORD + 1, high);
    check(low == (rec_code[p] | rec_bank[p] << 9 | rec_bit[p] << 12),
          $sformatf("partition %0d record %s: code %0d bank %0d bit %0d (0x%05h), expected code %0d bank %0d bit %0d",
                    p, where, low & 511, (low >> 9) & 7, (low >> 12) & 31, low, rec_code[p], rec_bank[p], rec_bit[p]));
    check(high == (rec_element[p] | int'(rec_background[p]) << 3 | int'(rec_valid[p]) << 4),
          $sformatf("partition %0d record %s: element %0d background %0d valid %0d (0x%05h), expected %0d %0d %0d",
                    p, where, high & 7, (high >> 3) & 1, (high >> 4) & 1, high, rec_element[p], rec_background[p],
                    rec_valid[p]));
  endtask

  int mdl_done [4] = '{4{NEVER}};            // the model's done edges
  bit mdl_done_q [4] = '{4{1'b0}};

  always @(negedge clk_sym) begin
    for (int p = 0; p < 4; p++) begin
      if (model.test_done[p] && !mdl_done_q[p]) mdl_done[p] = cyc - 1;
      mdl_done_q[p] = model.test_done[p];
    end
  end

  // INJECTION MOVES
  // A move turns the injection on for one bank, code and bit with a write whose
  // start bits are 0, and off again with the next write. The code is one that
  // the partition reads just after the first write's start edge and that no
  // other partition under test reads before the second write.
  localparam int MOVES = 32;
  localparam int MOVE_LEAD = 4;              // the read that the injection meets, after the start edge
  localparam int MOVE_SPAN = 90;             // edges after the start edge kept free of other reads of the code

  int mv_p [MOVES];
  int mv_bank [MOVES];
  int mv_bit [MOVES];
  int mv_element [MOVES];                    // element of the read for a record move, -1 for any
  bit mv_background [MOVES];
  bit mv_null [MOVES];                       // the injection must set nothing
  bit mv_cross [MOVES];                      // code from the other half than the bank names
  bit mv_done [MOVES];
  int n_moves = 0;
  int fails [4] = '{4{0}};                   // expected MEMFAIL bits of each partition
  int rec_seen [2][6] = '{'{6{0}}, '{6{0}}};  // records read, by background and element

  function automatic void add_move(int p, int bank, int bitn, int element = -1, bit background = 1'b0,
                                   bit null_move = 1'b0, bit other_half = 1'b0);
    mv_p[n_moves] = p;
    mv_bank[n_moves] = bank;
    mv_bit[n_moves] = bitn;
    mv_element[n_moves] = element;
    mv_background[n_moves] = background;
    mv_null[n_moves] = null_move;
    mv_cross[n_moves] = other_half;
    mv_done[n_moves] = 1'b0;
    n_moves++;
  endfunction

  // A record move goes while its partition has no fail yet, the others after it.
  function automatic bit move_ready(int m);
    if (mv_element[m] < 0) return rec_valid[mv_p[m]];
    if (rec_valid[mv_p[m]]) return 1'b0;
    for (int j = 0; j < m; j++)
      if (mv_p[j] == mv_p[m] && mv_element[j] >= 0 && !mv_done[j]) return 1'b0;
    return 1'b1;
  endfunction

  // Code for move m when its first write starts at edge t0, -1 when none fits.
  // The partition reads it once while the injection is on, so that the read
  // gives the record: at the end of element 2 and the start of element 3 a code
  // is read twice within a few edges.
  function automatic int move_code(int m, int t0, output int r, output int element, output bit background);
    int p;
    int code;
    int e;
    bit g;
    bit clash;
    p = mv_p[m];
    for (r = t0 + MOVE_LEAD; r <= t0 + MOVE_LEAD + 1; r++) begin
      code = read_code(p, r, element, background);
      if (code < 0 || (code >> 8) != ((mv_bank[m] & 1) ^ int'(mv_cross[m]))) continue;
      if (mv_element[m] >= 0 && (element != mv_element[m] || background != mv_background[m])) continue;
      clash = 1'b0;
      for (int q = 0; q < 4 && !clash; q++) begin
        if (q != p && mv_null[m]) continue;
        for (int c = t0; c <= t0 + MOVE_SPAN && !clash; c++)
          clash = c != r && read_code(q, c, e, g) == code;
      end
      if (!clash) return code;
    end
    return -1;
  endfunction

  task automatic inject_move(int m, int t0_plan, int code, int r, int element, bit background);
    int p;
    int t0;
    int t1;
    int value;
    int expected;
    p = mv_p[m];
    memtest_write(memtest_word(0, 1'b1, mv_bank[m], code, mv_bit[m]), t0);
    memtest_write(memtest_word(0, 1'b0, 0, 0, 0), t1);
    check(t0 == t0_plan, $sformatf("bench: injection write started at edge %0d, planned %0d", t0, t0_plan));
    check(r < t1 && t1 <= t0 + MOVE_SPAN + 1, $sformatf("bench: injection on from edge %0d to %0d, read at %0d", t0, t1, r));
    if (!mv_null[m]) begin
      fails[p] |= 1 << mv_bank[m];
      if (!rec_valid[p]) begin
        set_record(p, 1'b1, code, mv_bank[m], mv_bit[m], element, background);
        rec_seen[background][element]++;
      end
    end
    reg_read(A_MEMFAIL, value);
    expected = fails[0] | fails[1] << 6 | fails[2] << 12 | fails[3] << 18;
    check(value == expected, $sformatf("MEMFAIL 0x%06h after injecting bank %0d code %0d bit %0d of partition %0d, expected 0x%06h",
                                       value, mv_bank[m], code, mv_bit[m], p, expected));
    check_record(p, $sformatf("after bank %0d code %0d bit %0d", mv_bank[m], code, mv_bit[m]));
    $display("injection partition %0d bank %0d code %0d bit %0d read at step %0d (element %0d background %0d, on for %0d edges)%s: MEMFAIL %06h",
             p, mv_bank[m], code, mv_bit[m], r - mt_restart[p], element, background, t1 - t0,
             mv_null[m] ? ", none expected" : "", value);
    mv_done[m] = 1'b1;
  endtask

  // Moves for the first read of a record and for the short halves of codes 256
  // to 319 find a code in a few windows only, so one of them goes ahead of a
  // move that would still be in flight when its window opens.
  localparam int SEARCH = 600;               // clk_mgmt periods searched ahead
  localparam int MOVE_PERIODS = 80;          // clk_mgmt periods of a move
  localparam int MOVE_EDGES = 340;           // clk_sym edges of a move, from its first start edge

  // A partition's moves are scarce as well once its test has less than three
  // moves' time left for each of them.
  function automatic bit move_scarce(int m);
    int left;
    if (mv_null[m]) return 1'b0;
    if (mv_element[m] >= 0 || mv_bank[m] % 2 == 1) return 1'b1;
    left = 0;
    for (int j = 0; j < n_moves; j++) left += mv_p[j] == mv_p[m] && !mv_done[j];
    return mt_restart[mv_p[m]] + MARCH_OPS - cyc < 3 * MOVE_EDGES * left;
  endfunction

  // First clk_mgmt falling edge, counted from now, from which move m can go
  function automatic int move_first(int m, real now);
    int r;
    int element;
    bit background;
    for (int k = 1; k <= SEARCH; k++)
      if (move_code(m, planned_start(now + 40.1 * k), r, element, background) >= 0) return k;
    return NEVER;
  endfunction

  // Makes the chosen move, or starts a partition that is due before it: 1 after a
  // move, 2 after a start, 0 when neither could go.
  task automatic next_step(ref int start_due [4], output int outcome);
    int best;
    int best_k;
    int scarce;
    int scarce_k;
    int k;
    int code;
    int r;
    int element;
    bit background;
    int t0;
    int first_due;
    real now;
    outcome = 0;
    wait_idle();
    now = $realtime;
    first_due = NEVER;
    for (int p = 0; p < 4; p++) if (start_due[p] < first_due) first_due = start_due[p];
    best = -1;
    best_k = NEVER;
    scarce = -1;
    scarce_k = NEVER;
    for (int m = 0; m < n_moves; m++) begin
      if (mv_done[m] || !move_ready(m)) continue;
      if (mv_element[m] >= 0 && mt_restart[mv_p[m]] != NEVER && cyc > mt_restart[mv_p[m]] + element_end(mv_element[m], mv_background[m]))
        fail($sformatf("bench: partition %0d is past element %0d of background %0d without its record move",
                       mv_p[m], mv_element[m], mv_background[m]));
      k = move_first(m, now);
      if (k < best_k || (k == best_k && mv_null[best])) begin
        best = m;
        best_k = k;
      end
      if (move_scarce(m) && k < scarce_k) begin
        scarce = m;
        scarce_k = k;
      end
    end
    if (scarce >= 0 && scarce_k <= best_k + MOVE_PERIODS) begin
      best = scarce;
      best_k = scarce_k;
    end
    if (best >= 0 && (first_due == NEVER || planned_start(now + 40.1 * best_k) + MOVE_EDGES < first_due)) begin
      repeat (best_k) @(negedge clk_mgmt);
      t0 = planned_start($realtime);
      code = move_code(best, t0, r, element, background);
      if (code < 0) fail("bench: the planned injection move lost its code");
      inject_move(best, t0, code, r, element, background);
      outcome = 1;
    end else if (first_due != NEVER) begin
      while (cyc < first_due) @(negedge clk_mgmt);
      for (int p = 0; p < 4 && outcome == 0; p++) begin
        if (start_due[p] <= cyc) begin
          memtest_write(1 << p, t0);
          fails[p] = 0;
          set_record(p, 1'b0);
          start_due[p] = NEVER;
          $display("partition %0d started at edge %0d", p, t0);
          outcome = 2;
        end
      end
    end
  endtask

  task automatic run_memtest_inject();
    int start_due [4];
    int outcome;
    int busy;
    int done;
    int value;
    int expected;
    int plan;
    int polls;
    bit again;
    int bits [4][6];
    pred_en = 1'b1;
    start_traffic();
    reg_write(A_DELAY, delay_word(1, 4'b0110, 31));
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) coef_write(p, k, 150000 - 37000 * k + 9000 * p);
      coef_write(p, 8 + 5 * p, -110000 + 30000 * p);
      for (int v = 0; v < 3; v++) coef_write(p, NEXT_INDEX_BASE + 8 * v + (p + v) % 8, 3000 - 1100 * v - 600 * p);
    end
    cycles(330);
    check_record(0, "after power-on");

    // Each partition's first move gives its record: elements 1, 3, 4 and 5 of the
    // solid background, and element 2 of the checkerboard when partition A runs
    // again. Then every bank of every partition fails alone, while bits 30 and 31
    // of the NEXT tables, a fourth table and a code from the other half set nothing.
    bits = '{'{31, 7, 0, 29, 14, 22}, '{3, 30, 17, 9, 25, 1}, '{19, 12, 28, 4, 11, 26}, '{8, 24, 6, 21, 2, 15}};
    add_move(0, 2, bits[0][2], 1, 1'b0);
    add_move(1, 3, bits[1][3], 3, 1'b0);
    add_move(2, 4, bits[2][4], 4, 1'b0);
    add_move(3, 0, bits[3][0], 5, 1'b0);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++)
        if (!(p == 0 && k == 2) && !(p == 1 && k == 3) && !(p == 2 && k == 4) && !(p == 3 && k == 0))
          add_move(p, k, bits[p][k]);
    add_move(0, 2, 30, -1, 1'b0, 1'b1);
    add_move(0, 5, 31, -1, 1'b0, 1'b1);
    add_move(0, 6, 5, -1, 1'b0, 1'b1);
    add_move(0, 0, 9, -1, 1'b0, 1'b1, 1'b1);
    add_move(0, 5, 16, 2, 1'b1);

    // A, B, C and D start 2080 edges apart, so that their moves share the port
    // and no two partitions read the same codes in step (their steps are 160
    // edges or more apart modulo an element of 640). A starts again once its
    // first test is done.
    start_due = '{cyc, cyc + 2080, cyc + 4160, cyc + 6240};
    again = 1'b0;
    forever begin
      bit left;
      if (!again && start_due[0] == NEVER && mt_done[0] != NEVER) begin
        start_due[0] = mt_done[0] + 4;
        again = 1'b1;
      end
      left = !again;
      for (int m = 0; m < n_moves; m++) left |= !mv_done[m];
      for (int p = 0; p < 4; p++) left |= start_due[p] != NEVER;
      if (!left) break;
      next_step(start_due, outcome);
      if (outcome == 0) begin
        if (again) fail("bench: no partition under test reads a code that a move needs");
        cycles(200);
      end
    end

    // The last start's done, sampled before and after
    plan = mt_restart[0] + DONE_EDGES + sh_L;
    until_cycle(plan - 90);
    polls = 0;
    done = 0;
    while (!done[0]) begin
      check_memstatus("around the last done", busy, done);
      polls++;
      if (polls > 8) fail("the last partition under test is not done");
    end
    check(mt_done[0] == plan && mdl_done[0] == plan,
          $sformatf("done at edge %0d, the model's at %0d, expected %0d", mt_done[0], mdl_done[0], plan));
    for (int p = 0; p < 4; p++)
      check(mdl_done[p] == mt_done[p], $sformatf("partition %0d done at edge %0d, the model's at %0d", p, mt_done[p], mdl_done[p]));
    $display("FIGURE memtest_cycles %0d", mdl_done[0] - mt_start[0]);
    $display("memory test of partition A from start edge %0d to done edge %0d at loop delay %0d, %0d MEMSTATUS reads",
             mt_start[0], mdl_done[0], sh_L, polls);

    reg_read(A_MEMFAIL, value);
    expected = fails[0] | fails[1] << 6 | fails[2] << 12 | fails[3] << 18;
    check(value == expected, $sformatf("MEMFAIL 0x%06h after every test, expected 0x%06h", value, expected));
    for (int p = 0; p < 4; p++) check_record(p, "after every test");
    for (int g = 0; g < 2; g++)
      for (int e = 1; e < 6; e++)
        $display("records of element %0d background %0d: %0d", e, g, rec_seen[g][e]);
    for (int e = 1; e < 6; e++)
      check(rec_seen[0][e] + rec_seen[1][e] > 0, $sformatf("no record of element %0d", e));
    check(rec_seen[1][1] + rec_seen[1][2] + rec_seen[1][3] + rec_seen[1][4] + rec_seen[1][5] > 0,
          "no record of the checkerboard");
    check(pred_checks > 5000, "too few predicted samples");
  endtask

  // MODES DURING A TEST
  // A partition reset whose raw release falls in the clk_sym cycle before edge
  // n0 - 4 leaves the partition out of reset from edge n0 on.
  task automatic pair_pulse_until(int p, int n0);
    while (cyc < n0 - 9) @(negedge clk_sym);
    #(0.52);
    rst_pair_n[p] = 1'b0;
    #(40.0);
    rst_pair_n[p] = 1'b1;
  endtask

  task automatic memtest_status_word(int expected, string where);
    int value;
    reg_read(A_MEMTEST, value);
    check(value == expected, $sformatf("MEMTEST reads 0x%06h %s, expected 0x%06h", value, where, expected));
  endtask

  task automatic check_memfail(int expected, string where);
    int value;
    reg_read(A_MEMFAIL, value);
    check(value == expected, $sformatf("MEMFAIL reads 0x%06h %s, expected 0x%06h", value, where, expected));
  endtask

  task automatic run_memtest_modes();
    int inject_a;
    int inject_b;
    int t0;
    int value;
    int first;
    int busy;
    int done;
    int position [4];
    int n0_plan [4];
    int launch;
    int e_plan;
    int stopped;
    int q;
    int wake;
    int last_done;
    int bin;
    real settling;
    real marching;
    real settled;
    dec_lat = 4;
    for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
    smp_mode = XM_CHAN;
    noise_en = 1'b1;
    dec_loop = 1'b1;
    lpi_silence = 1'b1;
    reg_write(A_DELAY, delay_word(1, 4'b0011, 8 + dec_lat));
    reg_write(A_ADAPT, adapt_word(7, 5, 2));
    reg_write(A_CONTROL, 3);
    inject_a = memtest_word(0, 1'b1, 2, 77, 13);
    inject_b = memtest_word(0, 1'b1, 0, 5, 3);

    // REFUSED: partition in reset. Nothing changes, the injection fields included.
    reset_edge(3);
    rst_pair_n[0] = 1'b0;
    cycles(8);
    memtest_write(inject_a | 1, t0, REFUSED);
    check_refused_seen(1'b1, "after a start of a partition in reset");
    memtest_status_word(0, "after a refused start");
    check_memstatus("after a refused start", busy, done);
    coef_read(0, RECORD, value, REFUSED);
    reset_edge(1);
    rst_pair_n[0] = 1'b1;
    cycles(10);
    reg_write(A_STATUS, REFUSED_SEEN);

    // Partitions B, C and D start in one write, with the injection loaded by the
    // same write, at refresh positions 0, 311 and 312: the refresh address at the
    // restart edge, reached by releasing each partition's reset the right number
    // of edges before it.
    wait_idle();
    launch = 90;
    e_plan = planned_start($realtime + 40.1 * launch) + 2;
    position = '{0, 0, 311, 312};
    for (int p = 1; p < 4; p++) n0_plan[p] = e_plan - position[p] - (position[p] == 0 ? 313 : 0);
    fork
      pair_pulse_until(1, n0_plan[1]);
      pair_pulse_until(2, n0_plan[2]);
      pair_pulse_until(3, n0_plan[3]);
      begin
        repeat (launch) @(negedge clk_mgmt);
        resid_from = cyc;
        memtest_write(inject_a | 4'b1110, t0);
      end
    join
    check(t0 + 2 == e_plan, $sformatf("bench: start edge %0d, planned %0d", t0, e_plan - 2));
    until_cycle(e_plan + 2);
    for (int p = 1; p < 4; p++) begin
      check(n0[p] == n0_plan[p], $sformatf("bench: partition %0d out of reset at edge %0d, planned %0d", p, n0[p], n0_plan[p]));
      check(r_h[p][e_plan & HM] == position[p], $sformatf("partition %0d restarted at refresh position %0d, planned %0d",
                                                         p, r_h[p][e_plan & HM], position[p]));
      $display("partition %0d out of reset at edge %0d, restarted at edge %0d at refresh position %0d", p, n0[p], e_plan,
               r_h[p][e_plan & HM]);
    end
    memtest_status_word(inject_a, "after the start");
    check_memstatus("after the start", busy, done);

    // Once the injected code has been read, the injection goes off with a write
    // while B, C and D are busy, and a start of B and A together is refused.
    until_cycle(e_plan + 320 + 2 * 77 + 10);
    memtest_write(0, t0);
    memtest_write(inject_b | 4'b0011, t0, REFUSED);
    memtest_status_word(0, "after a refused start of a busy partition");
    check_memstatus("after a refused start of a busy partition", busy, done);
    check_refused_seen(1'b1, "after a start of a busy partition");
    reg_write(A_STATUS, REFUSED_SEEN);
    check_memfail(1 << 8 | 1 << 14 | 1 << 20, "after the injected read");

    // Every LMS holds while any partition is busy: A's taps stay as they are.
    coef_read(0, 1, first);
    cycles(150);
    coef_read(0, 1, value);
    check(value == first, $sformatf("partition A's tap 1 moved from %0d to %0d while B, C and D were busy", first, value));

    // Coefficient accesses during the test. Writes to the record's indices are
    // answered OK and change nothing.
    coef_write(1, 2, 123456);
    coef_read(1, 2, value);
    check(value == 123456, $sformatf("partition B's tap 2 reads %0d during the test, written 123456", value));
    coef_write(2, NEXT_INDEX_BASE + 9, -3210);
    for (int p = 1; p < 4; p++) set_record(p, 1'b1, 77, 2, 13, 1, 1'b0);
    check_record(2, "during the test");
    coef_write(2, RECORD, 24'h0fffff);
    coef_write(3, RECORD + 1, 24'h000007);
    check_record(2, "after writes to its indices");
    check_record(3, "after writes to its indices");

    // MEMSTATUS and MEMFAIL are read-only.
    reg_write(A_MEMSTATUS, 24'hffffff);
    reg_write(A_MEMFAIL, 24'hffffff);
    check_memstatus("after writes to MEMSTATUS and MEMFAIL", busy, done);
    check_memfail(1 << 8 | 1 << 14 | 1 << 20, "after writes to MEMSTATUS and MEMFAIL");

    // rst_mgmt_n alone leaves the test running.
    wait_idle();
    reset_edge(2);
    rst_mgmt_n = 1'b0;
    #(40.0);
    rst_mgmt_n = 1'b1;
    cycles(10);
    check_memstatus("after rst_mgmt_n alone", busy, done);
    check(busy == 4'b1110, $sformatf("MEMSTATUS busy %04b after rst_mgmt_n alone", busy));

    // A stop in the test: a start of the idle partition A is refused in the
    // drain and in quiet, coefficient reads are refused, and a write with start
    // bits 0 loads the injection fields.
    fork
      begin
        @(req_taken);
        q = cyc + 1;
        ovr_quiet[q & HM] = 1'b1;
      end
      memtest_write(inject_b | 1, t0, REFUSED);
    join
    check(st_h[t0 & HM] == DRAIN, $sformatf("bench: the start was taken in state %s", state_name(st_h[t0 & HM])));
    memtest_write(inject_b | 1, t0, REFUSED);
    check(st_h[t0 & HM] == QUIET, $sformatf("bench: the start was taken in state %s", state_name(st_h[t0 & HM])));
    check_memstatus("in quiet", busy, done);
    coef_read(1, RECORD, value, REFUSED);
    memtest_write(inject_b, t0);
    memtest_status_word(inject_b, "after a write in quiet");
    reg_write(A_STATUS, REFUSED_SEEN);
    wake = cyc + 2;
    ovr_wake[wake & HM] = 1'b1;
    until_cycle(wake + 2);
    stopped = wake - (q + sh_L + 5);
    $display("quiet during the test from edge %0d, wake at edge %0d, partition clocks stopped for %0d edges", q, wake, stopped);

    // A starts while the others are busy, with the injection moved by the same
    // write, and is reset during its March.
    memtest_write(0, t0);
    memtest_write(inject_b | 1, t0);
    set_record(0, 1'b0);
    until_cycle(mt_restart[0] + 320 + 2 * 5 + 10);
    set_record(0, 1'b1, 5, 0, 3, 1, 1'b0);
    check_record(0, "after its first injected read");
    reg_read(A_MEMFAIL, value);
    check((value & 63) == 1 && (value & (1 << 8 | 1 << 14 | 1 << 20)) == (1 << 8 | 1 << 14 | 1 << 20),
          $sformatf("MEMFAIL reads 0x%06h with A under test, expected A's bank 0 and bank 2 of B, C and D", value));
    reset_edge(5);
    rst_pair_n[0] = 1'b0;
    #(40.0);
    rst_pair_n[0] = 1'b1;
    cycles(12);
    check_memstatus("after A's reset during its test", busy, done);
    check(busy == 4'b1110 && done == 0, $sformatf("MEMSTATUS busy %04b done %04b after A's reset", busy, done));
    set_record(0, 1'b0);
    check_record(0, "after its reset");

    // A start of A whose partition reset falls before the start edge, while A
    // still reads alive at it: the start is taken and the test never begins.
    wait_idle();
    e_plan = planned_start($realtime + 40.1 * 4);
    fork
      begin
        while (cyc < e_plan) @(negedge clk_sym);
        #(0.52);
        rst_pair_n[0] = 1'b0;
        #(40.0);
        rst_pair_n[0] = 1'b1;
      end
      begin
        repeat (4) @(negedge clk_mgmt);
        memtest_write(inject_b | 1, t0);
      end
    join
    check(t0 == e_plan, $sformatf("bench: start edge %0d, planned %0d", t0, e_plan));
    check(!prst_h[0][(t0 - 1) & HM] && prst_h[0][(t0 + 2) & HM], "bench: A is alive at the start edge and in reset at the restart edge");
    cycles(12);
    check_memstatus("after a reset at A's start", busy, done);
    check(busy == 4'b1110 && done == 0, $sformatf("MEMSTATUS busy %04b done %04b after a reset at A's start", busy, done));
    check_record(0, "after a reset at its start");

    // B, C and D end with the result of a test without a stop: each read of code
    // 5 after the move fails bank 0 as well, and the record keeps the first fail.
    last_done = 0;
    for (int p = 1; p < 4; p++) begin
      while (mt_done[p] == NEVER) cycles(50);
      if (mt_done[p] > last_done) last_done = mt_done[p];
    end
    cycles(4);
    for (int p = 1; p < 4; p++) begin
      check(mdl_done[p] == mt_done[p], $sformatf("partition %0d done at edge %0d, the model's at %0d", p, mt_done[p], mdl_done[p]));
      check(mt_done[p] - mt_restart[p] == DONE_EDGES + sh_L + stopped,
            $sformatf("partition %0d done %0d edges after its restart, expected %0d with %0d stopped", p,
                      mt_done[p] - mt_restart[p], DONE_EDGES + sh_L + stopped, stopped));
      $display("partition %0d: start edge %0d, restart edge %0d, done edge %0d (%0d + L %0d + stopped %0d)", p, mt_start[p],
               mt_restart[p], mt_done[p], DONE_EDGES, sh_L, stopped);
    end
    check_memstatus("after the tests", busy, done);
    check(busy == 0 && done == 4'b1110, $sformatf("MEMSTATUS busy %04b done %04b after the tests", busy, done));
    check_memfail(5 << 6 | 5 << 12 | 5 << 18, "after the tests");
    for (int p = 1; p < 4; p++) check_record(p, "after the tests");

    // The canceller converges again once the LMS hold is released, with the step
    // lowered after 800 cycles, and the taps of partition A move.
    coef_read(0, 1, first);
    until_cycle(last_done + 800);
    reg_write(A_ADAPT, adapt_word(5, 4, 2));
    coef_read(0, 1, value);
    check(value != first, "partition A's tap 1 did not move after the tests");
    until_cycle(last_done + 2500);
    settling = real'(resid_sum[0]) / real'(resid_cnt[0]);
    marching = real'(resid_sum[2]) / real'(resid_cnt[2]);
    bin = (last_done + 2000 - resid_from) / 500;
    settled = real'(resid_sum[bin]) / real'(resid_cnt[bin]);
    $display("residual mean |dec_sample| %0.1f before the tests, %0.1f in the March, %0.1f 2000 cycles after done (A/4)",
             settling, marching, settled);
    check(settled < settling / 3.0, "the canceller did not converge again after the tests");

    // A start clears the fail bits of the test before, B's and C's here.
    // rst_sym_n during a test ends it and clears every result.
    memtest_write(inject_a | 4'b0111, t0);
    until_cycle(mt_restart[0] + 320 + 2 * 77 + 10);
    check_memfail(1 << 2 | 1 << 8 | 1 << 14 | 5 << 18, "with A, B and C under test");
    reset_edge(4);
    rst_sym_n = 1'b0;
    #(40.0);
    rst_sym_n = 1'b1;
    cycles(12);
    check_defaults();
    memtest_status_word(0, "after rst_sym_n");
    check_memstatus("after rst_sym_n", busy, done);
    check(busy == 0 && done == 0, "MEMSTATUS after rst_sym_n");
    check_memfail(0, "after rst_sym_n");
    for (int p = 0; p < 3; p++) begin
      set_record(p, 1'b0);
      check_record(p, "after rst_sym_n");
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    seed_random();
    case (test)
      "workload": watchdog_cycles = 12000;
      "latency": watchdog_cycles = 14000;
      "lpi": watchdog_cycles = 16000;
      "reset_sweep": watchdog_cycles = 80000;
      "hazards": watchdog_cycles = 34000;
      "reset_traffic": watchdog_cycles = 20000;
      "bypass_illegal": watchdog_cycles = 32000;
      "fullscale": watchdog_cycles = 200000;
      "memtest_inject": watchdog_cycles = 26000;
      "memtest_modes": watchdog_cycles = 20000;
      default: watchdog_cycles = 16000;
    endcase
    $display("test %s seed %0d", test, seed);
    power_on();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "lpi": run_lpi();
      "reset_sweep": begin
        run_reset_sweep(0);
        next_part("rst_sym_n alone");
        run_reset_sweep(1);
        next_part("both resets");
        run_reset_sweep(2);
      end
      "reset_traffic": run_reset_traffic();
      "quiet_reset": run_quiet_reset();
      "hazards": run_hazards();
      "bypass_illegal": begin
        run_bypass();
        next_part("illegal codes");
        run_illegal();
      end
      "fullscale": run_fullscale();
      "memtest_inject": run_memtest_inject();
      "memtest_modes": run_memtest_modes();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
