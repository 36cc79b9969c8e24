// PIMC top-level testbench

`timescale 1ns / 1ps

module pimc_tb;
  import pimc_tb_pkg::*;
  import pimc_scoreboard_pkg::*;
  import pimc_ring_pkg::*;
  import pimc_driver_pkg::*;
  import pimc_tests_pkg::*;

  logic clk_dp = 0;
  logic clk_cfg = 0;
  logic rst_dp_n = 0;
  logic rst_cfg_n = 0;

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
  logic        framer_idle = 0;
  logic        ring_in_valid = 0;
  logic [15:0] ring_in_data = 0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  pimc dut (
    .tx_valid      (tx_valid),
    .tx_branch     (tx_branch),
    .tx_a_i        (tx_a_i),
    .tx_a_q        (tx_a_q),
    .tx_b_i        (tx_b_i),
    .tx_b_q        (tx_b_q),
    .rx_in_valid   (rx_in_valid),
    .rx_in_branch  (rx_in_branch),
    .rx_in_i       (rx_in_i),
    .rx_in_q       (rx_in_q),
    .rx_out_valid  (rx_out_valid),
    .rx_out_branch (rx_out_branch),
    .rx_out_i      (rx_out_i),
    .rx_out_q      (rx_out_q),
    .framer_idle   (framer_idle),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .clk_dp        (clk_dp),
    .rst_dp_n      (rst_dp_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real period_ns = 0.9042;
  real cfg_ns = 10.0;
  string test_name = "workload";
  int seed = 1;
  int limit_us = 300;

  Scoreboard sb;
  Ring ring;
  Driver drv;
  Bench bench;

  logic [63:0] case_setup[1024];
  logic [103:0] case_stim[8192];
  logic [39:0] case_expect[8192];

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_dp = 1;
      #(period_ns / 2.0) clk_dp = 0;
    end
  end

  initial begin
    void'($value$plusargs("cfg_ns=%f", cfg_ns));
    #(0.37 * cfg_ns);
    forever begin
      #(cfg_ns / 2.0) clk_cfg = 1;
      #(cfg_ns / 2.0) clk_cfg = 0;
    end
  end

  // Inputs are driven and outputs sampled at the falling edges
  always @(posedge clk_dp)
    sb.capture(rst_dp_n, tx_valid, tx_branch, {tx_a_i, tx_a_q, tx_b_i, tx_b_q}, rx_in_valid, rx_in_branch,
               {rx_in_i, rx_in_q}, framer_idle);

  always @(negedge clk_dp) begin
    pins_t p;
    sb.check(rx_out_valid, rx_out_branch, {rx_out_i, rx_out_q});
    rst_dp_n = bench.rst_dp_n;
    p = drv.step(sb.edge_count);
    tx_valid = p.tx_valid;
    tx_branch = p.tx_branch;
    tx_a_i = p.tx.ai;
    tx_a_q = p.tx.aq;
    tx_b_i = p.tx.bi;
    tx_b_q = p.tx.bq;
    rx_in_valid = p.rx_valid;
    rx_in_branch = p.rx_branch;
    rx_in_i = p.rx.i;
    rx_in_q = p.rx.q;
    framer_idle = p.idle;
    ->bench.dp_tick;
  end

  always @(negedge clk_cfg) begin
    bit v;
    logic [15:0] d;
    rst_cfg_n = ring.rst_n;
    ring.step(ring_out_valid, ring_out_data, v, d);
    ring_in_valid = v;
    ring_in_data = d;
  end

  // One run of the dispatcher
  // Find the vectors beside this file's folder, since a patched copy of the sources lies outside the checkout
  // The simulator runs from the project root, and this file is tb/pimc_tb.sv of its source tree.
  localparam string SOURCE_FILE = `__FILE__;
  string cases_dir = {SOURCE_FILE.substr(0, SOURCE_FILE.len() - 14), "tests/cases/"};

  task automatic run_one(string name);
    case (name)
      "workload": bench.run_workload();
      "bypass": bench.run_bypass();
      "latency": bench.run_latency();
      "reset_dp": bench.run_reset_dp();
      "reset_cfg": bench.run_reset_cfg();
      "reset_both": bench.run_reset_both();
      "engine": bench.run_engine(0);
      "meter_idle": bench.run_engine(1);
      "meter_phases": bench.run_meter_phases();
      "collisions": bench.run_collisions();
      "slot": bench.run_slot();
      "cfg_reset_odd": bench.run_cfg_reset_odd();
      "branch_bypass": bench.run_branch_bypass();
      "bypass_resets": bench.run_bypass_resets();
      "model", "model_bypass": begin
        // Mark the first words, so that a vector file that is missing or empty fails the run
        case_setup[0] = '1;
        case_stim[0] = '1;
        case_expect[0] = '1;
        $readmemh({cases_dir, name, "_setup.hex"}, case_setup);
        $readmemh({cases_dir, name, "_stim.hex"}, case_stim);
        $readmemh({cases_dir, name, "_expect.hex"}, case_expect);
        if (&case_setup[0] || &case_stim[0] || &case_expect[0]) bench.fail($sformatf("%s vectors missing from %s", name, cases_dir));
        else bench.run_model(case_setup, case_stim, case_expect);
      end
      default: bench.fail($sformatf("unknown test %s", name));
    endcase
    bench.wait_dp(60);
    bench.final_status();
  endtask

  // Fresh models for one run
  task automatic start_models(string name);
    sb = new();
    ring = new(sb);
    drv = new(sb);
    bench = new(name, sb, ring, drv);
    drv.phase = int'($urandom_range(1));
    drv.gap = int'($urandom_range(8));
    sb.verbose = 1;
  endtask

  // Count the errors of one run and print its summary
  function automatic int verdict(string name);
    int errors;
    errors = bench.errors + sb.errors + ring.errors + sb.bench_errors;
    bench.note($sformatf("%0d TX words taken, %0d RX words checked, %0d corrected, %0d saturated, %0d dropped",
                         sb.tx_accepted, sb.checked, sb.corrected, sb.saturated, sb.dropped_rx));
    bench.note($sformatf("%0d frames answered, %0d forwarded", ring.frames_answered, ring.frames_forwarded));
    bench.note($sformatf("errors: run %0d, scoreboard %0d, ring %0d, bench %0d", bench.errors, sb.errors, ring.errors,
                         sb.bench_errors));
    if (sb.checked == 0) begin
      $display("error: %s: no word checked", name);
      errors++;
    end
    return errors;
  endfunction

  // Run selection, watchdog and verdict
  initial begin
    int total;
    string names[$];
    string rest;
    int comma;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($urandom(seed));
    init_tables();

    // A comma-separated list runs each test in turn, each from both resets on fresh models
    rest = test_name;
    forever begin
      comma = -1;
      for (int j = 0; j < rest.len(); j++)
        if (rest[j] == ",") begin
          comma = j;
          break;
        end
      if (comma < 0) break;
      names.push_back(rest.substr(0, comma - 1));
      rest = rest.substr(comma + 1, rest.len() - 1);
    end
    names.push_back(rest);

    start_models(names[0]);
    fork
      begin
        #(real'(limit_us) * 1000.0);
        $display("error: %s: watchdog at %0d us", test_name, limit_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    bench.note($sformatf("seed %0d, clk_dp %0.4f ns, clk_cfg %0.2f ns", seed, period_ns, cfg_ns));
    total = 0;
    foreach (names[i]) begin
      if (i > 0) begin
        // Hold both resets well past their minimum lengths before the next run takes the pins
        bench.rst_dp_n = 0;
        ring.rst_n = 0;
        #(8.0 * cfg_ns);
        start_models(names[i]);
        bench.note("both resets asserted, next run starts");
      end
      run_one(names[i]);
      total += verdict(names[i]);
    end
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
