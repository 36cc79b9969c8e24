// Clock mux wrapper

module pimc_clock_mux (
    input  logic clk_a,
    input  logic clk_b,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    INVx1_ASAP7_75t_R u_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_R u_ao (
        .A1 (clk_a),
        .A2 (select),
        .B1 (clk_b),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
