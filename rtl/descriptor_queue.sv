// ============================================================================
// descriptor_queue.sv    Four-descriptor queue and dsc stream output
// ============================================================================

module descriptor_queue (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,

    input  logic        reserve,
    input  logic        capture,
    input  logic [1:0]  read_distance,
    input  logic [95:0] read_data,

    output logic        dsc_tvalid,
    input  logic        dsc_tready,
    output logic [31:0] dsc_tdata,
    output logic        dsc_tlast,
    output logic        dsc_room
);

    logic [95:0] entry [4];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  count;
    logic [1:0]  beat;

    logic        load;
    logic        pop;
    logic [2:0]  next_count;
    logic [2:0]  taken;
    logic        room_held;
    logic        room_loaded;

    // ========================================================================
    // Entries
    // ========================================================================

    // Each entry takes the record straight from the macros in the cycle
    // after its read.
    for (genvar slot = 0; slot < 4; slot++) begin : g_entry
        logic [95:0] record;
        logic        entry_clock;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (capture & (tail == 2'(slot))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            record <= read_data;
        end

        assign entry[slot] = record;
    end

    // ========================================================================
    // Pointers and room
    // ========================================================================

    assign load       = (!dsc_tvalid || dsc_tready) && (count != 3'd0);
    assign pop        = load && (beat == 2'd2);
    assign next_count = count + 3'(capture) - 3'(pop);

    // A read takes its entry when it is issued, the cycle before its capture.
    // While every entry is taken, room stays high if the head entry would
    // still free in time with one beat leaving per step before the next read,
    // so a stall on the flag ends in the cycle after a beat leaves. The late
    // dsc_tready enters only at the final select.
    assign taken       = count + 3'(capture) + 3'(reserve);
    assign room_held   = (taken <= 3'd3) || ({1'b0, beat} + {1'b0, read_distance} >= 3'd3);
    assign room_loaded = (beat == 2'd2) ? (taken <= 3'd4) || (read_distance == 2'd3)
                                        : (taken <= 3'd3) || ({1'b0, beat} + {1'b0, read_distance} >= 3'd2);

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            head     <= '0;
            tail     <= '0;
            count    <= '0;
            beat     <= '0;
            dsc_room <= 1'b1;
        end else begin
            if (capture) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            if (load) begin
                beat <= pop ? 2'd0 : beat + 2'd1;
            end
            count    <= next_count;
            dsc_room <= load ? room_loaded : room_held;
        end
    end

    always_ff @(posedge core_clk) begin
        if (capture) begin
            assert (count < 3'd4 || pop);
        end
    end

    // ========================================================================
    // Output register
    // ========================================================================

    logic output_clock;

    clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dsc_tdata <= '0;
            dsc_tlast <= 1'b0;
        end else begin
            dsc_tdata <= entry[head][32*beat +: 32];
            dsc_tlast <= (beat == 2'd2);
        end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dsc_tvalid <= 1'b0;
        end else begin
            dsc_tvalid <= load || (dsc_tvalid && !dsc_tready);
        end
    end

endmodule
