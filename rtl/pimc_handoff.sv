// clk_dp to clk_d2 word handoff

module pimc_handoff #(
    parameter int W = 8
) (
    input  logic         clk_dp,
    input  logic         clk_d2,
    input  logic         rst_dp,
    input  logic         rst_d2,
    input  logic [1:0]   phase,
    input  logic         in_valid,
    input  logic [W-1:0] in_data,
    output logic         out_valid,
    output logic [W-1:0] out_data,
    output logic         collision
);

    logic         staged_valid;
    logic [W-1:0] staged_data;

    // stage the word caught at the clk_d2 edge
    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            staged_valid <= 1'b0;
        end else if (!phase[0]) begin
            staged_valid <= in_valid;
        end
    end

    always_ff @(posedge clk_dp) begin
        if (!phase[0]) begin
            staged_data <= in_data;
        end
    end

    // flag a second word in one clk_d2 cycle
    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            collision <= 1'b0;
        end else begin
            collision <= phase[0] & staged_valid & in_valid;
        end
    end

    // take the earlier word of the clk_d2 cycle
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= staged_valid | in_valid;
        end
    end

    always_ff @(posedge clk_d2) begin
        out_data <= staged_valid ? staged_data : in_data;
    end

endmodule
