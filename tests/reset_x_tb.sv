// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

    localparam int DP_RESET_CYCLES = 10;
    localparam int CFG_RESET_CYCLES = 5;
    localparam int TRAFFIC_CYCLES = 700;

    logic clk_dp = 1'b0;
    logic clk_cfg = 1'b0;
    logic rst_dp_n;
    logic rst_cfg_n;
    logic tx_valid = 1'b0;
    logic [1:0] tx_branch = 2'd0;
    logic [15:0] tx_a_i = 16'd0;
    logic [15:0] tx_a_q = 16'd0;
    logic [15:0] tx_b_i = 16'd0;
    logic [15:0] tx_b_q = 16'd0;
    logic rx_in_valid = 1'b0;
    logic [1:0] rx_in_branch = 2'd0;
    logic [15:0] rx_in_i = 16'd0;
    logic [15:0] rx_in_q = 16'd0;
    logic framer_idle = 1'b0;
    logic ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = 16'd0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'd0;
    logic rx_out_valid;
    logic [1:0] rx_out_branch;
    logic [15:0] rx_out_i;
    logic [15:0] rx_out_q;
    logic ring_out_valid;
    logic [15:0] ring_out_data;
    logic [7:0] scan_out;

    string case_name;
    real cfg_offset_ns;
    bit checking = 1'b0;
    bit dp_in_reset = 1'b0;
    bit samples_done = 1'b0;
    integer errors = 0;
    integer checks = 0;
    integer rx_words = 0;
    integer ring_words = 0;

    pimc dut (.*);

    always #0.4521 clk_dp = ~clk_dp;

    initial begin
        if (!$value$plusargs("cfg_offset_ns=%f", cfg_offset_ns)) cfg_offset_ns = 0.0;
        $display("reset_x: clk_cfg offset %0.1f ns", cfg_offset_ns);
        #(cfg_offset_ns);
        forever #5 clk_cfg = ~clk_cfg;
    end

    // Reduction XOR is used because $isunknown of a concatenation is unreliable in Icarus.
    function automatic bit unknown(input logic [63:0] value);
        return (^value) === 1'bx;
    endfunction

    task automatic fail(input string what);
        if (errors < 20) $display("reset_x: FAIL %s at %0.3f ns", what, $realtime);
        errors = errors + 1;
    endtask

    // Check the control outputs
    always @(negedge clk_dp) begin
        if (checking) begin
            checks = checks + 1;
            if (unknown(rx_out_valid)) fail("rx_out_valid unknown");
            if (unknown(scan_out)) fail("scan_out unknown");
            if (rx_out_valid === 1'b0 && unknown({rx_out_branch, rx_out_i, rx_out_q})) fail("rx_out data unknown while idle");
            if (rx_out_valid === 1'b1 && unknown({rx_out_branch, rx_out_i, rx_out_q})) fail("rx_out data unknown while valid");
            if (rx_out_valid === 1'b1) rx_words = rx_words + 1;
        end
        if (dp_in_reset && rx_out_valid !== 1'b0) fail("rx_out_valid not low in datapath reset");
    end

    always @(negedge clk_cfg) begin
        if (checking) begin
            if (unknown(ring_out_valid)) fail("ring_out_valid unknown");
            if (ring_out_valid === 1'b1) ring_words = ring_words + 1;
        end
    end

    // Pulse rst_dp_n at its minimum length plus margin
    // rx_out_valid must be low from the third clk_dp edge after the pin falls until the pin rises.
    task automatic pulse_dp_reset();
        if (rst_dp_n) begin
            @(negedge clk_dp);
            rst_dp_n = 1'b0;
        end
        $display("reset_x: rst_dp_n asserted at %0.3f ns", $realtime);
        repeat (4) @(negedge clk_dp);
        dp_in_reset = 1'b1;
        repeat (DP_RESET_CYCLES - 4) @(negedge clk_dp);
        dp_in_reset = 1'b0;
        rst_dp_n = 1'b1;
        $display("reset_x: rst_dp_n released at %0.3f ns", $realtime);
    endtask

    task automatic pulse_cfg_reset();
        if (rst_cfg_n) begin
            @(negedge clk_cfg);
            rst_cfg_n = 1'b0;
        end
        $display("reset_x: rst_cfg_n asserted at %0.3f ns", $realtime);
        repeat (CFG_RESET_CYCLES) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        $display("reset_x: rst_cfg_n released at %0.3f ns", $realtime);
    endtask

    // Drive TX and RX words at the sample rate
    // One word per clk_d2 slot on eight slots of nine, each RX word 14 clk_dp cycles after its TX word.
    task automatic drive_samples(input integer cycles);
        logic [2:0] sent [0:15];
        for (integer slot = 0; slot < 16; slot = slot + 1) sent[slot] = 3'd0;
        for (integer cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk_dp);
            tx_valid = 1'b0;
            rx_in_valid = 1'b0;
            if (cycle % 2 == 0 && (cycle / 2) % 9 != 8) begin
                tx_valid = 1'b1;
                tx_branch = 2'((cycle / 2) % 4);
                tx_a_i = 16'($urandom);
                tx_a_q = 16'($urandom);
                tx_b_i = 16'($urandom);
                tx_b_q = 16'($urandom);
            end
            sent[cycle % 16] = {tx_valid, tx_branch};
            if (cycle >= 14 && sent[(cycle - 14) % 16][2]) begin
                rx_in_valid = 1'b1;
                rx_in_branch = sent[(cycle - 14) % 16][1:0];
                rx_in_i = 16'($urandom);
                rx_in_q = 16'($urandom);
                framer_idle = 1'($urandom);
            end
        end
        @(negedge clk_dp);
        tx_valid = 1'b0;
        rx_in_valid = 1'b0;
        samples_done = 1'b1;
    endtask

    // Read the id register over the ring
    task automatic read_id();
        @(negedge clk_cfg);
        ring_in_valid = 1'b1;
        ring_in_data = {4'd1, 1'b1, 1'b0, 2'd0, 8'h00};
        @(negedge clk_cfg);
        ring_in_data = 16'd0;
        @(negedge clk_cfg);
        ring_in_valid = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "together";
        $display("reset_x: case %s", case_name);

        // Assert the first reset at power-up, so that no clock edge sees the pins high while the state is unknown
        rst_dp_n = (case_name == "cfg_first");
        rst_cfg_n = (case_name == "dp_first");
        fork
            drive_samples(TRAFFIC_CYCLES);
        join_none

        // Apply both resets in the order of the case
        if (case_name == "together") begin
            fork
                pulse_dp_reset();
                pulse_cfg_reset();
            join
        end else if (case_name == "dp_first") begin
            pulse_dp_reset();
            repeat (100) @(negedge clk_dp);
            pulse_cfg_reset();
        end else if (case_name == "cfg_first") begin
            pulse_cfg_reset();
            repeat (3) @(negedge clk_cfg);
            pulse_dp_reset();
        end else begin
            $display("reset_x: unknown case %s", case_name);
            $display("0 passed, 1 failed");
            $finish;
        end

        // Check from the end of the last reset, with samples running throughout
        checking = 1'b1;
        $display("reset_x: checking outputs from %0.3f ns", $realtime);
        repeat (100) @(negedge clk_dp);
        read_id();
        wait (samples_done);
        repeat (40) @(negedge clk_dp);
        repeat (4) @(negedge clk_cfg);

        $display("reset_x: %0d clk_dp checks, %0d rx_out words, %0d ring_out words", checks, rx_words, ring_words);
        if (rx_words == 0) fail("no rx_out word after reset");
        if (ring_words == 0) fail("no ring_out word after reset");
        if (errors == 0) begin
            $display("reset_x: case %s passed", case_name);
            $display("1 passed, 0 failed");
        end else begin
            $display("reset_x: case %s failed with %0d errors", case_name, errors);
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
