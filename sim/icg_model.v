// ------------------------------------------------------------------------
// icg_model.v  Simulation model of the ASAP7 integrated clock gate
// ------------------------------------------------------------------------

// The module takes the library cell's name, and the latch is intended.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    // Latch, transparent while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    // The gated clock is a plain AND with no delta of its own, so a flop on
    // GCLK samples in the same step as a flop on CLK and sees the old value.
    assign GCLK = CLK & enable_latched;

endmodule
