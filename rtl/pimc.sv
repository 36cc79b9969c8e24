// Mistletoe-PIMC block top

module pimc #(
    parameter int         TAPS    = 3,
    parameter logic [3:0] NODE_ID = 4'd1
) (
    input  logic        tx_valid,
    input  logic [1:0]  tx_branch,
    input  logic [15:0] tx_a_i,
    input  logic [15:0] tx_a_q,
    input  logic [15:0] tx_b_i,
    input  logic [15:0] tx_b_q,
    input  logic        rx_in_valid,
    input  logic [1:0]  rx_in_branch,
    input  logic [15:0] rx_in_i,
    input  logic [15:0] rx_in_q,
    output logic        rx_out_valid,
    output logic [1:0]  rx_out_branch,
    output logic [15:0] rx_out_i,
    output logic [15:0] rx_out_q,
    input  logic        framer_idle,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic        clk_dp,
    input  logic        rst_dp_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int STORES = (TAPS == 5) ? 4 : 2;

    // clocks and resets
    logic       clk_d2;
    logic       clk_d4;
    logic       clk_meter_fe;
    logic       clk_meter_be;
    logic       clk_engine;
    logic       clk_cfg_tree;
    logic [1:0] phase;
    logic       rst_dp;
    logic       rst_d2;
    logic       rst_d4;
    logic       dp_in_reset;
    logic       meter_fe_on;
    logic       meter_be_on;
    logic       engine_on;
    logic [3:0] clk_history;
    logic       clk_copy;
    logic       clk_applied;
    logic       clk_snapshot;
    logic [3:0] history_load;
    logic       copy_load;
    logic       apply_load;
    logic       snapshot_load;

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

    // applied settings and status
    logic        set_cancel;
    logic        set_run;
    logic [3:0]  set_bypass;
    logic [23:0] set_fcw0;
    logic [23:0] set_fcw1;
    logic [23:0] set_fcwm;
    logic [15:0] set_dwell;
    logic [15:0] set_step;
    logic [15:0] set_mu;
    logic        set_copy_seq;
    logic        slot_empty;
    logic        tx_collision;
    logic        rx_collision;
    logic        align_error;
    logic        meter_overrun;
    logic        engine_busy;
    logic [15:0] iter;
    logic [47:0] pplus;
    logic [47:0] pminus;
    logic        tbl_pending;
    logic        tbl_write;
    logic        tbl_store;
    logic [3:0]  tbl_index;
    logic [7:0]  tbl_addr;
    logic [63:0] tbl_wdata;
    logic        tbl_done;
    logic        tbl_refused;
    logic [63:0] tbl_rdata;

    pimc_ring #(
        .TAPS    (TAPS),
        .NODE_ID (NODE_ID)
    ) u_ring (
        .clk_cfg_tree   (clk_cfg_tree),
        .rst_cfg_n      (rst_cfg_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk_dp         (clk_dp),
        .clk_d2         (clk_d2),
        .clk_d4         (clk_d4),
        .clk_copy       (clk_copy),
        .clk_applied    (clk_applied),
        .clk_snapshot   (clk_snapshot),
        .copy_load      (copy_load),
        .apply_load     (apply_load),
        .snapshot_load  (snapshot_load),
        .rst_dp         (rst_dp),
        .rst_d2         (rst_d2),
        .rst_d4         (rst_d4),
        .dp_in_reset    (dp_in_reset),
        .slot_empty     (slot_empty),
        .set_cancel     (set_cancel),
        .set_run        (set_run),
        .set_bypass     (set_bypass),
        .set_fcw0       (set_fcw0),
        .set_fcw1       (set_fcw1),
        .set_fcwm       (set_fcwm),
        .set_dwell      (set_dwell),
        .set_step       (set_step),
        .set_mu         (set_mu),
        .set_copy_seq   (set_copy_seq),
        .tx_collision   (tx_collision),
        .rx_collision   (rx_collision),
        .align_error    (align_error),
        .meter_overrun  (meter_overrun),
        .engine_busy    (engine_busy),
        .iter           (iter),
        .pplus          (pplus),
        .pminus         (pminus),
        .tbl_pending    (tbl_pending),
        .tbl_write      (tbl_write),
        .tbl_store      (tbl_store),
        .tbl_index      (tbl_index),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_done       (tbl_done),
        .tbl_refused    (tbl_refused),
        .tbl_rdata      (tbl_rdata)
    );

    // TX capture and hand-off to clk_d2
    logic        basis_valid;
    logic [1:0]  basis_branch;
    logic        basis_staged;
    logic [15:0] basis_a_i;
    logic [15:0] basis_a_q;
    logic [15:0] basis_b_i;
    logic [15:0] basis_b_q;

    pimc_tx_capture u_tx_capture (
        .clk_dp       (clk_dp),
        .clk_d2       (clk_d2),
        .rst_dp       (rst_dp),
        .rst_d2       (rst_d2),
        .phase        (phase),
        .tx_valid     (tx_valid),
        .tx_branch    (tx_branch),
        .tx_a_i       (tx_a_i),
        .tx_a_q       (tx_a_q),
        .tx_b_i       (tx_b_i),
        .tx_b_q       (tx_b_q),
        .basis_valid  (basis_valid),
        .basis_branch (basis_branch),
        .basis_staged (basis_staged),
        .basis_a_i    (basis_a_i),
        .basis_a_q    (basis_a_q),
        .basis_b_i    (basis_b_i),
        .basis_b_q    (basis_b_q),
        .slot_empty   (slot_empty),
        .tx_collision (tx_collision)
    );

    // basis terms
    logic        square_valid;
    logic [1:0]  square_branch;
    logic        prod_valid;
    logic [1:0]  prod_branch;
    logic        prod_staged;
    logic [5:0]  prod_bin;
    logic [15:0] u0_i;
    logic [15:0] u0_q;
    logic [15:0] u1_i;
    logic [15:0] u1_q;

    pimc_basis u_basis (
        .clk_d2        (clk_d2),
        .rst_d2        (rst_d2),
        .in_valid      (basis_valid),
        .in_branch     (basis_branch),
        .in_staged     (basis_staged),
        .in_a_i        (basis_a_i),
        .in_a_q        (basis_a_q),
        .in_b_i        (basis_b_i),
        .in_b_q        (basis_b_q),
        .square_valid  (square_valid),
        .square_branch (square_branch),
        .prod_valid    (prod_valid),
        .prod_branch   (prod_branch),
        .prod_staged   (prod_staged),
        .prod_bin      (prod_bin),
        .u0_i          (u0_i),
        .u0_q          (u0_q),
        .u1_i          (u1_i),
        .u1_q          (u1_q)
    );

    // crossband mixers
    logic        mix_valid;
    logic [1:0]  mix_branch;
    logic        mix_staged;
    logic [15:0] x0_i;
    logic [15:0] x0_q;
    logic [15:0] x1_i;
    logic [15:0] x1_q;

    pimc_mixer u_mixer (
        .clk_d2        (clk_d2),
        .rst_d2        (rst_d2),
        .fcw0          (set_fcw0),
        .fcw1          (set_fcw1),
        .square_valid  (square_valid),
        .square_branch (square_branch),
        .prod_valid    (prod_valid),
        .prod_branch   (prod_branch),
        .prod_staged   (prod_staged),
        .u0_i          (u0_i),
        .u0_q          (u0_q),
        .u1_i          (u1_i),
        .u1_q          (u1_q),
        .mix_valid     (mix_valid),
        .mix_branch    (mix_branch),
        .mix_staged    (mix_staged),
        .x0_i          (x0_i),
        .x0_q          (x0_q),
        .x1_i          (x1_i),
        .x1_q          (x1_q)
    );

    // tap delay and live-table addresses
    logic [TAPS*8-1:0]    read_addr;
    logic                 tap_valid;
    logic [1:0]           tap_branch;
    logic                 tap_staged;
    logic [2*TAPS*32-1:0] tap_x;

    pimc_tap_delay #(
        .TAPS (TAPS)
    ) u_tap_delay (
        .clk_d2       (clk_d2),
        .clk_history  (clk_history),
        .rst_d2       (rst_d2),
        .prod_valid   (prod_valid),
        .prod_branch  (prod_branch),
        .prod_bin     (prod_bin),
        .read_addr    (read_addr),
        .mix_valid    (mix_valid),
        .mix_branch   (mix_branch),
        .mix_staged   (mix_staged),
        .x0_i         (x0_i),
        .x0_q         (x0_q),
        .x1_i         (x1_i),
        .x1_q         (x1_q),
        .history_load (history_load),
        .tap_valid    (tap_valid),
        .tap_branch   (tap_branch),
        .tap_staged   (tap_staged),
        .tap_x        (tap_x)
    );

    logic                 wr_req;
    logic [7:0]           wr_addr;
    logic [2*TAPS*32-1:0] wr_data;
    logic                 wr_ack;
    logic [TAPS*8-1:0]    table_addr;
    logic                 table_we;

    pimc_live_writer #(
        .TAPS (TAPS)
    ) u_live_writer (
        .clk_d2     (clk_d2),
        .rst_d2     (rst_d2),
        .slot_valid (prod_valid),
        .read_addr  (read_addr),
        .wr_req     (wr_req),
        .wr_addr    (wr_addr),
        .wr_ack     (wr_ack),
        .table_addr (table_addr),
        .table_we   (table_we)
    );

    // FIR injector
    logic        est_valid;
    logic [1:0]  est_branch;
    logic        est_staged;
    logic [15:0] est_i;
    logic [15:0] est_q;

    pimc_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk_dp      (clk_dp),
        .clk_d2      (clk_d2),
        .rst_dp      (rst_dp),
        .d2_edge     (phase[0]),
        .cancel      (set_cancel),
        .table_addr  (table_addr),
        .table_we    (table_we),
        .table_wdata (wr_data),
        .tap_valid   (tap_valid),
        .tap_branch  (tap_branch),
        .tap_staged  (tap_staged),
        .tap_x       (tap_x),
        .est_valid   (est_valid),
        .est_branch  (est_branch),
        .est_staged  (est_staged),
        .est_i       (est_i),
        .est_q       (est_q)
    );

    // RX correction
    logic res_idle;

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

    // power meter
    logic               meter_armed;
    logic [3:0]         taken_toggle;
    logic [3:0]         hold_toggle;
    logic [4*16-1:0]    hold_i;
    logic [4*16-1:0]    hold_q;
    logic [3:0]         hold_tag;
    logic               meter_done;
    logic [47:0]        meter_power;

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

    // SPSA engine and its tables
    logic [2*TAPS-1:0]    master_ce;
    logic [2*TAPS-1:0]    master_we;
    logic [7:0]           master_addr;
    logic [2*TAPS*32-1:0] master_wdata;
    logic [2*TAPS*32-1:0] master_rdata;
    logic [STORES-1:0]    dither_ce;
    logic [STORES-1:0]    dither_we;
    logic [7:0]           dither_addr;
    logic [STORES*64-1:0] dither_wdata;
    logic [STORES*64-1:0] dither_rdata;

    pimc_engine #(
        .TAPS (TAPS)
    ) u_engine (
        .clk_d4       (clk_d4),
        .clk_engine   (clk_engine),
        .rst_d4       (rst_d4),
        .set_run      (set_run),
        .set_copy_seq (set_copy_seq),
        .set_step     (set_step),
        .set_mu       (set_mu),
        .engine_on    (engine_on),
        .engine_busy  (engine_busy),
        .wr_req       (wr_req),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .wr_ack       (wr_ack),
        .meter_armed  (meter_armed),
        .meter_done   (meter_done),
        .meter_power  (meter_power),
        .master_ce    (master_ce),
        .master_we    (master_we),
        .master_addr  (master_addr),
        .master_wdata (master_wdata),
        .master_rdata (master_rdata),
        .dither_ce    (dither_ce),
        .dither_we    (dither_we),
        .dither_addr  (dither_addr),
        .dither_wdata (dither_wdata),
        .dither_rdata (dither_rdata),
        .tbl_pending  (tbl_pending),
        .tbl_write    (tbl_write),
        .tbl_store    (tbl_store),
        .tbl_index    (tbl_index),
        .tbl_addr     (tbl_addr),
        .tbl_wdata    (tbl_wdata),
        .tbl_done     (tbl_done),
        .tbl_refused  (tbl_refused),
        .tbl_rdata    (tbl_rdata),
        .iter         (iter),
        .pplus        (pplus),
        .pminus       (pminus)
    );

    pimc_engine_mem #(
        .TAPS (TAPS)
    ) u_engine_mem (
        .clk_d4       (clk_d4),
        .master_ce    (master_ce),
        .master_we    (master_we),
        .master_addr  (master_addr),
        .master_wdata (master_wdata),
        .master_rdata (master_rdata),
        .dither_ce    (dither_ce),
        .dither_we    (dither_we),
        .dither_addr  (dither_addr),
        .dither_wdata (dither_wdata),
        .dither_rdata (dither_rdata)
    );

    // scan chains are stitched by the layout flow
    assign scan_out = '0;

endmodule
