// Crossband mixer

module pimc_mixer
    import pimc_arith_pkg::*;
(
    input  logic               clk_d2,
    input  logic               rst_d2,
    input  logic [23:0]        fcw0,
    input  logic [23:0]        fcw1,
    input  logic               square_valid,
    input  logic [1:0]         square_branch,
    input  logic               prod_valid,
    input  logic [1:0]         prod_branch,
    input  logic               prod_staged,
    input  logic signed [15:0] u0_i,
    input  logic signed [15:0] u0_q,
    input  logic signed [15:0] u1_i,
    input  logic signed [15:0] u1_q,
    output logic               mix_valid,
    output logic [1:0]         mix_branch,
    output logic               mix_staged,
    output logic signed [15:0] x0_i,
    output logic signed [15:0] x0_q,
    output logic signed [15:0] x1_i,
    output logic signed [15:0] x1_q
);

    logic [23:0]        fcw [2];
    logic signed [15:0] u_i [2];
    logic signed [15:0] u_q [2];
    logic signed [15:0] x_i [2];
    logic signed [15:0] x_q [2];

    assign fcw[0] = fcw0;
    assign fcw[1] = fcw1;
    assign u_i[0] = u0_i;
    assign u_q[0] = u0_q;
    assign u_i[1] = u1_i;
    assign u_q[1] = u1_q;

    for (genvar t = 0; t < 2; t++) begin : g_term
        logic [23:0]        accumulator [4];
        logic [23:0]        phase_now;
        logic signed [15:0] cos_now;
        logic signed [15:0] sin_now;
        logic signed [15:0] cos_held;
        logic signed [15:0] sin_held;

        // look up the phase before the word
        assign phase_now = accumulator[square_branch];

        pimc_nco_table u_nco_table (
            .p   (phase_now[23:16]),
            .cos (cos_now),
            .sin (sin_now)
        );

        always_ff @(posedge clk_d2) begin
            cos_held <= cos_now;
            sin_held <= sin_now;
        end

        // advance the branch oscillator
        always_ff @(posedge clk_d2) begin
            if (rst_d2) begin
                for (int b = 0; b < 4; b++) begin
                    accumulator[b] <= '0;
                end
            end else if (square_valid) begin
                accumulator[square_branch] <= phase_now + fcw[t];
            end
        end

        // rotate the term
        rows_t x_i_rows;
        rows_t x_q_rows;

        always_comb begin
            x_i_rows = '0;
            x_q_rows = '0;
            x_i_rows = product(x_i_rows, 0, cos_held, 17'(u_i[t]), 8, 1'b0);
            x_i_rows = product(x_i_rows, 9, sin_held, 17'(u_q[t]), 8, 1'b1);
            x_i_rows[18] = W'(16384) - 2 * bias(8);
            x_q_rows = product(x_q_rows, 0, sin_held, 17'(u_i[t]), 8, 1'b0);
            x_q_rows = product(x_q_rows, 9, cos_held, 17'(u_q[t]), 8, 1'b0);
            x_q_rows[18] = W'(16384) - 2 * bias(8);
        end

        always_ff @(posedge clk_d2) begin
            x_i[t] <= finish(compress(x_i_rows, 19), 15);
            x_q[t] <= finish(compress(x_q_rows, 19), 15);
        end
    end

    // mixed terms rank
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            mix_valid <= 1'b0;
        end else begin
            mix_valid <= prod_valid;
        end
    end

    always_ff @(posedge clk_d2) begin
        mix_branch <= prod_branch;
        mix_staged <= prod_staged;
    end

    assign x0_i = x_i[0];
    assign x0_q = x_q[0];
    assign x1_i = x_i[1];
    assign x1_q = x_q[1];

endmodule
