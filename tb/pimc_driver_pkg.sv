// Sample traffic driver

`timescale 1ns / 1ps

package pimc_driver_pkg;
  import pimc_tb_pkg::*;
  import pimc_scoreboard_pkg::*;

  localparam int TX_OFF = 0;
  localparam int TX_STREAM = 1;
  localparam int TX_PLAN = 2;

  localparam int RX_RANDOM = 0;
  localparam int RX_TARGET = 1;
  localparam int RX_CONST = 2;

  typedef struct packed {
    logic [1:0] branch;
    cplx_t      value;
    bit         idle;
    logic [1:0] kind;
  } rx_slot_t;

  typedef struct packed {
    logic [1:0] branch;
    tx_word_t   word;
  } tx_slot_t;

  typedef struct {
    int    words;
    bit    idle;
    int    quiet;
    bit    quiet_idle;
    int    rx_kind;
    cplx_t rx_value;
  } segment_t;

  // Pin values for one clk_dp cycle
  typedef struct packed {
    logic        tx_valid;
    logic [1:0]  tx_branch;
    tx_word_t    tx;
    logic        rx_valid;
    logic [1:0]  rx_branch;
    cplx_t       rx;
    logic        idle;
  } pins_t;

  function automatic int rand_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic cplx_t random_rx(int amp);
    return make_cplx(rand_range(-amp, amp), rand_range(-amp, amp));
  endfunction

  // Random TX word whose envelope falls in the given bin
  function automatic tx_word_t tx_for_bin(int bin);
    tx_word_t w;
    real target, norm;
    real part[4];
    longint env;
    if (bin == 63) begin
      w.ai = 16'(rand_range(32600, 32767) * ($urandom_range(1) ? 1 : -1));
      w.aq = 16'(rand_range(32600, 32767) * ($urandom_range(1) ? 1 : -1));
      w.bi = 16'(rand_range(32600, 32767) * ($urandom_range(1) ? 1 : -1));
      w.bq = 16'(rand_range(32600, 32767) * ($urandom_range(1) ? 1 : -1));
      return w;
    end
    if (bin == 0) begin
      w.ai = 16'(rand_range(-4000, 4000));
      w.aq = 16'(rand_range(-4000, 4000));
      w.bi = 16'(rand_range(-4000, 4000));
      w.bq = 16'(rand_range(-4000, 4000));
      return w;
    end
    for (int tries = 0; tries < 40; tries++) begin
      target = (real'(bin) + 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0) * 67108864.0;
      norm = 0.0;
      for (int j = 0; j < 4; j++) begin
        part[j] = real'(rand_range(-1000, 1000)) + 0.5;
        norm += part[j] * part[j];
      end
      norm = $sqrt(target / norm);
      w.ai = 16'(int'(part[0] * norm));
      w.aq = 16'(int'(part[1] * norm));
      w.bi = 16'(int'(part[2] * norm));
      w.bq = 16'(int'(part[3] * norm));
      env = longint'(w.ai) * w.ai + longint'(w.aq) * w.aq + longint'(w.bi) * w.bi + longint'(w.bq) * w.bq;
      if ((env >> 26) == bin) return w;
    end
    $display("error: bench: no TX word found for bin %0d", bin);
    return '0;
  endfunction

  class Driver;
    Scoreboard sb;
    bit rst_n = 0;

    // stream shape
    int tx_mode = TX_OFF;
    int phase = 0;
    int gap = 8;
    int slot = 0;
    int rate = 1;
    int rate_count = 0;
    bit no_write_slot = 0;
    longint last_tx = -100;
    longint last_rx = -100;

    // word content
    int branch_mode = 0;
    int fixed_branch = 0;
    int next_branch = 0;
    int bin_set[$];
    int content = 0;
    tx_word_t const_word;
    int rx_mode = RX_RANDOM;
    int rx_amp = 12000;
    cplx_t rx_value = '0;
    bit gap_fill = 0;
    bit idle_noise = 0;
    bit idle_empty = 0;

    // idle RX alone, branches in turn, one constant word per branch
    bit rx_levels = 0;
    cplx_t level[4];
    int level_branch = 0;

    // idle RX alone in either phase of the block's clk_d2 cycles, branches in turn
    bit rx_both_phases = 0;
    bit late_word = 0;
    int both_branch = 0;
    longint phase_words[2] = '{0, 0};
    longint edge_pairs = 0;

    // stream idle windows: TX zero and RX constant and idle
    int idle_period = 0;
    int idle_len = 0;
    int zero_lead = 0;
    longint stream_words = 0;
    int zero_run[4];

    // planned segments
    segment_t plan[$];
    segment_t seg;
    int seg_left = 0;
    int quiet_left = 0;
    bit seg_active = 0;
    bit in_quiet = 0;

    // explicit words by cycle
    rx_slot_t rx_sched[longint];
    tx_slot_t tx_sched[longint];
    longint rx_driven[4];
    longint tx_driven = 0;

    function new(Scoreboard scoreboard);
      sb = scoreboard;
      for (int b = 0; b < 4; b++) begin
        rx_driven[b] = 0;
        zero_run[b] = 0;
      end
      bin_set.push_back(0);
    endfunction

    function logic [1:0] pick_branch();
      case (branch_mode)
        1: return 2'(fixed_branch);
        2: begin
          next_branch = (next_branch + 1) % 4;
          return 2'(next_branch);
        end
        default: return 2'($urandom_range(3));
      endcase
    endfunction

    function tx_word_t pick_word();
      if (content == 1) return const_word;
      if (content == 2) return '0;
      return tx_for_bin(bin_set[$urandom_range(bin_set.size() - 1)]);
    endfunction

    // One TX opportunity: the stream's parity, two cycles from the last word, and not the write slot
    function bit stream_slot(longint c);
      bit take;
      if (int'(c & 1) != phase || c - last_tx < 2) return 0;
      take = (slot != gap) || no_write_slot;
      slot = (slot + 1) % 9;
      if (take && rate > 1) begin
        rate_count = (rate_count + 1) % rate;
        take = (rate_count == 0);
      end
      return take;
    endfunction

    function pins_t step(longint c);
      pins_t p;
      bit tx_now, rx_now;
      tx_word_t w;
      logic [1:0] b;
      rx_slot_t r;
      longint pos;
      tx_now = 0;
      rx_now = 0;
      w = '0;
      b = 0;
      r = '0;

      // TX word for this cycle
      if (tx_sched.exists(c)) begin
        tx_now = 1;
        w = tx_sched[c].word;
        b = tx_sched[c].branch;
        tx_sched.delete(c);
      end else if (tx_mode == TX_STREAM && stream_slot(c)) begin
        tx_now = 1;
        b = pick_branch();
        w = pick_word();
        r.branch = b;
        r.kind = 2'(rx_mode);
        r.value = rx_mode == RX_CONST ? rx_value : random_rx(rx_amp);
        if (idle_period > 0) begin
          pos = stream_words % idle_period;
          if (pos >= idle_period - idle_len - zero_lead) w = '0;
          zero_run[b] = w == '0 ? zero_run[b] + 1 : 0;

          // only words whose every tap is zero are marked idle, so the window's residual is constant
          if (pos >= idle_period - idle_len && zero_run[b] >= TAPS) begin
            r.idle = 1;
            r.kind = 2'(RX_CONST);
            r.value = rx_value;
          end
        end
        stream_words++;
        rx_sched[c + LEAD] = r;
      end else if (tx_mode == TX_PLAN) begin
        if (!seg_active && plan.size() > 0) begin
          seg = plan.pop_front();
          seg_left = seg.words;
          quiet_left = seg.quiet;
          seg_active = 1;
        end
        if (seg_active) begin
          if (seg_left > 0) begin
            if (stream_slot(c)) begin
              tx_now = 1;
              b = pick_branch();
              w = pick_word();
              r.branch = b;
              r.kind = 2'(seg.rx_kind);
              r.value = seg.rx_kind == RX_RANDOM ? random_rx(rx_amp) : seg.rx_value;
              r.idle = seg.idle;
              rx_sched[c + LEAD] = r;
              seg_left--;
            end
          end else if (quiet_left > 0) begin
            quiet_left--;
            in_quiet = 1;
            idle_empty = seg.quiet_idle;
          end else begin
            seg_active = 0;
            in_quiet = 0;
            idle_empty = 0;
          end
        end
      end
      if (tx_now) begin
        last_tx = c;
        tx_driven++;
      end

      // RX word for this cycle
      if (rx_sched.exists(c)) begin
        r = rx_sched[c];
        rx_sched.delete(c);
        if (r.kind == 2'(RX_TARGET) && sb.rx_target.exists(c))
          r.value = make_cplx(sat16(longint'(sb.rx_target[c].i) + r.value.i),
                              sat16(longint'(sb.rx_target[c].q) + r.value.q));
        rx_now = 1;
      end else if (rx_levels && int'(c & 1) == phase && c - last_rx >= 2) begin
        r.branch = 2'(level_branch);
        r.value = level[level_branch];
        r.idle = 1;
        r.kind = 0;
        level_branch = (level_branch + 1) % 4;
        rx_now = 1;
      end else if (rx_both_phases && sb.blk_parity >= 0) begin
        // Pick the phase of the word of each clk_d2 cycle as it starts. A word in phase 1 followed by one in
        // phase 0 of the next cycle puts two words one clk_dp cycle apart across a clk_d2 edge.
        if (int'(c & 1) == sb.blk_parity) begin
          case ($urandom_range(4))
            0, 1: rx_now = 1;
            2, 3: late_word = 1;
            default: ;
          endcase
        end else begin
          rx_now = late_word;
          late_word = 0;
        end
        if (rx_now) begin
          if (c - last_rx == 1) edge_pairs++;
          phase_words[int'(c & 1) != sb.blk_parity]++;
          r.branch = 2'(both_branch);
          r.value = random_rx(rx_amp);
          r.idle = 1;
          r.kind = 0;
          both_branch = (both_branch + 1) % 4;
        end
      end else if (gap_fill && int'(c & 1) == phase && c - last_rx >= 2 && !rx_sched.exists(c + 1)) begin
        r.branch = 2'($urandom_range(3));
        r.value = random_rx(rx_amp);
        r.idle = 0;
        r.kind = 0;
        rx_now = 1;
      end

      p.tx_valid = tx_now;
      p.tx_branch = tx_now ? b : 2'($urandom_range(3));
      p.tx = w;
      p.rx_valid = rx_now;
      p.rx_branch = rx_now ? r.branch : 2'(0);
      p.rx = rx_now ? r.value : '0;
      if (rx_now) begin
        last_rx = c;
        rx_driven[r.branch]++;
        p.idle = r.idle;
      end else begin
        p.idle = idle_noise && !in_quiet ? 1'($urandom_range(1)) : idle_empty;
      end
      return p;
    endfunction

    function bit plan_busy();
      return plan.size() > 0 || seg_active;
    endfunction

  endclass

endpackage
