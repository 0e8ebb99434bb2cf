// ------------------------------------------------------------------------
// pcl_clock_gate.v  Integrated clock gate wrapper
// ------------------------------------------------------------------------

module pcl_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire clk_gated
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (clk_gated),
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk)
    );

endmodule
