// Third-order basis builder

module pimc_basis
    import pimc_arith_pkg::*;
(
    input  logic               clk_d2,
    input  logic               rst_d2,
    input  logic               in_valid,
    input  logic [1:0]         in_branch,
    input  logic               in_staged,
    input  logic signed [15:0] in_a_i,
    input  logic signed [15:0] in_a_q,
    input  logic signed [15:0] in_b_i,
    input  logic signed [15:0] in_b_q,
    output logic               square_valid,
    output logic [1:0]         square_branch,
    output logic               prod_valid,
    output logic [1:0]         prod_branch,
    output logic               prod_staged,
    output logic [5:0]         prod_bin,
    output logic signed [15:0] u0_i,
    output logic signed [15:0] u0_q,
    output logic signed [15:0] u1_i,
    output logic signed [15:0] u1_q
);

    localparam logic [W-1:0] SQUARE_BIAS = bias(8);

    // square both carriers into carry-save pairs
    rows_t          a_ii_rows;
    rows_t          a_qq_rows;
    rows_t          a_iq_rows;
    rows_t          b_ii_rows;
    rows_t          b_qq_rows;
    logic [2*W-1:0] a_ii;
    logic [2*W-1:0] a_qq;
    logic [2*W-1:0] a_iq;
    logic [2*W-1:0] b_ii;
    logic [2*W-1:0] b_qq;

    always_comb begin
        a_ii_rows = product('0, 0, in_a_i, 17'(in_a_i), 8, 1'b0);
        a_qq_rows = product('0, 0, in_a_q, 17'(in_a_q), 8, 1'b0);
        a_iq_rows = product('0, 0, in_a_i, 17'(in_a_q), 8, 1'b0);
        b_ii_rows = product('0, 0, in_b_i, 17'(in_b_i), 8, 1'b0);
        b_qq_rows = product('0, 0, in_b_q, 17'(in_b_q), 8, 1'b0);
    end

    assign a_ii = compress(a_ii_rows, 9);
    assign a_qq = compress(a_qq_rows, 9);
    assign a_iq = compress(a_iq_rows, 9);
    assign b_ii = compress(b_ii_rows, 9);
    assign b_qq = compress(b_qq_rows, 9);

    // combine a squared, its magnitude and the envelope with their rounding
    // Negating a pair inverts both halves and adds two.
    rows_t          a2_i_rows;
    rows_t          a2_q_rows;
    rows_t          ma_rows;
    rows_t          envelope_rows;
    logic [2*W-1:0] envelope;

    always_comb begin
        a2_i_rows = '0;
        a2_q_rows = '0;
        ma_rows = '0;
        envelope_rows = '0;
        a2_i_rows[0] = a_ii[W-1:0];
        a2_i_rows[1] = a_ii[2*W-1:W];
        a2_i_rows[2] = ~a_qq[W-1:0];
        a2_i_rows[3] = ~a_qq[2*W-1:W];
        a2_i_rows[4] = W'(16384 + 2);
        a2_q_rows[0] = a_iq[W-1:0];
        a2_q_rows[1] = a_iq[2*W-1:W];
        a2_q_rows[2] = W'(8192) - SQUARE_BIAS;
        ma_rows[0] = a_ii[W-1:0];
        ma_rows[1] = a_ii[2*W-1:W];
        ma_rows[2] = a_qq[W-1:0];
        ma_rows[3] = a_qq[2*W-1:W];
        ma_rows[4] = W'(32768) - 2 * SQUARE_BIAS;
        envelope_rows[0] = a_ii[W-1:0];
        envelope_rows[1] = a_ii[2*W-1:W];
        envelope_rows[2] = a_qq[W-1:0];
        envelope_rows[3] = a_qq[2*W-1:W];
        envelope_rows[4] = b_ii[W-1:0];
        envelope_rows[5] = b_ii[2*W-1:W];
        envelope_rows[6] = b_qq[W-1:0];
        envelope_rows[7] = b_qq[2*W-1:W];
        envelope_rows[8] = -(4 * SQUARE_BIAS);
    end

    assign envelope = compress(envelope_rows, 9);

    // squares rank
    logic               square_staged;
    logic signed [15:0] a2_i;
    logic signed [15:0] a2_q;
    logic signed [15:0] ma;
    logic [6:0]         envelope_top;
    logic signed [15:0] square_a_i;
    logic signed [15:0] square_a_q;
    logic signed [15:0] square_b_i;
    logic signed [15:0] square_b_q;

    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= in_valid;
        end
    end

    always_ff @(posedge clk_d2) begin
        square_branch <= in_branch;
        square_staged <= in_staged;
        a2_i <= finish(compress(a2_i_rows, 5), 15);
        a2_q <= finish(compress(a2_q_rows, 3), 14);
        ma <= finish(compress(ma_rows, 5), 16);
        envelope_top <= 7'(add(envelope[W-1:0], envelope[2*W-1:W], 1'b0) >> 26);
        square_a_i <= in_a_i;
        square_a_q <= in_a_q;
        square_b_i <= in_b_i;
        square_b_q <= in_b_q;
    end

    // crossband and self products with their rounding
    rows_t u0_i_rows;
    rows_t u0_q_rows;
    rows_t u1_i_rows;
    rows_t u1_q_rows;

    always_comb begin
        u0_i_rows = '0;
        u0_q_rows = '0;
        u1_i_rows = '0;
        u1_q_rows = '0;
        u0_i_rows = product(u0_i_rows, 0, a2_i, 17'(square_b_i), 8, 1'b0);
        u0_i_rows = product(u0_i_rows, 9, a2_q, 17'(square_b_q), 8, 1'b0);
        u0_i_rows[18] = W'(16384) - 2 * SQUARE_BIAS;
        u0_q_rows = product(u0_q_rows, 0, a2_q, 17'(square_b_i), 8, 1'b0);
        u0_q_rows = product(u0_q_rows, 9, a2_i, 17'(square_b_q), 8, 1'b1);
        u0_q_rows[18] = W'(16384) - 2 * SQUARE_BIAS;
        u1_i_rows = product(u1_i_rows, 0, ma, 17'(square_a_i), 8, 1'b0);
        u1_i_rows[9] = W'(16384) - SQUARE_BIAS;
        u1_q_rows = product(u1_q_rows, 0, ma, 17'(square_a_q), 8, 1'b0);
        u1_q_rows[9] = W'(16384) - SQUARE_BIAS;
    end

    // products rank
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            prod_valid <= 1'b0;
        end else begin
            prod_valid <= square_valid;
        end
    end

    always_ff @(posedge clk_d2) begin
        prod_branch <= square_branch;
        prod_staged <= square_staged;
        prod_bin <= envelope_top[6] ? 6'd63 : envelope_top[5:0];
        u0_i <= finish(compress(u0_i_rows, 19), 15);
        u0_q <= finish(compress(u0_q_rows, 19), 15);
        u1_i <= finish(compress(u1_i_rows, 10), 15);
        u1_q <= finish(compress(u1_q_rows, 10), 15);
    end

endmodule
