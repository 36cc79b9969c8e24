// FIR complex multiply-accumulate unit

module pimc_mac
    import pimc_arith_pkg::*;
(
    input  logic         clk_dp,
    input  logic         term_select,
    input  logic [31:0]  coef0,
    input  logic [31:0]  tap0,
    input  logic [31:0]  coef1,
    input  logic [31:0]  tap1,
    output logic [32:0]  real_sum,
    output logic [32:0]  real_carry,
    output logic [32:0]  imag_sum,
    output logic [32:0]  imag_carry
);

    // input rank, term 0 mid-cycle and term 1 at the clk_d2 edge
    logic [15:0] c_i;
    logic [15:0] c_q;
    logic [15:0] x_i;
    logic [15:0] x_q;

    always_ff @(posedge clk_dp) begin
        {c_i, c_q} <= term_select ? coef1 : coef0;
        {x_i, x_q} <= term_select ? tap1 : tap0;
    end

    // split the tap into a signed high byte and an unsigned low byte
    logic [16:0] x_i_high;
    logic [16:0] x_i_low;
    logic [16:0] x_q_high;
    logic [16:0] x_q_low;

    assign x_i_high = {{9{x_i[15]}}, x_i[15:8]};
    assign x_i_low = {9'd0, x_i[7:0]};
    assign x_q_high = {{9{x_q[15]}}, x_q[15:8]};
    assign x_q_low = {9'd0, x_q[7:0]};

    // form the 16 x 8 partial products, paired by byte weight
    rows_t real_high_rows;
    rows_t real_low_rows;
    rows_t imag_high_rows;
    rows_t imag_low_rows;

    always_comb begin
        real_high_rows = '0;
        real_low_rows = '0;
        imag_high_rows = '0;
        imag_low_rows = '0;
        real_high_rows = product(real_high_rows, 0, c_i, x_i_high, 4, 1'b0);
        real_high_rows = product(real_high_rows, 5, c_q, x_q_high, 4, 1'b1);
        real_low_rows = product(real_low_rows, 0, c_i, x_i_low, 5, 1'b0);
        real_low_rows = product(real_low_rows, 6, c_q, x_q_low, 5, 1'b1);
        imag_high_rows = product(imag_high_rows, 0, c_i, x_q_high, 4, 1'b0);
        imag_high_rows = product(imag_high_rows, 5, c_q, x_i_high, 4, 1'b0);
        imag_low_rows = product(imag_low_rows, 0, c_i, x_q_low, 5, 1'b0);
        imag_low_rows = product(imag_low_rows, 6, c_q, x_i_low, 5, 1'b0);
    end

    // partial products rank
    logic [W-1:0] real_high_sum;
    logic [W-1:0] real_high_carry;
    logic [W-1:0] real_low_sum;
    logic [W-1:0] real_low_carry;
    logic [W-1:0] imag_high_sum;
    logic [W-1:0] imag_high_carry;
    logic [W-1:0] imag_low_sum;
    logic [W-1:0] imag_low_carry;

    always_ff @(posedge clk_dp) begin
        {real_high_carry, real_high_sum} <= compress(real_high_rows, 10);
        {real_low_carry, real_low_sum} <= compress(real_low_rows, 12);
        {imag_high_carry, imag_high_sum} <= compress(imag_high_rows, 10);
        {imag_low_carry, imag_low_sum} <= compress(imag_low_rows, 12);
    end

    // complex sums rank, high byte weighted by 256
    // The pairs keep the Booth offset MAC_BIAS, which makes them positive
    // 33-bit numbers. The adder tree removes it.
    rows_t real_rows;
    rows_t imag_rows;

    always_comb begin
        real_rows = '0;
        imag_rows = '0;
        real_rows[0] = real_high_sum << 8;
        real_rows[1] = real_high_carry << 8;
        real_rows[2] = real_low_sum;
        real_rows[3] = real_low_carry;
        imag_rows[0] = imag_high_sum << 8;
        imag_rows[1] = imag_high_carry << 8;
        imag_rows[2] = imag_low_sum;
        imag_rows[3] = imag_low_carry;
    end

    logic [2*W-1:0] real_pair;
    logic [2*W-1:0] imag_pair;

    assign real_pair = compress(real_rows, 4);
    assign imag_pair = compress(imag_rows, 4);

    always_ff @(posedge clk_dp) begin
        real_sum <= 33'(real_pair[W-1:0]);
        real_carry <= 33'(real_pair[2*W-1:W]);
        imag_sum <= 33'(imag_pair[W-1:0]);
        imag_carry <= 33'(imag_pair[2*W-1:W]);
    end

endmodule
