// Testbench runs

`timescale 1ns / 1ps

package pimc_tests_pkg;
  import pimc_tb_pkg::*;
  import pimc_scoreboard_pkg::*;
  import pimc_ring_pkg::*;
  import pimc_driver_pkg::*;

  // Wait for one rewrite of all 256 addresses: 256 write slots at one slot in nine, plus start-up
  localparam int COPY_CYCLES = 256 * 18 + 512;
  localparam int SETTLE_NS = 700;

  class Bench;
    string name;
    Scoreboard sb;
    Ring ring;
    Driver drv;
    event dp_tick;
    bit rst_dp_n = 0;
    int errors = 0;
    logic [7:0] loaded[$];
    int fig_rx_latency = -1;
    int slot_words = -1;
    int fig_tx_latency = -1;

    function new(string test, Scoreboard scoreboard, Ring ring_model, Driver driver);
      name = test;
      sb = scoreboard;
      ring = ring_model;
      drv = driver;
      sb.name = {test, ": scoreboard"};
      ring.name = {test, ": ring"};
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= 30) $display("[%0t] error: %s: %s", $time, name, msg);
    endfunction

    function void note(string msg);
      $display("[%0t] %s: %s", $time, name, msg);
    endfunction

    task wait_dp(int n);
      repeat (n) @(dp_tick);
    endtask

    task wait_ns(real t);
      #(t);
      @(dp_tick);
    endtask

    function longint now_cycle();
      return sb.edge_count;
    endfunction

    // Traffic

    task stream(int rate_value = 1);
      drv.rate = rate_value;
      drv.tx_mode = TX_STREAM;
    endtask

    // Stop TX and let the last RX words and the scoreboard drain
    task tx_stop();
      drv.tx_mode = TX_OFF;
      wait_dp(LEAD + 30);
    endtask

    task wait_plan();
      while (drv.plan_busy()) wait_dp(8);
    endtask

    // Settings and tables

    function logic [31:0] random_coef(int amp);
      return word_of(rand_range(-amp, amp), rand_range(-amp, amp));
    endfunction

    task load_address(logic [7:0] addr, int amp, bit with_dither);
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < TAPS; k++) ring.master_write(t, k, addr, random_coef(amp));
      if (with_dither)
        for (int t = 0; t < 2; t++) ring.dither_write(t, addr, {$urandom, $urandom});
      sb.track(addr);
      loaded.push_back(addr);
    endtask

    task load_bins(int bin_list[$], int amp, bit with_dither);
      for (int b = 0; b < 4; b++)
        foreach (bin_list[i]) load_address({2'(b), 6'(bin_list[i])}, amp, with_dither);
    endtask

    task copy_live(bit wait_done = 1);
      ring.write(REG_CMD, 16'h1);
      sb.live_push_copy();
      if (wait_done) begin
        wait_dp(COPY_CYCLES);
        sb.live_settle();
      end
    endtask

    task clear_flags();
      ring.write(REG_CMD, 16'h2);
      wait_ns(SETTLE_NS);
    endtask

    task set_ctrl(bit cancel, bit run);
      ring.write(REG_CTRL, {14'h0, run, cancel});
    endtask

    task read_status(output logic [15:0] v);
      ring.read(REG_STATUS, v);
    endtask

    // Read the sticky flags before the next reset clears them
    task final_status();
      logic [15:0] v;
      ring.wait_up();
      read_status(v);
      note($sformatf("final status %04h", v));
    endtask

    // Oscillator settings are changed with TX stopped, so that every later word sees them
    task set_fcw(logic [23:0] f0, logic [23:0] f1, logic [23:0] fm);
      int saved;
      saved = drv.tx_mode;
      if (drv.tx_mode != TX_OFF) tx_stop();
      ring.write(REG_FCW0_LO, f0[15:0]);
      ring.write(REG_FCW0_HI, {8'h0, f0[23:16]});
      ring.write(REG_FCW1_LO, f1[15:0]);
      ring.write(REG_FCW1_HI, {8'h0, f1[23:16]});
      ring.write(REG_FCWM_LO, fm[15:0]);
      ring.write(REG_FCWM_HI, {8'h0, fm[23:16]});
      wait_ns(SETTLE_NS);
      sb.set_fcw_now(f0, f1);
      sb.meter_fcwm = fm;
      drv.tx_mode = saved;
    endtask

    // Wait until the scoreboard has seen the canceller reach its last requested state
    task wait_cancel(int limit_ns = 4000);
      realtime start;
      if (drv.tx_mode == TX_OFF) begin
        wait_ns(SETTLE_NS);
        sb.cancel_settle();
        return;
      end
      start = $realtime;
      while (sb.cancel_pending()) begin
        wait_dp(16);
        if ($realtime - start > limit_ns) begin
          // with no TX words every clk_d2 cycle is a write slot, so the change has surely landed
          if (drv.tx_mode != TX_OFF && sb.enable_now() != sb.enable_last())
            fail($sformatf("canceller change to branches %b not seen within %0d ns", sb.enable_last(), limit_ns));
          sb.cancel_settle();
          break;
        end
      end
    endtask

    task wait_engine_stopped(int limit_ns = 20000);
      logic [15:0] v;
      realtime start;
      start = $realtime;
      wait_ns(600);
      forever begin
        read_status(v);
        if (!v[ST_BUSY]) break;
        if ($realtime - start > limit_ns) begin
          fail("engine still busy after run was cleared");
          break;
        end
        wait_ns(200);
      end
    endtask

    // Resets

    task dp_reset_pulse(int length);
      @(dp_tick);
      rst_dp_n = 0;
      wait_dp(length);
      rst_dp_n = 1;
    endtask

    // rst_dp_n in traffic: TX runs into the first accepting cycle, then stops while the ring sends the set again
    task dp_reset_event(int length);
      longint resumes;
      int saved;
      saved = drv.tx_mode;
      resumes = sb.resumes;
      drv.gap_fill = 1;
      dp_reset_pulse(length);
      sb.window_start(ring.regs.fcw0, ring.regs.fcw1);
      sb.ctrl_push(ring.regs.ctrl);
      while (sb.rise_cycle < 0) wait_dp(1);
      while (sb.resumes == resumes) begin
        wait_dp(1);
        if (now_cycle() > sb.rise_cycle + 200) begin
          fail("samples did not resume after rst_dp_n");
          break;
        end
      end
      note($sformatf("samples resumed %0d cycles after rst_dp_n rose", sb.last_resume_delay));
      wait_dp(2);
      drv.tx_mode = TX_OFF;
      wait_dp(LEAD + 12);
      drv.gap_fill = 0;
      wait_ns(SETTLE_NS);
      sb.window_close();
      sb.cancel_settle();
      sb.meter_fcwm = ring.regs.fcwm;
      drv.tx_mode = saved;
    endtask

    // Bring-up

    task power_up();
      rst_dp_n = 0;
      fork
        begin
          wait_dp(16);
          rst_dp_n = 1;
        end
        begin
          ring.wait_cycles(5);
          ring.release_reset();
        end
      join
      ring.wait_up();
      note("resets released");
    endtask

    task check_defaults();
      logic [15:0] v;
      ring.read(REG_ID, v);
      if (v !== ID_VALUE) fail($sformatf("id reads %04h, expected %04h", v, ID_VALUE));
      ring.wait_reload();
      ring.readback_all(1);
      ring.read(REG_TBL_STATUS, v);
      if (v !== 0) fail($sformatf("tbl_status reads %04h after reset", v));
      for (int a = 8'h18; a <= 8'h1F; a++) begin
        if (a == 8'h19) continue;
        ring.read(8'(a), v);
        if (v !== 0) fail($sformatf("register %02h reads %04h after reset", a, v));
      end
      note("defaults read back");
    endtask

    // Masters for the given bins on every branch, a copy, and the canceller on
    task bring_up(int bin_list[$], int amp, bit with_dither, bit enable = 1);
      power_up();
      check_defaults();
      load_bins(bin_list, amp, with_dither);
      note($sformatf("%0d addresses loaded", loaded.size()));
      set_fcw(24'($urandom), 24'($urandom), 0);
      copy_live();
      if (enable) set_ctrl(1, 0);
      drv.bin_set = bin_list;
    endtask

    // Latency probes at the ports

    function longint first_output(longint from, longint to, cplx_t value);
      for (longint c = from; c <= to; c++)
        if (sb.out_valid.exists(c) && sb.out_valid[c] && sb.out_value[c] == value) return c;
      return -1;
    endfunction

    // An unpaired RX word passes unchanged; returns the cycles to rx_out
    task probe_rx(input int parity, output int latency);
      longint n, c;
      cplx_t v;
      n = now_cycle() + 4;
      if (int'(n & 1) != parity) n++;
      v = make_cplx(rand_range(-30000, 30000), rand_range(-30000, 30000));
      drv.rx_sched[n] = '{branch: 2'($urandom_range(3)), value: v, idle: 0, kind: 0};
      while (now_cycle() < n + 40) wait_dp(1);
      c = first_output(n, n + 40, v);
      latency = c < 0 ? -1 : int'(c - n);
    endtask

    // A TX word with RX words of its branch around the lead; returns the cycles from the TX word to the one
    // output that carries its estimate
    task probe_tx(input int parity, output int latency);
      longint n;
      tx_word_t w;
      logic [1:0] b;
      cplx_t values[longint];
      latency = -1;
      b = 2'($urandom_range(3));
      n = now_cycle() + 6;
      if (int'(n & 1) != parity) n++;
      w = tx_for_bin(drv.bin_set[drv.bin_set.size() - 1]);
      drv.tx_sched[n] = '{branch: b, word: w};
      for (int d = 8; d <= 24; d += 2) begin
        values[n + d] = random_rx(4000);
        drv.rx_sched[n + d] = '{branch: b, value: values[n + d], idle: 0, kind: 0};
      end
      while (now_cycle() < n + 50) wait_dp(1);
      for (int d = 8; d <= 24; d += 2) begin
        longint c;
        c = n + d + RX_LATENCY;
        if (sb.out_valid[c] && sb.out_value[c] != values[n + d] && latency < 0) latency = int'(c - n);
      end
    endtask

    task latency_probes();
      int lat;
      int rx_lat;
      for (int p = 0; p < 2; p++) begin
        probe_rx(p, rx_lat);
        if (rx_lat != RX_LATENCY) fail($sformatf("RX latency %0d at parity %0d, expected %0d", rx_lat, p, RX_LATENCY));
        if (rx_lat > fig_rx_latency) fig_rx_latency = rx_lat;
        for (int tries = 0; tries < 3; tries++) begin
          probe_tx(p, lat);
          if (lat >= 0) break;
        end
        if (lat != TX_LATENCY) fail($sformatf("TX latency %0d at parity %0d, expected %0d", lat, p, TX_LATENCY));
        if (lat > fig_tx_latency) fig_tx_latency = lat;
        note($sformatf("parity %0d: RX latency %0d, TX latency %0d", p, rx_lat, lat));
      end
    endtask

    task print_latency();
      $display("FIGURE rx_latency %0d", fig_rx_latency);
      $display("FIGURE tx_latency %0d", fig_tx_latency);
    endtask

    // Engine model for constant traffic on one address

    function void coefs_for(int sign, int iteration, int amount, logic [7:0] addr, ref logic [31:0] out[int]);
      int kk;
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < TAPS; k++) begin
          kk = sb.key(t, k, addr);
          out[kk] = sign == 0 ? sb.master[kk] :
                    perturb(sb.master[kk], sb.dither[t * 256 + int'(addr)], iteration, k, sign * amount);
        end
    endfunction

    // Estimate for word n of a span of one constant TX word on one address; 64 words of either oscillator
    // make a whole number of turns, so every span of the branch is alike
    function cplx_t span_estimate(tx_word_t w, logic [7:0] addr, logic [31:0] coefs[int], logic [23:0] fcw, int n);
      cplx_t u[2];
      int bin, p;
      longint env, sr, sq;
      basis(w, u[0], u[1], bin, env);
      sr = 0;
      sq = 0;
      for (int k = 0; k < TAPS; k++) begin
        p = int'(((longint'(n - k + 64) * longint'(fcw)) & 64'hFFFFFF) >> 16);
        for (int t = 0; t < 2; t++) mac(sr, sq, coef_of(coefs[sb.key(t, k, addr)]), rotate(u[t], p));
      end
      return round_estimate(sr, sq);
    endfunction

    // Power of one counted output of that span, with the RX word set to the target's estimate
    function longint span_power(tx_word_t w, logic [7:0] addr, logic [31:0] live[int], logic [31:0] aim[int],
                                logic [23:0] fcw, logic [23:0] fcwm);
      longint acc, s1i, s1q, s2i, s2q, di, dq;
      cplx_t m, out;
      acc = 0;
      s1i = 0;
      s1q = 0;
      s2i = 0;
      s2q = 0;
      for (int n = 0; n < 64; n++) begin
        out = correct(span_estimate(w, addr, aim, fcw, n), span_estimate(w, addr, live, fcw, n));
        m = rotate(out, int'(acc >> 16));
        acc = (acc + longint'(fcwm)) & 64'hFFFFFF;
        s1i += longint'(m.i);
        s1q += longint'(m.q);
        if (n % 8 == 7) begin
          s2i += rnd(s1i, 3);
          s2q += rnd(s1q, 3);
          s1i = 0;
          s1q = 0;
        end
      end
      di = rnd(s2i, 3);
      dq = rnd(s2q, 3);
      return di * di + dq * dq;
    endfunction

    // workload: sustained full-cadence traffic with the engine running

    task run_workload();
      logic [15:0] v;
      longint p, p_expected, count0, iter_seen;
      realtime t0;
      int planned;
      real msps;
      bring_up('{12, 63}, 20000, 1);
      ring.write(REG_DWELL, 2);
      ring.write(REG_STEP, 32);
      ring.write(REG_MU, 8);
      wait_cancel();
      latency_probes();

      // idle windows of zero TX and a constant residual give P+ equal to P-, so the masters stay
      drv.rx_value = make_cplx(rand_range(-9000, 9000), rand_range(-9000, 9000));
      p_expected = 2 * power(rotate(drv.rx_value, 0));
      drv.idle_period = 2400;
      drv.idle_len = 760;
      drv.zero_lead = 24;
      drv.stream_words = 0;
      drv.rx_amp = 12000;
      stream(1);
      wait_dp(400);
      note("engine started on sustained traffic");
      set_ctrl(1, 1);
      for (int i = 0; i < 2; i++) begin
        sb.live_push_engine(1, i, 32);
        sb.live_push_engine(-1, i, 32);
      end
      planned = 2;

      t0 = $realtime;
      count0 = sb.checked;
      iter_seen = 0;
      repeat (8) begin
        wait_ns(3000);
        ring.read(REG_ITER, v);
        if (v > iter_seen) begin
          iter_seen = v;
          ring.read_wide(REG_PPLUS0, p);
          if (p != p_expected) fail($sformatf("P+ %0d, expected %0d", p, p_expected));
          ring.read_wide(REG_PMINUS0, p);
          if (p != p_expected) fail($sformatf("P- %0d, expected %0d", p, p_expected));
        end
        while (planned < iter_seen + 2) begin
          sb.live_push_engine(1, planned % 8, 32);
          sb.live_push_engine(-1, planned % 8, 32);
          planned++;
        end
      end
      msps = real'(sb.checked - count0) * 1000.0 / ($realtime - t0);
      $display("FIGURE rx_msps %0.2f", msps);
      if (msps < 491.52 * 0.999) fail($sformatf("corrected rate %0.2f MS/s below 491.52", msps));
      note($sformatf("%0d iterations on sustained traffic, %0.2f corrected MS/s", iter_seen, msps));
      if (iter_seen < 1) fail("engine completed no iteration in the workload");

      // stop: the pass in progress ends and the masters are copied to live
      set_ctrl(1, 0);
      sb.live_push_copy();
      wait_engine_stopped();
      wait_ns(SETTLE_NS);
      sb.live_settle();
      ring.read(REG_ITER, v);
      note($sformatf("engine stopped after %0d iterations", v));
      wait_ns(2000);
      print_latency();
      tx_stop();
    endtask

    // bypass: RX out equals RX in from reset until the canceller is set

    task run_bypass();
      logic [15:0] v;
      int lat;
      drv.bin_set = '{0, 7};
      drv.rx_amp = 30000;
      drv.gap_fill = 1;
      stream(1);
      fork
        begin
          wait_dp(24);
          rst_dp_n = 1;
        end
        begin
          ring.wait_cycles(6);
          ring.release_reset();
        end
      join
      while (sb.resumes == 0 && now_cycle() < 400) wait_dp(1);
      wait_dp(4);
      drv.gap_fill = 0;
      ring.wait_up();
      note($sformatf("resets released under traffic, samples taken %0d cycles after rst_dp_n rose",
                     sb.last_resume_delay));
      check_defaults();
      load_bins('{0, 7}, 30000, 0);
      note("masters loaded under traffic with the canceller off");
      copy_live();
      note("copy done with the canceller off");
      tx_stop();
      probe_rx(0, lat);
      if (lat != RX_LATENCY) fail($sformatf("bypass RX latency %0d", lat));
      probe_rx(1, lat);
      if (lat != RX_LATENCY) fail($sformatf("bypass RX latency %0d", lat));
      stream(1);
      wait_ns(500);
      if (sb.corrected != 0) fail($sformatf("%0d words changed with the canceller off", sb.corrected));
      note($sformatf("%0d words passed unchanged before the canceller was set", sb.checked));
      set_ctrl(1, 0);
      wait_cancel();
      wait_ns(4000);
      if (sb.corrected == 0) fail("no word was corrected after the canceller was set");
      read_status(v);
      if (v[ST_CADENCE] || v[ST_ALIGN])
        fail($sformatf("sticky flags set in legal traffic across the canceller change: status %04h", v));
      note($sformatf("%0d words corrected", sb.corrected));

      // the flags stay clear in legal traffic, and across the canceller going off
      clear_flags();
      wait_ns(2000);
      read_status(v);
      if (v[ST_CADENCE] || v[ST_ALIGN]) fail($sformatf("sticky flags set in legal traffic: status %04h", v));
      set_ctrl(0, 0);
      wait_cancel();
      wait_ns(1000);
      read_status(v);
      if (v[ST_CADENCE] || v[ST_ALIGN]) fail($sformatf("sticky flags set by the canceller going off: status %04h", v));
      tx_stop();
    endtask

    // latency: both latencies at both clk_dp phases

    task run_latency();
      bring_up('{7}, 20000, 0);
      wait_cancel();
      latency_probes();
      for (int p = 0; p < 2; p++) begin
        drv.phase = p;
        drv.gap = rand_range(0, 8);
        stream(1);
        wait_ns(2500);
        tx_stop();
      end

      // a reset moves the block's clk_d2 phase against the bench's
      stream(1);
      wait_ns(500);
      dp_reset_event(8);
      tx_stop();
      latency_probes();
      drv.phase = 1 - drv.phase;
      stream(1);
      wait_ns(2500);
      tx_stop();
      print_latency();
    endtask

    // reset_dp: rst_dp_n alone in traffic, in a settings transfer, in a table access, in a copy, and held long

    // A dither write left pending in rst_dp_n while the table registers are rewritten. The access in flight must
    // keep the address and data of its tbl_cmd write, and every field of the new values differs from those.
    localparam logic [7:0] HELD_ADDR = 8'hF8;

    task pending_rewrite_start(output logic [63:0] word);
      logic [15:0] v;
      word = {$urandom, $urandom};
      ring.tbl_start(1, 1, 1, HELD_ADDR, word);
      ring.read(REG_TBL_STATUS, v);
      if (!v[0]) fail($sformatf("tbl_status %04h: table write not pending in rst_dp_n", v));
      ring.write(REG_TBL_ADDR, {3'b0, 1'b0, 4'(1 * TAPS + 1), ~HELD_ADDR});
      for (int j = 0; j < 4; j++) ring.write(8'(REG_TBL_DATA0 + j), ~word[16 * j +: 16]);
    endtask

    task pending_rewrite_check(logic [63:0] word);
      bit done;
      ring.tbl_wait(done);
      if (!done) fail("table write pending across rst_dp_n refused");
      ring.expect_reg(REG_TBL_ADDR);
      for (int j = 0; j < 4; j++) ring.expect_reg(8'(REG_TBL_DATA0 + j));
      ring.dither_expect(1, HELD_ADDR, word);
      ring.master_expect(1, 1, ~HELD_ADDR, sb.master[sb.key(1, 1, ~HELD_ADDR)]);
    endtask

    task run_reset_dp();
      logic [15:0] v;
      logic [31:0] word;
      logic [63:0] held_word;
      logic [7:0] spare;
      logic [7:0] setting[$];
      int kinds[$];
      int offsets[$];
      bit done;
      bring_up('{7}, 20000, 0);
      wait_cancel();
      stream(1);
      wait_ns(1500);
      spare = 8'hC5;
      setting = '{REG_DWELL, REG_STEP, REG_MU, REG_FCWM_LO};

      // settings transfers are hit at offsets in clk_dp cycles from the data word of the write
      kinds = '{0, 1, 1, 1, 1, 1, 2, 3, 4, 5};
      offsets = '{0, 0, 10, 20, 32, 48, 0, 0, 0, 0};
      foreach (kinds[e]) begin
        drv.gap = rand_range(0, 8);
        case (kinds[e])
          0: begin
            note("rst_dp_n in mid traffic");
            wait_dp(rand_range(1, 200));
            dp_reset_event(8);
          end
          1: begin
            note($sformatf("rst_dp_n %0d cycles into a settings transfer", offsets[e]));
            fork
              ring.write(setting[e % 4], 16'(rand_range(1, 100)));
              begin
                ring.wait_cycles(2);
                wait_dp(offsets[e]);
                dp_reset_event(8);
              end
            join
          end
          2: begin
            note("canceller off and on across a reset");
            set_ctrl(0, 0);
            wait_dp(rand_range(0, 60));
            dp_reset_event(8);
            wait_cancel();
            set_ctrl(1, 0);
            wait_cancel();
          end
          3: begin
            note("rst_dp_n during a table write");
            word = random_coef(30000);
            ring.tbl_start(1, 0, 1 * TAPS + 1, spare, {32'h0, word});
            wait_dp(rand_range(0, 20));
            dp_reset_event(8);
            ring.tbl_wait(done);
            if (!done) fail("table write refused across rst_dp_n");
            ring.master_expect(1, 1, spare, word);
          end
          4: begin
            note("rst_dp_n during a copy with a changed master");
            for (int k = 0; k < TAPS; k++) ring.master_write(0, k, loaded[e % 4], random_coef(20000));
            copy_live(0);
            wait_ns(500 + rand_range(0, 2500));
            dp_reset_event(8);
            copy_live();
          end
          5: begin
            note("rst_dp_n held for 2 us, status read in reset, table registers rewritten under a pending write");
            fork
              dp_reset_event(2200);
              begin
                wait_ns(300);
                pending_rewrite_start(held_word);
                read_status(v);
                if (!v[ST_DP_RESET]) fail($sformatf("status %04h does not show the datapath in reset", v));
              end
            join
            pending_rewrite_check(held_word);
          end
          default: ;
        endcase
        ring.readback_settings();
        wait_ns(500);
      end

      // a ring reset reloads the register file from the datapath, which must hold the same set
      note("ring reset to read back the datapath's set");
      ring.pulse_reset(4);
      ring.wait_up();
      ring.wait_reload();
      ring.tbl_addr = 0;
      for (int j = 0; j < 4; j++) ring.tbl_data[j] = 0;
      ring.readback_all();
      tx_stop();
    endtask

    // reset_cfg: rst_cfg_n alone; samples continue, the register file reloads from the datapath

    task cfg_reset_event(int kind, int offset);
      int status, id;
      logic [15:0] v, old_dwell, new_dwell;
      logic [31:0] old_word, new_word, word;
      bit done;
      old_dwell = ring.regs.dwell;
      new_dwell = old_dwell;
      old_word = 0;
      new_word = 0;
      case (kind)
        0: begin
          id = ring.start_frame(header(4'(NODE_ID), 1'b1, 1'b0, 2'b00, REG_STEP), 0);
          ring.wait_cycles(offset + 1);
          ring.pulse_reset(4);
          ring.wait_frame(id, status, v);
        end
        1: begin
          new_dwell = 16'(rand_range(1, 300));
          id = ring.start_frame(header(4'(NODE_ID), 1'b0, 1'b0, 2'b00, REG_DWELL), new_dwell);
          ring.wait_cycles(2 + offset);
          ring.pulse_reset(4);
          ring.wait_frame(id, status, v);
        end
        2: begin
          id = ring.start_frame(header(4'(NODE_ID), 1'b0, 1'b0, 2'b00, REG_CTRL), 16'h0);
          sb.cancel_push(0);
          ring.wait_cycles(2 + offset);
          ring.pulse_reset(4);
          ring.wait_frame(id, status, v);
        end
        3: begin
          word = random_coef(30000);
          ring.master_read(1, TAPS - 1, 8'hE1, old_word, done);
          ring.tbl_start(1, 0, 1 * TAPS + TAPS - 1, 8'hE1, {32'h0, word});
          ring.wait_cycles(offset);
          ring.pulse_reset(4);
          new_word = word;
        end
        default: ;
      endcase

      // first cycle in which the node takes words again: a settings write, busy until the reload is done
      ring.wait_up();
      ring.write_try(REG_STEP, ring.regs.step, status);
      note($sformatf("settings write in the first cycle after the ring reset answered %0d", status));
      ring.read(REG_ID, v);
      if (v !== ID_VALUE) fail($sformatf("read after rst_cfg_n gave %04h", v));
      ring.wait_reload();

      // the register file now holds the datapath's set, and the table registers their reset values
      ring.tbl_addr = 0;
      for (int j = 0; j < 4; j++) ring.tbl_data[j] = 0;
      if (kind == 1) begin
        ring.read(REG_DWELL, v);
        if (v !== old_dwell && v !== new_dwell)
          fail($sformatf("dwell reads %0d after reload, expected %0d or %0d", v, old_dwell, new_dwell));
        ring.regs.dwell = v;
        note($sformatf("dwell after the reload: %0s", v == new_dwell ? "new" : "old"));
      end
      if (kind == 2) begin
        ring.read(REG_CTRL, v);
        note($sformatf("canceller after the reload: %0d", v[0]));
        ring.regs.ctrl = v[5:0];
        if (v[0]) begin
          if (!sb.cancel_now()) fail("register file reloaded cancel 1 but the datapath applied 0");
          sb.cancel_force(1);
        end else begin
          wait_cancel();
          set_ctrl(1, 0);
          wait_cancel();
        end
      end
      ring.readback_all();
      if (kind == 3) begin
        ring.master_read(1, TAPS - 1, 8'hE1, word, done);
        if (!done) fail("master read after rst_cfg_n refused");
        else if (word !== old_word && word !== new_word)
          fail($sformatf("master after rst_cfg_n in an access reads %08h, expected %08h or %08h", word, old_word,
                         new_word));
      end
    endtask

    task run_reset_cfg();
      int kinds[$];
      int offsets[$];
      bring_up('{7}, 20000, 0);
      wait_cancel();
      stream(1);
      wait_ns(1000);
      // offsets in clk_cfg cycles from the data word of the frame in flight
      kinds = '{0, 1, 2, 1, 2, 1, 2, 3, 0, 3, 1, 2};
      offsets = '{0, -1, -1, 0, 0, 1, 1, 0, 1, 2, 3, 3};
      foreach (kinds[e]) begin
        note($sformatf("rst_cfg_n event %0d, offset %0d", kinds[e], offsets[e]));
        cfg_reset_event(kinds[e], offsets[e]);
        wait_ns(500);
      end
      tx_stop();
    endtask

    // reset_both: both resets at their minimum lengths with random overlap

    task run_reset_both();
      logic [15:0] v;
      settings_t saved_regs;
      int lead_ns, id;
      bring_up('{7}, 20000, 0);
      wait_cancel();
      stream(1);
      wait_ns(1000);
      for (int e = 0; e < 4; e++) begin
        lead_ns = rand_range(-60, 60);
        note($sformatf("both resets, rst_dp_n %0d ns after rst_cfg_n", lead_ns));
        saved_regs = ring.regs;
        if (e % 2 == 1) id = ring.start_frame(header(4'(NODE_ID), 1'b0, 1'b0, 2'b00, REG_MU), 16'(rand_range(1, 99)));
        tx_stop();
        drv.gap_fill = 1;
        fork
          begin
            if (lead_ns < 0) #(-lead_ns);
            ring.pulse_reset(4);
          end
          begin
            if (lead_ns > 0) #(lead_ns);
            dp_reset_pulse(8);
          end
        join
        sb.window_start(0, 0);
        ring.wait_up();
        ring.read(REG_ID, v);
        if (v !== ID_VALUE) fail($sformatf("first read after both resets gave %04h", v));
        ring.wait_reload();
        wait_ns(1000);
        drv.gap_fill = 0;

        // both sides were cleared: the defaults everywhere, or else the previous set everywhere
        ring.regs = default_settings();
        ring.tbl_addr = 0;
        for (int j = 0; j < 4; j++) ring.tbl_data[j] = 0;
        ring.read(REG_CTRL, v);
        if (v != 0) begin
          ring.regs = saved_regs;
          note("both resets left the previous set in the register file");
        end
        ring.readback_all();
        sb.window_close();
        sb.ctrl_force(ring.regs.ctrl);
        sb.set_fcw_now(ring.regs.fcw0, ring.regs.fcw1);
        set_fcw(24'($urandom), 24'($urandom), 0);
        set_ctrl(1, 0);
        wait_ns(SETTLE_NS);
        sb.cancel_settle();
        stream(1);
        wait_ns(1500);
      end
      tx_stop();
    endtask

    // engine and meter_idle: a controlled residual, so that every counted span of a dwell has one power

    task run_engine(bit meter_case);
      logic [7:0] addr;
      tx_word_t w;
      logic [31:0] target_coefs[int];
      logic [31:0] plus_c[int];
      logic [31:0] minus_c[int];
      cplx_t rx;
      longint pp, pm, p;
      logic [15:0] v;
      logic [23:0] fcw, fcwm;
      int step, mu, dwell, iterations;
      int direction[$];
      bit done;
      logic [31:0] word;
      logic [63:0] d0, d1;

      step = 600;
      mu = 150;
      dwell = 2;
      iterations = meter_case ? 1 : 2;
      // in the meter case the residual turns with the term oscillators and the meter turns it back
      fcw = meter_case ? 24'h0C0000 : 24'h0;
      fcwm = meter_case ? 24'hF40000 : 24'h0;
      addr = {2'b0, 6'd7};
      power_up();
      check_defaults();
      load_address(addr, 12000, 1);
      if (!meter_case) begin
        // the second iteration's signs invert the first's, so that both update directions occur
        d0 = sb.dither[addr];
        d1 = sb.dither[256 + addr];
        d0[15:8] = ~d0[7:0];
        d1[15:8] = ~d1[7:0];
        ring.dither_write(0, addr, d0);
        ring.dither_write(1, addr, d1);
      end
      drv.bin_set = '{7};
      ring.write(REG_DWELL, 16'(dwell));
      ring.write(REG_STEP, 16'(step));
      ring.write(REG_MU, 16'(mu));
      set_fcw(fcw, fcw, fcwm);
      copy_live();
      set_ctrl(1, 0);

      // constant TX on branch 0 and RX words that the first plus rewrite cancels exactly
      w = tx_for_bin(7);
      drv.const_word = w;
      drv.content = 1;
      drv.branch_mode = 1;
      drv.fixed_branch = 0;
      coefs_for(1, 0, step, addr, target_coefs);
      sb.target = target_coefs;
      sb.target_on = 1;
      rx = '0;
      drv.rx_value = rx;
      drv.rx_mode = RX_TARGET;
      drv.idle_noise = meter_case;
      note($sformatf("TX word %0d,%0d,%0d,%0d, oscillators %06h and %06h", w.ai, w.aq, w.bi, w.bq, fcw, fcwm));

      // start the engine, in the engine run after its reset cases
      if (meter_case) begin
        wait_cancel();
        for (int b = 0; b < 4; b++) drv.rx_driven[b] = 0;
        set_ctrl(1, 1);
        sb.live_push_engine(1, 0, step);
        drv.tx_mode = TX_PLAN;
      end else begin
        engine_resets(w, addr, rx, step, fcw, fcwm);
      end

      for (int i = 0; i < iterations; i++) begin
        coefs_for(1, i, step, addr, plus_c);
        coefs_for(-1, i, step, addr, minus_c);
        pp = dwell * span_power(w, addr, plus_c, target_coefs, fcw, fcwm);
        pm = dwell * span_power(w, addr, minus_c, target_coefs, fcw, fcwm);
        note($sformatf("iteration %0d: predicted P+ %0d, P- %0d", i, pp, pm));

        // plus dwell once the rewrite has surely ended
        drv.plan.push_back('{words: 120, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
        wait_dp(COPY_CYCLES);
        sb.live_push_engine(-1, i, step);
        dwell_plan(meter_case, rx, dwell);
        wait_plan();
        wait_ns(1200);
        ring.read_wide(REG_PPLUS0, p);
        if (p != pp) fail($sformatf("iteration %0d: P+ %0d, expected %0d", i, p, pp));
        if (meter_case) meter_check(p, dwell, "P+");

        // minus dwell, then the update
        drv.plan.push_back('{words: 120, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
        wait_dp(COPY_CYCLES);
        sb.master_update(i, mu, pp, pm);
        direction.push_back(pp < pm ? 1 : (pp > pm ? -1 : 0));
        sb.live_push_engine(1, i + 1, step);
        dwell_plan(0, rx, dwell);
        wait_plan();

        // in the meter case the run is cleared in the next plus rewrite, slowed by traffic: the rewrite ends,
        // then the masters are copied to live
        if (meter_case) begin
          drv.plan.push_back('{words: 2000, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
          wait_ns(600);
          note("run cleared in a rewrite");
          set_ctrl(1, 0);
          sb.live_push_copy();
        end
        wait_ns(1200);
        ring.read_wide(REG_PMINUS0, p);
        if (p != pm) fail($sformatf("iteration %0d: P- %0d, expected %0d", i, p, pm));
        if (meter_case) meter_check(p, dwell, "P-");
        wait_ns(800);
        ring.read(REG_ITER, v);
        if (v != 16'(i + 1)) fail($sformatf("iter reads %0d after iteration %0d", v, i));

        // ring access to the tables is refused while the engine runs, and a copy waits for the stop
        if (i == 0 && !meter_case) begin
          ring.master_read(0, 0, addr, word, done);
          if (done) fail("master read done while the engine runs");
          ring.tbl_start(1, 0, 2, addr, {32'h0, 32'h12345678});
          ring.tbl_wait(done);
          if (done) fail("master write done while the engine runs");
          ring.write(REG_CMD, 16'h1);
          note("table access refused while running, copy queued");
        end
      end

      // otherwise the run is cleared in the plus dwell: the dwell is abandoned and the masters are copied to live
      if (!meter_case) begin
        drv.plan.push_back('{words: 120, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
        wait_dp(COPY_CYCLES);
        note("run cleared in a dwell");
        set_ctrl(1, 0);
        sb.live_push_copy();
      end
      // the engine shows busy until its final copy is done
      wait_engine_stopped();
      sb.live_settle();
      drv.plan.push_back('{words: 300, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
      wait_plan();
      tx_stop();
      ring.read(REG_ITER, v);
      if (v != 16'(iterations)) fail($sformatf("iter reads %0d after the stop, expected %0d", v, iterations));
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < TAPS; k++) ring.master_expect(t, k, addr, sb.master[sb.key(t, k, addr)]);
      foreach (direction[i]) note($sformatf("iteration %0d update direction %0d", i, direction[i]));
      if (!meter_case && !(1 inside {direction} && -1 inside {direction}))
        fail("the run did not exercise both update directions");

      // engine start while a ring access is pending: the access completes first
      note("engine start with a table write pending");
      word = random_coef(20000);
      ring.tbl_start(1, 0, 1 * TAPS + 2, 8'hF3, {32'h0, word});
      set_ctrl(1, 1);
      ring.tbl_wait(done);
      if (!done) fail("table write pending at engine start was refused");
      sb.live_push_engine(1, iterations % 8, step);
      wait_ns(500);
      set_ctrl(1, 0);
      sb.live_push_copy();
      wait_engine_stopped();
      ring.master_expect(1, 2, 8'hF3, word);

      // a second table command while one is pending answers busy
      begin
        int ids[$];
        int status;
        logic [15:0] r;
        ids.push_back(ring.start_frame(header(4'(NODE_ID), 1'b0, 1'b0, 2'b00, REG_TBL_CMD), 16'h1));
        ids.push_back(ring.start_frame(header(4'(NODE_ID), 1'b0, 1'b0, 2'b00, REG_TBL_CMD), 16'h1));
        ring.wait_frame(ids[0], status, r);
        if (status != RING_OK) fail($sformatf("tbl_cmd answered %0d", status));
        ring.wait_frame(ids[1], status, r);
        if (status != RING_BUSY) fail($sformatf("tbl_cmd during a pending access answered %0d", status));
        ring.tbl_wait(done);
      end
      if (meter_case) meter_levels(fcw);
    endtask

    // Reset cases: a reset with the engine running in its first rewrite, then a partial dwell, a stop and a reset
    // with the engine and the meter stopped, so that nothing of that dwell may reach the next one
    task engine_resets(tx_word_t w, logic [7:0] addr, cplx_t rx, int step, logic [23:0] fcw, logic [23:0] fcwm);
      logic [15:0] v;
      longint p;
      stream(1);
      wait_ns(500);
      wait_cancel();
      set_ctrl(1, 1);
      sb.live_push_engine(1, 0, step);
      wait_ns(2000);
      note("rst_dp_n with the engine running in its first rewrite");
      tx_stop();
      dp_reset_pulse(8);
      sb.cancel_push(1);
      wait_ns(1500);
      ring.readback_all();
      sb.cancel_settle();
      sb.set_fcw_now(fcw, fcw);
      sb.meter_fcwm = fcwm;
      for (int b = 0; b < 4; b++) drv.rx_driven[b] = 0;

      // the ring has restarted the engine
      drv.tx_mode = TX_PLAN;
      drv.plan.push_back('{words: 120, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
      wait_dp(COPY_CYCLES);
      wait_plan();
      drv.plan.push_back('{words: int'((64 - (drv.rx_driven[0] % 64)) % 64), idle: 0, quiet: 0, quiet_idle: 0,
                           rx_kind: RX_TARGET, rx_value: rx});
      drv.plan.push_back('{words: 64, idle: 1, quiet: 0, quiet_idle: 0, rx_kind: RX_CONST,
                           rx_value: make_cplx(15000, -12000)});
      drv.plan.push_back('{words: 40, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
      wait_plan();
      set_ctrl(1, 0);
      sb.live_push_copy();
      wait_engine_stopped();
      note("rst_dp_n with the engine and meter stopped after a partial dwell");
      tx_stop();
      dp_reset_pulse(8);
      sb.cancel_push(1);
      wait_ns(1500);
      ring.readback_all();
      ring.read(REG_ITER, v);
      if (v != 0) fail($sformatf("iter reads %0d after rst_dp_n", v));
      ring.read_wide(REG_PPLUS0, p);
      if (p != 0) fail($sformatf("P+ reads %0d after rst_dp_n", p));
      sb.cancel_settle();
      sb.set_fcw_now(fcw, fcw);
      sb.meter_fcwm = fcwm;
      for (int b = 0; b < 4; b++) drv.rx_driven[b] = 0;
      set_ctrl(1, 1);
      sb.live_push_engine(1, 0, step);
      drv.tx_mode = TX_PLAN;
    endtask

    // Dwell traffic aligned to a span: for the meter case a span that turns idle after a pause and one that
    // ends on a non-idle word, then dwell idle spans
    task dwell_plan(bit meter_case, cplx_t rx, int dwell);
      int lead;
      cplx_t big;
      wait_plan();
      lead = int'((64 - (drv.rx_driven[0] % 64)) % 64);
      big = make_cplx(sat16(longint'(rx.i) + 20000), sat16(longint'(rx.q) - 15000));
      if (lead > 0) drv.plan.push_back('{words: lead, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
      if (meter_case) begin
        drv.plan.push_back('{words: 40, idle: 0, quiet: 30, quiet_idle: 1, rx_kind: RX_CONST, rx_value: big});
        drv.plan.push_back('{words: 24, idle: 1, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
        drv.plan.push_back('{words: 63, idle: 1, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
        drv.plan.push_back('{words: 1, idle: 0, quiet: 20, quiet_idle: 1, rx_kind: RX_CONST, rx_value: big});
      end
      drv.plan.push_back('{words: 64 * dwell, idle: 1, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
      drv.plan.push_back('{words: 64, idle: 0, quiet: 0, quiet_idle: 0, rx_kind: RX_TARGET, rx_value: rx});
    endtask

    task meter_check(longint p, int dwell, string which);
      longint best;
      if (!sb.meter_match(p, dwell, 0, now_cycle(), best))
        fail($sformatf("%s %0d is no sum of %0d idle spans at rx_out (first candidate %0d)", which, p, dwell, best));
    endtask

    // Idle RX alone with its own level on each branch, the canceller off, the meter oscillator stopped and the
    // engine running. The branches' spans end in turn and each branch's spans have one power, so a dwell of four
    // counted outputs holds every branch once wherever the meter is armed, and P+ and P- are both the sum of the
    // four branch powers.
    task meter_levels(logic [23:0] fcw);
      logic [15:0] v, iter_before;
      longint p, expected, level_cycle;
      longint branch_power[4];
      int amp[4];
      realtime start;
      note("meter on idle RX with its own level on each branch");
      amp = '{24000, 400, 7000, 15000};
      for (int b = 0; b < 4; b++) begin
        drv.level[b] = make_cplx(rand_range(amp[b] / 2, amp[b]) * ($urandom_range(1) ? 1 : -1),
                                 rand_range(-amp[b], amp[b]));
        branch_power[b] = -1;
      end

      // stop the meter oscillator, which would sum a constant level to nothing
      set_fcw(fcw, fcw, 0);
      ring.write(REG_DWELL, 16'd4);
      ring.read(REG_ITER, iter_before);
      level_cycle = now_cycle();
      drv.rx_levels = 1;
      set_ctrl(0, 1);
      wait_cancel();

      // wait for one iteration; its update keeps the masters, since P+ equals P-
      start = $realtime;
      forever begin
        wait_ns(500);
        ring.read(REG_ITER, v);
        if (v != iter_before) break;
        if ($realtime - start > 40000) begin
          fail("no iteration completed on the branch levels");
          break;
        end
      end
      set_ctrl(0, 0);
      sb.live_push_copy();
      wait_engine_stopped();
      sb.live_settle();

      // take one power per branch from the spans seen at rx_out
      foreach (sb.spans[j]) begin
        if (!sb.spans[j].idle || sb.spans[j].start <= level_cycle) continue;
        if (branch_power[sb.spans[j].branch] >= 0 && branch_power[sb.spans[j].branch] != sb.spans[j].power)
          sb.bench_fail($sformatf("branch %0d spans of one level have powers %0d and %0d", sb.spans[j].branch,
                                  branch_power[sb.spans[j].branch], sb.spans[j].power));
        branch_power[sb.spans[j].branch] = sb.spans[j].power;
      end
      expected = 0;
      for (int b = 0; b < 4; b++) begin
        if (branch_power[b] < 0) sb.bench_fail($sformatf("no idle span of branch %0d", b));
        expected += branch_power[b];
        note($sformatf("branch %0d level %0d,%0d, span power %0d", b, drv.level[b].i, drv.level[b].q,
                       branch_power[b]));
      end
      ring.read_wide(REG_PPLUS0, p);
      if (p != expected) fail($sformatf("branch levels: P+ %0d, expected %0d", p, expected));
      meter_check(p, 4, "P+");
      ring.read_wide(REG_PMINUS0, p);
      if (p != expected) fail($sformatf("branch levels: P- %0d, expected %0d", p, expected));
      meter_check(p, 4, "P-");
      drv.rx_levels = 0;
      wait_dp(LEAD + 30);
    endtask

    // meter_phases: idle RX words in both phases of clk_d2 with the canceller off and the engine running

    task run_meter_phases();
      logic [15:0] v;
      longint n, p_plus, p_minus, run_cycle, best;
      realtime start;
      int dwell;
      bit overrun_seen;
      dwell = 8;
      overrun_seen = 0;
      power_up();
      check_defaults();
      ring.write(REG_DWELL, 16'(dwell));
      set_fcw(0, 0, 24'($urandom));

      // Find the block's clk_d2 phase from three words in a row, then clear the cadence flag that they set
      n = now_cycle() + 10;
      for (int j = 0; j < 3; j++) drv.rx_sched[n + j] = '{branch: 2'(j), value: random_rx(9000), idle: 0, kind: 0};
      wait_dp(40);
      if (sb.blk_parity < 0) begin
        fail("clk_d2 phase not learned from the RX words");
        return;
      end
      clear_flags();
      read_status(v);
      if (v[ST_CADENCE] || v[ST_OVERRUN]) fail($sformatf("flags not cleared: status %04h", v));

      // start the engine on words in random phases
      drv.rx_amp = 12000;
      drv.rx_both_phases = 1;
      run_cycle = now_cycle();
      set_ctrl(0, 1);
      wait_cancel();
      note("engine started on idle RX words in both phases");
      start = $realtime;
      forever begin
        wait_ns(1000);
        read_status(v);
        if (v[ST_OVERRUN] && !overrun_seen) fail($sformatf("meter overrun in legal traffic: status %04h", v));
        overrun_seen |= v[ST_OVERRUN];
        ring.read(REG_ITER, v);
        if (v != 0) break;
        if ($realtime - start > 40000) begin
          fail("no iteration completed on words in both phases");
          break;
        end
      end

      // stop the engine, so that P+ and P- hold still while they are read
      set_ctrl(0, 0);
      wait_engine_stopped();
      ring.read(REG_ITER, v);
      note($sformatf("engine stopped after %0d iterations", v));
      // Match both dwells to idle spans that start after the run was written
      ring.read_wide(REG_PPLUS0, p_plus);
      if (!sb.meter_match(p_plus, dwell, run_cycle, now_cycle(), best))
        fail($sformatf("P+ %0d is no sum of %0d idle spans at rx_out (first candidate %0d)", p_plus, dwell, best));
      ring.read_wide(REG_PMINUS0, p_minus);
      if (!sb.meter_match(p_minus, dwell, run_cycle, now_cycle(), best))
        fail($sformatf("P- %0d is no sum of %0d idle spans at rx_out (first candidate %0d)", p_minus, dwell, best));
      note($sformatf("P+ %0d, P- %0d", p_plus, p_minus));
      drv.rx_both_phases = 0;
      wait_dp(LEAD + 30);

      read_status(v);
      if (v[ST_OVERRUN] && !overrun_seen) fail($sformatf("meter overrun in legal traffic: status %04h", v));
      if (v[ST_CADENCE] || v[ST_ALIGN]) fail($sformatf("sticky flags set in legal traffic: status %04h", v));
      note($sformatf("%0d words in phase 0, %0d in phase 1, %0d pairs across a clk_d2 edge", drv.phase_words[0],
                     drv.phase_words[1], drv.edge_pairs));
      if (drv.edge_pairs < 16 || drv.phase_words[0] < 64 || drv.phase_words[1] < 64)
        sb.bench_fail("too few words in each phase or across clk_d2 edges");
    endtask

    // collisions: register map errors, forwarding, cadence, align, saturation, held writes, refused access

    task run_collisions();
      logic [15:0] v, r;
      int status;
      longint n;
      int ids[$];
      logic [7:0] unmapped[$];
      logic [7:0] a[$];
      logic [15:0] d[$];
      logic [15:0] h;
      longint start;
      bit done;
      bring_up('{7, 63}, 32767, 0);
      wait_cancel();

      note("unmapped, read-only and write-only registers");
      unmapped = '{8'h0D, 8'h0E, 8'h0F, 8'h13, 8'h19, 8'h20, 8'h5A, 8'hFF};
      foreach (unmapped[i]) begin
        ring.read(unmapped[i], v, RING_NO_REG);
        ring.write(unmapped[i], 16'hA5A5, RING_NO_REG);
      end
      ring.write(REG_ID, 16'h1234, RING_NO_REG);
      ring.write(REG_STATUS, 16'hFFFF, RING_NO_REG);
      ring.write(REG_TBL_STATUS, 16'h7, RING_NO_REG);
      ring.write(REG_ITER, 16'h55, RING_NO_REG);
      ring.write(REG_PPLUS0, 16'h55, RING_NO_REG);
      ring.write(8'h1F, 16'h55, RING_NO_REG);
      ring.read(REG_CMD, v, RING_NO_REG);
      ring.read(REG_TBL_CMD, v, RING_NO_REG);
      ring.write(REG_DWELL, 16'h0);
      ring.readback_all();
      ring.read(REG_ITER, v);
      if (v != 0) fail("iter changed by a write");

      note("forwarded frames, back to back");
      for (int j = 0; j < 12; j++) begin
        case (j % 4)
          0: h = header(4'(rand_range(2, 15)), 1'($urandom_range(1)), 1'b0, 2'b00, 8'($urandom));
          1: h = header(4'(NODE_ID), 1'($urandom_range(1)), 1'b1, 2'($urandom_range(3)), 8'($urandom));
          2: h = header(4'(0), 1'b1, 1'b0, 2'b00, REG_ID);
          default: h = header(4'(NODE_ID), 1'b1, 1'b0, 2'b00, REG_ID);
        endcase
        ids.push_back(ring.start_frame(h, 16'($urandom)));
      end
      foreach (ids[j]) begin
        ring.wait_frame(ids[j], status, r);
        if (j % 4 == 3 && (status != RING_OK || r !== ID_VALUE))
          fail($sformatf("back-to-back id read gave %0d %04h", status, r));
      end
      if (ring.frames_forwarded < 9) fail($sformatf("only %0d frames forwarded", ring.frames_forwarded));

      note("settings writes during a transfer");
      stream(1);
      wait_ns(1000);
      a = '{REG_CTRL, REG_CTRL, REG_DWELL, REG_STEP};
      d = '{16'h0, 16'h1, 16'd77, 16'd99};
      ring.write_burst(a, d);
      wait_cancel();
      wait_ns(2000);

      note("two words in one clk_d2 cycle");
      tx_stop();
      clear_flags();
      read_status(v);
      if (v[ST_CADENCE] || v[ST_ALIGN]) fail($sformatf("flags not cleared: status %04h", v));
      n = now_cycle() + 10;
      for (int j = 0; j < 3; j++) drv.rx_sched[n + j] = '{branch: 2'(j), value: random_rx(9000), idle: 0, kind: 0};
      wait_dp(40);
      if (sb.blk_parity < 0) fail("clk_d2 phase not learned from the RX words");
      wait_ns(SETTLE_NS);
      read_status(v);
      if (!v[ST_CADENCE]) fail($sformatf("cadence flag not set by an RX double word: status %04h", v));
      clear_flags();
      n = now_cycle() + 10;
      for (int j = 0; j < 4; j++) begin
        logic [1:0] b;
        b = 2'($urandom_range(3));
        drv.tx_sched[n + j] = '{branch: b, word: tx_for_bin(7)};
        if (j % 2 == 0) drv.rx_sched[n + j + LEAD] = '{branch: b, value: random_rx(9000), idle: 0, kind: 0};
      end
      wait_dp(60);
      wait_ns(SETTLE_NS);
      read_status(v);
      if (!v[ST_CADENCE]) fail($sformatf("cadence flag not set by a TX double word: status %04h", v));
      note($sformatf("%0d cadence drops seen", sb.cadence_events));

      note("align: RX with no TX, and RX on another branch");
      clear_flags();
      read_status(v);
      if (v[ST_ALIGN] || v[ST_CADENCE]) fail($sformatf("flags not cleared: status %04h", v));
      n = now_cycle() + 10;
      drv.tx_sched[n] = '{branch: 2'd1, word: tx_for_bin(7)};
      drv.rx_sched[n + LEAD] = '{branch: 2'd2, value: random_rx(9000), idle: 0, kind: 0};
      wait_dp(60);
      wait_ns(SETTLE_NS);
      read_status(v);
      if (!v[ST_ALIGN]) fail($sformatf("align flag not set by a branch mismatch: status %04h", v));
      clear_flags();
      n = now_cycle() + 10;
      drv.rx_sched[n] = '{branch: 2'd3, value: random_rx(9000), idle: 0, kind: 0};
      wait_dp(40);
      wait_ns(SETTLE_NS);
      read_status(v);
      if (!v[ST_ALIGN]) fail($sformatf("align flag not set by an RX word without TX: status %04h", v));

      note("full-scale TX and RX");
      drv.bin_set = '{63};
      drv.rx_amp = 32767;
      stream(1);
      wait_ns(2000);
      tx_stop();
      if (sb.saturated < 20) fail($sformatf("only %0d saturated words", sb.saturated));
      drv.bin_set = '{7, 63};
      drv.rx_amp = 12000;

      note("TX in every clk_d2 cycle holds writes and settings");
      for (int k = 0; k < TAPS; k++) ring.master_write(1, k, loaded[4], random_coef(20000));
      drv.no_write_slot = 1;
      stream(1);
      wait_dp(100);
      start = now_cycle();
      set_ctrl(0, 0);
      copy_live(0);
      sb.hold(start + 300, start + 2000);
      wait_dp(2200 - int'(now_cycle() - start));
      drv.no_write_slot = 0;
      wait_cancel();
      wait_dp(COPY_CYCLES);
      sb.live_settle();
      sb.hold(-1, -1);
      set_ctrl(1, 0);
      wait_cancel();
      wait_ns(1500);

      note("table access while the engine runs");
      set_ctrl(0, 0);
      wait_cancel();
      for (int t = 0; t < 2; t++) ring.dither_write(t, loaded[0], {$urandom, $urandom});
      set_ctrl(0, 1);
      wait_ns(500);
      ring.tbl_start(1, 0, TAPS - 1, loaded[0], {32'h0, 32'hDEADBEEF});
      ring.tbl_wait(done);
      if (done) fail("master write done while the engine runs");
      ring.tbl_start(1, 1, 0, loaded[0], 64'h0123456789ABCDEF);
      ring.tbl_wait(done);
      if (done) fail("dither write done while the engine runs");
      set_ctrl(0, 0);
      wait_engine_stopped();
      ring.master_expect(0, TAPS - 1, loaded[0], sb.master[sb.key(0, TAPS - 1, loaded[0])]);
      ring.dither_expect(0, loaded[0], sb.dither[loaded[0]]);
      tx_stop();
    endtask

    // slot: resets at random points of the radio's frame, then settings and copies at full cadence

    task run_slot();
      bring_up('{7}, 20000, 0);
      wait_cancel();
      for (int e = 0; e < 3; e++) begin
        drv.gap = rand_range(0, 8);
        drv.phase = rand_range(0, 1);
        stream(1);
        wait_dp(rand_range(100, 400));
        note($sformatf("rst_dp_n at frame slot %0d, write slot %0d", drv.slot, drv.gap));
        dp_reset_event(8);
        drv.gap = rand_range(0, 8);
        drv.phase = rand_range(0, 1);
        wait_ns(500);
        note($sformatf("settings at full cadence, write slot %0d", drv.gap));
        set_ctrl(0, 0);
        wait_cancel();
        set_ctrl(1, 0);
        wait_cancel();
        note("copy at full cadence");
        for (int k = 0; k < TAPS; k++) begin
          ring.master_write(0, k, loaded[e], random_coef(25000));
          ring.master_write(1, k, loaded[e], random_coef(25000));
        end
        copy_live();
        wait_ns(500);
      end
      tx_stop();
    endtask

    // cfg_reset_odd: ring resets after odd and even counts of settings writes keep the datapath's set

    task run_cfg_reset_odd();
      bit odd;
      bring_up('{7}, 20000, 0);
      wait_cancel();
      stream(1);
      wait_ns(1000);
      for (int e = 0; e < 4; e++) begin
        odd = (e != 2);
        if ((ring.settings_writes % 2 == 1) != odd) ring.write(REG_DWELL, 16'(rand_range(1, 60)));
        if (e == 3) begin
          ring.write(REG_STEP, 16'(rand_range(1, 200)));
          ring.write(REG_MU, 16'(rand_range(1, 200)));
        end
        wait_ns(SETTLE_NS);
        note($sformatf("ring reset after %0d settings writes", ring.settings_writes));
        ring.pulse_reset(4);
        ring.wait_up();
        ring.wait_reload();
        ring.tbl_addr = 0;
        for (int j = 0; j < 4; j++) ring.tbl_data[j] = 0;
        ring.readback_all();
        wait_ns(1000);
        if (sb.cancel_pending() || !sb.cancel_now()) fail("canceller state changed across rst_cfg_n");
        note("settings write after the reload");
        set_ctrl(0, 0);
        wait_cancel();
        set_ctrl(1, 0);
        wait_cancel();
        sb.cancel_force(1);
      end
      tx_stop();
    endtask

    // Branch bypass helpers

    task set_bypass(logic [3:0] mask, bit cancel = 1, bit run = 0);
      ring.write(REG_CTRL, {10'h0, mask, run, cancel});
    endtask

    // A ctrl write while samples flow. The engine passes that it starts or ends are pushed as the write returns.
    // Where the corrected branches change, every branch must change at one point of the TX stream, and that point
    // must lie as many words after a write slot as it does for a change of cancel.
    task change_in_flow(logic [3:0] mask, bit cancel, bit run, int engine = 0);
      int old;
      longint last_old, first_new;
      string msg;
      logic [3:0] previous;
      previous = sb.enable_last();
      old = sb.boundary_open();
      set_bypass(mask, cancel, run);
      if (engine > 0) sb.live_push_engine(1, 0, int'(ring.regs.step));
      if (engine < 0) sb.live_push_copy();
      if (sb.enable_last() == previous) begin
        wait_ns(SETTLE_NS);
        sb.cancel_settle();
        note($sformatf("ctrl %02h: corrected branches stay %b", {mask, run, cancel}, previous));
        return;
      end
      wait_cancel();
      wait_dp(LEAD + 40);
      if (!sb.boundary_find(old, last_old, first_new, msg)) begin
        fail($sformatf("ctrl %02h: %s", {mask, run, cancel}, msg));
        return;
      end
      if (slot_words < 0) begin
        fail("no write slot position measured for a change of cancel");
      end else if (!sb.lands_after_slot(slot_words, last_old, first_new)) begin
        fail($sformatf("ctrl %02h: change landed away from %0d words after a write slot; %s", {mask, run, cancel},
                       slot_words, msg));
        return;
      end
      note($sformatf("ctrl %02h: corrected branches %b to %b at one point; %s", {mask, run, cancel}, previous,
                     sb.enable_last(), msg));
    endtask

    // Where a change of cancel alone lands, in TX words after the last write slot; every branch changes, so the
    // point is exact
    task measure_slot_words();
      longint last_old, first_new;
      string msg;
      int old, words;
      for (int j = 0; j < 4; j++) begin
        old = sb.boundary_open();
        set_bypass(4'b0000, 1'(j % 2), 0);
        wait_cancel();
        wait_dp(LEAD + 40);
        if (!sb.boundary_find(old, last_old, first_new, msg)) begin
          fail($sformatf("cancel change %0d: %s", j, msg));
          continue;
        end
        words = sb.words_after_slot(first_new);
        if (first_new - last_old > 4 || words < 0) fail($sformatf("cancel change %0d not placed exactly: %s", j, msg));
        else if (slot_words >= 0 && words != slot_words)
          fail($sformatf("cancel change %0d landed %0d words after a write slot, an earlier one %0d", j, words, slot_words));
        else slot_words = words;
        note($sformatf("cancel change %0d: first word on the new set %0d words after a write slot; %s", j, words, msg));
      end
    endtask

    // Paired words of every branch over a window: bypassed branches pass, the others are corrected
    task bypass_window(logic [3:0] corrected, int ns);
      longint passed0[4];
      longint corrected0[4];
      longint passed, fixed;
      for (int b = 0; b < 4; b++) begin
        passed0[b] = sb.paired_passed[b];
        corrected0[b] = sb.paired_corrected[b];
      end
      wait_ns(ns);
      for (int b = 0; b < 4; b++) begin
        passed = sb.paired_passed[b] - passed0[b];
        fixed = sb.paired_corrected[b] - corrected0[b];
        if (corrected[b] && fixed < 8)
          fail($sformatf("branch %0d: %0d paired words corrected in %0d ns, expected it corrected", b, fixed, ns));
        if (!corrected[b] && (fixed != 0 || passed < 8))
          fail($sformatf("branch %0d: %0d paired words corrected and %0d passed in %0d ns, expected it bypassed", b,
                         fixed, passed, ns));
      end
      note($sformatf("corrected branches %b held for %0d ns", corrected, ns));
    endtask

    // branch_bypass: each branch alone, all four, changes in flow, readback, cancel 0, run 1 and run changes

    task run_branch_bypass();
      logic [15:0] v, value;
      longint n, start;
      bring_up('{7, 12}, 20000, 1);
      wait_cancel();

      // branches in turn, so that every sample group holds each branch twice
      drv.branch_mode = 2;
      stream(1);
      wait_ns(800);
      bypass_window(4'b1111, 600);
      measure_slot_words();

      note("each branch bypassed alone");
      for (int b = 0; b < 4; b++) begin
        change_in_flow(4'(1 << b), 1, 0);
        bypass_window(~4'(1 << b), 600);
      end

      note("all four branches bypassed");
      change_in_flow(4'b1111, 1, 0);
      bypass_window(4'b0000, 600);

      note("bypass changes in flow");
      change_in_flow(4'b0000, 1, 0);
      change_in_flow(4'b0101, 1, 0);
      change_in_flow(4'b1010, 1, 0);
      bypass_window(4'b0101, 600);

      // TX in every clk_d2 cycle leaves no write slot, so the new bits must wait with the transfer in flight
      note("bypass change held while no write slot comes");
      drv.no_write_slot = 1;
      wait_dp(100);
      start = now_cycle();
      set_bypass(4'b0101, 1, 0);
      sb.hold(start + 300, start + 2200);
      wait_dp(1200 - int'(now_cycle() - start));
      read_status(v);
      if (!v[ST_TRANSFER]) fail($sformatf("status %04h does not show the settings transfer waiting for a write slot", v));
      wait_dp(2300 - int'(now_cycle() - start));
      drv.no_write_slot = 0;
      wait_cancel();
      sb.hold(-1, -1);
      bypass_window(4'b1010, 600);

      note("align in legal traffic with bypassed branches, then an unpaired word of a bypassed branch");
      clear_flags();
      wait_ns(1200);
      read_status(v);
      if (v[ST_ALIGN] || v[ST_CADENCE]) fail($sformatf("flags set by bypassed words in legal traffic: status %04h", v));
      tx_stop();
      clear_flags();
      n = now_cycle() + 10;
      drv.rx_sched[n] = '{branch: 2'd1, value: random_rx(9000), idle: 0, kind: 0};
      wait_dp(40);
      wait_ns(SETTLE_NS);
      read_status(v);
      if (!v[ST_ALIGN]) fail($sformatf("align not set by an unpaired word of a bypassed branch: status %04h", v));
      clear_flags();

      // writes with run at 0 first and then with run at 1, so that the engine starts and stops once
      note("ctrl bits 5:0 read back as written");
      for (int j = 0; j < 64; j++) begin
        value = {10'($urandom), 4'(j >> 1), 1'(j >> 5), 1'(j)};
        ring.write(REG_CTRL, value);
        ring.expect_reg(REG_CTRL);
      end
      set_bypass(4'b0000, 1, 0);
      ring.expect_reg(REG_CTRL);
      wait_engine_stopped();
      sb.live_push_copy();
      sb.live_settle();
      wait_cancel();

      note("bypass bits with cancel at 0");
      set_bypass(4'b1111, 0, 0);
      wait_cancel();
      stream(1);
      wait_ns(500);
      bypass_window(4'b0000, 600);
      change_in_flow(4'b0110, 0, 0);
      bypass_window(4'b0000, 600);
      note("cancel and bypass bits changed in one set");
      change_in_flow(4'b0101, 1, 0);
      bypass_window(4'b1010, 600);
      change_in_flow(4'b1010, 0, 0);
      bypass_window(4'b0000, 600);
      note("cancel set with bypass bits held");
      change_in_flow(4'b1010, 1, 0);
      bypass_window(4'b0101, 600);

      note("run and bypass in one set: run rises");
      change_in_flow(4'b1111, 1, 1, 1);
      bypass_window(4'b1111, 1500);
      note("bypass bits changed with run at 1");
      change_in_flow(4'b0110, 1, 1);
      bypass_window(4'b1111, 1500);

      note("run falls with bypass bits set");
      change_in_flow(4'b0110, 1, 0, -1);
      bypass_window(4'b1001, 1500);
      wait_engine_stopped();
      sb.live_settle();
      bypass_window(4'b1001, 600);

      note("run and bypass in one set: run rises, then falls as the bypass bits change");
      change_in_flow(4'b1001, 1, 1, 1);
      bypass_window(4'b1111, 1500);
      change_in_flow(4'b0101, 1, 0, -1);
      bypass_window(4'b1010, 1000);
      wait_engine_stopped();
      sb.live_settle();
      bypass_window(4'b1010, 600);
      read_status(v);
      if (v[ST_ALIGN] || v[ST_CADENCE]) fail($sformatf("sticky flags set in legal traffic: status %04h", v));
      tx_stop();
    endtask

    // bypass_resets: rst_dp_n, rst_cfg_n and both in settings transfers that carry bypass bits

    task run_bypass_resets();
      logic [15:0] v, old_ctrl, new_ctrl;
      int offsets[$];
      int status, id, old;
      bring_up('{7}, 20000, 0);
      wait_cancel();
      drv.branch_mode = 2;
      stream(1);
      wait_ns(800);

      note("rst_dp_n in settings transfers that carry bypass bits");
      offsets = '{0, 12, 30, 48, 64, 80};
      foreach (offsets[e]) begin
        new_ctrl = {10'h0, ~ring.regs.ctrl[5:2], 2'b01};
        sb.ctrl_push(new_ctrl[5:0]);
        fork
          ring.write(REG_CTRL, new_ctrl);
          begin
            ring.wait_cycles(2);
            wait_dp(offsets[e]);
            dp_reset_event(8);
          end
        join
        ring.readback_settings();
        bypass_window(corrected_branches(ring.regs.ctrl), 600);
      end

      // the datapath keeps the old set or applies the new one whole, and the register file reloads that set
      note("rst_cfg_n in settings transfers that carry bypass bits");
      offsets = '{-1, 0, 1, 2, 3, 5, 7};
      foreach (offsets[e]) begin
        old_ctrl = {10'h0, ring.regs.ctrl};
        new_ctrl = {10'h0, ~old_ctrl[5:2], 2'b01};
        old = sb.boundary_open();
        id = ring.start_frame(header(4'(NODE_ID), 1'b0, 1'b0, 2'b00, REG_CTRL), new_ctrl);
        sb.ctrl_push(new_ctrl[5:0]);
        ring.wait_cycles(2 + offsets[e]);
        ring.pulse_reset(4);
        ring.wait_frame(id, status, v);
        ring.wait_up();
        ring.wait_reload();
        ring.tbl_addr = 0;
        for (int j = 0; j < 4; j++) ring.tbl_data[j] = 0;
        ring.read(REG_CTRL, v);
        if (v === new_ctrl) begin
          ring.regs.ctrl = new_ctrl[5:0];
          wait_cancel();
          note($sformatf("offset %0d: ctrl %02h after the reload, the new set", offsets[e], v));
        end else if (v === old_ctrl) begin
          ring.regs.ctrl = old_ctrl[5:0];
          if (sb.cancel_c > old) fail($sformatf("offset %0d: the datapath applied ctrl %02h, the register file reloaded %02h",
                                                offsets[e], new_ctrl, old_ctrl));
          sb.ctrl_force(old_ctrl[5:0]);
          note($sformatf("offset %0d: ctrl %02h after the reload, the old set", offsets[e], v));
        end else begin
          fail($sformatf("offset %0d: ctrl reads %04h after rst_cfg_n, expected %04h or %04h", offsets[e], v, old_ctrl,
                         new_ctrl));
          ring.regs.ctrl = v[5:0];
          wait_cancel();
        end
        ring.readback_all();
        bypass_window(corrected_branches(ring.regs.ctrl), 600);
      end

      // pins fall within one clk_dp cycle of each other; both sides return to their defaults
      note("both resets in settings transfers that carry bypass bits");
      offsets = '{1, 2, 3, 5};
      foreach (offsets[e]) begin
        new_ctrl = {10'h0, ~ring.regs.ctrl[5:2], 2'b01};
        id = ring.start_frame(header(4'(NODE_ID), 1'b0, 1'b0, 2'b00, REG_CTRL), new_ctrl);

        // words before the pins fall may see the set in flight
        sb.ctrl_push(new_ctrl[5:0]);
        ring.wait_cycles(offsets[e]);
        ring.regs = default_settings();
        fork
          ring.pulse_reset(4);
          begin
            @(ring.tick);
            #(9.0);
            dp_reset_event(8);
          end
        join
        ring.wait_frame(id, status, v);
        ring.wait_up();
        ring.wait_reload();
        ring.tbl_addr = 0;
        for (int j = 0; j < 4; j++) ring.tbl_data[j] = 0;
        ring.read(REG_CTRL, v);
        note($sformatf("both resets %0d cycles into the transfer of ctrl %02h: ctrl reads %02h", offsets[e], new_ctrl, v));
        ring.readback_all();
        bypass_window(4'b0000, 600);
        set_bypass(4'(e + 1), 1, 0);
        wait_cancel();
        bypass_window(~4'(e + 1), 600);
      end
      tx_stop();
    endtask

    // model: replay of vectors written by the reference model

    task run_model(ref logic [63:0] setup[1024], ref logic [103:0] stim[8192], ref logic [39:0] expected[8192]);
      int n_setup, n_stim, n_expect, got_count, mismatches;
      logic [15:0] ctrl_value;
      logic [23:0] f0, f1;
      logic [63:0] s;
      logic [103:0] st;
      logic [39:0] e;
      longint start;
      power_up();
      check_defaults();
      n_setup = 0;
      f0 = 0;
      f1 = 0;
      ctrl_value = 16'h1;
      while (setup[n_setup][63:56] != 0) begin
        s = setup[n_setup];
        case (s[63:56])
          8'd1: f0 = s[23:0];
          8'd2: f1 = s[23:0];
          8'd3: begin
            ring.master_write(int'(s[55:48]) / TAPS, int'(s[55:48]) % TAPS, s[47:40], s[31:0]);
            sb.track(s[47:40]);
          end
          8'd4: ctrl_value = s[15:0];
          default: ;
        endcase
        n_setup++;
      end
      note($sformatf("%0d setup entries", n_setup));
      set_fcw(f0, f1, 0);
      copy_live();
      ring.write(REG_CTRL, ctrl_value);
      note($sformatf("ctrl %02h", ctrl_value));
      wait_ns(SETTLE_NS);
      sb.cancel_settle();

      // drive the cycles exactly as written, from a random parity
      n_stim = 0;
      while (stim[n_stim][103:96] != 8'h01) n_stim++;
      n_expect = 0;
      while (expected[n_expect][39:32] != 8'hFF) n_expect++;
      note($sformatf("replaying %0d cycles, %0d RX words", n_stim, n_expect));
      wait_dp(rand_range(1, 2));
      start = now_cycle() + 4;
      for (int j = 0; j < n_stim; j++) begin
        st = stim[j];
        if (st[103]) drv.tx_sched[start + j] = '{branch: st[102:101], word: st[95:32]};
        if (st[100]) drv.rx_sched[start + j] = '{branch: st[99:98], value: st[31:0], idle: 0, kind: 0};
      end
      got_count = 0;
      mismatches = 0;
      while (now_cycle() < start + n_stim + 40) begin
        wait_dp(1);
        if (sb.out_valid[now_cycle()]) begin
          if (got_count < n_expect) begin
            e = expected[got_count];
            if ({6'h0, e[33:32], sb.out_value[now_cycle()]} !== {6'h0, e[33:32], e[31:0]}) begin
              mismatches++;
              if (mismatches <= 10)
                fail($sformatf("model word %0d: expected %0d,%0d, got %0d,%0d", got_count, $signed(e[31:16]),
                               $signed(e[15:0]), sb.out_value[now_cycle()].i, sb.out_value[now_cycle()].q));
            end
          end
          got_count++;
        end
      end
      if (got_count != n_expect) fail($sformatf("%0d words at rx_out, the model has %0d", got_count, n_expect));
      note($sformatf("%0d model words compared, %0d mismatches", got_count, mismatches));
    endtask

  endclass

endpackage
