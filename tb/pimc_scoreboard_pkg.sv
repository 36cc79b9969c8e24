// Corrected output scoreboard

`timescale 1ns / 1ps

package pimc_scoreboard_pkg;
  import pimc_tb_pkg::*;

  // oscillator hypotheses kept while a settings set lands at an unknown TX word
  localparam int HYPS = 8;

  // samples are taken again within 20 clk_d4 cycles of rst_dp_n rising
  localparam int RESUME_LIMIT = 80;

  typedef struct packed {
    longint     cycle;
    int         epoch;
    logic [1:0] branch;
    tx_word_t   word;
  } tx_in_t;

  typedef struct packed {
    logic [1:0] branch;
    cplx_t      value;
    bit         idle;
    int         epoch;
    bit         twin;
  } rx_in_t;

  // Paired word by TX cycle, with the first and last applied sets that it matched
  typedef struct packed {
    longint cycle;
    int     first;
    int     last;
  } landing_t;

  typedef struct packed {
    longint     start;
    longint     finish;
    longint     power;
    bit         idle;
    logic [1:0] branch;
  } span_t;

  // Taps of one accepted TX word under every oscillator hypothesis
  class TxRecord;
    logic [1:0] branch;
    int tap_bin[TAPS];
    cplx_t x[HYPS][2][TAPS];
  endclass

  class Scoreboard;
    longint edge_count = 0;
    string name = "scoreboard";
    bit verbose = 0;

    // captured inputs
    tx_in_t tx_queue[$];
    rx_in_t rx_words[longint];
    bit tx_seen[longint];
    int epoch_in = 0;
    int epoch_applied = 0;
    bit pin_low_last = 1;
    longint last_rx_cycle = -1;

    // reset windows
    longint fall_cycle = 0;
    longint rise_cycle = -1;
    longint resume_cycle = -1;
    bit reset_window = 1;
    bit reset_applied = 0;
    int blk_parity = -1;

    // TX records and branch history
    TxRecord tx_rec[longint];
    cplx_t hist_x[4][HYPS][2][TAPS];
    int hist_bin[4][TAPS];

    // oscillator hypotheses
    longint hyp_acc[HYPS][2][4];
    bit hyp_alive[HYPS];
    bit hyp_switched[HYPS];
    bit window_open = 0;
    logic [23:0] fcw_old[2];
    logic [23:0] fcw_new[2];

    // applied sets as the branches they correct, one bit per branch
    logic [3:0] cancel_seq[$];
    int cancel_c = 0;

    // where a settings change landed in the TX stream
    landing_t landings[$];
    longint tx_cycles[$];
    longint paired_passed[4];
    longint paired_corrected[4];

    // live table versions
    logic [31:0] ver_word[int];
    bit ver_known[int];
    int ver_top = 0;
    int ver_c[256];
    bit tracked[256];
    logic [31:0] master[int];
    logic [63:0] dither[int];

    // TX cycles in which pending changes must not show
    longint hold_from = -1;
    longint hold_to = -1;

    // controlled residual for the driver
    logic [31:0] target[int];
    bit target_on = 0;
    cplx_t rx_target[longint];

    // meter model
    logic [23:0] meter_fcwm = 0;
    longint accm[4];
    int span_count[4];
    longint sum1_i[4];
    longint sum1_q[4];
    longint sum2_i[4];
    longint sum2_q[4];
    bit span_idle[4];
    longint span_start[4];
    span_t spans[$];

    // rx_out by cycle, for the latency probes
    cplx_t out_value[longint];
    bit out_valid[longint];

    // results
    int errors = 0;
    int bench_errors = 0;
    longint checked = 0;
    longint corrected = 0;
    longint saturated = 0;
    longint dropped_rx = 0;
    longint cadence_events = 0;
    longint align_events = 0;
    longint tx_accepted = 0;
    longint resumes = 0;
    longint last_resume_delay = 0;

    function new();
      for (int a = 0; a < 256; a++) begin
        ver_c[a] = 0;
        tracked[a] = 0;
      end
      for (int b = 0; b < 4; b++) begin
        paired_passed[b] = 0;
        paired_corrected[b] = 0;
      end
      clear_datapath();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= 30) $display("[%0t] error: %s: cycle %0d: %s", $time, name, edge_count, msg);
    endfunction

    function void bench_fail(string msg);
      bench_errors++;
      if (bench_errors <= 10) $display("[%0t] error: %s: bench: cycle %0d: %s", $time, name, edge_count, msg);
    endfunction

    // Reset state of the datapath model
    function void clear_datapath();
      for (int b = 0; b < 4; b++) begin
        for (int h = 0; h < HYPS; h++)
          for (int t = 0; t < 2; t++)
            for (int k = 0; k < TAPS; k++) hist_x[b][h][t][k] = '0;
        for (int k = 0; k < TAPS; k++) hist_bin[b][k] = 0;
        accm[b] = 0;
        span_count[b] = 0;
        sum1_i[b] = 0;
        sum1_q[b] = 0;
        sum2_i[b] = 0;
        sum2_q[b] = 0;
        span_idle[b] = 1;
      end
      for (int h = 0; h < HYPS; h++) begin
        hyp_alive[h] = (h == 0);
        hyp_switched[h] = 0;
        for (int t = 0; t < 2; t++)
          for (int b = 0; b < 4; b++) hyp_acc[h][t][b] = 0;
      end
      for (int t = 0; t < 2; t++) begin
        fcw_old[t] = 0;
        fcw_new[t] = 0;
      end
      window_open = 0;
      meter_fcwm = 0;
      cancel_seq.delete();
      cancel_seq.push_back(0);
      cancel_c = 0;
      tx_rec.delete();
      rx_target.delete();
      blk_parity = -1;
    endfunction

    // Settings seen by the datapath

    function void set_fcw_now(logic [23:0] f0, logic [23:0] f1);
      fcw_old[0] = f0;
      fcw_old[1] = f1;
      fcw_new[0] = f0;
      fcw_new[1] = f1;
      window_open = 0;
      for (int h = 0; h < HYPS; h++) hyp_switched[h] = 1;
    endfunction

    // A set that lands at an unknown TX word until window_close
    function void window_start(logic [23:0] f0, logic [23:0] f1);
      if (alive_count() > 1) bench_fail("settings window opened with open oscillator hypotheses");
      fcw_new[0] = f0;
      fcw_new[1] = f1;
      if (f0 == fcw_old[0] && f1 == fcw_old[1]) return;
      for (int h = 0; h < HYPS; h++) hyp_switched[h] = 0;
      window_open = 1;
    endfunction

    function void window_close();
      window_open = 0;
      for (int h = 0; h < HYPS; h++) hyp_switched[h] = 1;
      fcw_old[0] = fcw_new[0];
      fcw_old[1] = fcw_new[1];
    endfunction

    function int alive_count();
      int n;
      n = 0;
      for (int h = 0; h < HYPS; h++) if (hyp_alive[h]) n++;
      return n;
    endfunction

    function void enable_push(logic [3:0] v);
      if (cancel_seq[cancel_seq.size() - 1] != v) cancel_seq.push_back(v);
    endfunction

    function void cancel_push(bit v);
      enable_push({4{v}});
    endfunction

    function void ctrl_push(logic [5:0] ctrl);
      enable_push(corrected_branches(ctrl));
    endfunction

    function void cancel_settle();
      cancel_c = cancel_seq.size() - 1;
    endfunction

    function void ctrl_force(logic [5:0] ctrl);
      cancel_seq.delete();
      cancel_seq.push_back(corrected_branches(ctrl));
      cancel_c = 0;
    endfunction

    function void cancel_force(bit v);
      ctrl_force({5'b0, v});
    endfunction

    function bit cancel_now();
      return cancel_seq[cancel_c] != 0;
    endfunction

    function logic [3:0] enable_now();
      return cancel_seq[cancel_c];
    endfunction

    function logic [3:0] enable_last();
      return cancel_seq[cancel_seq.size() - 1];
    endfunction

    // Start watching for the set pushed after the current last one
    function int boundary_open();
      landings.delete();
      return cancel_seq.size() - 1;
    endfunction

    // Last word that matched only sets up to old and first that matched only later ones, by TX cycle
    function bit boundary_find(int old, output longint last_old, output longint first_new, output string msg);
      last_old = -1;
      first_new = -1;
      foreach (landings[j]) begin
        if (landings[j].last <= old && landings[j].cycle > last_old) last_old = landings[j].cycle;
        if (landings[j].first > old && (first_new < 0 || landings[j].cycle < first_new)) first_new = landings[j].cycle;
      end
      msg = $sformatf("last word on the old set at TX cycle %0d, first on the new at %0d", last_old, first_new);
      if (last_old < 0 || first_new < 0) begin
        msg = {"change not seen on both sides: ", msg};
        return 0;
      end
      if (first_new < last_old) begin
        msg = {"new set seen before the old: ", msg};
        return 0;
      end
      return 1;
    endfunction

    // TX words from the first one after a write slot up to the given one
    function int words_after_slot(longint cycle);
      int i, j;
      i = -1;
      foreach (tx_cycles[n]) if (tx_cycles[n] == cycle) i = n;
      if (i < 1) return -1;
      j = i;
      while (j > 0 && tx_cycles[j] - tx_cycles[j - 1] < 3) j--;
      return j == 0 ? -1 : i - j;
    endfunction

    // Some TX word that lies the given number of words after a write slot falls in (last_old, first_new]
    function bit lands_after_slot(int words, longint last_old, longint first_new);
      longint p;
      for (int i = 1; i + words < tx_cycles.size(); i++) begin
        if (tx_cycles[i] - tx_cycles[i - 1] < 3) continue;
        p = tx_cycles[i + words];
        if (p > last_old && p <= first_new) return 1;
      end
      return 0;
    endfunction

    function bit cancel_pending();
      return cancel_c != cancel_seq.size() - 1;
    endfunction

    function void hold(longint from_cycle, longint to_cycle);
      hold_from = from_cycle;
      hold_to = to_cycle;
    endfunction

    // Master model and live versions

    function void track(logic [7:0] addr);
      tracked[addr] = 1;
    endfunction

    function int key(int t, int k, logic [7:0] addr);
      return (t * TAPS + k) * 256 + int'(addr);
    endfunction

    function void master_set(int t, int k, logic [7:0] addr, logic [31:0] word);
      master[key(t, k, addr)] = word;
    endfunction

    function void dither_set(int t, logic [7:0] addr, logic [63:0] word);
      dither[t * 256 + int'(addr)] = word;
    endfunction

    function bit master_known(int addr);
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < TAPS; k++)
          if (!master.exists(key(t, k, 8'(addr)))) return 0;
      return 1;
    endfunction

    function bit dither_known(int addr);
      return dither.exists(addr) && dither.exists(256 + addr);
    endfunction

    function int ver_key(int g, int t, int k, int addr);
      return (g * 2 * TAPS + t * TAPS + k) * 256 + addr;
    endfunction

    function void live_push_copy();
      ver_top++;
      for (int a = 0; a < 256; a++) begin
        if (tracked[a] && master_known(a)) begin
          ver_known[ver_top * 256 + a] = 1;
          for (int t = 0; t < 2; t++)
            for (int k = 0; k < TAPS; k++) ver_word[ver_key(ver_top, t, k, a)] = master[key(t, k, 8'(a))];
        end
      end
    endfunction

    // sign +1 for the plus rewrite and -1 for the minus rewrite
    function void live_push_engine(int sign, int iteration, int step);
      ver_top++;
      for (int a = 0; a < 256; a++) begin
        if (tracked[a] && master_known(a) && dither_known(a)) begin
          ver_known[ver_top * 256 + a] = 1;
          for (int t = 0; t < 2; t++)
            for (int k = 0; k < TAPS; k++)
              ver_word[ver_key(ver_top, t, k, a)] = perturb(master[key(t, k, 8'(a))], dither[t * 256 + a], iteration, k,
                                                             sign * step);
        end
      end
    endfunction

    function void master_update(int iteration, int mu, longint p_plus, longint p_minus);
      for (int a = 0; a < 256; a++) begin
        if (tracked[a] && master_known(a) && dither_known(a)) begin
          for (int t = 0; t < 2; t++)
            for (int k = 0; k < TAPS; k++)
              master[key(t, k, 8'(a))] = update(master[key(t, k, 8'(a))], dither[t * 256 + a], iteration, k, mu,
                                                p_plus, p_minus);
        end
      end
    endfunction

    function void live_settle();
      for (int a = 0; a < 256; a++) ver_c[a] = ver_top;
    endfunction

    // Estimate of one TX record under one hypothesis and one choice of versions per tap
    function bit estimate(TxRecord rec, int h, int ver_of[TAPS], output cplx_t est);
      longint sum_r, sum_q;
      int addr;
      sum_r = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        addr = int'(rec.branch) * 64 + rec.tap_bin[k];
        for (int t = 0; t < 2; t++) begin
          if (rec.x[h][t][k] != 0) begin
            if (!ver_known.exists(ver_of[k] * 256 + addr)) return 0;
            mac(sum_r, sum_q, coef_of(ver_word[ver_key(ver_of[k], t, k, addr)]), rec.x[h][t][k]);
          end
        end
      end
      est = round_estimate(sum_r, sum_q);
      return 1;
    endfunction

    function cplx_t estimate_target(TxRecord rec);
      longint sum_r, sum_q;
      int addr, kk;
      sum_r = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        addr = int'(rec.branch) * 64 + rec.tap_bin[k];
        for (int t = 0; t < 2; t++) begin
          kk = key(t, k, 8'(addr));
          if (target.exists(kk)) mac(sum_r, sum_q, coef_of(target[kk]), rec.x[0][t][k]);
        end
      end
      return round_estimate(sum_r, sum_q);
    endfunction

    // Check one corrected word against every open choice, then narrow the choices
    function void check_corrected(longint m, rx_in_t rx, cplx_t got);
      TxRecord rec;
      bit paired, held, any_hit, hit_off, unknown;
      bit hyp_hit[HYPS];
      int cancel_high, cancel_min, cancel_max;
      int lb[TAPS];
      int ub[TAPS];
      int cur[TAPS];
      int ver_of[TAPS];
      int ver_min[TAPS];
      int root[TAPS];
      int addr[TAPS];
      bit need[TAPS];
      cplx_t est, expect_zero;
      int k;

      paired = tx_rec.exists(m - LEAD) && tx_rec[m - LEAD].branch == rx.branch;
      expect_zero = correct(rx.value, '0);
      if (!paired) begin
        if (cancel_seq[cancel_c] != 0 || cancel_pending()) align_events++;
        if (got != expect_zero)
          fail($sformatf("unpaired RX word of cycle %0d branch %0d: expected %0d,%0d got %0d,%0d", m, rx.branch,
                         expect_zero.i, expect_zero.q, got.i, got.q));
        return;
      end

      rec = tx_rec[m - LEAD];
      held = (m - LEAD >= hold_from && m - LEAD <= hold_to);
      cancel_high = held ? cancel_c : cancel_seq.size() - 1;
      cancel_min = 1 << 30;
      cancel_max = -1;
      any_hit = 0;
      hit_off = 0;
      unknown = 0;
      for (int h = 0; h < HYPS; h++) hyp_hit[h] = 0;

      // version range of each tap address; versions planned ahead may be skipped
      for (k = 0; k < TAPS; k++) begin
        addr[k] = int'(rec.branch) * 64 + rec.tap_bin[k];
        need[k] = 0;
        for (int h = 0; h < HYPS; h++)
          if (hyp_alive[h] && (rec.x[h][0][k] != 0 || rec.x[h][1][k] != 0)) need[k] = 1;
        lb[k] = ver_c[addr[k]];
        ub[k] = held ? lb[k] : (lb[k] + 8 < ver_top ? lb[k] + 8 : ver_top);
        if (!need[k]) ub[k] = lb[k];
        ver_min[k] = 1 << 30;
        root[k] = k;
        for (int j = 0; j < k; j++) begin
          if (addr[j] == addr[k] && need[j] && need[k]) begin
            root[k] = j;
            break;
          end
        end
      end

      for (int ci = cancel_c; ci <= cancel_high; ci++) begin
        if (!cancel_seq[ci][rx.branch]) begin
          if (got == expect_zero) begin
            any_hit = 1;
            hit_off = 1;
            if (ci < cancel_min) cancel_min = ci;
            cancel_max = ci;
            for (int h = 0; h < HYPS; h++) hyp_hit[h] |= hyp_alive[h];
          end
          continue;
        end
        for (int h = 0; h < HYPS; h++) begin
          if (!hyp_alive[h]) continue;
          for (k = 0; k < TAPS; k++) cur[k] = lb[k];
          forever begin
            for (k = 0; k < TAPS; k++) ver_of[k] = cur[root[k]];
            if (estimate(rec, h, ver_of, est)) begin
              if (correct(rx.value, est) == got) begin
                any_hit = 1;
                hyp_hit[h] = 1;
                if (ci < cancel_min) cancel_min = ci;
                if (ci > cancel_max) cancel_max = ci;
                for (k = 0; k < TAPS; k++) if (need[k] && ver_of[k] < ver_min[k]) ver_min[k] = ver_of[k];
              end
            end else begin
              unknown = 1;
            end
            // next combination over the distinct addresses
            k = 0;
            while (k < TAPS) begin
              if (root[k] == k && cur[k] < ub[k]) begin
                cur[k]++;
                break;
              end
              if (root[k] == k) cur[k] = lb[k];
              k++;
            end
            if (k == TAPS) break;
          end
        end
      end

      if (!any_hit) begin
        string tail;
        bit any_on;
        any_on = 0;
        for (int ci = cancel_c; ci <= cancel_high; ci++) any_on |= cancel_seq[ci][rx.branch];
        if (!any_on) begin
          fail($sformatf("RX word of cycle %0d branch %0d, which is not corrected: expected %0d,%0d unchanged, got %0d,%0d",
                         m, rx.branch, rx.value.i, rx.value.q, got.i, got.q));
          return;
        end
        tail = unknown ? " (coefficients unknown to the bench)" : "";
        if (unknown) bench_errors++;
        for (int h = 0; h < HYPS; h++) begin
          if (!hyp_alive[h]) continue;
          for (k = 0; k < TAPS; k++) ver_of[k] = ub[k];
          if (estimate(rec, h, ver_of, est)) begin
            fail($sformatf("RX word of cycle %0d branch %0d bins %0d to %0d: rx %0d,%0d expected %0d,%0d (est %0d,%0d) got %0d,%0d%s; versions %0d-%0d of %0d, canceller %0d-%0d",
                           m, rx.branch, rec.tap_bin[0], rec.tap_bin[TAPS - 1], rx.value.i, rx.value.q,
                           correct(rx.value, est).i, correct(rx.value, est).q, est.i, est.q, got.i, got.q, tail,
                           lb[0], ub[0], ver_top, cancel_c, cancel_high));
            return;
          end
        end
        fail($sformatf("RX word of cycle %0d branch %0d: rx %0d,%0d got %0d,%0d%s", m, rx.branch, rx.value.i,
                       rx.value.q, got.i, got.q, tail));
        return;
      end

      landings.push_back('{cycle: m - LEAD, first: cancel_min, last: cancel_max});
      if (landings.size() > 4000) void'(landings.pop_front());
      if (got == expect_zero) paired_passed[rx.branch]++;
      else paired_corrected[rx.branch]++;
      if (cancel_min > cancel_c && cancel_min < (1 << 30)) cancel_c = cancel_min;
      if (!hit_off) begin
        for (k = 0; k < TAPS; k++)
          if (need[k] && ver_min[k] < (1 << 30) && ver_min[k] > ver_c[addr[k]]) ver_c[addr[k]] = ver_min[k];
        if (alive_count() > 1)
          for (int h = 0; h < HYPS; h++) if (hyp_alive[h] && !hyp_hit[h]) hyp_alive[h] = 0;
      end
      if (got != expect_zero) corrected++;
    endfunction

    // Meter model on the corrected output
    function void meter_word(longint c, logic [1:0] b, cplx_t out, bit idle);
      cplx_t mixed;
      int n;
      longint di, dq;
      span_t s;
      mixed = rotate(out, int'(accm[b] >> 16));
      accm[b] = (accm[b] + longint'(meter_fcwm)) & 64'hFFFFFF;
      n = span_count[b];
      if (n == 0) begin
        span_start[b] = c;
        span_idle[b] = 1;
      end
      span_idle[b] &= idle;
      sum1_i[b] += longint'(mixed.i);
      sum1_q[b] += longint'(mixed.q);
      if (n % 8 == 7) begin
        sum2_i[b] += rnd(sum1_i[b], 3);
        sum2_q[b] += rnd(sum1_q[b], 3);
        sum1_i[b] = 0;
        sum1_q[b] = 0;
      end
      span_count[b] = (n + 1) % 64;
      if (n == 63) begin
        di = rnd(sum2_i[b], 3);
        dq = rnd(sum2_q[b], 3);
        sum2_i[b] = 0;
        sum2_q[b] = 0;
        s.start = span_start[b];
        s.finish = c;
        s.power = di * di + dq * dq;
        s.idle = span_idle[b];
        s.branch = b;
        spans.push_back(s);
        if (spans.size() > 4000) void'(spans.pop_front());
      end
    endfunction

    // P must be the sum of the first dwell idle spans that start after some arming time in the window
    function bit meter_match(longint p, int dwell, longint t_lo, longint t_hi, output longint best);
      longint arm, sum;
      int n;
      best = -1;
      if (dwell == 0) dwell = 1;
      for (int j = 0; j < spans.size(); j++) begin
        if (!spans[j].idle) continue;
        arm = spans[j].start - 1;
        if (arm < t_lo || arm > t_hi) continue;
        sum = 0;
        n = 0;
        for (int i = 0; i < spans.size() && n < dwell; i++) begin
          if (spans[i].idle && spans[i].start > arm) begin
            sum += spans[i].power;
            n++;
          end
        end
        if (n == dwell) begin
          if (best < 0) best = sum;
          if (sum == p) return 1;
        end
      end
      return 0;
    endfunction

    // Inputs driven in cycle k, sampled at edge k+1
    function void capture(bit rst_n, bit txv, logic [1:0] txb, tx_word_t w, bit rxv, logic [1:0] rxb, cplx_t rxval,
                          bit idle);
      longint k;
      tx_in_t t;
      rx_in_t r;
      k = edge_count;
      edge_count = k + 1;
      if (!rst_n && !pin_low_last) begin
        epoch_in++;
        fall_cycle = k;
        rise_cycle = -1;
        resume_cycle = -1;
        reset_window = 1;
        reset_applied = 0;
      end
      if (rst_n && pin_low_last) rise_cycle = k;
      pin_low_last = !rst_n;
      if (txv) begin
        t.cycle = k;
        t.epoch = epoch_in;
        t.branch = txb;
        t.word = w;
        tx_queue.push_back(t);
        tx_seen[k] = 1;
      end
      if (rxv) begin
        last_rx_cycle = k;
        r.branch = rxb;
        r.value = rxval;
        r.idle = idle;
        r.epoch = epoch_in;
        r.twin = rx_words.exists(k - 1);
        rx_words[k] = r;
      end
    endfunction

    // Acceptance of one TX word, once the RX words around it have shown the reset and cadence outcome
    function bit tx_accepted_at(tx_in_t t);
      if (t.epoch != epoch_applied) return 0;
      if (t.cycle >= fall_cycle) begin
        if (resume_cycle < 0) begin
          if (!rx_words.exists(t.cycle)) bench_fail($sformatf("TX word of cycle %0d near a reset without RX", t.cycle));
          return 0;
        end
        if (t.cycle < resume_cycle) begin
          if (t.cycle == resume_cycle - 1) bench_fail("TX word one cycle before the resume");
          return 0;
        end
      end
      if (tx_seen.exists(t.cycle - 1)) begin
        if (blk_parity < 0) begin
          bench_fail($sformatf("TX double word at cycle %0d before the clk_d2 phase is known", t.cycle));
          return 1;
        end
        if (int'((t.cycle - 1) & 1) == blk_parity) begin
          cadence_events++;
          return 0;
        end
      end
      return 1;
    endfunction

    function void process_tx(tx_in_t t);
      cplx_t u[2];
      int bin, b, free;
      longint env;
      TxRecord rec;
      logic [23:0] fcw;
      b = t.branch;
      basis(t.word, u[0], u[1], bin, env);

      // the new settings may start at this word
      if (window_open) begin
        free = -1;
        for (int h = 0; h < HYPS; h++) if (!hyp_alive[h] && free < 0) free = h;
        if (free < 0) begin
          bench_fail("too many oscillator hypotheses");
        end else begin
          hyp_alive[free] = 1;
          hyp_switched[free] = 1;
          for (int tt = 0; tt < 2; tt++)
            for (int br = 0; br < 4; br++) hyp_acc[free][tt][br] = hyp_acc[0][tt][br];
          for (int br = 0; br < 4; br++)
            for (int tt = 0; tt < 2; tt++)
              for (int k = 0; k < TAPS; k++) hist_x[br][free][tt][k] = hist_x[br][0][tt][k];
          foreach (tx_rec[c])
            for (int tt = 0; tt < 2; tt++)
              for (int k = 0; k < TAPS; k++) tx_rec[c].x[free][tt][k] = tx_rec[c].x[0][tt][k];
        end
      end

      // shift the branch history and mix under each hypothesis
      for (int k = TAPS - 1; k > 0; k--) begin
        hist_bin[b][k] = hist_bin[b][k - 1];
        for (int h = 0; h < HYPS; h++)
          for (int tt = 0; tt < 2; tt++) hist_x[b][h][tt][k] = hist_x[b][h][tt][k - 1];
      end
      hist_bin[b][0] = bin;
      for (int h = 0; h < HYPS; h++) begin
        if (!hyp_alive[h]) continue;
        for (int tt = 0; tt < 2; tt++) begin
          fcw = hyp_switched[h] ? fcw_new[tt] : fcw_old[tt];
          hist_x[b][h][tt][0] = rotate(u[tt], int'(hyp_acc[h][tt][b] >> 16));
          hyp_acc[h][tt][b] = (hyp_acc[h][tt][b] + longint'(fcw)) & 64'hFFFFFF;
        end
      end

      rec = new;
      rec.branch = t.branch;
      for (int k = 0; k < TAPS; k++) rec.tap_bin[k] = hist_bin[b][k];
      for (int h = 0; h < HYPS; h++)
        for (int tt = 0; tt < 2; tt++)
          for (int k = 0; k < TAPS; k++) rec.x[h][tt][k] = hist_x[b][h][tt][k];
      tx_rec[t.cycle] = rec;
      tx_accepted++;
      tx_cycles.push_back(t.cycle);
      if (tx_cycles.size() > 4000) void'(tx_cycles.pop_front());
      if (target_on) rx_target[t.cycle + LEAD] = estimate_target(rec);
    endfunction

    // Output of the word driven six cycles ago, sampled mid-cycle
    function void check(bit outv, logic [1:0] outb, cplx_t got);
      longint c, m;
      bit present;
      rx_in_t rx;
      tx_in_t t;
      c = edge_count;
      m = c - RX_LATENCY;

      // reset takes effect in the model
      if (reset_window && !reset_applied && c >= fall_cycle + 3) begin
        reset_applied = 1;
        epoch_applied = epoch_in;
        clear_datapath();
      end

      // with no RX word to show it, the block takes samples again by the limit at the latest
      if (reset_window && rise_cycle >= 0 && m >= rise_cycle + RESUME_LIMIT && last_rx_cycle < rise_cycle) begin
        resume_cycle = rise_cycle + RESUME_LIMIT;
        reset_window = 0;
        resumes++;
        last_resume_delay = RESUME_LIMIT;
      end

      present = rx_words.exists(m);
      if (present) rx = rx_words[m];
      if (present && rx.epoch == epoch_in && reset_window && m >= fall_cycle) begin
        // word of the reset window: dropped until the block resumes
        if (outv) begin
          if (rise_cycle < 0 || m < rise_cycle) begin
            fail($sformatf("RX word of cycle %0d accepted during rst_dp_n (fell at %0d)", m, fall_cycle));
          end else begin
            resume_cycle = m;
            reset_window = 0;
            resumes++;
            last_resume_delay = m - rise_cycle;
            if (verbose) $display("[%0t] %s: samples resume at cycle %0d, %0d after the pin rose", $time, name, m,
                                  m - rise_cycle);
          end
        end else begin
          dropped_rx++;
          present = 0;
          if (rise_cycle >= 0 && m >= rise_cycle + RESUME_LIMIT)
            fail($sformatf("RX word of cycle %0d dropped %0d cycles after rst_dp_n rose", m, m - rise_cycle));
        end
      end else if (present && rx.epoch != epoch_in) begin
        // word from before the pin fell: may still come out in the three cycles after
        if (outv && c >= fall_cycle + 3) fail($sformatf("RX word of cycle %0d came out after rst_dp_n fell", m));
        if (!outv) dropped_rx++;
        present = outv && c < fall_cycle + 3;
      end else if (present && rx.twin) begin
        if (blk_parity < 0) begin
          blk_parity = outv ? int'(m & 1) : int'((m - 1) & 1);
          if (verbose) $display("[%0t] %s: clk_d2 cycles start at parity %0d", $time, name, blk_parity);
        end
        if (int'((m - 1) & 1) == blk_parity) begin
          cadence_events++;
          dropped_rx++;
          if (outv) fail($sformatf("second RX word in one clk_d2 cycle (cycle %0d) not dropped", m));
          present = 0;
        end
      end

      if (outv && !present) begin
        if (!rx_words.exists(m) && c >= 3)
          fail($sformatf("rx_out_valid with no RX word six cycles earlier, out %0d,%0d", got.i, got.q));
      end else if (present && !outv) begin
        fail($sformatf("RX word of cycle %0d branch %0d missing at rx_out", m, rx.branch));
      end else if (present) begin
        checked++;
        if (outb != rx.branch) fail($sformatf("RX word of cycle %0d: branch %0d came out as %0d", m, rx.branch, outb));
        check_corrected(m, rx, got);
        if (got.i == 16'sh7FFF || got.i == 16'sh8000 || got.q == 16'sh7FFF || got.q == 16'sh8000) saturated++;
        meter_word(c, rx.branch, got, rx.idle);
      end
      if (!outv && c >= 3 && got != 0) fail($sformatf("rx_out %0d,%0d while rx_out_valid is low", got.i, got.q));

      // TX words whose acceptance is now known
      while (tx_queue.size() > 0 && tx_queue[0].cycle <= c - 8) begin
        t = tx_queue.pop_front();
        if (tx_accepted_at(t)) process_tx(t);
      end

      out_valid[c] = outv;
      out_value[c] = got;

      // forget old records
      if (out_valid.exists(c - 400)) begin
        out_valid.delete(c - 400);
        out_value.delete(c - 400);
      end
      if (rx_words.exists(c - 40)) rx_words.delete(c - 40);
      if (tx_seen.exists(c - 40)) tx_seen.delete(c - 40);
      if (tx_rec.exists(c - 40)) tx_rec.delete(c - 40);
      if (rx_target.exists(c - 40)) rx_target.delete(c - 40);
    endfunction

  endclass

endpackage
