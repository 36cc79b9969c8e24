// Reset sweep bench

`timescale 1ns / 1ps

module reset_sweep_tb;

  import pimc_settings_pkg::settings_t;
  import pimc_settings_pkg::DEFAULTS;

  localparam real DP_HALF = 0.4521;
  localparam real CFG_HALF = 5.0;
  localparam int DP_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int RX_LATENCY = 6;
  localparam int LEAD = 14;
  localparam int TAPS = 3;
  localparam int WORDS = 2 * TAPS;

  // Offsets swept per transfer, in cycles of its faster clock
  localparam int SETTINGS_WINDOW = 64;
  localparam int SNAPSHOT_WINDOW = 56;
  localparam int TABLE_WINDOW = 44;
  localparam int LIVE_WINDOW = 16;
  localparam int METER_WINDOW = 8;
  localparam int REFUSED_WINDOW = 96;

  localparam int KIND_DP = 0;
  localparam int KIND_CFG = 1;
  localparam int KIND_BOTH = 2;

  localparam int RING_OK = 0;
  localparam int RING_BUSY = 1;
  localparam int RING_LOST = 4;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CMD = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_DWELL = 8'h0A;
  localparam logic [7:0] REG_STEP = 8'h0B;
  localparam logic [7:0] REG_MU = 8'h0C;
  localparam logic [7:0] REG_TBL_ADDR = 8'h10;
  localparam logic [7:0] REG_TBL_CMD = 8'h11;
  localparam logic [7:0] REG_TBL_STATUS = 8'h12;
  localparam logic [7:0] REG_TBL_DATA0 = 8'h14;
  localparam logic [7:0] REG_TBL_DATA1 = 8'h15;
  localparam logic [7:0] REG_ITER = 8'h18;

  localparam logic [15:0] ID_VALUE = {8'h5C, 4'(TAPS), 4'h1};

  // Status snapshot in the order of the ring's packed struct
  typedef struct packed {
    logic        busy;
    logic        cadence;
    logic        align;
    logic        overrun;
    logic [15:0] iter;
    logic [47:0] pplus;
    logic [47:0] pminus;
  } status_t;

  logic        clk_dp = 0;
  logic        clk_cfg = 0;
  logic        rst_dp_n = 0;
  logic        rst_cfg_n = 0;
  logic        tx_valid = 0;
  logic [1:0]  tx_branch = 0;
  logic [15:0] tx_a_i = 0;
  logic [15:0] tx_a_q = 0;
  logic [15:0] tx_b_i = 0;
  logic [15:0] tx_b_q = 0;
  logic        rx_in_valid = 0;
  logic [1:0]  rx_in_branch = 0;
  logic [15:0] rx_in_i = 0;
  logic [15:0] rx_in_q = 0;
  logic        rx_out_valid;
  logic [1:0]  rx_out_branch;
  logic [15:0] rx_out_i;
  logic [15:0] rx_out_q;
  logic        framer_idle = 1;
  logic        ring_in_valid = 0;
  logic [15:0] ring_in_data = 0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  pimc dut (.*);

  string group = "settings";
  longint unsigned seed = 1;
  longint unsigned prng = 1;
  int errors = 0;
  int case_errors = 0;
  int cases_run = 0;
  int cases_passed = 0;
  int kind_run[3];
  int kind_passed[3];
  string case_name = "start";
  string outcome = "-";
  int resume_worst = 0;
  int busy_answers = 0;
  int first_busy = 0;

  function int unsigned rand32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0];
  endfunction

  function int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function void fail(string msg);
    case_errors++;
    errors++;
    if (case_errors <= 4) $display("[%0.3f ns] error: %s: %s", $realtime, case_name, msg);
  endfunction

  function string kind_name(int kind);
    case (kind)
      KIND_DP: return "rst_dp_n";
      KIND_CFG: return "rst_cfg_n";
      default: return "both";
    endcase
  endfunction

  // Clocks
  initial begin
    forever #(DP_HALF) clk_dp = ~clk_dp;
  end

  real cfg_start = 0.0;

  initial begin
    #0.001;
    #(cfg_start);
    forever #(CFG_HALF) clk_cfg = ~clk_cfg;
  end

  // Sample traffic
  // TX words come one per two clk_dp cycles on eight slots of nine, each RX word 14 cycles after its TX word.
  longint dp_cycle = 0;
  int gap_slot = 8;
  bit collide = 0;
  bit tx_sent [0:15];
  logic [1:0] tx_sent_branch [0:15];

  typedef struct {
    longint      cycle;
    logic [1:0]  branch;
    logic [15:0] i;
    logic [15:0] q;
    bit          cancel_off;
    bit          bypassed;
  } rx_word_t;

  rx_word_t rx_pending[$];

  // Reset windows of the datapath, in bench clk_dp cycles
  longint dp_fall = 0;
  longint dp_rise = -1000;
  bit dp_pin_low = 1;
  bit resumed = 0;
  int rx_checked = 0;
  int rx_bypassed = 0;
  int rx_dropped = 0;

  function bit must_drop(longint n);
    return dp_fall >= 0 && n >= dp_fall + 4 && (dp_pin_low || n <= dp_rise);
  endfunction

  // Read whether the applied set bypasses a branch
  // A word is checked at entry and again at exit, so a bypass change while the word is in flight skips the check.
  function bit branch_bypassed(logic [1:0] branch);
    return dut.set_cancel && !dut.set_run && dut.set_bypass[branch];
  endfunction

  function bit must_pass(longint n);
    if (dp_pin_low) return n + RX_LATENCY < dp_fall;
    return n + RX_LATENCY < dp_fall || n > dp_rise + 81;
  endfunction

  always @(negedge clk_dp) begin
    rx_word_t w;
    dp_cycle++;

    // Check the corrected output due in this cycle
    if (rx_out_valid && dp_fall >= 0 && dp_cycle >= dp_fall + 4 && (dp_pin_low || dp_cycle <= dp_rise))
      fail("rx_out_valid high while rst_dp_n is low");
    while (rx_pending.size() > 0 && rx_pending[0].cycle + RX_LATENCY < dp_cycle) void'(rx_pending.pop_front());
    if (rx_pending.size() > 0 && rx_pending[0].cycle + RX_LATENCY == dp_cycle) begin
      w = rx_pending.pop_front();
      if (rx_out_valid) begin
        rx_checked++;
        if (must_drop(w.cycle)) fail($sformatf("RX word of cycle %0d passed in the datapath reset", w.cycle));
        if (rx_out_branch !== w.branch) fail($sformatf("RX word of cycle %0d came out on branch %0d", w.cycle, rx_out_branch));
        if (w.cancel_off && !dut.set_cancel && {rx_out_i, rx_out_q} !== {w.i, w.q})
          fail($sformatf("RX word of cycle %0d changed with the canceller off", w.cycle));
        if (w.bypassed && branch_bypassed(w.branch)) begin
          rx_bypassed++;
          if ({rx_out_i, rx_out_q} !== {w.i, w.q})
            fail($sformatf("RX word of cycle %0d changed on bypassed branch %0d", w.cycle, w.branch));
        end
        if (w.cycle > dp_rise && !dp_pin_low && !resumed) begin
          resumed = 1;
          if (w.cycle - dp_rise > resume_worst) resume_worst = int'(w.cycle - dp_rise);
        end
      end else begin
        rx_dropped++;
        if (must_pass(w.cycle)) fail($sformatf("RX word of cycle %0d dropped outside the datapath reset", w.cycle));
        else if (resumed && w.cycle > dp_rise && !dp_pin_low)
          fail($sformatf("RX word of cycle %0d dropped after samples resumed", w.cycle));
      end
    end else if (rx_out_valid) begin
      fail("rx_out_valid with no RX word due");
    end

    // Drive TX and RX for this cycle
    tx_valid = 0;
    rx_in_valid = 0;
    tx_sent[dp_cycle % 16] = 0;
    if ((dp_cycle % 2 == 0 && (dp_cycle / 2) % 9 != gap_slot) || (collide && dp_cycle % 2 == 1)) begin
      tx_valid = 1;
      tx_branch = 2'((dp_cycle / 2) % 4);
      tx_a_i = 16'(rand32());
      tx_a_q = 16'(rand32());
      tx_b_i = 16'(rand32());
      tx_b_q = 16'(rand32());
      tx_sent[dp_cycle % 16] = !collide || dp_cycle % 2 == 0;
      tx_sent_branch[dp_cycle % 16] = tx_branch;
      if (dp_cycle % 2 == 1) collide = 0;
    end
    if (dp_cycle > LEAD && tx_sent[(dp_cycle - LEAD) % 16]) begin
      rx_in_valid = 1;
      rx_in_branch = tx_sent_branch[(dp_cycle - LEAD) % 16];
      rx_in_i = 16'(rand32());
      rx_in_q = 16'(rand32());
      w.cycle = dp_cycle;
      w.branch = rx_in_branch;
      w.i = rx_in_i;
      w.q = rx_in_q;
      w.cancel_off = !dut.set_cancel;
      w.bypassed = branch_bypassed(rx_in_branch);
      rx_pending.push_back(w);
    end
  end

  // Reset pins at their minimum lengths
  task automatic pulse_dp();
    rst_dp_n = 0;
    dp_fall = dp_cycle;
    dp_pin_low = 1;
    resumed = 0;
    #(2.0 * DP_HALF * DP_RESET_CYCLES);
    rst_dp_n = 1;
    dp_rise = dp_cycle;
    dp_pin_low = 0;
  endtask

  realtime cfg_rise_time = 0;
  int cfg_low_edges = 0;

  task automatic pulse_cfg();
    rst_cfg_n = 0;
    #(2.0 * CFG_HALF * CFG_RESET_CYCLES);
    rst_cfg_n = 1;
    cfg_rise_time = $realtime;
  endtask

  // Start a pulse in a random clk_dp cycle of the swept cycle, so that the phase of the pin within it varies too
  task automatic pulse_in(int kind, int dp_cycles);
    #(0.2 + 2.0 * DP_HALF * rand_range(0, dp_cycles - 1));
    pulse(kind);
  endtask

  task automatic pulse(int kind);
    case (kind)
      KIND_DP: pulse_dp();
      KIND_CFG: pulse_cfg();
      default: fork
        pulse_dp();
        pulse_cfg();
      join
    endcase
  endtask

  // Ring frames, one at a time
  task automatic frame(input bit read, input logic [7:0] addr, input logic [15:0] data, output int status,
                       output logic [15:0] rdata);
    int got;
    logic [15:0] hdr;
    @(negedge clk_cfg);
    ring_in_valid = 1;
    ring_in_data = {4'd1, read, 1'b0, 2'b00, addr};
    @(negedge clk_cfg);
    ring_in_data = data;
    @(negedge clk_cfg);
    ring_in_valid = 0;
    ring_in_data = 0;
    got = 0;
    hdr = 0;
    rdata = 0;
    for (int c = 0; c < 4 && got < 2; c++) begin
      if (c > 0) @(negedge clk_cfg);
      if (ring_out_valid) begin
        if (got == 0) hdr = ring_out_data;
        else rdata = ring_out_data;
        got++;
      end
    end
    if (got < 2 || !hdr[10] || hdr[7:0] != addr) status = RING_LOST;
    else status = int'(hdr[9:8]);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] v);
    int status;
    frame(1, addr, 0, status, v);
    if (status != RING_OK) fail($sformatf("read of register %02h answered status %0d", addr, status));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] v);
    int status;
    logic [15:0] rdata;
    frame(0, addr, v, status, rdata);
    if (status != RING_OK) fail($sformatf("write of register %02h answered status %0d", addr, status));
  endtask

  // Wait until both sides are out of reset, the reload is done and no transfer is in flight
  task automatic settle(int limit = 300);
    logic [15:0] v;
    int n;
    wait (rst_dp_n && rst_cfg_n);
    while (dut.rst_d4) @(negedge clk_dp);
    repeat (6) @(posedge clk_cfg);
    n = 0;
    forever begin
      reg_read(REG_STATUS, v);
      if (!v[6] && !v[5] && !v[0]) break;
      n++;
      if (n > limit) begin
        fail($sformatf("status %04h: reload, datapath reset or transfer still shown", v));
        break;
      end
    end
  endtask

  // Set views
  function settings_t applied_set();
    return dut.u_ring.applied;
  endfunction

  function settings_t file_set();
    return dut.u_ring.file;
  endfunction

  function settings_t with_field(settings_t s, logic [7:0] addr, logic [15:0] v);
    settings_t r;
    r = s;
    case (addr)
      8'h01: begin
        r.cancel = v[0];
        r.run = v[1];
        r.bypass = v[5:2];
      end
      8'h04: r.fcw0[15:0] = v;
      8'h05: r.fcw0[23:16] = v[7:0];
      8'h06: r.fcw1[15:0] = v;
      8'h07: r.fcw1[23:16] = v[7:0];
      8'h08: r.fcwm[15:0] = v;
      8'h09: r.fcwm[23:16] = v[7:0];
      8'h0A: r.dwell = v == 0 ? 16'd1 : v;
      8'h0B: r.step = v;
      8'h0C: r.mu = v;
      default: ;
    endcase
    return r;
  endfunction

  function logic [15:0] field_of(settings_t s, logic [7:0] addr);
    case (addr)
      8'h01: return {10'd0, s.bypass, s.run, s.cancel};
      8'h04: return s.fcw0[15:0];
      8'h05: return {8'd0, s.fcw0[23:16]};
      8'h06: return s.fcw1[15:0];
      8'h07: return {8'd0, s.fcw1[23:16]};
      8'h08: return s.fcwm[15:0];
      8'h09: return {8'd0, s.fcwm[23:16]};
      8'h0A: return s.dwell;
      8'h0B: return s.step;
      8'h0C: return s.mu;
      default: return 16'd0;
    endcase
  endfunction

  function logic [7:0] random_setting();
    logic [7:0] list [10];
    list = '{8'h01, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
    return list[rand_range(0, 9)];
  endfunction

  function logic [15:0] random_value(logic [7:0] addr);
    if (addr == REG_CTRL) return 16'(rand_range(0, 63));
    if (addr == REG_DWELL) return 16'(rand_range(1, 4));
    if (addr[0] && addr >= 8'h05 && addr <= 8'h09) return 16'(rand32() & 32'hFF);
    return 16'(rand32());
  endfunction

  // Sets that the applied set may take in this case
  settings_t allowed[$];
  settings_t applied_last;
  bit set_check_on = 0;

  function bit is_allowed(settings_t s);
    if (s == DEFAULTS) return 1;
    foreach (allowed[i]) if (s == allowed[i]) return 1;
    return 0;
  endfunction

  // Monitors of the transfers between clocks
  bit d2_reset_edge = 0;
  bit d4_reset_edge = 0;
  bit cfg_reset_edge = 0;
  bit ring_level_before = 0;
  logic [1:0] serve_before = 0;

  always @(posedge dut.clk_d2) d2_reset_edge <= dut.rst_d2;
  always @(posedge dut.clk_d4) d4_reset_edge <= dut.rst_d4;
  always @(posedge dut.clk_cfg_tree) cfg_reset_edge <= dut.u_ring.rst_cfg;

  always @(negedge clk_dp) begin
    settings_t s;
    s = applied_set();

    // The datapath side takes nothing while it is in reset
    if (d2_reset_edge) begin
      if (s != DEFAULTS) fail("applied set not at defaults in rst_d2");
      if (dut.u_ring.set_ack) fail("settings acknowledged in rst_d2");
      if (dut.table_we) fail("live tables written in rst_d2");
    end
    if (d4_reset_edge) begin
      if (dut.u_ring.snap_ack) fail("snapshot acknowledged in rst_d4");
      if (dut.u_ring.tbl_ack || dut.tbl_pending) fail("table access served in rst_d4");
    end

    // Apply a set whole, and never while the ring reset level is seen
    if (s != applied_last) begin
      if (set_check_on && !is_allowed(s)) fail($sformatf("applied set %h is neither old, new nor defaults", s));
      if (s != DEFAULTS && ring_level_before) fail("set applied while the ring reset level was set");
    end
    if (serve_before == 0 && dut.u_ring.serve != 0 && ring_level_before)
      fail("table request taken while the ring reset level was set");
    applied_last = s;
    ring_level_before = dut.u_ring.ring_reset_sync;
    serve_before = dut.u_ring.serve;
  end

  always @(negedge clk_cfg) begin
    if (cfg_reset_edge) begin
      if (ring_out_valid) fail("ring_out_valid high in the ring reset");
      if (dut.u_ring.set_req || dut.u_ring.tbl_req_cfg || dut.u_ring.snap_req)
        fail("ring raised a request in its reset");
    end
    if (!rst_cfg_n) cfg_low_edges++;
    else cfg_low_edges = 0;
    if (cfg_low_edges >= 4 && ring_out_valid) fail("ring_out_valid high while rst_cfg_n is low");
  end

  // Status snapshot held while the ring takes it
  // The take is open from the rise of snap_ack, and stays open while the ring's synchronizer holds the acknowledge,
  // until snap_req falls. A change is judged against the state at the end of the previous time step, because a clk_d4
  // and a clk_cfg edge can fall in one step and their order within it is not defined. A change at the take edge itself
  // counts as a failure.
  status_t held_status_now;
  status_t held_status_before;
  settings_t held_settings_now;
  settings_t held_settings_before;
  bit take_open_now = 0;
  bit take_open_before = 0;
  bit change_seen = 0;
  realtime hold_step = -1.0;
  bit take_met_reset = 0;
  int snapshot_takes = 0;
  int snapshot_changes = 0;
  int takes_met_reset = 0;
  int changes_under_take = 0;

  function bit ring_take_open();
    return dut.u_ring.snap_req
           && (dut.u_ring.snap_ack || dut.u_ring.u_sync_snap_ack.stage1 || dut.u_ring.u_sync_snap_ack.stage2);
  endfunction

  always @(dut.u_ring.held_snapshot_status, dut.u_ring.held_snapshot_settings, dut.u_ring.snap_req, dut.u_ring.snap_ack,
           dut.u_ring.u_sync_snap_ack.stage1, dut.u_ring.u_sync_snap_ack.stage2) begin
    if ($realtime != hold_step) begin
      hold_step = $realtime;
      held_status_before = held_status_now;
      held_settings_before = held_settings_now;
      take_open_before = take_open_now;
      change_seen = 0;
    end
    held_status_now = dut.u_ring.held_snapshot_status;
    held_settings_now = dut.u_ring.held_snapshot_settings;
    take_open_now = ring_take_open();

    // Fail once per time step on a snapshot that differs from the one the ring was taking
    if (!change_seen && (held_status_now != held_status_before || held_settings_now != held_settings_before)) begin
      change_seen = 1;
      snapshot_changes++;
      if (take_open_before) begin
        string part;
        if (held_status_now == held_status_before) part = "applied set";
        else if (held_settings_now == held_settings_before) part = "status";
        else part = "status and applied set";
        changes_under_take++;
        fail($sformatf("snapshot %s changed while the ring was taking it, rst_d4 %0d", part, dut.rst_d4));
      end
    end
  end

  // Count the takes, and those that rst_d4 met while the take was open
  always @(posedge dut.clk_cfg_tree) begin
    if (!dut.u_ring.snap_req) take_met_reset = 0;
    if (ring_take_open() && dut.rst_d4) take_met_reset = 1;
    if (dut.u_ring.snap_take) begin
      snapshot_takes++;
      if (take_met_reset) takes_met_reset++;
      take_met_reset = 0;
    end
  end

  // Live-table writes against the engine's requests
  typedef struct {
    logic [7:0]          addr;
    logic [WORDS*32-1:0] data;
    int                  age;
  } live_request_t;

  live_request_t live_requests[$];
  logic wr_req_seen = 0;
  int live_writes = 0;

  always @(posedge dut.clk_d2) begin
    live_request_t r;
    if (dut.rst_d2 || dut.rst_d4) begin
      live_requests.delete();
      wr_req_seen = dut.wr_req;
    end else begin
      if (dut.wr_req != wr_req_seen) begin
        r.addr = dut.wr_addr;
        r.data = dut.wr_data;
        r.age = 0;
        live_requests.push_back(r);
        wr_req_seen = dut.wr_req;
      end
      if (dut.table_we) begin
        if (live_requests.size() == 0) begin
          fail("live-table write with no request");
        end else begin
          r = live_requests.pop_front();
          if (dut.table_addr !== {TAPS{r.addr}}) fail($sformatf("live-table write at %h for address %02h", dut.table_addr, r.addr));
          live_writes++;
        end
      end
      foreach (live_requests[i]) begin
        live_requests[i].age++;
        if (live_requests[i].age == 40) fail($sformatf("live-table request for %02h not served", live_requests[i].addr));
      end
    end
  end

  // Meter words from the front end into the back end
  logic [3:0] hold_seen = 0;
  logic [3:0] taken_seen = 0;
  logic [3:0] meter_waiting = 0;
  logic [15:0] meter_i [4];
  logic [15:0] meter_q [4];
  int meter_age [4];
  int meter_words = 0;
  bit meter_check_on = 0;

  always @(negedge clk_dp) begin
    if (dut.rst_d2 || dut.rst_d4) begin
      hold_seen = dut.hold_toggle;
      taken_seen = dut.taken_toggle;
      meter_waiting = 0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (dut.taken_toggle[b] != taken_seen[b]) begin
          taken_seen[b] = dut.taken_toggle[b];
          if (!meter_waiting[b]) begin
            fail($sformatf("meter back end took a word of branch %0d that was not held", b));
          end else begin
            if (dut.u_meter_be.taken_branch != 2'(b) || dut.u_meter_be.taken_i != meter_i[b] || dut.u_meter_be.taken_q != meter_q[b])
              fail($sformatf("meter word of branch %0d changed on its way to the back end", b));
            meter_words++;
          end
          meter_waiting[b] = 0;
        end
        if (dut.hold_toggle[b] != hold_seen[b]) begin
          hold_seen[b] = dut.hold_toggle[b];
          if (meter_waiting[b] && meter_check_on) fail($sformatf("meter word of branch %0d overwritten before it was taken", b));
          meter_waiting[b] = 1;
          meter_i[b] = dut.hold_i[b*16 +: 16];
          meter_q[b] = dut.hold_q[b*16 +: 16];
          meter_age[b] = 0;
        end else if (meter_waiting[b]) begin
          meter_age[b]++;
          if (meter_age[b] == 64 && meter_check_on) fail($sformatf("meter word of branch %0d never taken", b));
        end
      end
    end
  end

  // Trace the table handshake of one case, named by +trace="transfer kind offset N"
  string trace = "";

  always @(posedge dut.clk_d4) begin
    if (trace != "" && trace == case_name)
      $display("trace %0.3f ns: rst_d4 %0d serve %0d tbl_pending %0d tbl_ack %0d | access %0d tbl_ack_sync %0d rst_cfg %0d | tbl_rdata %08h file_tbl_data %08h status done %0d",
               $realtime, dut.rst_d4, dut.u_ring.serve, dut.tbl_pending, dut.u_ring.tbl_ack, dut.u_ring.access,
               dut.u_ring.tbl_ack_sync, dut.u_ring.rst_cfg, dut.tbl_rdata[31:0], dut.u_ring.file_tbl_data[31:0],
               dut.u_ring.tbl_status_done);
  end

  // Engine copy passes
  int copies = 0;
  logic [3:0] state_before = 0;

  always @(posedge dut.clk_d4) begin
    if (dut.u_engine.state == 4'd4 && dut.u_engine.pass == 2'd2 && state_before != 4'd4) copies++;
    state_before = dut.u_engine.state;
  end

  // Table memories
  function logic [31:0] live_word(int j, int a);
    case (j)
      0: return dut.u_fir.g_term[0].g_tap[0].u_live.u_sram.mem[a];
      1: return dut.u_fir.g_term[0].g_tap[1].u_live.u_sram.mem[a];
      2: return dut.u_fir.g_term[0].g_tap[2].u_live.u_sram.mem[a];
      3: return dut.u_fir.g_term[1].g_tap[0].u_live.u_sram.mem[a];
      4: return dut.u_fir.g_term[1].g_tap[1].u_live.u_sram.mem[a];
      default: return dut.u_fir.g_term[1].g_tap[2].u_live.u_sram.mem[a];
    endcase
  endfunction

  task automatic live_set(int j, int a, logic [31:0] v);
    case (j)
      0: dut.u_fir.g_term[0].g_tap[0].u_live.u_sram.mem[a] = v;
      1: dut.u_fir.g_term[0].g_tap[1].u_live.u_sram.mem[a] = v;
      2: dut.u_fir.g_term[0].g_tap[2].u_live.u_sram.mem[a] = v;
      3: dut.u_fir.g_term[1].g_tap[0].u_live.u_sram.mem[a] = v;
      4: dut.u_fir.g_term[1].g_tap[1].u_live.u_sram.mem[a] = v;
      default: dut.u_fir.g_term[1].g_tap[2].u_live.u_sram.mem[a] = v;
    endcase
  endtask

  function logic [31:0] master_word(int j, int a);
    case (j)
      0: return dut.u_engine_mem.g_term[0].g_tap[0].u_master.u_sram.mem[a];
      1: return dut.u_engine_mem.g_term[0].g_tap[1].u_master.u_sram.mem[a];
      2: return dut.u_engine_mem.g_term[0].g_tap[2].u_master.u_sram.mem[a];
      3: return dut.u_engine_mem.g_term[1].g_tap[0].u_master.u_sram.mem[a];
      4: return dut.u_engine_mem.g_term[1].g_tap[1].u_master.u_sram.mem[a];
      default: return dut.u_engine_mem.g_term[1].g_tap[2].u_master.u_sram.mem[a];
    endcase
  endfunction

  task automatic master_set(int j, int a, logic [31:0] v);
    case (j)
      0: dut.u_engine_mem.g_term[0].g_tap[0].u_master.u_sram.mem[a] = v;
      1: dut.u_engine_mem.g_term[0].g_tap[1].u_master.u_sram.mem[a] = v;
      2: dut.u_engine_mem.g_term[0].g_tap[2].u_master.u_sram.mem[a] = v;
      3: dut.u_engine_mem.g_term[1].g_tap[0].u_master.u_sram.mem[a] = v;
      4: dut.u_engine_mem.g_term[1].g_tap[1].u_master.u_sram.mem[a] = v;
      default: dut.u_engine_mem.g_term[1].g_tap[2].u_master.u_sram.mem[a] = v;
    endcase
  endtask

  task automatic dither_clear();
    for (int a = 0; a < 256; a++) begin
      dut.u_engine_mem.g_term[0].g_half[0].u_dither.u_sram.mem[a] = 64'(rand32()) << 32 | 64'(rand32());
      dut.u_engine_mem.g_term[1].g_half[0].u_dither.u_sram.mem[a] = 64'(rand32()) << 32 | 64'(rand32());
    end
  endtask

  // Fill master and live with different random words
  logic [31:0] live_before [WORDS][256];

  task automatic tables_randomize();
    for (int a = 0; a < 256; a++) begin
      for (int j = 0; j < WORDS; j++) begin
        live_before[j][a] = rand32();
        live_set(j, a, live_before[j][a]);
        master_set(j, a, ~live_before[j][a] ^ 32'(a));
      end
    end
  endtask

  // Count addresses whose live words are all new, and fail on one that mixes old and new
  function int live_new_addresses();
    int fresh;
    int old;
    int count;
    count = 0;
    for (int a = 0; a < 256; a++) begin
      fresh = 0;
      old = 0;
      for (int j = 0; j < WORDS; j++) begin
        if (live_word(j, a) == master_word(j, a)) fresh++;
        else if (live_word(j, a) == live_before[j][a]) old++;
      end
      if (fresh == WORDS) count++;
      else if (old != WORDS) fail($sformatf("live address %02h holds %0d new and %0d old words of %0d", a, fresh, old, WORDS));
    end
    return count;
  endfunction

  // A second copy can start a few clk_d4 cycles after the first ends, so the engine must stay stopped a while
  task automatic wait_engine_stopped(int limit_ns);
    realtime start;
    int quiet;
    start = $realtime;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk_dp);
      if (dut.u_engine.state != 0 || dut.u_ring.take != 0 || live_requests.size() != 0) quiet = 0;
      else quiet++;
      if ($realtime - start > limit_ns) begin
        fail("engine did not stop");
        break;
      end
    end
  endtask

  // Random start state: random settings applied, random idle time
  settings_t old_set;

  task automatic start_state(bit with_cancel);
    logic [7:0] addr;
    logic [15:0] v;
    allowed.delete();
    for (int n = rand_range(1, 3); n > 0; n--) begin
      addr = random_setting();
      v = random_value(addr);
      if (addr == REG_CTRL && !with_cancel) v = v & 16'h3C;
      reg_write(addr, v);
    end
    settle();
    old_set = applied_set();
    if (old_set != file_set()) fail("applied set differs from the register file before the case");
    repeat (rand_range(0, 40)) @(negedge clk_dp);
  endtask

  // First ring access after a ring reset: a settings write, busy until the reload, and a read of id
  // The write starts 1 to 4 clk_cfg cycles after the pin rises. Words before the fourth cycle may be dropped, so a
  // write lost there is sent again.
  bit first_write_taken;
  logic [15:0] first_dwell;

  task automatic first_ring_access();
    int status;
    int wait_cycles;
    logic [15:0] v;
    int known;
    first_write_taken = 0;
    first_dwell = 16'(rand_range(200, 900));

    // Allow the sets with this dwell before the write, because the datapath can apply one before the answer
    known = allowed.size();
    for (int i = 0; i < known; i++) allowed.push_back(with_field(allowed[i], REG_DWELL, first_dwell));
    allowed.push_back(with_field(DEFAULTS, REG_DWELL, first_dwell));
    while ($realtime < cfg_rise_time) @(posedge clk_cfg);
    wait_cycles = rand_range(1, CFG_RESET_CYCLES);
    repeat (wait_cycles) @(posedge clk_cfg);
    frame(0, REG_DWELL, first_dwell, status, v);
    if (status == RING_LOST && wait_cycles < CFG_RESET_CYCLES) frame(0, REG_DWELL, first_dwell, status, v);
    if (status == RING_OK) first_write_taken = 1;
    else if (status == RING_BUSY) first_busy++;
    else fail($sformatf("first settings write after rst_cfg_n answered %0d", status));
    frame(1, REG_ID, 0, status, v);
    if (status != RING_OK || v !== ID_VALUE) fail($sformatf("read after rst_cfg_n: status %0d, value %04h", status, v));
  endtask

  task automatic report(string transfer, int kind, int offset);
    cases_run++;
    kind_run[kind]++;
    if (case_errors == 0) begin
      cases_passed++;
      kind_passed[kind]++;
      $display("CASE %s %s %0d %s PASS", transfer, kind_name(kind), offset, outcome);
    end else begin
      $display("CASE %s %s %0d %s FAIL", transfer, kind_name(kind), offset, outcome);
    end
    case_errors = 0;
    outcome = "-";
  endtask

  // Settings set, clk_cfg to clk_d2
  task automatic settings_case(int kind, int offset);
    logic [7:0] addr;
    logic [15:0] v;
    settings_t new_set;
    settings_t a;
    settings_t f;
    int status;
    start_state(1);
    addr = random_setting();
    v = random_value(addr) ^ 16'h1;
    new_set = with_field(old_set, addr, v);
    allowed = '{old_set, new_set};
    set_check_on = 1;
    fork
      begin
        logic [15:0] rdata;
        frame(0, addr, v, status, rdata);
      end
      begin
        @(negedge clk_cfg);
        @(negedge clk_cfg);
        repeat (offset) @(posedge dut.clk_d2);
        pulse_in(kind, 2);
      end
    join
    if (kind != KIND_DP) first_ring_access();
    settle();
    a = applied_set();
    f = file_set();
    if (a != f) fail($sformatf("applied set %h and register file %h differ", a, f));
    if (kind != KIND_DP && first_write_taken && a.dwell != first_dwell)
      fail($sformatf("dwell %0d written after rst_cfg_n and answered ok was lost", first_dwell));
    if (kind != KIND_DP && !first_write_taken && a.dwell == first_dwell) fail("dwell write answered busy was written");
    case (kind)
      KIND_DP: if (a != new_set) fail("the register file's set did not win after rst_dp_n");
      KIND_CFG: if (!is_allowed(a) || a == DEFAULTS && old_set != DEFAULTS) fail("set after rst_cfg_n is neither old nor new");
      default: if (a != DEFAULTS && !(first_write_taken && a == with_field(DEFAULTS, REG_DWELL, first_dwell)))
        fail("set after both resets is not the defaults");
    endcase
    outcome = "other";
    if (a == new_set || a == with_field(new_set, REG_DWELL, first_dwell)) outcome = "new";
    else if (a == old_set || a == with_field(old_set, REG_DWELL, first_dwell)) outcome = "old";
    else if (a == DEFAULTS || a == with_field(DEFAULTS, REG_DWELL, first_dwell)) outcome = "defaults";
    if (kind != KIND_DP) outcome = {outcome, first_write_taken ? "+write" : "+busy"};
    reg_read(addr, v);
    if (v !== field_of(f, addr)) fail($sformatf("register %02h reads %04h, file holds %04h", addr, v, field_of(f, addr)));
    set_check_on = 0;
  endtask

  // Snapshot, clk_d2 and clk_d4 to clk_cfg
  function status_t datapath_status();
    status_t s;
    s.busy = dut.engine_busy;
    s.cadence = dut.u_ring.sticky_cadence;
    s.align = dut.u_ring.sticky_align;
    s.overrun = dut.u_ring.sticky_overrun;
    s.iter = dut.iter;
    s.pplus = dut.pplus;
    s.pminus = dut.pminus;
    return s;
  endfunction

  task automatic snapshot_case(int kind, int offset);
    logic [15:0] v;
    bit cadence_before;
    status_t ring_side;
    start_state(0);
    collide = rand_range(0, 1);
    repeat (20) @(negedge clk_dp);
    cadence_before = dut.u_ring.sticky_cadence;
    allowed = '{old_set};
    set_check_on = 1;
    @(posedge dut.u_ring.snap_req);
    repeat (offset) @(posedge dut.clk_d2);
    pulse_in(kind, 2);
    if (kind != KIND_DP) first_ring_access();
    settle();
    repeat (12) @(posedge clk_cfg);
    ring_side = dut.u_ring.status_cfg;
    if (ring_side != datapath_status()) fail($sformatf("snapshot %h differs from the datapath %h", ring_side, datapath_status()));
    if (file_set() != applied_set()) fail("register file and applied set differ after the reset");
    reg_read(REG_STATUS, v);
    if (v[2] !== dut.u_ring.sticky_cadence) fail($sformatf("status %04h, cadence flag of the datapath %0d", v, dut.u_ring.sticky_cadence));
    if (kind == KIND_CFG && v[2] !== cadence_before) fail("cadence flag lost in rst_cfg_n");
    if (kind != KIND_CFG && v[2]) fail("cadence flag survived rst_dp_n");
    reg_read(REG_ITER, v);
    if (v !== dut.iter) fail("iter differs between the ring and the engine");
    if (kind == KIND_CFG && applied_set() != old_set && !(first_write_taken && applied_set() == with_field(old_set, REG_DWELL, first_dwell)))
      fail("applied set changed in rst_cfg_n");
    if (kind != KIND_DP && first_write_taken && applied_set().dwell != first_dwell)
      fail("dwell written after rst_cfg_n and answered ok was lost");
    if (kind == KIND_BOTH && applied_set() != DEFAULTS && applied_set() != with_field(DEFAULTS, REG_DWELL, first_dwell))
      fail("applied set after both resets is not the defaults");
    set_check_on = 0;
    if (kind == KIND_CFG && cadence_before) reg_write(REG_CMD, 16'h2);
    settle();
  endtask

  // Table access, clk_cfg and clk_d4
  task automatic table_case(int kind, int offset, bit read_access);
    int index;
    int addr;
    int status;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] word;
    logic [15:0] v;
    logic [15:0] rdata;
    int tries;
    start_state(0);
    index = rand_range(0, WORDS - 1);
    addr = rand_range(1, 255);
    old_word = master_word(index, addr);
    new_word = rand32();
    if (new_word == old_word) new_word = ~old_word;
    if (read_access) new_word = old_word;
    reg_write(REG_TBL_ADDR, 16'(index * 256 + addr));
    if (!read_access) begin
      reg_write(REG_TBL_DATA0, new_word[15:0]);
      reg_write(REG_TBL_DATA1, new_word[31:16]);
    end
    fork
      frame(0, REG_TBL_CMD, read_access ? 16'h1 : 16'h2, status, rdata);
      begin
        @(negedge clk_cfg);
        @(negedge clk_cfg);
        repeat (offset) @(posedge dut.clk_d4);
        pulse_in(kind, 4);
      end
    join
    if (kind != KIND_DP) begin
      // First access after the ring reset: a read of master 0, address 0
      while ($realtime < cfg_rise_time) @(posedge clk_cfg);
      repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
      tries = 0;
      forever begin
        frame(0, REG_TBL_CMD, 16'h1, status, rdata);
        if (status == RING_OK || tries > 20) break;
        if (status != RING_BUSY) fail($sformatf("first tbl_cmd after rst_cfg_n answered %0d", status));
        busy_answers++;
        tries++;
      end
      if (status != RING_OK) fail("tbl_cmd busy for 20 tries after rst_cfg_n");
      tries = 0;
      forever begin
        reg_read(REG_TBL_STATUS, v);
        if (!v[0] || tries > 100) break;
        tries++;
      end
      if (v[2:0] !== 3'b100) fail($sformatf("first read after rst_cfg_n ends with tbl_status %04h", v));
      reg_read(REG_TBL_DATA0, v);
      word[15:0] = v;
      reg_read(REG_TBL_DATA1, v);
      word[31:16] = v;
      if (word !== master_word(0, 0)) fail($sformatf("first read after rst_cfg_n gave %08h, table holds %08h", word, master_word(0, 0)));
    end
    settle();
    if (kind == KIND_DP) begin
      tries = 0;
      forever begin
        reg_read(REG_TBL_STATUS, v);
        if (!v[0] || tries > 100) break;
        tries++;
      end
      if (v[2:0] !== 3'b100) fail($sformatf("table access across rst_dp_n ends with tbl_status %04h", v));
      if (master_word(index, addr) !== new_word) fail("table write pending across rst_dp_n not served");
      if (read_access) begin
        reg_read(REG_TBL_DATA0, v);
        word[15:0] = v;
        reg_read(REG_TBL_DATA1, v);
        word[31:16] = v;
        if (word !== old_word) fail($sformatf("table read across rst_dp_n gave %08h, table holds %08h", word, old_word));
      end
    end else begin
      word = master_word(index, addr);
      if (word !== old_word && word !== new_word) fail($sformatf("master word %08h is neither old nor new", word));
    end
    outcome = read_access ? "read" : (master_word(index, addr) === new_word ? "new" : "old");

    // Read the word back through the ring
    reg_write(REG_TBL_ADDR, 16'(index * 256 + addr));
    reg_write(REG_TBL_CMD, 16'h1);
    tries = 0;
    forever begin
      reg_read(REG_TBL_STATUS, v);
      if (!v[0] || tries > 100) break;
      tries++;
    end
    if (v[2:0] !== 3'b100) fail($sformatf("read back ends with tbl_status %04h", v));
    reg_read(REG_TBL_DATA0, v);
    word[15:0] = v;
    reg_read(REG_TBL_DATA1, v);
    word[31:16] = v;
    if (word !== master_word(index, addr)) fail("master word read back differs from the table");
  endtask

  // Table access refused by the running engine, clk_d4 back to clk_cfg
  realtime answer_time = -1.0;
  realtime dp_fall_time = 0.0;

  always @(posedge dut.u_ring.tbl_ack) if (answer_time < 0.0) answer_time = $realtime;
  always @(negedge rst_dp_n) dp_fall_time = $realtime;

  task automatic table_result(output logic [15:0] v);
    int tries;
    tries = 0;
    forever begin
      reg_read(REG_TBL_STATUS, v);
      if (!v[0] || tries > 100) break;
      tries++;
    end
  endtask

  task automatic master_access(input bit write_access, input int index, input int addr, input logic [31:0] data,
                               output logic [15:0] v, output logic [31:0] word);
    reg_write(REG_TBL_ADDR, 16'(index * 256 + addr));
    if (write_access) begin
      reg_write(REG_TBL_DATA0, data[15:0]);
      reg_write(REG_TBL_DATA1, data[31:16]);
    end
    reg_write(REG_TBL_CMD, write_access ? 16'h2 : 16'h1);
    table_result(v);
    table_data(word);
  endtask

  task automatic table_data(output logic [31:0] word);
    logic [15:0] v;
    reg_read(REG_TBL_DATA0, v);
    word[15:0] = v;
    reg_read(REG_TBL_DATA1, v);
    word[31:16] = v;
  endtask

  task automatic refused_case(int kind, int offset, bit read_access);
    int index;
    int addr;
    int other;
    int status;
    int tries;
    logic [31:0] old_word;
    logic [31:0] other_word;
    logic [31:0] new_word;
    logic [31:0] data_before;
    logic [31:0] word;
    logic [15:0] v;
    logic [15:0] rdata;
    bit shown_done;
    start_state(0);

    // Hold the idle marks low, so that no dwell ends and no update pass rewrites the masters during the case
    framer_idle = 0;
    index = rand_range(0, WORDS - 1);
    addr = rand_range(1, 255);
    other = addr ^ rand_range(1, 255);
    old_word = rand32();
    other_word = master_word(index, other);
    if (other_word == old_word) old_word = ~old_word;
    new_word = rand32();
    if (new_word == old_word) new_word = ~old_word;

    // Write the old word and read it back, then read another address, so that the engine holds another word
    master_access(1, index, addr, old_word, v, word);
    if (v[2:0] !== 3'b100) fail($sformatf("write of the old word ends with tbl_status %04h", v));
    master_access(0, index, addr, 0, v, word);
    if (v[2:0] !== 3'b100 || word !== old_word) fail($sformatf("old word reads %08h, tbl_status %04h", word, v));
    master_access(0, index, other, 0, v, word);
    if (v[2:0] !== 3'b100 || word !== other_word) fail($sformatf("other word reads %08h, tbl_status %04h", word, v));
    data_before = read_access ? other_word : new_word;

    // Start the engine
    reg_write(REG_CTRL, 16'h2);
    tries = 0;
    while (!dut.engine_busy && tries < 2000) begin
      @(posedge clk_dp);
      tries++;
    end
    if (!dut.engine_busy) fail("engine not busy after run was written");

    // Request the access, and start the reset in the swept clk_dp cycle from the one in which the datapath takes it
    answer_time = -1.0;
    reg_write(REG_TBL_ADDR, 16'(index * 256 + addr));
    if (!read_access) begin
      reg_write(REG_TBL_DATA0, new_word[15:0]);
      reg_write(REG_TBL_DATA1, new_word[31:16]);
    end
    fork
      frame(0, REG_TBL_CMD, read_access ? 16'h1 : 16'h2, status, rdata);
      begin
        @(posedge dut.tbl_pending);
        repeat (offset) @(posedge clk_dp);
        pulse_in(kind, 1);
      end
    join
    if (status != RING_OK) fail($sformatf("tbl_cmd answered status %0d", status));
    settle();

    // Expect the access refused, or served after the datapath reset. A ring reset clears the outcome.
    table_result(v);
    table_data(word);
    shown_done = v[2:0] === 3'b100;
    if (kind != KIND_DP) begin
      outcome = "cleared";
      if (v !== 16'h0) fail($sformatf("tbl_status reads %04h after rst_cfg_n", v));
    end else if (v[2:0] === 3'b010) begin
      outcome = "refused";
      if (word !== data_before) fail($sformatf("refused access changed tbl_data from %08h to %08h", data_before, word));
    end else if (shown_done) begin
      outcome = "done";
      if (read_access && word !== old_word)
        fail($sformatf("read across rst_dp_n ends done with %08h, the table holds %08h", word, old_word));

      // A refusal may be served again only if the pin fell within one clk_cfg cycle of it
      if (answer_time >= 0.0 && answer_time < dp_fall_time && dp_fall_time - answer_time >= 2.0 * CFG_HALF)
        fail($sformatf("access refused %0.1f ns before rst_dp_n fell ends done", dp_fall_time - answer_time));
    end else begin
      outcome = "other";
      fail($sformatf("access across rst_dp_n ends with tbl_status %04h", v));
    end

    // Stop the engine, then hold the table to the outcome
    reg_write(REG_CTRL, 16'h0);
    wait_engine_stopped(20000);
    settle();
    word = master_word(index, addr);
    if (!read_access && word === new_word) begin
      outcome = {outcome, "_new"};
      if (kind == KIND_DP && !shown_done) fail("write reached the table but was not shown done");
    end else if (word === old_word) begin
      if (!read_access) outcome = {outcome, "_old"};
      if (kind == KIND_DP && !read_access && shown_done) fail("write shown done but the table keeps the old word");
    end else begin
      fail($sformatf("master word %08h is neither old %08h nor new %08h", word, old_word, new_word));
    end

    // Read the word back through the ring
    master_access(0, index, addr, 0, v, word);
    if (v[2:0] !== 3'b100) fail($sformatf("read back ends with tbl_status %04h", v));
    if (word !== master_word(index, addr)) fail($sformatf("read back gives %08h, the table holds %08h", word, master_word(index, addr)));
    framer_idle = 1;
  endtask

  // Live-table rewrite, clk_d4 to clk_d2
  task automatic live_case(int kind, int offset);
    int pick;
    int fresh;
    int copies_before;
    start_state(0);
    wait_engine_stopped(1000);
    tables_randomize();
    copies_before = copies;
    reg_write(REG_CMD, 16'h1);
    pick = rand_range(1, 240);
    repeat (pick) @(dut.wr_req);
    repeat (offset) @(posedge dut.clk_d2);
    pulse_in(kind, 2);
    if (kind != KIND_DP) first_ring_access();
    settle();
    wait_engine_stopped(8000);
    fresh = live_new_addresses();
    outcome = $sformatf("%0d_new", fresh);
    if (kind == KIND_CFG) begin
      if (fresh != 256) fail($sformatf("copy in rst_cfg_n left %0d addresses old", 256 - fresh));
      if (copies - copies_before != 1) fail($sformatf("%0d copies for one cmd.copy write", copies - copies_before));
    end else begin
      if (fresh < pick - 1) fail($sformatf("only %0d new addresses after %0d requests", fresh, pick));
      if (copies - copies_before != 1) fail($sformatf("copy repeated after rst_dp_n: %0d passes", copies - copies_before));
    end
    settle();
  endtask

  // Meter front end to back end, clk_d2 to clk_d4
  task automatic meter_case(int kind, int offset);
    logic [15:0] v;
    int words_before;
    start_state(0);
    meter_check_on = 1;
    @(dut.hold_toggle);
    repeat (offset) @(posedge dut.clk_d2);
    pulse_in(kind, 2);
    if (kind != KIND_DP) first_ring_access();
    settle();
    words_before = meter_words;
    repeat (600) @(negedge clk_dp);
    if (meter_words - words_before < 20) fail($sformatf("only %0d meter words after the reset", meter_words - words_before));
    reg_read(REG_STATUS, v);
    if (v[4]) fail($sformatf("status %04h shows a meter overrun", v));
    if (dut.u_ring.status_cfg != datapath_status()) fail("snapshot differs from the datapath after the reset");
  endtask

  // Bench gaps: iter wrap, one copy per write, transfer-in-flight bit
  task automatic iter_wrap();
    logic [15:0] v;
    logic [15:0] last;
    int steps;
    realtime start;
    case_name = "gaps iter_wrap";
    wait_engine_stopped(1000);
    dither_clear();
    dut.u_engine.iter = 16'hFFFE;
    reg_write(REG_DWELL, 1);
    reg_write(REG_STEP, 16'd8);
    reg_write(REG_MU, 16'd1);
    settle();
    repeat (12) @(posedge clk_cfg);
    reg_read(REG_ITER, v);
    if (v !== 16'hFFFE) fail($sformatf("iter reads %04h after the preset", v));
    last = v;
    steps = 0;
    reg_write(REG_CTRL, 16'h2);
    start = $realtime;
    while (steps < 3 && $realtime - start < 200000) begin
      repeat (100) @(posedge clk_cfg);
      reg_read(REG_ITER, v);
      if (v != last) begin
        $display("gaps: iter %0d after %0.1f us", v, ($realtime - start) / 1000.0);
        if (v != 16'(last + 1)) fail($sformatf("iter went from %0d to %0d", last, v));
        last = v;
        steps++;
      end
    end
    if (steps < 3) fail($sformatf("only %0d iterations seen", steps));
    if (last != 16'd1) fail($sformatf("iter ends at %0d, expected 1 after the wrap", last));
    reg_write(REG_CTRL, 16'h0);
    wait_engine_stopped(20000);
    settle();
    report("gaps_iter_wrap", KIND_DP, 0);
  endtask

  task automatic copy_count(string name, logic [15:0] first, logic [15:0] second, bit during, int expected);
    int copies_before;
    int fresh;
    case_name = {"gaps ", name};
    wait_engine_stopped(8000);
    settle();
    tables_randomize();
    copies_before = copies;
    reg_write(REG_CMD, first);
    if (during) begin
      repeat (40) @(dut.wr_req);
    end
    if (second != 0) reg_write(REG_CMD, second);
    repeat (40) @(posedge clk_cfg);
    wait_engine_stopped(20000);
    settle();
    fresh = live_new_addresses();
    if (copies - copies_before != expected)
      fail($sformatf("%0d copies, expected %0d", copies - copies_before, expected));
    if (expected > 0 && fresh != 256) fail($sformatf("%0d of 256 addresses copied", fresh));
    if (expected == 0 && fresh != 0) fail($sformatf("%0d addresses copied with no copy command", fresh));
    $display("gaps: %s: %0d copies", name, copies - copies_before);
    report({"gaps_copy_", name}, KIND_DP, 0);
  endtask

  task automatic in_flight_bit();
    logic [15:0] v;
    bit seen;
    int reads;
    case_name = "gaps in_flight";
    settle();

    // Clear with no write
    for (int n = 0; n < 6; n++) begin
      reg_read(REG_STATUS, v);
      if (v[0]) fail($sformatf("status %04h shows a transfer with none started", v));
    end

    // Set from the write until the datapath holds the set
    for (int n = 0; n < 8; n++) begin
      reg_write(REG_STEP, 16'(rand32()));
      if (n % 2 == 1) reg_write(REG_MU, 16'(rand32()));
      seen = 0;
      reads = 0;
      forever begin
        reg_read(REG_STATUS, v);
        reads++;
        if (v[0]) seen = 1;
        else break;
        if (reads > 100) break;
      end
      if (!seen) fail("status shows no transfer in flight right after a settings write");
      if (v[0]) fail("transfer in flight for 100 reads");
      if (applied_set() != file_set()) fail("transfer shown done before the datapath holds the set");
    end

    // Set through a datapath reset until the set is sent again
    fork
      pulse_dp();
      begin
        repeat (3) @(posedge clk_cfg);
        reg_read(REG_STATUS, v);
        if (!v[0] || !v[5]) fail($sformatf("status %04h in rst_dp_n, expected transfer and reset bits", v));
      end
    join
    seen = 1;
    reads = 0;
    forever begin
      reg_read(REG_STATUS, v);
      reads++;
      if (!v[0]) break;
      if (reads > 100) break;
    end
    if (v[0]) fail("transfer still in flight 100 reads after rst_dp_n");
    if (applied_set() != file_set()) fail("transfer shown done after rst_dp_n before the set was sent again");
    $display("gaps: in-flight bit clear %0d reads after the datapath reset", reads);
    report("gaps_in_flight", KIND_DP, 0);
  endtask

  // Measure one transfer without a reset, so that the window is known to cover it
  task automatic calibrate(string transfer, int window);
    int cycles;
    int status;
    logic [15:0] rdata;
    bit done;
    case_name = {transfer, " calibration"};
    start_state(0);
    cycles = 0;
    done = 0;
    case (transfer)
      "settings": fork
        frame(0, REG_STEP, 16'(rand32()), status, rdata);
        begin
          @(negedge clk_cfg);
          @(negedge clk_cfg);
          @(posedge dut.u_ring.set_req);
          while (dut.u_ring.in_flight) begin
            @(posedge dut.clk_d2);
            cycles++;
          end
          cycles += 12;
        end
      join
      "snapshot": begin
        @(posedge dut.u_ring.snap_req);
        @(posedge dut.clk_d2);
        while (!dut.u_ring.snap_req || !done) begin
          if (!dut.u_ring.snap_req) done = 1;
          @(posedge dut.clk_d2);
          cycles++;
        end
      end
      "table", "table_read": begin
        reg_write(REG_TBL_ADDR, 16'h0001);
        fork
          frame(0, REG_TBL_CMD, 16'h1, status, rdata);
          begin
            @(negedge clk_cfg);
            @(negedge clk_cfg);
            @(posedge dut.u_ring.tbl_req_cfg);
            @(posedge dut.clk_d4);
            cycles = 4;
            while (dut.u_ring.access != 0 || dut.u_ring.tbl_ack_sync) begin
              @(posedge dut.clk_d4);
              cycles++;
            end
          end
        join
      end
      "refused_write", "refused_read": begin
        framer_idle = 0;
        reg_write(REG_CTRL, 16'h2);
        while (!dut.engine_busy) @(posedge clk_dp);
        reg_write(REG_TBL_ADDR, 16'h0001);
        fork
          frame(0, REG_TBL_CMD, 16'h1, status, rdata);
          begin
            @(posedge dut.tbl_pending);
            while (!dut.u_ring.tbl_ack) begin
              @(posedge clk_dp);
              cycles++;
            end
            while (dut.u_ring.access != 0 || dut.u_ring.tbl_ack_sync) begin
              @(posedge clk_dp);
              cycles++;
            end
          end
        join
        reg_write(REG_CTRL, 16'h0);
        wait_engine_stopped(20000);
        framer_idle = 1;
      end
      "live": begin
        reg_write(REG_CMD, 16'h1);
        repeat (10) @(dut.wr_req);
        while (dut.wr_ack != dut.wr_req) begin
          @(posedge dut.clk_d2);
          cycles++;
        end
        wait_engine_stopped(8000);
      end
      default: begin
        logic [3:0] taken;
        @(dut.hold_toggle);
        taken = dut.taken_toggle;
        while (dut.taken_toggle == taken) begin
          @(posedge dut.clk_d2);
          cycles++;
        end
      end
    endcase
    $display("sweep: one %s transfer takes %0d cycles of its faster clock, window %0d", transfer, cycles, window);
    if (cycles >= window) fail("window shorter than the transfer");
    settle();
    if (case_errors != 0) begin
      errors++;
      $display("CALIBRATION %s FAIL", transfer);
    end
    case_errors = 0;
  endtask

  // Compare each multi-bit signal that the bench reads inside the design with the width the bench gives it
  int width_errors = 0;

  task automatic expect_width(string name, int actual, int expected);
    if (actual != expected) begin
      $display("error: %s is %0d bits wide, the bench reads it as %0d", name, actual, expected);
      width_errors++;
    end
  endtask

  task automatic check_widths();
    live_request_t request;
    status_t status;
    expect_width("u_ring.applied", $bits(dut.u_ring.applied), $bits(settings_t));
    expect_width("u_ring.file", $bits(dut.u_ring.file), $bits(settings_t));
    expect_width("u_ring.status_cfg", $bits(dut.u_ring.status_cfg), $bits(status_t));
    expect_width("u_ring.held_snapshot_status", $bits(dut.u_ring.held_snapshot_status), $bits(status_t));
    expect_width("u_ring.held_snapshot_settings", $bits(dut.u_ring.held_snapshot_settings), $bits(settings_t));
    expect_width("set_bypass", $bits(dut.set_bypass), 4);
    expect_width("u_ring.serve", $bits(dut.u_ring.serve), $bits(serve_before));
    expect_width("u_engine.state", $bits(dut.u_engine.state), $bits(state_before));
    expect_width("wr_addr", $bits(dut.wr_addr), $bits(request.addr));
    expect_width("wr_data", $bits(dut.wr_data), $bits(request.data));
    expect_width("hold_i", $bits(dut.hold_i), 4 * $bits(meter_i[0]));
    expect_width("hold_q", $bits(dut.hold_q), 4 * $bits(meter_q[0]));
    expect_width("hold_toggle", $bits(dut.hold_toggle), $bits(hold_seen));
    expect_width("taken_toggle", $bits(dut.taken_toggle), $bits(taken_seen));
    expect_width("u_meter_be.taken_i", $bits(dut.u_meter_be.taken_i), $bits(meter_i[0]));
    expect_width("u_meter_be.taken_q", $bits(dut.u_meter_be.taken_q), $bits(meter_q[0]));
    expect_width("u_meter_be.taken_branch", $bits(dut.u_meter_be.taken_branch), 2);
    expect_width("u_engine.iter", $bits(dut.u_engine.iter), 16);
    expect_width("u_engine.pass", $bits(dut.u_engine.pass), 2);
    expect_width("iter", $bits(dut.iter), $bits(status.iter));
    expect_width("pplus", $bits(dut.pplus), $bits(status.pplus));
    expect_width("pminus", $bits(dut.pminus), $bits(status.pminus));
    expect_width("table_addr", $bits(dut.table_addr), TAPS * $bits(request.addr));
    expect_width("live table word", $bits(dut.u_fir.g_term[0].g_tap[0].u_live.u_sram.mem[0]), $bits(live_before[0][0]));
    expect_width("master table word", $bits(dut.u_engine_mem.g_term[0].g_tap[0].u_master.u_sram.mem[0]),
                 $bits(live_before[0][0]));
    expect_width("dither store word", $bits(dut.u_engine_mem.g_term[0].g_half[0].u_dither.u_sram.mem[0]), 64);
    if (width_errors != 0) begin
      $display("SWEEP %s: %0d width mismatches in hierarchical reads", group, width_errors);
      $fatal(1, "reset sweep stopped on a width mismatch");
    end
  endtask

  // Sweep one transfer over every offset and reset kind
  task automatic sweep(string transfer, int window);
    calibrate(transfer, window);
    for (int offset = 0; offset < window; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        case_name = $sformatf("%s %s offset %0d", transfer, kind_name(kind), offset);
        case (transfer)
          "settings": settings_case(kind, offset);
          "snapshot": snapshot_case(kind, offset);
          "table": table_case(kind, offset, 0);
          "table_read": table_case(kind, offset, 1);
          "refused_write": refused_case(kind, offset, 0);
          "refused_read": refused_case(kind, offset, 1);
          "live": live_case(kind, offset);
          default: meter_case(kind, offset);
        endcase
        report(transfer, kind, offset);
      end
      if (offset % 8 == 7) $display("%s: %0d of %0d offsets, %0d cases failed so far", transfer, offset + 1, window,
                                    cases_run - cases_passed);
    end
  endtask

  initial begin
    int window;
    void'($value$plusargs("group=%s", group));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace));
    check_widths();
    prng = seed * 64'h9E3779B97F4A7C15 + 1;
    cfg_start = real'(rand_range(0, 9999)) / 1000.0;
    gap_slot = rand_range(0, 8);
    $display("sweep: group %s, seed %0d, clk_cfg starts at %0.3f ns, write slot %0d", group, seed, cfg_start, gap_slot);

    // Fill the live tables in the settings group, so that a corrected word differs from a bypassed one
    for (int a = 0; a < 256; a++) begin
      for (int j = 0; j < WORDS; j++) begin
        live_before[j][a] = group == "settings" ? rand32() : 0;
        live_set(j, a, live_before[j][a]);
        master_set(j, a, rand32());
      end
    end
    dither_clear();

    // Power up with both resets
    repeat (20) @(negedge clk_dp);
    rst_dp_n = 1;
    dp_rise = dp_cycle;
    dp_pin_low = 0;
    repeat (6) @(negedge clk_cfg);
    rst_cfg_n = 1;
    applied_last = applied_set();
    settle();
    meter_check_on = 1;
    $display("sweep: resets released at %0.1f ns", $realtime);

    case (group)
      "settings": window = SETTINGS_WINDOW;
      "snapshot": window = SNAPSHOT_WINDOW;
      "table": window = TABLE_WINDOW;
      "table_read": window = TABLE_WINDOW;
      "refused_write", "refused_read": window = REFUSED_WINDOW;
      "live": window = LIVE_WINDOW;
      "meter": window = METER_WINDOW;
      default: window = 0;
    endcase
    if (group == "gaps") begin
      in_flight_bit();
      copy_count("single", 16'h1, 16'h0, 0, 1);
      copy_count("copy_and_clear", 16'h3, 16'h0, 0, 1);
      copy_count("clear_only", 16'h2, 16'h0, 0, 0);
      copy_count("back_to_back", 16'h1, 16'h1, 0, 2);
      copy_count("during_copy", 16'h1, 16'h1, 1, 2);
      iter_wrap();
    end else if (window > 0) begin
      sweep(group, window);
    end else begin
      $display("error: unknown group %s", group);
      errors++;
    end

    $display("sweep: samples resumed at most %0d clk_dp cycles after rst_dp_n rose, %0d busy answers to tbl_cmd after rst_cfg_n",
             resume_worst, busy_answers);
    $display("sweep: %0d first settings writes after rst_cfg_n answered busy", first_busy);
    $display("sweep: %0d RX words checked unchanged on a bypassed branch", rx_bypassed);
    $display("HOLD %s: %0d takes, %0d snapshot changes, %0d takes met by rst_d4, %0d changes under a take",
             group, snapshot_takes, snapshot_changes, takes_met_reset, changes_under_take);
    for (int kind = 0; kind < 3; kind++)
      $display("SUMMARY %s %s %0d run %0d passed %0d failed", group, kind_name(kind), kind_run[kind], kind_passed[kind],
               kind_run[kind] - kind_passed[kind]);
    $display("SWEEP %s: %0d cases, %0d passed, %0d failed, %0d errors, %0d RX words checked, %0d meter words, %0d live writes",
             group, cases_run, cases_passed, cases_run - cases_passed, errors, rx_checked, meter_words, live_writes);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("error: %s: watchdog", case_name);
    $display("SWEEP %s: watchdog", group);
    $finish;
  end

endmodule
