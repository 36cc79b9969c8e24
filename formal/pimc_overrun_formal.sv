// Meter overrun proof harness

module pimc_overrun_formal (
    input  logic        clk_cfg,
    input  logic        rst_dp_n,
    input  logic        rx_in_valid,
    input  logic [1:0]  rx_in_branch,
    input  logic [15:0] rx_in_i,
    input  logic [15:0] rx_in_q,
    input  logic        framer_idle,
    input  logic        set_cancel,
    input  logic        set_run,
    input  logic [3:0]  set_bypass,
    input  logic [23:0] set_fcwm,
    input  logic [15:0] set_dwell,
    input  logic        est_valid,
    input  logic [1:0]  est_branch,
    input  logic        est_staged,
    input  logic [15:0] est_i,
    input  logic [15:0] est_q,
    input  logic        meter_armed,
    input  logic        engine_on,
    input  logic [3:0]  history_load,
    input  logic        copy_load,
    input  logic        apply_load,
    input  logic        snapshot_load,
    input  logic        test_mode
);

    logic        clk_dp;
    logic        clk_d2;
    logic        clk_d4;
    logic        clk_meter_fe;
    logic        clk_meter_be;
    logic        clk_engine;
    logic [3:0]  clk_history;
    logic        clk_copy;
    logic        clk_applied;
    logic        clk_snapshot;
    logic        clk_cfg_tree;
    logic [1:0]  phase;
    logic        rst_dp;
    logic        rst_d2;
    logic        rst_d4;
    logic        dp_in_reset;
    logic        meter_fe_on;
    logic        meter_be_on;
    logic        rx_out_valid;
    logic [1:0]  rx_out_branch;
    logic [15:0] rx_out_i;
    logic [15:0] rx_out_q;
    logic        res_idle;
    logic        rx_collision;
    logic        align_error;
    logic [3:0]  taken_toggle;
    logic [3:0]  hold_toggle;
    logic [63:0] hold_i;
    logic [63:0] hold_q;
    logic [3:0]  hold_tag;
    logic        meter_done;
    logic [47:0] meter_power;
    logic        meter_overrun;
    logic        word_collision;
    logic        fe_overrun;

    // Toggle clk_dp on every solver step
    always @($global_clock) begin
        clk_dp <= !clk_dp;
    end

    // Wait for the first reset of the minimum length
    // Every register of the design starts from any state, so the flags are judged only after rst_dp_n has been low
    // for 8 clk_dp cycles once. The pin is free before and after that.
    logic [3:0] reset_length = 4'd0;
    logic       started = 1'b0;

    always_ff @(posedge clk_dp) begin
        if (!started) begin
            if (!rst_dp_n) begin
                reset_length <= (reset_length == 4'd8) ? reset_length : reset_length + 4'd1;
            end else if (reset_length == 4'd8) begin
                started <= 1'b1;
            end else begin
                reset_length <= 4'd0;
            end
        end
    end

    // Take the four units that carry the words and their clocks
    // The engine, ring and estimate path are left out. Their outputs are free inputs here, which covers every
    // value they can drive.
    pimc_clock_gen u_clock_gen (
        .clk_dp        (clk_dp),
        .clk_cfg       (clk_cfg),
        .rst_dp_n      (rst_dp_n),
        .test_mode     (test_mode),
        .meter_fe_on   (meter_fe_on),
        .meter_be_on   (meter_be_on),
        .engine_on     (engine_on),
        .history_load  (history_load),
        .copy_load     (copy_load),
        .apply_load    (apply_load),
        .snapshot_load (snapshot_load),
        .clk_d2        (clk_d2),
        .clk_d4        (clk_d4),
        .clk_meter_fe  (clk_meter_fe),
        .clk_meter_be  (clk_meter_be),
        .clk_engine    (clk_engine),
        .clk_history   (clk_history),
        .clk_copy      (clk_copy),
        .clk_applied   (clk_applied),
        .clk_snapshot  (clk_snapshot),
        .clk_cfg_tree  (clk_cfg_tree),
        .phase         (phase),
        .rst_dp        (rst_dp),
        .rst_d2        (rst_d2),
        .rst_d4        (rst_d4),
        .dp_in_reset   (dp_in_reset)
    );

    pimc_rx_path u_rx_path (
        .clk_dp        (clk_dp),
        .rst_dp        (rst_dp),
        .d2_edge       (phase[0]),
        .cancel        (set_cancel),
        .run           (set_run),
        .bypass        (set_bypass),
        .rx_in_valid   (rx_in_valid),
        .rx_in_branch  (rx_in_branch),
        .rx_in_i       (rx_in_i),
        .rx_in_q       (rx_in_q),
        .framer_idle   (framer_idle),
        .est_valid     (est_valid),
        .est_branch    (est_branch),
        .est_staged    (est_staged),
        .est_i         (est_i),
        .est_q         (est_q),
        .rx_out_valid  (rx_out_valid),
        .rx_out_branch (rx_out_branch),
        .rx_out_i      (rx_out_i),
        .rx_out_q      (rx_out_q),
        .res_idle      (res_idle),
        .rx_collision  (rx_collision),
        .align_error   (align_error)
    );

    pimc_meter_fe u_meter_fe (
        .clk_dp        (clk_dp),
        .clk_d2        (clk_d2),
        .clk_meter_fe  (clk_meter_fe),
        .phase         (phase),
        .rst_dp        (rst_dp),
        .rst_d2        (rst_d2),
        .res_valid     (rx_out_valid),
        .res_branch    (rx_out_branch),
        .res_i         (rx_out_i),
        .res_q         (rx_out_q),
        .res_idle      (res_idle),
        .set_fcwm      (set_fcwm),
        .meter_armed   (meter_armed),
        .taken_toggle  (taken_toggle),
        .meter_fe_on   (meter_fe_on),
        .hold_toggle   (hold_toggle),
        .hold_i        (hold_i),
        .hold_q        (hold_q),
        .hold_tag      (hold_tag),
        .meter_overrun (meter_overrun)
    );

    pimc_meter_be u_meter_be (
        .clk_meter_be (clk_meter_be),
        .rst_d4       (rst_d4),
        .hold_toggle  (hold_toggle),
        .hold_i       (hold_i),
        .hold_q       (hold_q),
        .hold_tag     (hold_tag),
        .taken_toggle (taken_toggle),
        .meter_armed  (meter_armed),
        .set_dwell    (set_dwell),
        .meter_be_on  (meter_be_on),
        .meter_done   (meter_done),
        .meter_power  (meter_power)
    );

    // Check both sources of the overrun flag
    // The script connects word_collision and fe_overrun to the front end's registers after flattening.
    always @($global_clock) begin
        if (started) begin
            assert (!word_collision);
            assert (!fe_overrun);
        end
    end

endmodule
