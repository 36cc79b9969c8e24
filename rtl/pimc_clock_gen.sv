// Clock and reset generator

module pimc_clock_gen (
    input  logic       clk_dp,
    input  logic       clk_cfg,
    input  logic       rst_dp_n,
    input  logic       test_mode,
    input  logic       meter_fe_on,
    input  logic       meter_be_on,
    input  logic       engine_on,
    input  logic [3:0] history_load,
    input  logic       copy_load,
    input  logic       apply_load,
    input  logic       snapshot_load,
    output logic       clk_d2,
    output logic       clk_d4,
    output logic       clk_meter_fe,
    output logic       clk_meter_be,
    output logic       clk_engine,
    output logic [3:0] clk_history,
    output logic       clk_copy,
    output logic       clk_applied,
    output logic       clk_snapshot,
    output logic       clk_cfg_tree,
    output logic [1:0] phase,
    output logic       rst_dp,
    output logic       rst_d2,
    output logic       rst_d4,
    output logic       dp_in_reset
);

    logic       pin_high;
    logic       hold;
    logic       hold_dp;
    logic [4:0] count;
    logic       count_done;
    logic       release_now;
    logic       phase_d2;
    logic       phase_d4;
    logic       toggle_d2;
    logic       toggle_d4;
    logic       seen_d2;
    logic [1:0] phase_last;
    logic       seen_d4;

    // Synchronize the reset pin
    pimc_sync u_sync_rst_dp (
        .clk (clk_dp),
        .d   (rst_dp_n),
        .q   (pin_high)
    );

    assign count_done = count[4];
    assign release_now = hold & pin_high & count_done & (phase == 2'd2);

    // Count phases, cleared once when a reset is first seen
    // The clear sits in the else branch, so a four-state simulation that starts with hold unknown still clears it.
    always_ff @(posedge clk_dp) begin
        if (hold || pin_high) begin
            phase <= phase + 2'd1;
        end else begin
            phase <= 2'd0;
        end
    end

    // Hold the resets until the pin has been high for 16 clk_d4 cycles
    always_ff @(posedge clk_dp) begin
        if (!pin_high) begin
            hold <= 1'b1;
        end else if (release_now) begin
            hold <= 1'b0;
        end
    end

    // Count clk_d4 cycles from the pin's rise, so that any start state gives the full hold
    always_ff @(posedge clk_dp) begin
        if (!pin_high) begin
            count <= 5'd0;
        end else if (hold && phase == 2'd3 && !count_done) begin
            count <= count + 5'd1;
        end
    end

    // Drive the domain resets
    // The hold falls in phase 2, so every domain register sees it low at the next clk_d4 edge.
    always_ff @(posedge clk_dp) begin
        hold_dp <= hold;
    end

    // Assert rst_dp from the synchronizer output itself, so the sample ports stop within three cycles of the pin.
    assign rst_dp = ~pin_high | hold_dp;

    always_ff @(posedge clk_d2) begin
        rst_d2 <= ~pin_high | hold;
    end

    always_ff @(posedge clk_d4) begin
        rst_d4 <= ~pin_high | hold;
    end

    assign dp_in_reset = rst_d4;

    // Gate the divided clocks
    assign phase_d2 = phase[0];
    assign phase_d4 = phase[1] & phase[0];

    pimc_clock_gate u_gate_d2 (
        .clk         (clk_dp),
        .enable      (phase_d2),
        .test_enable (test_mode),
        .gated_clk   (clk_d2)
    );

    pimc_clock_gate u_gate_d4 (
        .clk         (clk_dp),
        .enable      (phase_d4),
        .test_enable (test_mode),
        .gated_clk   (clk_d4)
    );

    // Gate the unit clocks, also while their domain is in reset
    pimc_clock_gate u_gate_d2_meter_fe (
        .clk         (clk_dp),
        .enable      (phase_d2 & (meter_fe_on | rst_d2)),
        .test_enable (test_mode),
        .gated_clk   (clk_meter_fe)
    );

    pimc_clock_gate u_gate_d4_meter_be (
        .clk         (clk_dp),
        .enable      (phase_d4 & (meter_be_on | rst_d4)),
        .test_enable (test_mode),
        .gated_clk   (clk_meter_be)
    );

    pimc_clock_gate u_gate_d4_engine (
        .clk         (clk_dp),
        .enable      (phase_d4 & (engine_on | rst_d4)),
        .test_enable (test_mode),
        .gated_clk   (clk_engine)
    );

    // Gate registers that load on few cycles of their clock
    // Each branch's term history loads on 2 clk_d2 cycles of 9, and the settings copies and the status snapshot
    // only on a ring request. Every gate but the snapshot's also runs while its domain is in reset, so that the
    // resets act. The snapshot is kept through rst_d4.
    pimc_clock_gate u_gate_d2_history0 (
        .clk         (clk_dp),
        .enable      (phase_d2 & (history_load[0] | rst_d2)),
        .test_enable (test_mode),
        .gated_clk   (clk_history[0])
    );

    pimc_clock_gate u_gate_d2_history1 (
        .clk         (clk_dp),
        .enable      (phase_d2 & (history_load[1] | rst_d2)),
        .test_enable (test_mode),
        .gated_clk   (clk_history[1])
    );

    pimc_clock_gate u_gate_d2_history2 (
        .clk         (clk_dp),
        .enable      (phase_d2 & (history_load[2] | rst_d2)),
        .test_enable (test_mode),
        .gated_clk   (clk_history[2])
    );

    pimc_clock_gate u_gate_d2_history3 (
        .clk         (clk_dp),
        .enable      (phase_d2 & (history_load[3] | rst_d2)),
        .test_enable (test_mode),
        .gated_clk   (clk_history[3])
    );

    pimc_clock_gate u_gate_d2_copy (
        .clk         (clk_dp),
        .enable      (phase_d2 & (copy_load | rst_d2)),
        .test_enable (test_mode),
        .gated_clk   (clk_copy)
    );

    pimc_clock_gate u_gate_d2_applied (
        .clk         (clk_dp),
        .enable      (phase_d2 & (apply_load | rst_d2)),
        .test_enable (test_mode),
        .gated_clk   (clk_applied)
    );

    pimc_clock_gate u_gate_d4_snapshot (
        .clk         (clk_dp),
        .enable      (phase_d4 & snapshot_load),
        .test_enable (test_mode),
        .gated_clk   (clk_snapshot)
    );

    // Select clk_dp for the ring in test mode
    pimc_clock_mux u_mux_cfg (
        .clk_a   (clk_dp),
        .clk_b   (clk_cfg),
        .select  (test_mode),
        .clk_out (clk_cfg_tree)
    );

    // Check the divided clock edges
    // Each divided clock flips a flag at its rising edge, and the flags are compared at the next clk_dp edge.
    // Non-blocking updates make the comparison independent of the order in which the gates switch.
    always_ff @(posedge clk_d2) begin
        if (rst_d2) begin
            toggle_d2 <= 1'b0;
        end else begin
            toggle_d2 <= ~toggle_d2;
        end
    end

    always_ff @(posedge clk_d4) begin
        if (rst_d4) begin
            toggle_d4 <= 1'b0;
        end else begin
            toggle_d4 <= ~toggle_d4;
        end
    end

    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            seen_d2 <= 1'b0;
            seen_d4 <= 1'b0;
        end else begin
            seen_d2 <= toggle_d2;
            seen_d4 <= toggle_d4;
        end
    end

    always @(posedge clk_dp) begin
        if (!rst_dp) begin
            assert (toggle_d4 == seen_d4 || toggle_d2 != seen_d2) else $error("clk_d4 rose without clk_d2");
        end
    end

    // Check that a clear of the phase never gives a short divided cycle
    always_ff @(posedge clk_dp) begin
        phase_last <= phase;
    end

    always @(posedge clk_dp) begin
        assert ($isunknown({phase, phase_last}) || !(phase[0] && phase_last[0])) else $error("clk_d2 cycle shorter than two clk_dp cycles");
    end

    always @(posedge clk_d2) begin
        assert (clk_dp) else $error("clk_d2 rose outside a clk_dp rising edge");
    end

    always @(posedge clk_d4) begin
        assert (clk_dp) else $error("clk_d4 rose outside a clk_dp rising edge");
    end

endmodule
