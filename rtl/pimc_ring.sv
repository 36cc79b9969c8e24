// Register ring node

module pimc_ring
    import pimc_settings_pkg::*;
#(
    parameter int         TAPS    = 4,
    parameter logic [3:0] NODE_ID = 4'd1
) (
    input  logic        clk_cfg_tree,
    input  logic        rst_cfg_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        clk_dp,
    input  logic        clk_d2,
    input  logic        clk_d4,
    input  logic        clk_copy,
    input  logic        clk_applied,
    input  logic        clk_snapshot,
    output logic        copy_load,
    output logic        apply_load,
    output logic        snapshot_load,
    input  logic        rst_dp,
    input  logic        rst_d2,
    input  logic        rst_d4,
    input  logic        dp_in_reset,
    input  logic        slot_empty,
    output logic        set_cancel,
    output logic        set_run,
    output logic [3:0]  set_bypass,
    output logic [23:0] set_fcw0,
    output logic [23:0] set_fcw1,
    output logic [23:0] set_fcwm,
    output logic [15:0] set_dwell,
    output logic [15:0] set_step,
    output logic [15:0] set_mu,
    output logic        set_copy_seq,
    input  logic        tx_collision,
    input  logic        rx_collision,
    input  logic        align_error,
    input  logic        meter_overrun,
    input  logic        engine_busy,
    input  logic [15:0] iter,
    input  logic [47:0] pplus,
    input  logic [47:0] pminus,
    output logic        tbl_pending,
    output logic        tbl_write,
    output logic        tbl_store,
    output logic [3:0]  tbl_index,
    output logic [7:0]  tbl_addr,
    output logic [63:0] tbl_wdata,
    input  logic        tbl_done,
    input  logic        tbl_refused,
    input  logic [63:0] tbl_rdata
);

    typedef struct packed {
        logic        busy;
        logic        cadence;
        logic        align;
        logic        overrun;
        logic [15:0] iter;
        logic [47:0] pplus;
        logic [47:0] pminus;
    } status_t;

    localparam logic [7:0] ADDR_ID         = 8'h00;
    localparam logic [7:0] ADDR_CTRL       = 8'h01;
    localparam logic [7:0] ADDR_CMD        = 8'h02;
    localparam logic [7:0] ADDR_STATUS     = 8'h03;
    localparam logic [7:0] ADDR_FCW0_LO    = 8'h04;
    localparam logic [7:0] ADDR_FCW0_HI    = 8'h05;
    localparam logic [7:0] ADDR_FCW1_LO    = 8'h06;
    localparam logic [7:0] ADDR_FCW1_HI    = 8'h07;
    localparam logic [7:0] ADDR_FCWM_LO    = 8'h08;
    localparam logic [7:0] ADDR_FCWM_HI    = 8'h09;
    localparam logic [7:0] ADDR_DWELL      = 8'h0A;
    localparam logic [7:0] ADDR_STEP       = 8'h0B;
    localparam logic [7:0] ADDR_MU         = 8'h0C;
    localparam logic [7:0] ADDR_TBL_ADDR   = 8'h10;
    localparam logic [7:0] ADDR_TBL_CMD    = 8'h11;
    localparam logic [7:0] ADDR_TBL_STATUS = 8'h12;
    localparam logic [7:0] ADDR_TBL_DATA0  = 8'h14;
    localparam logic [7:0] ADDR_TBL_DATA1  = 8'h15;
    localparam logic [7:0] ADDR_TBL_DATA2  = 8'h16;
    localparam logic [7:0] ADDR_TBL_DATA3  = 8'h17;
    localparam logic [7:0] ADDR_ITER       = 8'h18;
    localparam logic [7:0] ADDR_PPLUS0     = 8'h1A;
    localparam logic [7:0] ADDR_PPLUS1     = 8'h1B;
    localparam logic [7:0] ADDR_PPLUS2     = 8'h1C;
    localparam logic [7:0] ADDR_PMINUS0    = 8'h1D;
    localparam logic [7:0] ADDR_PMINUS1    = 8'h1E;
    localparam logic [7:0] ADDR_PMINUS2    = 8'h1F;

    localparam logic [1:0] STATUS_OK      = 2'd0;
    localparam logic [1:0] STATUS_BUSY    = 2'd1;
    localparam logic [1:0] STATUS_NO_SUCH = 2'd2;

    localparam logic [15:0] ID_VALUE = {8'h5C, 4'(TAPS), 4'h1};

    // Settings handshake steps on clk_d2
    typedef enum logic [1:0] {
        TAKE_IDLE,
        TAKE_CHECK,
        TAKE_READY,
        TAKE_DONE
    } take_t;

    // Table handshake steps on clk_cfg and clk_d4
    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_REQUEST,
        ACCESS_RELEASE
    } access_t;

    typedef enum logic [1:0] {
        SERVE_IDLE,
        SERVE_CHECK,
        SERVE_PENDING,
        SERVE_DONE
    } serve_t;

    logic         pin_cfg_high;
    logic         rst_cfg;
    logic         dp_reset_sync;
    logic         dp_reset_seen;
    logic         dp_reset_rise;
    logic         dp_reset_fall;
    logic         seq_restart;

    logic         in_valid;
    logic [15:0]  in_data;
    logic         after_header;
    logic         in_header;
    logic         in_frame_data;
    logic         header_ours;
    logic [1:0]   header_status;
    logic         answer;
    logic         answer_read;
    logic         answer_ok;
    logic [7:0]   answer_addr;
    logic [15:0]  read_value;
    logic         write_now;
    logic [15:0]  write_data;

    settings_t    file;
    logic [12:0]  file_tbl_addr;
    logic [63:0]  file_tbl_data;
    logic         settings_write;
    logic         reload_pending;
    logic         in_flight;

    settings_t    held_set;
    logic         set_req;
    logic         set_ack_sync;
    logic         dirty;
    logic         send_start;

    status_t      status_cfg;
    logic         snap_req;
    logic         snap_ack_sync;
    logic         snap_take;

    access_t      access;
    logic         access_start;
    logic         access_busy;
    logic         held_write;
    logic [12:0]  held_tbl_addr;
    logic [63:0]  held_tbl_data;
    logic         tbl_ack_sync;
    logic         outcome_refused;
    logic         tbl_status_done;
    logic         tbl_status_refused;

    logic         set_req_sync;
    logic         ring_reset_sync;
    logic         armed;
    take_t        take;
    logic [1:0]   check_count;
    settings_t    copy_set;
    settings_t    applied;
    logic         set_ack;

    logic         clear_seen;
    logic         clear_now;
    logic         sticky_cadence;
    logic         sticky_align;
    logic         sticky_overrun;

    logic         snap_req_sync;
    logic         snap_ack;
    status_t      held_snapshot_status;
    settings_t    held_snapshot_settings;

    logic         tbl_req_cfg;
    logic         tbl_req_sync;
    serve_t       serve;
    logic [1:0]   serve_count;
    logic         tbl_ack;
    logic         outcome_refused_d4;

    // clk_cfg domain

    // Synchronize the ring reset pin
    pimc_sync u_sync_rst_cfg (
        .clk (clk_cfg_tree),
        .d   (rst_cfg_n),
        .q   (pin_cfg_high)
    );

    always_ff @(posedge clk_cfg_tree) begin
        rst_cfg <= ~pin_cfg_high;
    end

    // Synchronize the datapath reset level
    pimc_sync u_sync_dp_reset (
        .clk (clk_cfg_tree),
        .d   (dp_in_reset),
        .q   (dp_reset_sync)
    );

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            dp_reset_seen <= 1'b0;
        end else begin
            dp_reset_seen <= dp_reset_sync;
        end
    end

    assign dp_reset_rise = dp_reset_sync & ~dp_reset_seen;
    assign dp_reset_fall = ~dp_reset_sync & dp_reset_seen;

    // Capture the ring word
    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            in_data <= 16'd0;
        end else begin
            in_data <= ring_in_data;
        end
    end

    // Track frame boundaries
    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            after_header <= 1'b0;
        end else begin
            after_header <= in_header;
        end
    end

    assign in_header = in_valid & ~after_header;
    assign in_frame_data = in_valid & after_header;
    assign header_ours = (in_data[15:12] == NODE_ID) & ~in_data[10];

    // Decide the answer status from the header
    always_comb begin
        header_status = STATUS_OK;
        if (in_data[11]) begin
            case (in_data[7:0])
                ADDR_ID, ADDR_CTRL, ADDR_STATUS,
                ADDR_FCW0_LO, ADDR_FCW0_HI, ADDR_FCW1_LO, ADDR_FCW1_HI, ADDR_FCWM_LO, ADDR_FCWM_HI,
                ADDR_DWELL, ADDR_STEP, ADDR_MU,
                ADDR_TBL_ADDR, ADDR_TBL_STATUS,
                ADDR_TBL_DATA0, ADDR_TBL_DATA1, ADDR_TBL_DATA2, ADDR_TBL_DATA3,
                ADDR_ITER, ADDR_PPLUS0, ADDR_PPLUS1, ADDR_PPLUS2, ADDR_PMINUS0, ADDR_PMINUS1, ADDR_PMINUS2: begin
                    header_status = STATUS_OK;
                end
                default: begin
                    header_status = STATUS_NO_SUCH;
                end
            endcase
        end else begin
            case (in_data[7:0])
                ADDR_CTRL, ADDR_CMD,
                ADDR_FCW0_LO, ADDR_FCW0_HI, ADDR_FCW1_LO, ADDR_FCW1_HI, ADDR_FCWM_LO, ADDR_FCWM_HI,
                ADDR_DWELL, ADDR_STEP, ADDR_MU: begin
                    header_status = reload_pending ? STATUS_BUSY : STATUS_OK;
                end
                ADDR_TBL_CMD: begin
                    header_status = access_busy ? STATUS_BUSY : STATUS_OK;
                end
                ADDR_TBL_ADDR, ADDR_TBL_DATA0, ADDR_TBL_DATA1, ADDR_TBL_DATA2, ADDR_TBL_DATA3: begin
                    header_status = STATUS_OK;
                end
                default: begin
                    header_status = STATUS_NO_SUCH;
                end
            endcase
        end
    end

    // Remember the request for its data word
    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            answer <= 1'b0;
            answer_read <= 1'b0;
            answer_ok <= 1'b0;
            answer_addr <= 8'd0;
        end else if (in_header) begin
            answer <= header_ours;
            answer_read <= in_data[11];
            answer_ok <= header_status == STATUS_OK;
            answer_addr <= in_data[7:0];
        end
    end

    // Select the read value
    always_comb begin
        case (answer_addr)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_CTRL:       read_value = {10'd0, file.bypass, file.run, file.cancel};
            ADDR_STATUS:     read_value = {9'd0, reload_pending, dp_reset_sync, status_cfg.overrun, status_cfg.align,
                                           status_cfg.cadence, status_cfg.busy, in_flight};
            ADDR_FCW0_LO:    read_value = file.fcw0[15:0];
            ADDR_FCW0_HI:    read_value = {8'd0, file.fcw0[23:16]};
            ADDR_FCW1_LO:    read_value = file.fcw1[15:0];
            ADDR_FCW1_HI:    read_value = {8'd0, file.fcw1[23:16]};
            ADDR_FCWM_LO:    read_value = file.fcwm[15:0];
            ADDR_FCWM_HI:    read_value = {8'd0, file.fcwm[23:16]};
            ADDR_DWELL:      read_value = file.dwell;
            ADDR_STEP:       read_value = file.step;
            ADDR_MU:         read_value = file.mu;
            ADDR_TBL_ADDR:   read_value = {3'd0, file_tbl_addr};
            ADDR_TBL_STATUS: read_value = {13'd0, tbl_status_done, tbl_status_refused, access != ACCESS_IDLE};
            ADDR_TBL_DATA0:  read_value = file_tbl_data[15:0];
            ADDR_TBL_DATA1:  read_value = file_tbl_data[31:16];
            ADDR_TBL_DATA2:  read_value = file_tbl_data[47:32];
            ADDR_TBL_DATA3:  read_value = file_tbl_data[63:48];
            ADDR_ITER:       read_value = status_cfg.iter;
            ADDR_PPLUS0:     read_value = status_cfg.pplus[15:0];
            ADDR_PPLUS1:     read_value = status_cfg.pplus[31:16];
            ADDR_PPLUS2:     read_value = status_cfg.pplus[47:32];
            ADDR_PMINUS0:    read_value = status_cfg.pminus[15:0];
            ADDR_PMINUS1:    read_value = status_cfg.pminus[31:16];
            ADDR_PMINUS2:    read_value = status_cfg.pminus[47:32];
            default:         read_value = 16'd0;
        endcase
    end

    // Forward the word, answering requests for this node
    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            ring_out_data <= 16'd0;
        end else if (in_header && header_ours) begin
            ring_out_data <= {in_data[15:11], 1'b1, header_status, in_data[7:0]};
        end else if (in_frame_data && answer && answer_read && answer_ok) begin
            ring_out_data <= read_value;
        end else begin
            ring_out_data <= in_data;
        end
    end

    assign write_now = in_frame_data & answer & ~answer_read & answer_ok;
    assign write_data = in_data;

    assign settings_write = write_now & (answer_addr == ADDR_CTRL || answer_addr == ADDR_CMD ||
                                         (answer_addr >= ADDR_FCW0_LO && answer_addr <= ADDR_MU));

    // Write the settings registers, or reload them from the datapath after a ring reset
    // The command sequence bits restart at 0 whenever the datapath is reset, because the datapath clears its own.
    assign seq_restart = dp_reset_rise | dp_reset_sync;

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            file <= DEFAULTS;
        end else if (snap_take && reload_pending) begin
            file <= held_snapshot_settings;
            if (seq_restart) begin
                file.copy_seq <= 1'b0;
                file.clear_seq <= 1'b0;
            end
        end else begin
            if (dp_reset_rise) begin
                file.copy_seq <= 1'b0;
                file.clear_seq <= 1'b0;
            end
            if (write_now) begin
                case (answer_addr)
                    ADDR_CTRL: begin
                        file.cancel <= write_data[0];
                        file.run <= write_data[1];
                        file.bypass <= write_data[5:2];
                    end
                    ADDR_CMD: begin
                        file.copy_seq <= (file.copy_seq & ~dp_reset_rise) ^ write_data[0];
                        file.clear_seq <= (file.clear_seq & ~dp_reset_rise) ^ write_data[1];
                    end
                    ADDR_FCW0_LO: file.fcw0[15:0] <= write_data;
                    ADDR_FCW0_HI: file.fcw0[23:16] <= write_data[7:0];
                    ADDR_FCW1_LO: file.fcw1[15:0] <= write_data;
                    ADDR_FCW1_HI: file.fcw1[23:16] <= write_data[7:0];
                    ADDR_FCWM_LO: file.fcwm[15:0] <= write_data;
                    ADDR_FCWM_HI: file.fcwm[23:16] <= write_data[7:0];
                    ADDR_DWELL:   file.dwell <= (write_data == 16'd0) ? 16'd1 : write_data;
                    ADDR_STEP:    file.step <= write_data;
                    ADDR_MU:      file.mu <= write_data;
                    default:      ;
                endcase
            end
        end
    end

    // Write the table access registers
    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            file_tbl_addr <= 13'd0;
        end else if (write_now && answer_addr == ADDR_TBL_ADDR) begin
            file_tbl_addr <= write_data[12:0];
        end
    end

    // Take read data as the handshake closes, from the engine, which holds it until the next access
    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            file_tbl_data <= 64'd0;
        end else if (access == ACCESS_RELEASE && !tbl_ack_sync && !outcome_refused && !held_write) begin
            if (held_tbl_addr[12]) begin
                file_tbl_data <= tbl_rdata;
            end else begin
                file_tbl_data[31:0] <= tbl_rdata[31:0];
            end
        end else if (write_now) begin
            case (answer_addr)
                ADDR_TBL_DATA0: file_tbl_data[15:0] <= write_data;
                ADDR_TBL_DATA1: file_tbl_data[31:16] <= write_data;
                ADDR_TBL_DATA2: file_tbl_data[47:32] <= write_data;
                ADDR_TBL_DATA3: file_tbl_data[63:48] <= write_data;
                default:        ;
            endcase
        end
    end

    // Send the whole set whenever it changed and no transfer is in flight
    // A datapath reset aborts the transfer and sends the set again once the reset has ended.
    assign send_start = dirty & ~set_req & ~set_ack_sync & ~reload_pending & ~dp_reset_sync;
    assign in_flight = dirty | set_req | set_ack_sync | dp_reset_seen;

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            dirty <= 1'b0;
        end else begin
            dirty <= (dirty & ~send_start) | settings_write | dp_reset_fall;
        end
    end

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            set_req <= 1'b0;
        end else if (dp_reset_sync) begin
            set_req <= 1'b0;
        end else if (send_start) begin
            set_req <= 1'b1;
        end else if (set_ack_sync) begin
            set_req <= 1'b0;
        end
    end

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            held_set <= DEFAULTS;
        end else if (send_start) begin
            held_set <= file;
        end
    end

    pimc_sync u_sync_set_ack (
        .clk (clk_cfg_tree),
        .d   (set_ack),
        .q   (set_ack_sync)
    );

    // Refresh the status snapshot
    pimc_sync u_sync_snap_ack (
        .clk (clk_cfg_tree),
        .d   (snap_ack),
        .q   (snap_ack_sync)
    );

    assign snap_take = snap_req & snap_ack_sync;

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            snap_req <= 1'b0;
        end else if (!snap_req && !snap_ack_sync) begin
            snap_req <= 1'b1;
        end else if (snap_take) begin
            snap_req <= 1'b0;
        end
    end

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            status_cfg <= '0;
        end else if (snap_take) begin
            status_cfg <= held_snapshot_status;
        end
    end

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            reload_pending <= 1'b1;
        end else if (snap_take) begin
            reload_pending <= 1'b0;
        end
    end

    // Start and finish table accesses
    // tbl_cmd bit 1 starts a write and bit 0 a read; a write wins when both are set.
    assign access_busy = (access != ACCESS_IDLE) | tbl_ack_sync;
    assign access_start = write_now & (answer_addr == ADDR_TBL_CMD) & (write_data[1] | write_data[0]);

    pimc_sync u_sync_tbl_ack (
        .clk (clk_cfg_tree),
        .d   (tbl_ack),
        .q   (tbl_ack_sync)
    );

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            access <= ACCESS_IDLE;
            tbl_req_cfg <= 1'b0;
            outcome_refused <= 1'b0;
            tbl_status_done <= 1'b0;
            tbl_status_refused <= 1'b0;
        end else begin
            case (access)
                ACCESS_IDLE: begin
                    if (access_start) begin
                        access <= ACCESS_REQUEST;
                        tbl_req_cfg <= 1'b1;
                        tbl_status_done <= 1'b0;
                        tbl_status_refused <= 1'b0;
                    end
                end
                ACCESS_REQUEST: begin
                    if (tbl_ack_sync) begin
                        access <= ACCESS_RELEASE;
                        tbl_req_cfg <= 1'b0;
                        outcome_refused <= outcome_refused_d4;
                    end
                end
                default: begin
                    if (!tbl_ack_sync) begin
                        access <= ACCESS_IDLE;
                        tbl_status_done <= ~outcome_refused;
                        tbl_status_refused <= outcome_refused;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk_cfg_tree) begin
        if (rst_cfg) begin
            held_write <= 1'b0;
            held_tbl_addr <= 13'd0;
            held_tbl_data <= 64'd0;
        end else if (access == ACCESS_IDLE && access_start) begin
            held_write <= write_data[1];
            held_tbl_addr <= file_tbl_addr;
            held_tbl_data <= file_tbl_data;
        end
    end

    // clk_d2 domain: settings

    pimc_sync u_sync_set_req (
        .clk (clk_d2),
        .d   (set_req),
        .q   (set_req_sync)
    );

    pimc_sync u_sync_ring_reset (
        .clk (clk_d2),
        .d   (rst_cfg),
        .q   (ring_reset_sync)
    );

    // Accept a request only after it has been seen low since the last reset of either side
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            armed <= 1'b0;
        end else if (ring_reset_sync) begin
            armed <= 1'b0;
        end else if (!set_req_sync) begin
            armed <= 1'b1;
        end
    end

    // Copy the set, check the ring reset once more, and apply it in a write slot
    // The held set is reset one clk_cfg cycle after the ring reset level rises, and the level reaches clk_d2
    // within the check, so a copy that may have caught a reset set is always discarded.
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            take <= TAKE_IDLE;
            check_count <= 2'd0;
            set_ack <= 1'b0;
        end else begin
            case (take)
                TAKE_IDLE: begin
                    set_ack <= 1'b0;
                    check_count <= 2'd0;
                    if (set_req_sync && armed && !ring_reset_sync) begin
                        take <= TAKE_CHECK;
                    end
                end
                TAKE_CHECK: begin
                    check_count <= check_count + 2'd1;
                    if (ring_reset_sync || !set_req_sync) begin
                        take <= TAKE_IDLE;
                    end else if (check_count == 2'd2) begin
                        take <= TAKE_READY;
                    end
                end
                TAKE_READY: begin
                    if (ring_reset_sync || !set_req_sync) begin
                        take <= TAKE_IDLE;
                    end else if (slot_empty) begin
                        take <= TAKE_DONE;
                        set_ack <= 1'b1;
                    end
                end
                default: begin
                    if (ring_reset_sync || !set_req_sync) begin
                        take <= TAKE_IDLE;
                        set_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Load the copy and the applied set on gated clocks of their own
    // The clock gates take these loads as their enables, so each register loads on every edge that reaches it.
    assign copy_load = take == TAKE_IDLE && set_req_sync && armed && !ring_reset_sync;
    assign apply_load = take == TAKE_READY && !ring_reset_sync && set_req_sync && slot_empty;

    always_ff @(posedge clk_copy) begin
        if (rst_d2) begin
            copy_set <= DEFAULTS;
        end else begin
            copy_set <= held_set;
        end
    end

    always_ff @(posedge clk_applied) begin
        if (rst_d2) begin
            applied <= DEFAULTS;
        end else begin
            applied <= copy_set;
        end
    end

    assign set_cancel = applied.cancel;
    assign set_run = applied.run;
    assign set_bypass = applied.bypass;
    assign set_fcw0 = applied.fcw0;
    assign set_fcw1 = applied.fcw1;
    assign set_fcwm = applied.fcwm;
    assign set_dwell = applied.dwell;
    assign set_step = applied.step;
    assign set_mu = applied.mu;
    assign set_copy_seq = applied.copy_seq;

    // clk_dp domain: sticky status flags

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            clear_seen <= 1'b0;
        end else begin
            clear_seen <= applied.clear_seq;
        end
    end

    assign clear_now = applied.clear_seq ^ clear_seen;

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            sticky_cadence <= 1'b0;
            sticky_align <= 1'b0;
            sticky_overrun <= 1'b0;
        end else begin
            sticky_cadence <= (sticky_cadence & ~clear_now) | tx_collision | rx_collision;
            sticky_align <= (sticky_align & ~clear_now) | align_error;
            sticky_overrun <= (sticky_overrun & ~clear_now) | meter_overrun;
        end
    end

    // clk_d4 domain: status snapshot and table access

    pimc_sync u_sync_snap_req (
        .clk (clk_d4),
        .d   (snap_req),
        .q   (snap_req_sync)
    );

    // Capture the status and the applied set for the ring
    always_ff @(posedge clk_d4) begin
        if (rst_d4) begin
            snap_ack <= 1'b0;
        end else if (snap_req_sync && !snap_ack) begin
            snap_ack <= 1'b1;
        end else if (!snap_req_sync) begin
            snap_ack <= 1'b0;
        end
    end

    // Capture on the snapshot's gated clock, which the first cycle of a request enables
    // Nothing is captured while rst_d4 is asserted. The reset clears snap_ack while the request is still seen here and
    // the clk_cfg side can still be taking the snapshot, so a capture then would change it under the take. The reset
    // outlasts the take, so the first request after it is a new one, and it captures the reset status.
    assign snapshot_load = snap_req_sync && !snap_ack && !rst_d4;

    always_ff @(posedge clk_snapshot) begin
        held_snapshot_status.busy <= engine_busy;
        held_snapshot_status.cadence <= sticky_cadence;
        held_snapshot_status.align <= sticky_align;
        held_snapshot_status.overrun <= sticky_overrun;
        held_snapshot_status.iter <= iter;
        held_snapshot_status.pplus <= pplus;
        held_snapshot_status.pminus <= pminus;
        held_snapshot_settings <= applied;
    end

    pimc_sync u_sync_tbl_req (
        .clk (clk_d4),
        .d   (tbl_req_cfg),
        .q   (tbl_req_sync)
    );

    // Take a table request to the engine
    // The ring reset level is checked at capture and again two cycles later, as for the settings.
    always_ff @(posedge clk_d4) begin
        if (rst_d4) begin
            serve <= SERVE_IDLE;
            serve_count <= 2'd0;
            tbl_pending <= 1'b0;
            tbl_ack <= 1'b0;
        end else begin
            case (serve)
                SERVE_IDLE: begin
                    serve_count <= 2'd0;
                    if (tbl_req_sync && !ring_reset_sync) begin
                        serve <= SERVE_CHECK;
                    end
                end
                SERVE_CHECK: begin
                    serve_count <= serve_count + 2'd1;
                    if (ring_reset_sync || !tbl_req_sync) begin
                        serve <= SERVE_IDLE;
                    end else if (serve_count == 2'd1) begin
                        serve <= SERVE_PENDING;
                        tbl_pending <= 1'b1;
                    end
                end
                SERVE_PENDING: begin
                    if (tbl_done || tbl_refused) begin
                        serve <= SERVE_DONE;
                        tbl_pending <= 1'b0;
                        tbl_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!tbl_req_sync) begin
                        serve <= SERVE_IDLE;
                        tbl_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Keep the outcome through rst_d4
    // The clk_cfg side reads it once its synchronizer has seen the acknowledge, which can be after the reset has
    // cleared tbl_ack, so a reset here would turn a refused access into a done one.
    always_ff @(posedge clk_d4) begin
        if (serve == SERVE_PENDING && (tbl_done || tbl_refused)) begin
            outcome_refused_d4 <= tbl_refused;
        end
    end

    always_ff @(posedge clk_d4) begin
        if (rst_d4) begin
            tbl_write <= 1'b0;
            tbl_store <= 1'b0;
            tbl_index <= 4'd0;
            tbl_addr <= 8'd0;
            tbl_wdata <= 64'd0;
        end else if (serve == SERVE_IDLE && tbl_req_sync && !ring_reset_sync) begin
            tbl_write <= held_write;
            tbl_store <= held_tbl_addr[12];
            tbl_index <= held_tbl_addr[11:8];
            tbl_addr <= held_tbl_addr[7:0];
            tbl_wdata <= held_tbl_data;
        end
    end

endmodule
