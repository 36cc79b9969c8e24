// Settings set of the register ring

package pimc_settings_pkg;

    // New fields go above cancel, so every older field keeps its bit position in the set registers.
    typedef struct packed {
        logic [3:0]  bypass;
        logic        cancel;
        logic        run;
        logic [23:0] fcw0;
        logic [23:0] fcw1;
        logic [23:0] fcwm;
        logic [15:0] dwell;
        logic [15:0] step;
        logic [15:0] mu;
        logic        copy_seq;
        logic        clear_seq;
    } settings_t;

    // Reset values: dwell 16, step 64, mu 16, every other field 0
    localparam settings_t DEFAULTS = {4'd0, 2'b00, 72'd0, 16'd16, 16'd64, 16'd16, 2'b00};

endpackage
