// Register ring driver, monitor and register model

`timescale 1ns / 1ps

package pimc_ring_pkg;
  import pimc_tb_pkg::*;
  import pimc_scoreboard_pkg::*;

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    int          frame;
    logic        second;
  } word_t;

  class Ring;
    event tick;
    string name = "ring";
    Scoreboard sb;

    // pins
    bit rst_n = 0;
    longint cycle = 0;
    longint reset_fall = 0;
    longint reset_rise = -1000;
    bit in_reset = 1;

    // words and frames
    word_t sent[longint];
    word_t queue[$];
    logic [15:0] frame_header[int];
    logic [15:0] reply_header[int];
    logic [15:0] reply_data[int];
    bit frame_done[int];
    bit frame_lost[int];
    bit header_seen[int];
    int next_frame = 0;

    // register file model
    settings_t regs;
    logic [15:0] tbl_addr = 0;
    logic [15:0] tbl_data[4];
    int settings_writes = 0;

    int errors = 0;
    int frames_forwarded = 0;
    int frames_answered = 0;

    function new(Scoreboard scoreboard);
      sb = scoreboard;
      regs = default_settings();
      for (int j = 0; j < 4; j++) tbl_data[j] = 0;
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= 30) $display("[%0t] error: %s: %s", $time, name, msg);
    endfunction

    function bit is_request(logic [15:0] h);
      return h[15:12] == 4'(NODE_ID) && !h[10];
    endfunction

    // No port sequence can set the overrun bit, so every status answer is checked
    function bit is_status_answer(int frame);
      logic [15:0] request;
      request = frame_header[frame];
      return is_request(request) && request[11] && request[7:0] == REG_STATUS && header_seen.exists(frame) &&
             reply_header[frame][9:8] == 2'(RING_OK);
    endfunction

    // Words sent just before the pin falls, or just after it rises, may or may not pass
    function bit lax(longint sent_cycle);
      if (sent_cycle + 2 >= reset_fall && sent_cycle <= reset_fall) return 1;
      return !in_reset && sent_cycle > reset_rise && sent_cycle < reset_rise + 4;
    endfunction

    function bit dropped(longint sent_cycle);
      return sent_cycle > reset_fall && (in_reset || sent_cycle <= reset_rise);
    endfunction

    // One clk_cfg cycle: check ring_out against the word sent two cycles earlier, then drive the next word
    function void step(bit out_valid, logic [15:0] out_data, output bit in_valid, output logic [15:0] in_data);
      word_t w;
      longint c;
      c = cycle;
      if (sent.exists(c - 2) && sent[c - 2].valid) begin
        w = sent[c - 2];
        if (!out_valid) begin
          if (lax(c - 2) || dropped(c - 2)) frame_lost[w.frame] = 1;
          else fail($sformatf("word %04h of frame %0d missing on ring_out", w.data, w.frame));
        end else if (dropped(c - 2)) begin
          fail($sformatf("word %04h sent in the ring reset came out", w.data));
        end else if (!w.second) begin
          if (is_request(w.data)) begin
            if ({out_data[15:10], out_data[7:0]} != {w.data[15:11], 1'b1, w.data[7:0]})
              fail($sformatf("response header %04h to request %04h", out_data, w.data));
          end else if (out_data != w.data) begin
            fail($sformatf("forwarded header %04h became %04h", w.data, out_data));
          end
          reply_header[w.frame] = out_data;
          header_seen[w.frame] = 1;
        end else begin
          if (!header_seen.exists(w.frame)) frame_lost[w.frame] = 1;
          if (!(is_request(frame_header[w.frame]) && frame_header[w.frame][11]) && out_data != w.data)
            fail($sformatf("data %04h of frame %04h became %04h", w.data, frame_header[w.frame], out_data));
          reply_data[w.frame] = out_data;
          if (is_status_answer(w.frame) && out_data[ST_OVERRUN])
            fail($sformatf("status %04h shows a meter overrun", out_data));
          if (!frame_lost.exists(w.frame)) begin
            if (is_request(frame_header[w.frame])) frames_answered++;
            else frames_forwarded++;
          end
        end
        if (w.second) frame_done[w.frame] = 1;
      end else if (out_valid && c >= 3 && !(c >= reset_fall && c <= reset_fall + 2)) begin
        fail($sformatf("ring_out_valid with no word sent, data %04h", out_data));
      end
      if (sent.exists(c - 8)) sent.delete(c - 8);

      w = queue.size() > 0 ? queue.pop_front() : '0;
      sent[c] = w;
      in_valid = w.valid;
      in_data = w.valid ? w.data : 16'h0;
      cycle = c + 1;
      ->tick;
    endfunction

    task wait_cycles(int n);
      repeat (n) @(tick);
    endtask

    // Frames

    function int start_frame(logic [15:0] hdr, logic [15:0] data);
      word_t w;
      int id;
      id = next_frame++;
      frame_header[id] = hdr;
      w.valid = 1;
      w.frame = id;
      w.data = hdr;
      w.second = 0;
      queue.push_back(w);
      w.data = data;
      w.second = 1;
      queue.push_back(w);
      return id;
    endfunction

    task wait_frame(input int id, output int status, output logic [15:0] rdata);
      int guard;
      guard = 0;
      while (!frame_done.exists(id)) begin
        @(tick);
        guard++;
        if (guard > 600) begin
          fail($sformatf("frame %0d never completed", id));
          break;
        end
      end
      if (frame_lost.exists(id) || !reply_header.exists(id)) begin
        status = RING_LOST;
        rdata = 0;
      end else begin
        status = int'(reply_header[id][9:8]);
        rdata = reply_data[id];
      end
      frame_header.delete(id);
      reply_header.delete(id);
      reply_data.delete(id);
      frame_done.delete(id);
      frame_lost.delete(id);
      header_seen.delete(id);
    endtask

    task access(input bit read, input logic [7:0] addr, input logic [15:0] wdata, output int status,
                output logic [15:0] rdata);
      int id;
      id = start_frame(header(4'(NODE_ID), read, 1'b0, 2'b00, addr), wdata);
      wait_frame(id, status, rdata);
    endtask

    // Pin control

    task pulse_reset(int length);
      @(tick);
      rst_n = 0;
      reset_fall = cycle;
      in_reset = 1;
      repeat (length) @(tick);
      rst_n = 1;
      reset_rise = cycle;
      in_reset = 0;
    endtask

    task release_reset();
      @(tick);
      rst_n = 1;
      reset_rise = cycle;
      in_reset = 0;
    endtask

    task wait_up();
      while (cycle < reset_rise + 4) @(tick);
    endtask

    // Register model

    function bit is_settings(logic [7:0] addr);
      return addr inside {REG_CTRL, REG_CMD, REG_FCW0_LO, REG_FCW0_HI, REG_FCW1_LO, REG_FCW1_HI, REG_FCWM_LO,
                          REG_FCWM_HI, REG_DWELL, REG_STEP, REG_MU};
    endfunction

    function bit is_readable(logic [7:0] addr);
      return addr inside {REG_ID, REG_CTRL, REG_STATUS, REG_FCW0_LO, REG_FCW0_HI, REG_FCW1_LO, REG_FCW1_HI,
                          REG_FCWM_LO, REG_FCWM_HI, REG_DWELL, REG_STEP, REG_MU, REG_TBL_ADDR, REG_TBL_STATUS,
                          8'h14, 8'h15, 8'h16, 8'h17, REG_ITER, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F};
    endfunction

    // Readback value of a register whose value the bench holds
    function bit model_value(logic [7:0] addr, output logic [15:0] v);
      v = 0;
      case (addr)
        REG_ID: v = ID_VALUE;
        REG_CTRL: v = {10'h0, regs.ctrl};
        REG_FCW0_LO: v = regs.fcw0[15:0];
        REG_FCW0_HI: v = {8'h0, regs.fcw0[23:16]};
        REG_FCW1_LO: v = regs.fcw1[15:0];
        REG_FCW1_HI: v = {8'h0, regs.fcw1[23:16]};
        REG_FCWM_LO: v = regs.fcwm[15:0];
        REG_FCWM_HI: v = {8'h0, regs.fcwm[23:16]};
        REG_DWELL: v = regs.dwell == 0 ? 16'd1 : regs.dwell;
        REG_STEP: v = regs.step;
        REG_MU: v = regs.mu;
        REG_TBL_ADDR: v = {3'b0, tbl_addr[12:0]};
        8'h14: v = tbl_data[0];
        8'h15: v = tbl_data[1];
        8'h16: v = tbl_data[2];
        8'h17: v = tbl_data[3];
        default: return 0;
      endcase
      return 1;
    endfunction

    function void model_write(logic [7:0] addr, logic [15:0] v);
      case (addr)
        REG_CTRL: begin
          regs.ctrl = v[5:0];
          sb.ctrl_push(v[5:0]);
        end
        REG_FCW0_LO: regs.fcw0[15:0] = v;
        REG_FCW0_HI: regs.fcw0[23:16] = v[7:0];
        REG_FCW1_LO: regs.fcw1[15:0] = v;
        REG_FCW1_HI: regs.fcw1[23:16] = v[7:0];
        REG_FCWM_LO: regs.fcwm[15:0] = v;
        REG_FCWM_HI: regs.fcwm[23:16] = v[7:0];
        REG_DWELL: regs.dwell = v;
        REG_STEP: regs.step = v;
        REG_MU: regs.mu = v;
        REG_TBL_ADDR: tbl_addr = v;
        8'h14: tbl_data[0] = v;
        8'h15: tbl_data[1] = v;
        8'h16: tbl_data[2] = v;
        8'h17: tbl_data[3] = v;
        default: ;
      endcase
      if (is_settings(addr)) settings_writes++;
    endfunction

    task write(logic [7:0] addr, logic [15:0] v, int expect_status = RING_OK);
      int status;
      logic [15:0] rdata;
      access(0, addr, v, status, rdata);
      if (status != expect_status)
        fail($sformatf("write %04h to register %02h answered status %0d, expected %0d", v, addr, status, expect_status));
      if (status == RING_OK) model_write(addr, v);
    endtask

    // Settings write that may be answered busy while the register file reloads
    task write_try(input logic [7:0] addr, input logic [15:0] v, output int status);
      logic [15:0] rdata;
      access(0, addr, v, status, rdata);
      if (status == RING_OK) model_write(addr, v);
      else if (status != RING_BUSY) fail($sformatf("write to register %02h answered status %0d", addr, status));
    endtask

    task read(input logic [7:0] addr, output logic [15:0] v, input int expect_status = RING_OK);
      int status;
      access(1, addr, 0, status, v);
      if (status != expect_status)
        fail($sformatf("read of register %02h answered status %0d, expected %0d", addr, status, expect_status));
    endtask

    task expect_reg(logic [7:0] addr);
      logic [15:0] v, m;
      read(addr, v);
      if (model_value(addr, m) && v !== m) fail($sformatf("register %02h reads %04h, expected %04h", addr, v, m));
    endtask

    task read_wide(input logic [7:0] addr, output longint v);
      logic [15:0] w0, w1, w2;
      read(addr, w0);
      read(addr + 1, w1);
      read(addr + 2, w2);
      v = longint'({w2, w1, w0});
    endtask

    // Every register against the model
    task readback_all(bit check_sticky = 0);
      logic [15:0] v;
      for (int a = 0; a < 32; a++) begin
        if (is_readable(8'(a))) expect_reg(8'(a));
        else read(8'(a), v, RING_NO_REG);
      end
      read(REG_STATUS, v);
      if (v[ST_DP_RESET]) fail("status shows the datapath in reset");
      if (v[ST_RELOAD]) fail("status shows a reload pending");
      if (check_sticky && (v[ST_CADENCE] || v[ST_ALIGN])) fail($sformatf("sticky flags set: status %04h", v));
    endtask

    // Settings registers against the model
    task readback_settings();
      logic [15:0] v;
      for (int a = 1; a <= 12; a++) if (is_settings(8'(a)) && a != REG_CMD) expect_reg(8'(a));
      read(REG_STATUS, v);
      if (v[ST_DP_RESET]) fail("status shows the datapath in reset");
      if (v[ST_RELOAD]) fail("status shows a reload pending");
    endtask

    task wait_reload(int limit_ns = 3000);
      logic [15:0] v;
      realtime start;
      start = $realtime;
      forever begin
        read(REG_STATUS, v);
        if (!v[ST_RELOAD] && !v[ST_DP_RESET]) break;
        if ($realtime - start > limit_ns) begin
          fail($sformatf("status %04h: reload or datapath reset still shown after %0d ns", v, limit_ns));
          break;
        end
      end
    endtask

    // Frames sent back to back, answers collected afterwards
    task write_burst(logic [7:0] addrs[$], logic [15:0] values[$]);
      int ids[$];
      int status;
      logic [15:0] rdata;
      foreach (addrs[i]) ids.push_back(start_frame(header(4'(NODE_ID), 1'b0, 1'b0, 2'b00, addrs[i]), values[i]));
      foreach (ids[i]) begin
        wait_frame(ids[i], status, rdata);
        if (status != RING_OK) fail($sformatf("burst write to %02h answered status %0d", addrs[i], status));
        else model_write(addrs[i], values[i]);
      end
    endtask

    // Table access: done is 1 when served and 0 when refused
    task tbl_wait(output bit done, input int limit = 400);
      logic [15:0] v;
      int n;
      n = 0;
      done = 0;
      forever begin
        read(REG_TBL_STATUS, v);
        if (!v[0] && (v[1] || v[2])) begin
          if (v[1] && v[2]) fail($sformatf("tbl_status %04h shows both refused and done", v));
          done = v[2];
          break;
        end
        n++;
        if (n > limit) begin
          fail($sformatf("table access still pending, tbl_status %04h", v));
          break;
        end
      end
    endtask

    task tbl_start(bit write_access, bit store, int index, logic [7:0] addr, logic [63:0] data);
      logic [7:0] a[$];
      logic [15:0] v[$];
      a.push_back(REG_TBL_ADDR);
      v.push_back({3'b0, store, 4'(index), addr});
      if (write_access) begin
        a.push_back(8'h14);
        v.push_back(data[15:0]);
        a.push_back(8'h15);
        v.push_back(data[31:16]);
        if (store) begin
          a.push_back(8'h16);
          v.push_back(data[47:32]);
          a.push_back(8'h17);
          v.push_back(data[63:48]);
        end
      end
      a.push_back(REG_TBL_CMD);
      v.push_back(write_access ? 16'h2 : 16'h1);
      write_burst(a, v);
    endtask

    task master_write(int t, int k, logic [7:0] addr, logic [31:0] word, bit expect_done = 1);
      bit done;
      tbl_start(1, 0, t * TAPS + k, addr, {32'h0, word});
      tbl_wait(done);
      if (done != expect_done)
        fail($sformatf("master write (%0d,%0d) %02h: done %0d, expected %0d", t, k, addr, done, expect_done));
      if (done) sb.master_set(t, k, addr, word);
    endtask

    task master_read(input int t, input int k, input logic [7:0] addr, output logic [31:0] word, output bit done);
      logic [15:0] lo, hi;
      tbl_start(0, 0, t * TAPS + k, addr, 0);
      tbl_wait(done);
      word = 0;
      if (done) begin
        read(8'h14, lo);
        read(8'h15, hi);
        tbl_data[0] = lo;
        tbl_data[1] = hi;
        word = {hi, lo};
      end
    endtask

    task master_expect(int t, int k, logic [7:0] addr, logic [31:0] expected);
      logic [31:0] word;
      bit done;
      master_read(t, k, addr, word, done);
      if (!done) fail($sformatf("master read (%0d,%0d) %02h refused", t, k, addr));
      else if (word !== expected)
        fail($sformatf("master (%0d,%0d) %02h reads %08h, expected %08h", t, k, addr, word, expected));
    endtask

    task dither_write(int t, logic [7:0] addr, logic [63:0] word);
      bit done;
      tbl_start(1, 1, t, addr, word);
      tbl_wait(done);
      if (!done) fail($sformatf("dither write %0d %02h refused", t, addr));
      else sb.dither_set(t, addr, word);
    endtask

    task dither_expect(int t, logic [7:0] addr, logic [63:0] expected);
      logic [15:0] d[4];
      bit done;
      tbl_start(0, 1, t, addr, 0);
      tbl_wait(done);
      if (!done) begin
        fail("dither read refused");
        return;
      end
      for (int j = 0; j < 4; j++) begin
        read(8'(8'h14 + j), d[j]);
        tbl_data[j] = d[j];
      end
      if ({d[3], d[2], d[1], d[0]} !== expected)
        fail($sformatf("dither %0d %02h reads %016h, expected %016h", t, addr, {d[3], d[2], d[1], d[0]}, expected));
    endtask

  endclass

endpackage
