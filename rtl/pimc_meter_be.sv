// Power meter back end

module pimc_meter_be (
    input  logic            clk_meter_be,
    input  logic            rst_d4,
    input  logic [3:0]      hold_toggle,
    input  logic [4*16-1:0] hold_i,
    input  logic [4*16-1:0] hold_q,
    input  logic [3:0]      hold_tag,
    output logic [3:0]      taken_toggle,
    input  logic            meter_armed,
    input  logic [15:0]     set_dwell,
    output logic            meter_be_on,
    output logic            meter_done,
    output logic [47:0]     meter_power
);

    logic [3:0]         pending;
    logic [1:0]         pointer;
    logic [1:0]         pick;
    logic               pick_valid;

    logic               taken_valid;
    logic [1:0]         taken_branch;
    logic               taken_tag;
    logic signed [15:0] taken_i;
    logic signed [15:0] taken_q;

    logic signed [18:0] sum_i [4];
    logic signed [18:0] sum_q [4];
    logic [2:0]         count [4];
    logic [3:0]         span_tag;
    logic signed [18:0] total_i;
    logic signed [18:0] total_q;
    logic               word_tag;

    logic               output_valid;
    logic               output_tag;
    logic signed [15:0] output_i;
    logic signed [15:0] output_q;

    logic               square_valid;
    logic               square_tag;
    logic signed [31:0] square_i;
    logic signed [31:0] square_q;
    logic [32:0]        power;

    logic               armed_seen;
    logic               arming_change;
    logic [15:0]        counted;

    // Run the clock while a word waits or is in flight, or the arming changes
    assign pending = hold_toggle ^ taken_toggle;
    assign arming_change = armed_seen ^ meter_armed;
    assign meter_be_on = (|pending) | taken_valid | output_valid | square_valid | arming_change;

    // Take the next waiting branch, round robin from the pointer
    always_comb begin
        pick = pointer;
        pick_valid = 1'b0;
        for (int n = 3; n >= 0; n--) begin
            if (pending[2'(pointer + 2'(n))]) begin
                pick = 2'(pointer + 2'(n));
                pick_valid = 1'b1;
            end
        end
    end

    always_ff @(posedge clk_meter_be) begin
        if (rst_d4) begin
            pointer <= 2'd0;
            taken_toggle <= 4'd0;
            taken_valid <= 1'b0;
            taken_branch <= 2'd0;
            taken_tag <= 1'b0;
            taken_i <= 16'sd0;
            taken_q <= 16'sd0;
        end else begin
            taken_valid <= pick_valid;
            if (pick_valid) begin
                pointer <= pick + 2'd1;
                taken_toggle[pick] <= ~taken_toggle[pick];
                taken_branch <= pick;
                taken_tag <= hold_tag[pick];
                taken_i <= hold_i[pick*16 +: 16];
                taken_q <= hold_q[pick*16 +: 16];
            end
        end
    end

    // Sum eight first-stage outputs of a branch
    assign total_i = sum_i[taken_branch] + 19'(taken_i);
    assign total_q = sum_q[taken_branch] + 19'(taken_q);
    assign word_tag = taken_tag & meter_armed & ((count[taken_branch] == 3'd0) | span_tag[taken_branch]);

    always_ff @(posedge clk_meter_be) begin
        if (rst_d4) begin
            for (int b = 0; b < 4; b++) begin
                sum_i[b] <= 19'sd0;
                sum_q[b] <= 19'sd0;
                count[b] <= 3'd0;
            end
        end else if (taken_valid) begin
            count[taken_branch] <= count[taken_branch] + 3'd1;
            if (count[taken_branch] == 3'd7) begin
                sum_i[taken_branch] <= 19'sd0;
                sum_q[taken_branch] <= 19'sd0;
            end else begin
                sum_i[taken_branch] <= total_i;
                sum_q[taken_branch] <= total_q;
            end
        end
    end

    // Drop the tags of partial spans when the meter is disarmed
    always_ff @(posedge clk_meter_be) begin
        if (rst_d4) begin
            span_tag <= 4'd0;
        end else if (armed_seen && !meter_armed) begin
            span_tag <= 4'd0;
        end else if (taken_valid) begin
            span_tag[taken_branch] <= word_tag;
        end
    end

    always_ff @(posedge clk_meter_be) begin
        if (rst_d4) begin
            output_valid <= 1'b0;
            output_tag <= 1'b0;
            output_i <= 16'sd0;
            output_q <= 16'sd0;
        end else begin
            output_valid <= taken_valid & (count[taken_branch] == 3'd7);
            if (taken_valid && count[taken_branch] == 3'd7) begin
                output_tag <= word_tag;
                output_i <= 16'((total_i + 19'sd4) >>> 3);
                output_q <= 16'((total_q + 19'sd4) >>> 3);
            end
        end
    end

    // Square both parts
    always_ff @(posedge clk_meter_be) begin
        if (rst_d4) begin
            square_valid <= 1'b0;
            square_tag <= 1'b0;
            square_i <= 32'sd0;
            square_q <= 32'sd0;
        end else begin
            square_valid <= output_valid;
            square_tag <= output_tag;
            square_i <= output_i * output_i;
            square_q <= output_q * output_q;
        end
    end

    // Integrate the first dwell counted outputs after arming
    assign power = 33'(square_i) + 33'(square_q);

    always_ff @(posedge clk_meter_be) begin
        if (rst_d4) begin
            armed_seen <= 1'b0;
            counted <= 16'd0;
            meter_power <= 48'd0;
        end else if (arming_change) begin
            armed_seen <= meter_armed;
            counted <= 16'd0;
            meter_power <= 48'd0;
        end else if (armed_seen && square_valid && square_tag && counted < set_dwell) begin
            counted <= counted + 16'd1;
            meter_power <= meter_power + 48'(power);
        end
    end

    assign meter_done = armed_seen & (counted >= set_dwell);

endmodule
