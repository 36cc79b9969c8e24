// Per-branch tap delay

module pimc_tap_delay #(
    parameter int TAPS = 4
) (
    input  logic                   clk_d2,
    input  logic [3:0]             clk_history,
    input  logic                   rst_d2,
    input  logic                   prod_valid,
    input  logic [1:0]             prod_branch,
    input  logic [5:0]             prod_bin,
    output logic [TAPS*8-1:0]      read_addr,
    input  logic                   mix_valid,
    input  logic [1:0]             mix_branch,
    input  logic                   mix_staged,
    input  logic signed [15:0]     x0_i,
    input  logic signed [15:0]     x0_q,
    input  logic signed [15:0]     x1_i,
    input  logic signed [15:0]     x1_q,
    output logic [3:0]             history_load,
    output logic                   tap_valid,
    output logic [1:0]             tap_branch,
    output logic                   tap_staged,
    output logic [2*TAPS*32-1:0]   tap_x
);

    // form the table address of every tap
    logic [5:0] bin_history [4][TAPS-1];

    for (genvar k = 0; k < TAPS; k++) begin : g_addr
        if (k == 0) begin : g_now
            assign read_addr[7:0] = {prod_branch, prod_bin};
        end else begin : g_past
            assign read_addr[k*8+:8] = {prod_branch, bin_history[prod_branch][k-1]};
        end
    end

    // shift the bin history of the branch
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            for (int b = 0; b < 4; b++) begin
                for (int j = 0; j < TAPS-1; j++) begin
                    bin_history[b][j] <= '0;
                end
            end
        end else if (prod_valid) begin
            bin_history[prod_branch][0] <= prod_bin;
            for (int j = 1; j < TAPS-1; j++) begin
                bin_history[prod_branch][j] <= bin_history[prod_branch][j-1];
            end
        end
    end

    // form the tap vector
    logic [31:0] mixed [2];

    assign mixed[0] = {x0_i, x0_q};
    assign mixed[1] = {x1_i, x1_q};

    for (genvar t = 0; t < 2; t++) begin : g_term
        wire [4*(TAPS-1)*32-1:0] term_history;

        always_ff @(posedge clk_d2) begin
            tap_x[t*TAPS*32+:32] <= mixed[t];
            for (int k = 1; k < TAPS; k++) begin
                tap_x[(t*TAPS+k)*32+:32] <= term_history[(mix_branch*(TAPS-1)+k-1)*32+:32];
            end
        end

        // shift the term history of each branch on its own gated clock
        for (genvar b = 0; b < 4; b++) begin : g_branch
            logic [TAPS-2:0][31:0] history;

            always_ff @(posedge clk_history[b]) begin
                if (rst_d2) begin
                    history <= '0;
                end else begin
                    history <= {history[TAPS-3:0], mixed[t]};
                end
            end

            assign term_history[b*(TAPS-1)*32+:(TAPS-1)*32] = history;
        end
    end

    // load the term history of the branch in the mixer rank
    for (genvar b = 0; b < 4; b++) begin : g_load
        assign history_load[b] = mix_valid && mix_branch == b;
    end

    // tap vector rank
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            tap_valid <= 1'b0;
        end else begin
            tap_valid <= mix_valid;
        end
    end

    always_ff @(posedge clk_d2) begin
        tap_branch <= mix_branch;
        tap_staged <= mix_staged;
    end

endmodule
