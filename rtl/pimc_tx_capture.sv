// TX reference capture

module pimc_tx_capture (
    input  logic               clk_dp,
    input  logic               clk_d2,
    input  logic               rst_dp,
    input  logic               rst_d2,
    input  logic [1:0]         phase,
    input  logic               tx_valid,
    input  logic [1:0]         tx_branch,
    input  logic signed [15:0] tx_a_i,
    input  logic signed [15:0] tx_a_q,
    input  logic signed [15:0] tx_b_i,
    input  logic signed [15:0] tx_b_q,
    output logic               basis_valid,
    output logic [1:0]         basis_branch,
    output logic               basis_staged,
    output logic signed [15:0] basis_a_i,
    output logic signed [15:0] basis_a_q,
    output logic signed [15:0] basis_b_i,
    output logic signed [15:0] basis_b_q,
    output logic               slot_empty,
    output logic               tx_collision
);

    localparam int WORD_W = 67;

    logic              port_valid;
    logic [WORD_W-1:0] port_word;
    logic [WORD_W-1:0] basis_word;

    // capture the port word
    // The tag bit records a capture on a clk_d2 edge, which sends the word
    // through the staging register and one clk_dp cycle later.
    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= tx_valid;
        end
    end

    always_ff @(posedge clk_dp) begin
        port_word <= {phase[0], tx_branch, tx_a_i, tx_a_q, tx_b_i, tx_b_q};
    end

    // hand the word to the basis input rank
    pimc_handoff #(
        .W (WORD_W)
    ) u_handoff (
        .clk_dp    (clk_dp),
        .clk_d2    (clk_d2),
        .rst_dp    (rst_dp),
        .rst_d2    (rst_d2),
        .phase     (phase),
        .in_valid  (port_valid),
        .in_data   (port_word),
        .out_valid (basis_valid),
        .out_data  (basis_word),
        .collision (tx_collision)
    );

    assign basis_staged = basis_word[66];
    assign basis_branch = basis_word[65:64];
    assign basis_a_i = basis_word[63:48];
    assign basis_a_q = basis_word[47:32];
    assign basis_b_i = basis_word[31:16];
    assign basis_b_q = basis_word[15:0];

    assign slot_empty = ~basis_valid;

endmodule
