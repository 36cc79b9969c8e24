// FIR adder tree and estimate register

module pimc_adder_tree
    import pimc_arith_pkg::*;
#(
    parameter int TAPS = 4
) (
    input  logic               clk_dp,
    input  logic               rst_dp,
    input  logic               d2_edge,
    input  logic               cancel,
    input  logic               in_valid,
    input  logic [1:0]         in_branch,
    input  logic               in_staged,
    input  logic [TAPS*33-1:0] mac_real_sum,
    input  logic [TAPS*33-1:0] mac_real_carry,
    input  logic [TAPS*33-1:0] mac_imag_sum,
    input  logic [TAPS*33-1:0] mac_imag_carry,
    output logic               est_valid,
    output logic [1:0]         est_branch,
    output logic               est_staged,
    output logic signed [15:0] est_i,
    output logic signed [15:0] est_q
);

    // add the upper 21 bits of a pair and clip to 16 bits
    // The six top bits are added for both carries from below and picked
    // afterwards, so the clip decision does not wait for a 21-bit carry.
    function automatic logic signed [15:0] add_clip(input logic [20:0] sum, input logic [20:0] carry, input logic carry_in);
        logic [15:0]  low;
        logic [5:0]   high_without;
        logic [5:0]   high_with;
        logic         top;
        logic         over_without;
        logic         over_with;
        low = 16'(add(W'(sum[14:0]), W'(carry[14:0]), carry_in));
        high_without = 6'(add(W'(sum[20:15]), W'(carry[20:15]), 1'b0));
        high_with = 6'(add(W'(sum[20:15]), W'(carry[20:15]), 1'b1));
        over_without = (high_without != 6'b000000) && (high_without != 6'b111111);
        over_with = (high_with != 6'b000000) && (high_with != 6'b111111);
        top = low[15] ? high_with[5] : high_without[5];
        if (low[15] ? over_with : over_without) begin
            return top ? -16'sd32768 : 16'sd32767;
        end
        return {low[15] ? high_with[0] : high_without[0], low[14:0]};
    endfunction

    // gather the unit pairs
    logic [W-1:0] level1_real_sum;
    logic [W-1:0] level1_real_carry;
    logic [W-1:0] level1_imag_sum;
    logic [W-1:0] level1_imag_carry;
    rows_t        real_rows;
    rows_t        imag_rows;

    always_comb begin
        real_rows = '0;
        imag_rows = '0;
        for (int k = 0; k < TAPS; k++) begin
            real_rows[2*k] = W'(mac_real_sum[k*33+:33]);
            real_rows[2*k+1] = W'(mac_real_carry[k*33+:33]);
            imag_rows[2*k] = W'(mac_imag_sum[k*33+:33]);
            imag_rows[2*k+1] = W'(mac_imag_carry[k*33+:33]);
        end
        real_rows[2*TAPS] = level1_real_sum;
        real_rows[2*TAPS+1] = level1_real_carry;
        imag_rows[2*TAPS] = level1_imag_sum;
        imag_rows[2*TAPS+1] = level1_imag_carry;
    end

    // level 1 takes term 0 at the clk_d2 edge
    // Its constant row rounds the estimate and removes the offset of the
    // unit pairs of both terms.
    localparam logic [W-1:0] LEVEL1_CONSTANT = W'(16384) - 2 * TAPS * MAC_BIAS;

    rows_t term0_real_rows;
    rows_t term0_imag_rows;

    always_comb begin
        term0_real_rows = real_rows;
        term0_imag_rows = imag_rows;
        term0_real_rows[2*TAPS] = LEVEL1_CONSTANT;
        term0_imag_rows[2*TAPS] = LEVEL1_CONSTANT;
    end

    always_ff @(posedge clk_dp) begin
        if (d2_edge) begin
            {level1_real_carry, level1_real_sum} <= compress(term0_real_rows, 2 * TAPS + 1);
            {level1_imag_carry, level1_imag_sum} <= compress(term0_imag_rows, 2 * TAPS + 1);
        end
    end

    // level 2 adds term 1 mid-cycle
    // Only the carry out of the 15 fraction bits is kept, so the estimate
    // rank adds 21 bits.
    logic [2*W-1:0] real_pair;
    logic [2*W-1:0] imag_pair;

    assign real_pair = compress(real_rows, 2 * TAPS + 2);
    assign imag_pair = compress(imag_rows, 2 * TAPS + 2);

    logic [20:0] level2_real_sum;
    logic [20:0] level2_real_carry;
    logic        level2_real_round;
    logic [20:0] level2_imag_sum;
    logic [20:0] level2_imag_carry;
    logic        level2_imag_round;

    always_ff @(posedge clk_dp) begin
        if (!d2_edge) begin
            level2_real_sum <= real_pair[W-1:15];
            level2_real_carry <= real_pair[2*W-1:W+15];
            level2_real_round <= carry_out(real_pair, 15);
            level2_imag_sum <= imag_pair[W-1:15];
            level2_imag_carry <= imag_pair[2*W-1:W+15];
            level2_imag_round <= carry_out(imag_pair, 15);
        end
    end

    // carry the word tags, the last stage beside level 2
    logic       tag1_valid;
    logic [1:0] tag1_branch;
    logic       tag1_staged;
    logic       tag2_valid;
    logic [1:0] tag2_branch;
    logic       tag2_staged;
    logic       tag3_valid;
    logic [1:0] tag3_branch;
    logic       tag3_staged;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else if (d2_edge) begin
            tag1_valid <= in_valid;
            tag2_valid <= tag1_valid;
        end
    end

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            tag3_valid <= 1'b0;
        end else if (!d2_edge) begin
            tag3_valid <= tag2_valid;
        end
    end

    always_ff @(posedge clk_dp) begin
        if (d2_edge) begin
            tag1_branch <= in_branch;
            tag1_staged <= in_staged;
            tag2_branch <= tag1_branch;
            tag2_staged <= tag1_staged;
        end
    end

    always_ff @(posedge clk_dp) begin
        if (!d2_edge) begin
            tag3_branch <= tag2_branch;
            tag3_staged <= tag2_staged;
        end
    end

    // estimate register, zero unless a word is present and the canceller is on
    // Level 2, its tags and this copy of the enable hold from one mid-cycle
    // edge to the next, so the register loads on every edge and still
    // changes only at clk_d2 edges.
    logic cancel_held;
    logic use_sum;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            cancel_held <= 1'b0;
        end else if (!d2_edge) begin
            cancel_held <= cancel;
        end
    end

    assign use_sum = tag3_valid & cancel_held;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            est_valid <= 1'b0;
        end else begin
            est_valid <= use_sum;
        end
    end

    always_ff @(posedge clk_dp) begin
        est_branch <= tag3_branch;
        est_staged <= tag3_staged;
        est_i <= use_sum ? add_clip(level2_real_sum, level2_real_carry, level2_real_round) : '0;
        est_q <= use_sum ? add_clip(level2_imag_sum, level2_imag_carry, level2_imag_round) : '0;
    end

endmodule
