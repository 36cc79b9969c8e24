// Master tables and dither stores

module pimc_engine_mem #(
    parameter  int TAPS   = 4,
    localparam int HALVES = (TAPS == 5) ? 2 : 1,
    localparam int STORES = 2 * HALVES
) (
    input  logic                   clk_d4,
    input  logic [2*TAPS-1:0]      master_ce,
    input  logic [2*TAPS-1:0]      master_we,
    input  logic [7:0]             master_addr,
    input  logic [2*TAPS*32-1:0]   master_wdata,
    output logic [2*TAPS*32-1:0]   master_rdata,
    input  logic [STORES-1:0]      dither_ce,
    input  logic [STORES-1:0]      dither_we,
    input  logic [7:0]             dither_addr,
    input  logic [STORES*64-1:0]   dither_wdata,
    output logic [STORES*64-1:0]   dither_rdata
);

    for (genvar t = 0; t < 2; t++) begin : g_term

        // Place one master table per tap
        for (genvar k = 0; k < TAPS; k++) begin : g_tap
            localparam int J = t * TAPS + k;

            pimc_sram_256x32 u_master (
                .clk   (clk_d4),
                .ce    (master_ce[J]),
                .we    (master_we[J]),
                .addr  (master_addr),
                .wdata (master_wdata[J*32 +: 32]),
                .rdata (master_rdata[J*32 +: 32])
            );
        end

        // Place the dither store, split in two halves at TAPS = 5
        for (genvar h = 0; h < HALVES; h++) begin : g_half
            localparam int S = t * HALVES + h;

            pimc_sram_256x64 u_dither (
                .clk   (clk_d4),
                .ce    (dither_ce[S]),
                .we    (dither_we[S]),
                .addr  (dither_addr),
                .wdata (dither_wdata[S*64 +: 64]),
                .rdata (dither_rdata[S*64 +: 64])
            );
        end
    end

endmodule
