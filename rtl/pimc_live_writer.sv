// Live table writer

module pimc_live_writer #(
    parameter int TAPS = 4
) (
    input  logic              clk_d2,
    input  logic              rst_d2,
    input  logic              slot_valid,
    input  logic [TAPS*8-1:0] read_addr,
    input  logic              wr_req,
    input  logic [7:0]        wr_addr,
    output logic              wr_ack,
    output logic [TAPS*8-1:0] table_addr,
    output logic              table_we
);

    logic issue;

    // claim an empty slot for a pending request
    // The request stays pending until the slot's write edge, so table_we
    // blocks a second claim in the slot that follows.
    assign issue = ~slot_valid & (wr_req ^ wr_ack) & ~table_we;

    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            table_we <= 1'b0;
        end else begin
            table_we <= issue;
        end
    end

    // answer at the write edge
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            wr_ack <= 1'b0;
        end else if (table_we) begin
            wr_ack <= ~wr_ack;
        end
    end

    // table address rank
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            table_addr <= '0;
        end else if (issue) begin
            table_addr <= {TAPS{wr_addr}};
        end else if (slot_valid) begin
            table_addr <= read_addr;
        end
    end

endmodule
