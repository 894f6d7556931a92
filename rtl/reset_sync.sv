// ============================================================================
// reset_sync.sv    Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    input  logic scan_mode,
    output logic reset_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // In scan mode the reset pin drives every flop directly, so that test
    // patterns control reset without the synchronizer's delay.
    assign reset_n = scan_mode ? async_reset_n : second_stage;

endmodule
