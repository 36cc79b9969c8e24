// RX correction path

module pimc_rx_path
    import pimc_arith_pkg::*;
(
    input  logic               clk_dp,
    input  logic               rst_dp,
    input  logic               d2_edge,
    input  logic               cancel,
    input  logic               run,
    input  logic [3:0]         bypass,
    input  logic               rx_in_valid,
    input  logic [1:0]         rx_in_branch,
    input  logic signed [15:0] rx_in_i,
    input  logic signed [15:0] rx_in_q,
    input  logic               framer_idle,
    input  logic               est_valid,
    input  logic [1:0]         est_branch,
    input  logic               est_staged,
    input  logic signed [15:0] est_i,
    input  logic signed [15:0] est_q,
    output logic               rx_out_valid,
    output logic [1:0]         rx_out_branch,
    output logic signed [15:0] rx_out_i,
    output logic signed [15:0] rx_out_q,
    output logic               res_idle,
    output logic               rx_collision,
    output logic               align_error
);

    function automatic logic signed [15:0] clip(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sd32767;
        end
        if (value < -17'sd32768) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    // rank 1, port register
    logic               valid1;
    logic               second1;
    logic [1:0]         branch1;
    logic signed [15:0] i1;
    logic signed [15:0] q1;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= rx_in_valid;
        end
    end

    always_ff @(posedge clk_dp) begin
        second1 <= ~d2_edge;
        branch1 <= rx_in_branch;
        i1 <= rx_in_i;
        q1 <= rx_in_q;
    end

    // rank 2, drop the second word of a clk_d2 cycle
    logic               valid2;
    logic [1:0]         branch2;
    logic signed [15:0] i2;
    logic signed [15:0] q2;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            valid2 <= 1'b0;
            rx_collision <= 1'b0;
        end else begin
            valid2 <= valid1 & ~(second1 & valid2);
            rx_collision <= valid1 & second1 & valid2;
        end
    end

    always_ff @(posedge clk_dp) begin
        branch2 <= branch1;
        i2 <= i1;
        q2 <= q1;
    end

    // rank 3
    logic               valid3;
    logic [1:0]         branch3;
    logic signed [15:0] i3;
    logic signed [15:0] q3;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
        end
    end

    always_ff @(posedge clk_dp) begin
        branch3 <= branch2;
        i3 <= i2;
        q3 <= q2;
    end

    // rank 4, subtract the estimate of the word's own TX word
    // The estimate is held for both clk_dp phases. A word that came through
    // the staging register belongs to the mid-cycle edge, the other to the
    // clk_d2 edge, so the tag and the edge together pick exactly one word.
    logic               match;
    logic               estimate_cancel;
    logic [3:0]         estimate_bypass;
    logic               use_estimate;
    logic               valid4;
    logic [1:0]         branch4;
    logic signed [16:0] i4;
    logic signed [16:0] q4;

    assign match = est_valid & (est_branch == branch3) & (est_staged == ~d2_edge);

    // keep the enable that the estimate register saw
    // The applied cancel changes at a clk_d2 edge while the estimate loaded at
    // that edge still carries the old value, so the flag must use this copy.
    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            estimate_cancel <= 1'b0;
        end else if (d2_edge) begin
            estimate_cancel <= cancel;
        end
    end

    // keep the bypass bits beside it, cleared while the engine runs
    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            estimate_bypass <= 4'd0;
        end else if (d2_edge) begin
            estimate_bypass <= bypass & ~{4{run}};
        end
    end

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            valid4 <= 1'b0;
            align_error <= 1'b0;
        end else begin
            valid4 <= valid3;
            align_error <= valid3 & estimate_cancel & ~match;
        end
    end

    // subtract unconditionally so the match compare runs beside the adder
    logic signed [16:0] i_corrected;
    logic signed [16:0] q_corrected;

    assign i_corrected = 17'(add(W'(i3), ~W'(est_i), 1'b1));
    assign q_corrected = 17'(add(W'(q3), ~W'(est_q), 1'b1));

    // pass the word of a bypassed branch unchanged
    assign use_estimate = match & ~estimate_bypass[branch3];

    always_ff @(posedge clk_dp) begin
        branch4 <= branch3;
        i4 <= use_estimate ? i_corrected : 17'(i3);
        q4 <= use_estimate ? q_corrected : 17'(q3);
    end

    // rank 5, saturate
    logic               valid5;
    logic [1:0]         branch5;
    logic signed [15:0] i5;
    logic signed [15:0] q5;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            valid5 <= 1'b0;
        end else begin
            valid5 <= valid4;
        end
    end

    always_ff @(posedge clk_dp) begin
        branch5 <= branch4;
        i5 <= clip(i4);
        q5 <= clip(q4);
    end

    // delay the idle mark beside the path
    logic [4:0] idle_delay;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            idle_delay <= '0;
        end else begin
            idle_delay <= {idle_delay[3:0], framer_idle};
        end
    end

    // rank 6, output register, zero between words
    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            rx_out_valid <= 1'b0;
            rx_out_branch <= '0;
            rx_out_i <= '0;
            rx_out_q <= '0;
            res_idle <= 1'b0;
        end else begin
            rx_out_valid <= valid5;
            rx_out_branch <= valid5 ? branch5 : 2'd0;
            rx_out_i <= valid5 ? i5 : 16'sd0;
            rx_out_q <= valid5 ? q5 : 16'sd0;
            res_idle <= valid5 & idle_delay[4];
        end
    end

endmodule
