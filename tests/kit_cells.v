// ASAP7 cells used in the RTL

module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    // Open the enable latch while the clock is low
    always @(CLK or ENA or SE)
        if (!CLK) enable_latch <= ENA | SE;

    and (GCLK, CLK, enable_latch);

endmodule

module INVx1_ASAP7_75t_R (
    output Y,
    input  A
);

    not (Y, A);

endmodule

module AO22x1_ASAP7_75t_R (
    output Y,
    input  A1,
    input  A2,
    input  B1,
    input  B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
