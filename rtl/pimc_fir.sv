// FIR injector

module pimc_fir #(
    parameter int TAPS = 4
) (
    input  logic                 clk_dp,
    input  logic                 clk_d2,
    input  logic                 rst_dp,
    input  logic                 d2_edge,
    input  logic                 cancel,
    input  logic [TAPS*8-1:0]    table_addr,
    input  logic                 table_we,
    input  logic [2*TAPS*32-1:0] table_wdata,
    input  logic                 tap_valid,
    input  logic [1:0]           tap_branch,
    input  logic                 tap_staged,
    input  logic [2*TAPS*32-1:0] tap_x,
    output logic                 est_valid,
    output logic [1:0]           est_branch,
    output logic                 est_staged,
    output logic signed [15:0]   est_i,
    output logic signed [15:0]   est_q
);

    // live tables, read in every slot
    logic [2*TAPS*32-1:0] coef;

    for (genvar t = 0; t < 2; t++) begin : g_term
        for (genvar k = 0; k < TAPS; k++) begin : g_tap
            pimc_sram_256x32 u_live (
                .clk   (clk_d2),
                .ce    (1'b1),
                .we    (table_we),
                .addr  (table_addr[k*8+:8]),
                .wdata (table_wdata[(t*TAPS+k)*32+:32]),
                .rdata (coef[(t*TAPS+k)*32+:32])
            );
        end
    end

    // one multiply-accumulate unit per tap
    logic [TAPS*33-1:0] mac_real_sum;
    logic [TAPS*33-1:0] mac_real_carry;
    logic [TAPS*33-1:0] mac_imag_sum;
    logic [TAPS*33-1:0] mac_imag_carry;

    for (genvar k = 0; k < TAPS; k++) begin : g_mac
        pimc_mac u_mac (
            .clk_dp      (clk_dp),
            .term_select (d2_edge),
            .coef0       (coef[k*32+:32]),
            .tap0        (tap_x[k*32+:32]),
            .coef1       (coef[(TAPS+k)*32+:32]),
            .tap1        (tap_x[(TAPS+k)*32+:32]),
            .real_sum    (mac_real_sum[k*33+:33]),
            .real_carry  (mac_real_carry[k*33+:33]),
            .imag_sum    (mac_imag_sum[k*33+:33]),
            .imag_carry  (mac_imag_carry[k*33+:33])
        );
    end

    pimc_adder_tree #(
        .TAPS (TAPS)
    ) u_adder_tree (
        .clk_dp         (clk_dp),
        .rst_dp         (rst_dp),
        .d2_edge        (d2_edge),
        .cancel         (cancel),
        .in_valid       (tap_valid),
        .in_branch      (tap_branch),
        .in_staged      (tap_staged),
        .mac_real_sum   (mac_real_sum),
        .mac_real_carry (mac_real_carry),
        .mac_imag_sum   (mac_imag_sum),
        .mac_imag_carry (mac_imag_carry),
        .est_valid      (est_valid),
        .est_branch     (est_branch),
        .est_staged     (est_staged),
        .est_i          (est_i),
        .est_q          (est_q)
    );

endmodule
