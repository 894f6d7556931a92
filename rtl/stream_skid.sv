// ============================================================================
// stream_skid.sv    Two-entry skid buffer with registered ready
// ============================================================================

module stream_skid #(
    parameter int WIDTH = 34
) (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_pop
);

    logic             accept;
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             head_load;
    logic             spare_load;
    logic             head_valid_next;
    logic             spare_valid_next;

    assign accept = in_valid && in_ready;

    // ========================================================================
    // Entry control
    // ========================================================================

    // in_ready is low whenever the spare entry holds a beat, so an accepted
    // beat always finds the head or the spare entry free.
    always_comb begin
        head_load        = 1'b0;
        spare_load       = 1'b0;
        head_valid_next  = out_valid;
        spare_valid_next = spare_valid;

        if (out_pop) begin
            if (spare_valid) begin
                head_load        = 1'b1;
                spare_valid_next = 1'b0;
            end else begin
                head_load       = accept;
                head_valid_next = accept;
            end
        end else if (accept) begin
            if (out_valid) begin
                spare_load       = 1'b1;
                spare_valid_next = 1'b1;
            end else begin
                head_load       = 1'b1;
                head_valid_next = 1'b1;
            end
        end
    end

    // Ready stays low through reset and rises one edge after the synchronized
    // reset is released, the third core_clk edge after the pin's release.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            out_valid   <= head_valid_next;
            spare_valid <= spare_valid_next;
            in_ready    <= !spare_valid_next;
        end
    end

    // ========================================================================
    // Entries
    // ========================================================================

    logic head_clk;
    logic spare_clk;

    clock_gate u_head_gate (
        .clk         (core_clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_spare_gate (
        .clk         (core_clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        out_data <= spare_valid ? spare_data : in_data;
    end

    always_ff @(posedge spare_clk) begin
        spare_data <= in_data;
    end

    always_ff @(posedge core_clk) begin
        assert (!(out_pop && !out_valid));
    end

endmodule
