// Carry-save arithmetic helpers

package pimc_arith_pkg;

    // Sums are kept modulo 2**36 in carry-save form until one final
    // addition, which is exact for every result of the datapath.
    localparam int W = 36;
    localparam int MAX_ROWS = 24;

    typedef logic [MAX_ROWS-1:0][W-1:0] rows_t;

    // reduce rows to a sum and carry pair, three rows at a time
    function automatic logic [2*W-1:0] compress(input rows_t rows, input int count);
        rows_t level;
        rows_t next;
        int    remaining;
        int    produced;
        level = rows;
        next = rows;
        remaining = count;
        while (remaining > 2) begin
            produced = 0;
            for (int r = 0; r + 2 < remaining; r += 3) begin
                next[produced] = level[r] ^ level[r+1] ^ level[r+2];
                next[produced+1] = ((level[r] & level[r+1]) | (level[r] & level[r+2]) | (level[r+1] & level[r+2])) << 1;
                produced += 2;
            end
            for (int r = remaining - remaining % 3; r < remaining; r++) begin
                next[produced] = level[r];
                produced++;
            end
            level = next;
            remaining = produced;
        end
        return {level[1], level[0]};
    endfunction

    // place the radix-4 Booth rows of a signed 16-bit multiplicand
    // Each row holds its 18-bit partial product with the sign bit inverted,
    // so no row is sign extended. The rows then exceed the product by
    // bias(digits), and the ones that complete each negation form one more
    // row after the digit rows.
    function automatic rows_t product(input rows_t rows, input int first, input logic [15:0] multiplicand, input logic [16:0] multiplier, input int digits, input logic negate);
        rows_t       placed;
        logic [17:0] single;
        logic [17:0] double;
        logic [17:0] chosen;
        logic [2:0]  window;
        logic        one;
        logic        two;
        logic        minus;
        logic [W-1:0] ones;
        placed = rows;
        single = {{2{multiplicand[15]}}, multiplicand};
        double = {multiplicand[15], multiplicand, 1'b0};
        ones = '0;
        for (int j = 0; j < digits; j++) begin
            window = {multiplier[2*j+1], multiplier[2*j], (j == 0) ? 1'b0 : multiplier[(j == 0) ? 0 : 2*j-1]};
            one = window[1] ^ window[0];
            two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            minus = window[2] ^ negate;
            chosen = (one ? single : '0) | (two ? double : '0);
            chosen = chosen ^ {18{minus}};
            placed[first+j] = W'({~chosen[17], chosen[16:0]}) << (2 * j);
            ones[2*j] = minus;
        end
        placed[first+digits] = ones;
        return placed;
    endfunction

    // excess of the rows of one product over its value
    function automatic logic [W-1:0] bias(input int digits);
        logic [W-1:0] total;
        total = '0;
        for (int j = 0; j < digits; j++) begin
            total = total + (W'(1) << (17 + 2 * j));
        end
        return total;
    endfunction

    // add with a Kogge-Stone carry tree
    // The tree is written out so that synthesis cannot fall back to a
    // ripple carry, which misses the clock at the slow corner.
    function automatic logic [W-1:0] add(input logic [W-1:0] a, input logic [W-1:0] b, input logic carry_in);
        logic [W-1:0] half_sum;
        logic [W-1:0] carry_generate;
        logic [W-1:0] carry_propagate;
        half_sum = a ^ b;
        carry_generate = a & b;
        carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
        carry_propagate = half_sum;
        for (int span = 1; span < W; span = span * 2) begin
            for (int i = W - 1; i >= span; i--) begin
                carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
                carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
            end
        end
        return half_sum ^ {carry_generate[W-2:0], carry_in};
    endfunction

    // carry out of the low bits of a pair
    function automatic logic carry_out(input logic [2*W-1:0] pair, input int bits);
        logic [W-1:0] mask;
        logic [W-1:0] total;
        mask = (W'(1) << bits) - W'(1);
        total = add(pair[W-1:0] & mask, pair[2*W-1:W] & mask, 1'b0);
        return total[bits];
    endfunction

    // offset that each sum of a multiply-accumulate unit carries
    localparam logic [W-1:0] MAC_BIAS = 2 * bias(5) + (2 * bias(4) << 8);

    // clip to 16 bits
    function automatic logic signed [15:0] clip(input logic signed [W-1:0] value);
        if (value > 36'sd32767) begin
            return 16'sd32767;
        end
        if (value < -36'sd32768) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    // add a pair, drop the fraction and clip
    function automatic logic signed [15:0] finish(input logic [2*W-1:0] pair, input int shift);
        return clip(signed'(add(pair[W-1:0], pair[2*W-1:W], 1'b0)) >>> shift);
    endfunction

endpackage
