// SPSA engine

module pimc_engine #(
    parameter  int TAPS   = 4,
    localparam int HALVES = (TAPS == 5) ? 2 : 1,
    localparam int STORES = 2 * HALVES
) (
    input  logic                   clk_d4,
    input  logic                   clk_engine,
    input  logic                   rst_d4,
    input  logic                   set_run,
    input  logic                   set_copy_seq,
    input  logic [15:0]            set_step,
    input  logic [15:0]            set_mu,
    output logic                   engine_on,
    output logic                   engine_busy,
    output logic                   wr_req,
    output logic [7:0]             wr_addr,
    output logic [2*TAPS*32-1:0]   wr_data,
    input  logic                   wr_ack,
    output logic                   meter_armed,
    input  logic                   meter_done,
    input  logic [47:0]            meter_power,
    output logic [2*TAPS-1:0]      master_ce,
    output logic [2*TAPS-1:0]      master_we,
    output logic [7:0]             master_addr,
    output logic [2*TAPS*32-1:0]   master_wdata,
    input  logic [2*TAPS*32-1:0]   master_rdata,
    output logic [STORES-1:0]      dither_ce,
    output logic [STORES-1:0]      dither_we,
    output logic [7:0]             dither_addr,
    output logic [STORES*64-1:0]   dither_wdata,
    input  logic [STORES*64-1:0]   dither_rdata,
    input  logic                   tbl_pending,
    input  logic                   tbl_write,
    input  logic                   tbl_store,
    input  logic [3:0]             tbl_index,
    input  logic [7:0]             tbl_addr,
    input  logic [63:0]            tbl_wdata,
    output logic                   tbl_done,
    output logic                   tbl_refused,
    output logic [63:0]            tbl_rdata,
    output logic [15:0]            iter,
    output logic [47:0]            pplus,
    output logic [47:0]            pminus
);

    localparam int WORDS = 2 * TAPS;

    // Wait eight clk_d4 cycles from the last live-table write before arming the meter. They cover the nine clk_dp
    // cycles from the table read rank to rx_out and the meter input ranks, so no armed word used old coefficients.
    localparam logic [2:0] GUARD_LAST = 3'd7;

    typedef enum logic [3:0] {
        STOPPED,
        TABLE_ACCESS,
        TABLE_READ,
        TABLE_DONE,
        REWRITE,
        GUARD,
        DWELL,
        UPDATE,
        ADVANCE
    } state_t;

    typedef enum logic [1:0] {
        PASS_PLUS,
        PASS_MINUS,
        PASS_COPY
    } pass_t;

    state_t                  state;
    pass_t                   pass;
    logic                    stop_request;
    logic [2:0]              iteration;
    logic [2:0]              guard_count;

    logic [8:0]              read_addr;
    logic [7:0]              inflight_addr;
    logic                    read_inflight;
    logic                    staged_valid;
    logic [7:0]              staged_addr;
    logic [WORDS*32-1:0]     staged_data;
    logic                    writer_idle;
    logic                    consume;
    logic                    issue;
    logic                    rewrite_done;

    logic [7:0]              update_addr;
    logic                    update_write;
    logic                    update_negate;

    logic                    copy_seq_seen;
    logic                    copy_request;
    logic                    copy_start;
    logic                    stop_copy;

    logic                    table_master;
    logic                    table_dither;
    logic [WORDS-1:0]        table_master_select;
    logic [STORES-1:0]       table_dither_select;
    logic [63:0]             table_word;

    logic [15:0]             amount;
    logic                    negate;
    logic signed [17:0]      offset;
    logic signed [17:0]      offset_negative;
    logic [2*TAPS-1:0]       signs [2];
    logic [WORDS*32-1:0]     new_words;

    function automatic logic [15:0] sat16(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'h7FFF;
        end else if (value < -18'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    // Latch copy commands and wake the engine clock
    // These registers run on the free clk_d4, because the engine clock is stopped while they are needed.
    assign copy_start = (state == STOPPED) & ~tbl_pending & copy_request;

    always_ff @(posedge clk_d4) begin
        if (rst_d4) begin
            copy_seq_seen <= 1'b0;
            copy_request <= 1'b0;
        end else begin
            copy_seq_seen <= set_copy_seq;
            copy_request <= (copy_request & ~(copy_start & engine_on)) | (set_copy_seq ^ copy_seq_seen);
        end
    end

    always_ff @(posedge clk_d4) begin
        if (rst_d4) begin
            engine_on <= 1'b0;
        end else begin
            engine_on <= set_run | copy_request | tbl_pending | (state != STOPPED);
        end
    end

    assign engine_busy = (state == REWRITE) | (state == GUARD) | (state == DWELL) | (state == UPDATE) |
                         (state == ADVANCE);
    assign tbl_refused = tbl_pending & engine_busy;
    assign tbl_done = state == TABLE_DONE;

    // Pick the signs of this iteration
    for (genvar t = 0; t < 2; t++) begin : g_signs
        logic [HALVES*64-1:0] dither_word;

        assign dither_word = dither_rdata[t*HALVES*64 +: HALVES*64];
        assign signs[t] = dither_word[iteration*2*TAPS +: 2*TAPS];
    end

    // Perturb or update every real part
    assign amount = (state == UPDATE) ? set_mu : ((pass == PASS_COPY) ? 16'd0 : set_step);
    assign negate = (state == UPDATE) ? update_negate : (pass == PASS_MINUS);
    assign offset = $signed({2'b00, amount});
    assign offset_negative = -offset;

    for (genvar j = 0; j < WORDS; j++) begin : g_word
        for (genvar c = 0; c < 2; c++) begin : g_part
            localparam int T = j / TAPS;
            localparam int K = j % TAPS;
            localparam int LSB = j * 32 + ((c == 0) ? 16 : 0);

            logic signed [17:0] part;
            logic signed [17:0] sum;

            assign part = 18'($signed(master_rdata[LSB +: 16]));
            assign sum = part + ((signs[T][2*K + c] ^ negate) ? offset_negative : offset);
            assign new_words[LSB +: 16] = sat16(sum);
        end
    end

    assign update_negate = pplus > pminus;

    // Step through the addresses of a rewrite, one read ahead of the writer
    assign writer_idle = wr_req == wr_ack;
    assign consume = staged_valid & writer_idle;
    assign issue = (state == REWRITE) & ~read_addr[8] & ~read_inflight & (~staged_valid | consume);
    assign rewrite_done = read_addr[8] & ~read_inflight & ~staged_valid & writer_idle;
    assign stop_copy = stop_request | ~set_run;

    // Select the table that the ring reaches
    assign table_master = ~tbl_store & (tbl_index < 4'(WORDS));
    assign table_dither = tbl_store & (tbl_index < 4'(STORES));

    for (genvar j = 0; j < WORDS; j++) begin : g_master_select
        assign table_master_select[j] = table_master & (tbl_index == 4'(j));
    end

    for (genvar s = 0; s < STORES; s++) begin : g_dither_select
        assign table_dither_select[s] = table_dither & (tbl_index == 4'(s));
    end

    always_comb begin
        table_word = 64'd0;
        for (int j = 0; j < WORDS; j++) begin
            if (table_master_select[j]) begin
                table_word = {32'd0, master_rdata[j*32 +: 32]};
            end
        end
        for (int s = 0; s < STORES; s++) begin
            if (table_dither_select[s]) begin
                table_word = dither_rdata[s*64 +: 64];
            end
        end
    end

    // Drive the master tables and dither stores
    always_comb begin
        master_ce = '0;
        master_we = '0;
        master_addr = read_addr[7:0];
        master_wdata = new_words;
        dither_ce = '0;
        dither_we = '0;
        dither_addr = read_addr[7:0];
        dither_wdata = {STORES{tbl_wdata}};
        case (state)
            TABLE_ACCESS: begin
                master_ce = table_master_select;
                master_we = tbl_write ? table_master_select : '0;
                master_addr = tbl_addr;
                master_wdata = {WORDS{tbl_wdata[31:0]}};
                dither_ce = table_dither_select;
                dither_we = tbl_write ? table_dither_select : '0;
                dither_addr = tbl_addr;
            end
            REWRITE: begin
                master_ce = {WORDS{issue}};
                dither_ce = {STORES{issue & (pass != PASS_COPY)}};
            end
            UPDATE: begin
                master_ce = '1;
                master_we = {WORDS{update_write}};
                master_addr = update_addr;
                dither_ce = {STORES{~update_write}};
                dither_addr = update_addr;
            end
            default: begin
                master_ce = '0;
            end
        endcase
    end

    // Run the passes
    always_ff @(posedge clk_engine) begin
        if (rst_d4) begin
            state <= STOPPED;
            pass <= PASS_COPY;
            stop_request <= 1'b0;
            iteration <= 3'd0;
            iter <= 16'd0;
            guard_count <= 3'd0;
            meter_armed <= 1'b0;
            pplus <= 48'd0;
            pminus <= 48'd0;
            update_addr <= 8'd0;
            update_write <= 1'b0;
        end else begin
            case (state)
                STOPPED: begin
                    stop_request <= 1'b0;
                    if (tbl_pending) begin
                        state <= TABLE_ACCESS;
                    end else if (copy_request) begin
                        state <= REWRITE;
                        pass <= PASS_COPY;
                    end else if (set_run) begin
                        state <= REWRITE;
                        pass <= PASS_PLUS;
                    end
                end
                TABLE_ACCESS: begin
                    state <= TABLE_READ;
                end
                TABLE_READ: begin
                    state <= TABLE_DONE;
                end
                TABLE_DONE: begin
                    if (!tbl_pending) begin
                        state <= STOPPED;
                    end
                end
                REWRITE: begin
                    if (pass != PASS_COPY && !set_run) begin
                        stop_request <= 1'b1;
                    end
                    if (rewrite_done) begin
                        if (pass == PASS_COPY) begin
                            state <= STOPPED;
                        end else if (stop_copy) begin
                            pass <= PASS_COPY;
                        end else begin
                            state <= GUARD;
                            guard_count <= 3'd0;
                        end
                    end
                end
                GUARD: begin
                    guard_count <= guard_count + 3'd1;
                    if (!set_run) begin
                        state <= REWRITE;
                        pass <= PASS_COPY;
                    end else if (guard_count == GUARD_LAST) begin
                        state <= DWELL;
                        meter_armed <= 1'b1;
                    end
                end
                DWELL: begin
                    if (!set_run) begin
                        state <= REWRITE;
                        pass <= PASS_COPY;
                        meter_armed <= 1'b0;
                    end else if (meter_done) begin
                        meter_armed <= 1'b0;
                        if (pass == PASS_PLUS) begin
                            pplus <= meter_power;
                            state <= REWRITE;
                            pass <= PASS_MINUS;
                        end else begin
                            pminus <= meter_power;
                            state <= UPDATE;
                            update_addr <= 8'd0;
                            update_write <= 1'b0;
                        end
                    end
                end
                UPDATE: begin
                    if (!set_run) begin
                        stop_request <= 1'b1;
                    end
                    if (pplus == pminus) begin
                        state <= ADVANCE;
                    end else begin
                        update_write <= ~update_write;
                        if (update_write) begin
                            update_addr <= update_addr + 8'd1;
                            if (update_addr == 8'hFF) begin
                                state <= ADVANCE;
                            end
                        end
                    end
                end
                ADVANCE: begin
                    iteration <= iteration + 3'd1;
                    iter <= iter + 16'd1;
                    state <= REWRITE;
                    if (stop_copy) begin
                        pass <= PASS_COPY;
                    end else begin
                        pass <= PASS_PLUS;
                    end
                end
                default: begin
                    state <= STOPPED;
                end
            endcase
        end
    end

    // Issue reads and fill the staging register
    always_ff @(posedge clk_engine) begin
        if (rst_d4) begin
            read_addr <= 9'd0;
            read_inflight <= 1'b0;
            inflight_addr <= 8'd0;
        end else if (state != REWRITE || rewrite_done) begin
            read_addr <= 9'd0;
            read_inflight <= 1'b0;
        end else begin
            read_inflight <= issue;
            if (issue) begin
                read_addr <= read_addr + 9'd1;
                inflight_addr <= read_addr[7:0];
            end
        end
    end

    always_ff @(posedge clk_engine) begin
        if (rst_d4) begin
            staged_valid <= 1'b0;
            staged_addr <= 8'd0;
            staged_data <= '0;
        end else if (read_inflight) begin
            staged_valid <= 1'b1;
            staged_addr <= inflight_addr;
            staged_data <= new_words;
        end else if (consume) begin
            staged_valid <= 1'b0;
        end
    end

    // Hand one address at a time to the live-table writer
    always_ff @(posedge clk_engine) begin
        if (rst_d4) begin
            wr_req <= 1'b0;
            wr_addr <= 8'd0;
            wr_data <= '0;
        end else if (consume) begin
            wr_req <= ~wr_req;
            wr_addr <= staged_addr;
            wr_data <= staged_data;
        end
    end

    // Return the table word to the ring
    // The word has no reset: the ring takes it when the acknowledge falls, which rst_d4 can cause just after the
    // engine has answered, and a read served before the reset must still return its word.
    always_ff @(posedge clk_engine) begin
        if (state == TABLE_READ) begin
            tbl_rdata <= table_word;
        end
    end

endmodule
