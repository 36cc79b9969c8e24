// Power meter front end

module pimc_meter_fe (
    input  logic               clk_dp,
    input  logic               clk_d2,
    input  logic               clk_meter_fe,
    input  logic [1:0]         phase,
    input  logic               rst_dp,
    input  logic               rst_d2,
    input  logic               res_valid,
    input  logic [1:0]         res_branch,
    input  logic signed [15:0] res_i,
    input  logic signed [15:0] res_q,
    input  logic               res_idle,
    input  logic [23:0]        set_fcwm,
    input  logic               meter_armed,
    input  logic [3:0]         taken_toggle,
    output logic               meter_fe_on,
    output logic [3:0]         hold_toggle,
    output logic [4*16-1:0]    hold_i,
    output logic [4*16-1:0]    hold_q,
    output logic [3:0]         hold_tag,
    output logic               meter_overrun
);

    logic                      res_valid_late;
    logic [34:0]               res_word_late;
    logic                      word_valid;
    logic [34:0]               word_data;
    logic                      word_collision;
    logic [1:0]                word_branch;
    logic                      word_idle;
    logic [23:0]               accumulator [4];
    logic [7:0]                phase_index;
    logic signed [15:0]        nco_cos;
    logic signed [15:0]        nco_sin;

    logic                      phasor_valid;
    logic [1:0]                phasor_branch;
    logic                      phasor_tag;
    logic signed [15:0]        phasor_i;
    logic signed [15:0]        phasor_q;
    logic signed [15:0]        phasor_cos;
    logic signed [15:0]        phasor_sin;

    logic                      product_valid;
    logic [1:0]                product_branch;
    logic                      product_tag;
    logic signed [23:0]        product_ic_high;
    logic signed [23:0]        product_ic_low;
    logic signed [23:0]        product_qs_high;
    logic signed [23:0]        product_qs_low;
    logic signed [23:0]        product_is_high;
    logic signed [23:0]        product_is_low;
    logic signed [23:0]        product_qc_high;
    logic signed [23:0]        product_qc_low;
    logic signed [32:0]        mix_real;
    logic signed [32:0]        mix_imag;

    logic                      mixed_valid;
    logic [1:0]                mixed_branch;
    logic                      mixed_tag;
    logic signed [15:0]        mixed_i;
    logic signed [15:0]        mixed_q;

    logic signed [18:0]        sum_i [4];
    logic signed [18:0]        sum_q [4];
    logic [2:0]                count [4];
    logic [3:0]                span_tag;
    logic signed [18:0]        total_i;
    logic signed [18:0]        total_q;
    logic signed [15:0]        rounded_i;
    logic signed [15:0]        rounded_q;
    logic                      word_tag;
    logic                      armed_seen;
    logic                      disarm;
    logic                      fe_overrun;

    function automatic logic signed [15:0] round_mix(input logic signed [32:0] value);
        logic signed [32:0] shifted;
        shifted = (value + 33'sd16384) >>> 15;
        if (shifted > 33'sd32767) begin
            return 16'sh7FFF;
        end else if (shifted < -33'sd32768) begin
            return -16'sh8000;
        end else begin
            return shifted[15:0];
        end
    endfunction

    // Register the residual word once more in clk_dp
    // rx_out leaves the RX path an odd number of clk_dp cycles after its port register, so without this rank the
    // handoff would pair the second word of one clk_d2 cycle with the first word of the next, and drop one of them.
    always_ff @(posedge clk_dp) begin
        if (rst_dp) begin
            res_valid_late <= 1'b0;
        end else begin
            res_valid_late <= res_valid;
        end
    end

    always_ff @(posedge clk_dp) begin
        res_word_late <= {res_idle, res_branch, res_i, res_q};
    end

    // Hand the residual word to clk_d2
    pimc_handoff #(
        .W (35)
    ) u_handoff (
        .clk_dp    (clk_dp),
        .clk_d2    (clk_d2),
        .rst_dp    (rst_dp),
        .rst_d2    (rst_d2),
        .phase     (phase),
        .in_valid  (res_valid_late),
        .in_data   (res_word_late),
        .out_valid (word_valid),
        .out_data  (word_data),
        .collision (word_collision)
    );

    assign word_idle = word_data[34];
    assign word_branch = word_data[33:32];

    // Run the clock while a word or an overrun pulse is in flight, or the arming changes
    assign disarm = armed_seen & ~meter_armed;
    assign meter_fe_on = word_valid | phasor_valid | product_valid | mixed_valid | fe_overrun |
                         (armed_seen ^ meter_armed);

    always_ff @(posedge clk_meter_fe) begin
        if (rst_d2) begin
            armed_seen <= 1'b0;
        end else begin
            armed_seen <= meter_armed;
        end
    end

    // Look up the phasor and advance the branch oscillator
    assign phase_index = accumulator[word_branch][23:16];

    pimc_nco_table u_nco (
        .p   (phase_index),
        .cos (nco_cos),
        .sin (nco_sin)
    );

    always_ff @(posedge clk_meter_fe) begin
        if (rst_d2) begin
            for (int b = 0; b < 4; b++) begin
                accumulator[b] <= 24'd0;
            end
        end else if (word_valid) begin
            accumulator[word_branch] <= accumulator[word_branch] + set_fcwm;
        end
    end

    always_ff @(posedge clk_meter_fe) begin
        if (rst_d2) begin
            phasor_valid <= 1'b0;
            phasor_branch <= 2'd0;
            phasor_tag <= 1'b0;
            phasor_i <= 16'sd0;
            phasor_q <= 16'sd0;
            phasor_cos <= 16'sd0;
            phasor_sin <= 16'sd0;
        end else begin
            phasor_valid <= word_valid;
            phasor_branch <= word_branch;
            phasor_tag <= word_idle & meter_armed;
            phasor_i <= word_data[31:16];
            phasor_q <= word_data[15:0];
            phasor_cos <= nco_cos;
            phasor_sin <= nco_sin;
        end
    end

    // Multiply by the high and low bytes of the phasor
    // Splitting each 16 x 16 product into two 16 x 8 products keeps the multiplier rank within one clk_d2 cycle.
    always_ff @(posedge clk_meter_fe) begin
        if (rst_d2) begin
            product_valid <= 1'b0;
            product_branch <= 2'd0;
            product_tag <= 1'b0;
            product_ic_high <= 24'sd0;
            product_ic_low <= 24'sd0;
            product_qs_high <= 24'sd0;
            product_qs_low <= 24'sd0;
            product_is_high <= 24'sd0;
            product_is_low <= 24'sd0;
            product_qc_high <= 24'sd0;
            product_qc_low <= 24'sd0;
        end else begin
            product_valid <= phasor_valid;
            product_branch <= phasor_branch;
            product_tag <= phasor_tag;
            product_ic_high <= phasor_i * $signed(phasor_cos[15:8]);
            product_ic_low <= phasor_i * $signed({1'b0, phasor_cos[7:0]});
            product_qs_high <= phasor_q * $signed(phasor_sin[15:8]);
            product_qs_low <= phasor_q * $signed({1'b0, phasor_sin[7:0]});
            product_is_high <= phasor_i * $signed(phasor_sin[15:8]);
            product_is_low <= phasor_i * $signed({1'b0, phasor_sin[7:0]});
            product_qc_high <= phasor_q * $signed(phasor_cos[15:8]);
            product_qc_low <= phasor_q * $signed({1'b0, phasor_cos[7:0]});
        end
    end

    // Sum the partial products, then round and saturate the mixed word
    assign mix_real = (33'(product_ic_high) <<< 8) + 33'(product_ic_low) - (33'(product_qs_high) <<< 8) -
                      33'(product_qs_low);
    assign mix_imag = (33'(product_is_high) <<< 8) + 33'(product_is_low) + (33'(product_qc_high) <<< 8) +
                      33'(product_qc_low);

    always_ff @(posedge clk_meter_fe) begin
        if (rst_d2) begin
            mixed_valid <= 1'b0;
            mixed_branch <= 2'd0;
            mixed_tag <= 1'b0;
            mixed_i <= 16'sd0;
            mixed_q <= 16'sd0;
        end else begin
            mixed_valid <= product_valid;
            mixed_branch <= product_branch;
            mixed_tag <= product_tag;
            mixed_i <= round_mix(mix_real);
            mixed_q <= round_mix(mix_imag);
        end
    end

    // Sum eight words of a branch and pass the result to the back end
    // A span counts only if every word was idle and armed, both when it entered and when it was summed.
    assign total_i = sum_i[mixed_branch] + 19'(mixed_i);
    assign total_q = sum_q[mixed_branch] + 19'(mixed_q);
    assign rounded_i = 16'((total_i + 19'sd4) >>> 3);
    assign rounded_q = 16'((total_q + 19'sd4) >>> 3);
    assign word_tag = mixed_tag & meter_armed & ((count[mixed_branch] == 3'd0) | span_tag[mixed_branch]);

    always_ff @(posedge clk_meter_fe) begin
        if (rst_d2) begin
            for (int b = 0; b < 4; b++) begin
                sum_i[b] <= 19'sd0;
                sum_q[b] <= 19'sd0;
                count[b] <= 3'd0;
            end
        end else if (mixed_valid) begin
            count[mixed_branch] <= count[mixed_branch] + 3'd1;
            if (count[mixed_branch] == 3'd7) begin
                sum_i[mixed_branch] <= 19'sd0;
                sum_q[mixed_branch] <= 19'sd0;
            end else begin
                sum_i[mixed_branch] <= total_i;
                sum_q[mixed_branch] <= total_q;
            end
        end
    end

    // Drop the tags of partial spans when the meter is disarmed
    always_ff @(posedge clk_meter_fe) begin
        if (rst_d2) begin
            span_tag <= 4'd0;
        end else if (disarm) begin
            span_tag <= 4'd0;
        end else if (mixed_valid) begin
            span_tag[mixed_branch] <= word_tag;
        end
    end

    always_ff @(posedge clk_meter_fe) begin
        if (rst_d2) begin
            hold_toggle <= 4'd0;
            hold_i <= '0;
            hold_q <= '0;
            hold_tag <= 4'd0;
            fe_overrun <= 1'b0;
        end else begin
            fe_overrun <= 1'b0;
            if (mixed_valid && count[mixed_branch] == 3'd7) begin
                hold_toggle[mixed_branch] <= ~hold_toggle[mixed_branch];
                hold_tag[mixed_branch] <= word_tag;
                // Write the words through constant slices. Yosys turns a variable slice here into a part-select
                // with a negative base, which Verilator reads as base 0 in the mutant runs.
                for (int b = 0; b < 4; b++) begin
                    if (mixed_branch == 2'(b)) begin
                        hold_i[b*16 +: 16] <= rounded_i;
                        hold_q[b*16 +: 16] <= rounded_q;
                    end
                end
                fe_overrun <= hold_toggle[mixed_branch] ^ taken_toggle[mixed_branch];
            end
        end
    end

    assign meter_overrun = fe_overrun | word_collision;

endmodule
