// ============================================================================
// sg13g2_slgcp_1.v    Latch clock gate model for simulation
// ============================================================================

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    // The latch is transparent while CLK is low, as in the Liberty state
    // table. It starts at X, so an unknown enable gives an unknown clock.
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
