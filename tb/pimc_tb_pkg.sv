// PIMC testbench package

`timescale 1ns / 1ps

package pimc_tb_pkg;

  localparam int TAPS = 3;
  localparam int NODE_ID = 1;
  localparam int LEAD = 14;
  localparam int RX_LATENCY = 6;
  localparam int TX_LATENCY = 20;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CMD = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FCW0_LO = 8'h04;
  localparam logic [7:0] REG_FCW0_HI = 8'h05;
  localparam logic [7:0] REG_FCW1_LO = 8'h06;
  localparam logic [7:0] REG_FCW1_HI = 8'h07;
  localparam logic [7:0] REG_FCWM_LO = 8'h08;
  localparam logic [7:0] REG_FCWM_HI = 8'h09;
  localparam logic [7:0] REG_DWELL = 8'h0A;
  localparam logic [7:0] REG_STEP = 8'h0B;
  localparam logic [7:0] REG_MU = 8'h0C;
  localparam logic [7:0] REG_TBL_ADDR = 8'h10;
  localparam logic [7:0] REG_TBL_CMD = 8'h11;
  localparam logic [7:0] REG_TBL_STATUS = 8'h12;
  localparam logic [7:0] REG_TBL_DATA0 = 8'h14;
  localparam logic [7:0] REG_ITER = 8'h18;
  localparam logic [7:0] REG_PPLUS0 = 8'h1A;
  localparam logic [7:0] REG_PMINUS0 = 8'h1D;

  localparam logic [15:0] ID_VALUE = {8'h5C, 4'(TAPS), 4'h1};

  localparam int ST_TRANSFER = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_CADENCE = 2;
  localparam int ST_ALIGN = 3;
  localparam int ST_OVERRUN = 4;
  localparam int ST_DP_RESET = 5;
  localparam int ST_RELOAD = 6;

  localparam int RING_OK = 0;
  localparam int RING_BUSY = 1;
  localparam int RING_NO_REG = 2;
  localparam int RING_LOST = 4;

  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
  } cplx_t;

  typedef struct packed {
    logic signed [15:0] ai;
    logic signed [15:0] aq;
    logic signed [15:0] bi;
    logic signed [15:0] bq;
  } tx_word_t;

  // settings set as the ring holds it
  typedef struct {
    logic [5:0] ctrl;
    logic [23:0] fcw0;
    logic [23:0] fcw1;
    logic [23:0] fcwm;
    logic [15:0] dwell;
    logic [15:0] step;
    logic [15:0] mu;
  } settings_t;

  int cos_table[256];
  int sin_table[256];

  function automatic int round_away(real v);
    if (v >= 0.0) return int'($floor(v + 0.5));
    return -int'($floor(-v + 0.5));
  endfunction

  function automatic void init_tables();
    real angle;
    for (int p = 0; p < 256; p++) begin
      angle = 2.0 * 3.14159265358979323846 * p / 256.0;
      cos_table[p] = round_away(32767.0 * $cos(angle));
      sin_table[p] = round_away(32767.0 * $sin(angle));
    end
  endfunction

  function automatic longint rnd(longint x, int s);
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic int sat16(longint x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return int'(x);
  endfunction

  function automatic cplx_t make_cplx(int i, int q);
    cplx_t c;
    c.i = 16'(i);
    c.q = 16'(q);
    return c;
  endfunction

  function automatic cplx_t coef_of(logic [31:0] word);
    return make_cplx(int'($signed(word[31:16])), int'($signed(word[15:0])));
  endfunction

  function automatic logic [31:0] word_of(int ci, int cq);
    return {16'(ci), 16'(cq)};
  endfunction

  // Basis terms of one TX word
  function automatic void basis(input tx_word_t w, output cplx_t u0, output cplx_t u1,
                                output int bin, output longint env);
    longint ai, aq, bi, bq;
    longint a2i, a2q, ma;
    ai = longint'(w.ai);
    aq = longint'(w.aq);
    bi = longint'(w.bi);
    bq = longint'(w.bq);
    a2i = sat16(rnd(ai * ai - aq * aq, 15));
    a2q = sat16(rnd(2 * ai * aq, 15));
    ma = sat16(rnd(ai * ai + aq * aq, 16));
    env = ai * ai + aq * aq + bi * bi + bq * bq;
    bin = (env >> 26) > 63 ? 63 : int'(env >> 26);
    u0 = make_cplx(sat16(rnd(a2i * bi + a2q * bq, 15)), sat16(rnd(a2q * bi - a2i * bq, 15)));
    u1 = make_cplx(sat16(rnd(ma * ai, 15)), sat16(rnd(ma * aq, 15)));
  endfunction

  function automatic cplx_t rotate(cplx_t u, int p);
    longint c, s, ui, uq;
    c = cos_table[p & 255];
    s = sin_table[p & 255];
    ui = longint'(u.i);
    uq = longint'(u.q);
    return make_cplx(sat16(rnd(ui * c - uq * s, 15)), sat16(rnd(ui * s + uq * c, 15)));
  endfunction

  // One complex product added to the running sums
  function automatic void mac(inout longint sum_r, inout longint sum_q, input cplx_t c, input cplx_t x);
    sum_r += longint'(c.i) * longint'(x.i) - longint'(c.q) * longint'(x.q);
    sum_q += longint'(c.i) * longint'(x.q) + longint'(c.q) * longint'(x.i);
  endfunction

  function automatic cplx_t round_estimate(longint sum_r, longint sum_q);
    return make_cplx(sat16(rnd(sum_r, 15)), sat16(rnd(sum_q, 15)));
  endfunction

  function automatic cplx_t correct(cplx_t rx, cplx_t est);
    return make_cplx(sat16(longint'(rx.i) - longint'(est.i)), sat16(longint'(rx.q) - longint'(est.q)));
  endfunction

  function automatic longint power(cplx_t d);
    return longint'(d.i) * longint'(d.i) + longint'(d.q) * longint'(d.q);
  endfunction

  // SPSA passes on one table word
  function automatic int dither_sign(logic [63:0] dither, int iteration, int k, int c);
    return dither[iteration * 2 * TAPS + 2 * k + c] ? -1 : 1;
  endfunction

  function automatic logic [31:0] perturb(logic [31:0] master, logic [63:0] dither, int iteration,
                                          int k, int amount);
    cplx_t m;
    m = coef_of(master);
    return word_of(sat16(longint'(m.i) + dither_sign(dither, iteration, k, 0) * amount),
                   sat16(longint'(m.q) + dither_sign(dither, iteration, k, 1) * amount));
  endfunction

  function automatic logic [31:0] update(logic [31:0] master, logic [63:0] dither, int iteration,
                                         int k, int mu, longint p_plus, longint p_minus);
    if (p_plus < p_minus) return perturb(master, dither, iteration, k, mu);
    if (p_plus > p_minus) return perturb(master, dither, iteration, k, -mu);
    return master;
  endfunction

  function automatic logic [15:0] header(logic [3:0] node, bit read, bit response, logic [1:0] status,
                                         logic [7:0] addr);
    return {node, read, response, status, addr};
  endfunction

  // Branches that the applied ctrl corrects, one bit per branch; run masks the bypass bits
  function automatic logic [3:0] corrected_branches(logic [5:0] ctrl);
    if (!ctrl[0]) return 4'b0000;
    if (ctrl[1]) return 4'b1111;
    return ~ctrl[5:2];
  endfunction

  function automatic settings_t default_settings();
    settings_t s;
    s.ctrl = 0;
    s.fcw0 = 0;
    s.fcw1 = 0;
    s.fcwm = 0;
    s.dwell = 16;
    s.step = 64;
    s.mu = 16;
    return s;
  endfunction

endpackage
