// ============================================================================
// ring_response.sv    Read data return by toggle handshake
// ============================================================================

module ring_response (
    input  logic        scan_en,

    input  logic        core_clk,
    input  logic        core_flush,
    input  logic        capture,
    input  logic [31:0] capture_data,
    output logic        busy,

    input  logic        ring_clk,
    input  logic        ring_reset_n,
    input  logic        ring_flush,
    output logic        arrived,
    output logic [31:0] data
);

    logic request;
    logic request_synced;
    logic acknowledge;
    logic acknowledge_first;
    logic acknowledge_second;
    logic acknowledge_synced;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic hold_clk;
    logic [31:0] hold;

    clock_gate u_hold_gate (
        .clk         (core_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold <= capture_data;
    end

    // The core side has no reset, like the FIFO's read side, so a core
    // reset toggles nothing that the ring side samples before the flush.
    always_ff @(posedge core_clk) begin
        if (core_flush) begin
            request <= 1'b0;
        end else if (capture) begin
            assert (!busy);
            request <= !request;
        end
    end

    // Three stages, one more than the link synchronizer
    always_ff @(posedge core_clk) begin
        acknowledge_first  <= acknowledge;
        acknowledge_second <= acknowledge_first;
        acknowledge_synced <= acknowledge_second;
    end

    assign busy = request != acknowledge_synced;

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    sync_2ff u_request_sync (
        .clk      (ring_clk),
        .reset_n  (ring_reset_n),
        .async_in (request),
        .sync_out (request_synced)
    );

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            acknowledge <= 1'b0;
        end else if (ring_flush) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_synced;
        end
    end

    // The hold register is stable from the request toggle until the
    // acknowledge returns, so the ring side samples it on the arrival pulse.
    assign arrived = request_synced != acknowledge;
    assign data    = hold;

endmodule
