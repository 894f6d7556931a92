// ============================================================================
// pipe_control.sv    Frame state, raster position and stall enable
// ============================================================================

module pipe_control (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,

    input  logic        cur_valid,
    // Bits 31:30 of a pixel beat are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] cur_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        cur_user,
    input  logic        cur_last,
    output logic        cur_pop,

    input  logic        pri_tvalid,
    input  logic        pri_tready,
    input  logic        pri_tuser,

    input  logic [10:0] width,
    input  logic [9:0]  height,
    input  logic [15:0] rows_done,
    input  logic        cls_room,
    input  logic        dsc_room,
    input  logic        flush_done,
    input  logic        commit_pending,

    output logic        advance,
    output logic        band_ok,
    output logic        s0_valid,
    output logic        s0_flush,
    output logic [10:0] s0_x,
    output logic [9:0]  s0_y,
    output logic        s0_first,
    output logic        s0_row_end,
    output logic        s0_frame_end,
    output logic [7:0]  s0_disp,
    output logic [10:0] s0_flow_x,
    output logic [10:0] s0_flow_y,
    output logic        s0_swap,
    output logic [15:0] s0_abs_row,

    output logic        swap_sampled,
    output logic        cur_line_err,
    output logic        cur_sof_err,
    output logic        cur_drop,
    output logic        frame_done,
    output logic        busy
);

    logic        framing;
    logic        flushing;
    logic        waiting;
    logic        framing_next;
    logic        flushing_next;

    logic [10:0] column;
    logic [9:0]  row;
    logic [15:0] abs_row;
    logic        last_column;
    logic        last_row;

    logic        step_ready;
    logic        step_advance;
    logic        pixel_pop;
    logic        drop;
    logic        frame_start;
    logic        prior_arrived;

    assign waiting = !framing && !flushing;

    // ========================================================================
    // Restart pairing
    // ========================================================================

    // The first prior start after reset is marked at its port transfer, not
    // at the band's pop, so a current start that transfers in the same cycle
    // or later pairs with it whatever either skid buffer holds. Until the
    // mark is set every current head is popped at once, so a start is judged
    // in the cycle after its own transfer.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            prior_arrived <= 1'b0;
        end else if (pri_tvalid && pri_tready && pri_tuser) begin
            prior_arrived <= 1'b1;
        end
    end

    assign frame_start = cur_user && prior_arrived;

    // ========================================================================
    // Stall enable
    // ========================================================================

    // Every term is a flop output: the skid head, the frame state, the prior
    // start and the room and band flags. No port reaches advance through
    // logic.
    assign step_ready   = flushing || (cur_valid && (framing || frame_start));
    assign step_advance = step_ready && band_ok && cls_room && dsc_room;

    // The gated pipeline clocks run during reset, so that every gated flop
    // takes its reset value at an edge. A simulator that starts a flop in
    // reset with no falling reset edge would otherwise keep its start value
    // until the first step.
    assign advance    = step_advance || !core_reset_n;

    assign pixel_pop  = step_advance && !flushing;
    assign drop       = waiting && cur_valid && !frame_start;
    assign cur_pop    = pixel_pop || drop;

    // ========================================================================
    // S0 bundle
    // ========================================================================

    assign s0_valid     = cur_valid && !flushing && (framing || frame_start);
    assign s0_flush     = flushing;
    assign s0_x         = column;
    assign s0_y         = row;
    assign s0_first     = waiting;
    assign s0_row_end   = last_column;
    assign s0_frame_end = last_column && last_row;
    assign s0_disp      = cur_data[7:0];
    assign s0_flow_x    = cur_data[18:8];
    assign s0_flow_y    = cur_data[29:19];
    assign s0_swap      = waiting && commit_pending;
    assign s0_abs_row   = abs_row;

    assign swap_sampled = step_advance && waiting;

    // ========================================================================
    // Frame state
    // ========================================================================

    always_comb begin
        framing_next  = framing;
        flushing_next = flushing;
        if (waiting && step_advance) begin
            framing_next = 1'b1;
        end
        if (framing && step_advance && last_column && last_row) begin
            framing_next  = 1'b0;
            flushing_next = 1'b1;
        end
        if (flushing && flush_done) begin
            flushing_next = 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            framing  <= 1'b0;
            flushing <= 1'b0;
        end else begin
            framing  <= framing_next;
            flushing <= flushing_next;
        end
    end

    // ========================================================================
    // Raster position
    // ========================================================================

    logic position_clk;

    clock_gate u_position_gate (
        .clk         (core_clk),
        .enable      (pixel_pop),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    // Row numbers count on across frames, so abs_row of pixel (0, 0) of
    // frame k is k * height, modulo 2^16.
    always_ff @(posedge position_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            column      <= '0;
            row         <= '0;
            abs_row     <= '0;
            last_column <= 1'b0;
            last_row    <= 1'b0;
        end else if (last_column) begin
            column      <= '0;
            last_column <= 1'b0;
            abs_row     <= abs_row + 1'b1;
            if (last_row) begin
                row      <= '0;
                last_row <= 1'b0;
            end else begin
                row      <= row + 1'b1;
                last_row <= row + 1'b1 == height - 1'b1;
            end
        end else begin
            column      <= column + 1'b1;
            last_column <= column + 1'b1 == width - 1'b1;
        end
    end

    // ========================================================================
    // Band condition
    // ========================================================================

    // The pixel at S0 in row y of its frame needs prior rows up to
    // min(y + 5, H - 1) of the same frame, so rows_done must reach
    // abs_row + min(6, H - y). The flag is kept for the pixel that holds S0
    // in the next cycle: the same row, or the next one when a row end leaves.
    logic [9:0]  rows_left;
    logic [15:0] rows_ahead;
    logic [2:0]  need_same;
    logic [2:0]  need_next;
    logic        ok_same;
    logic        ok_next;

    assign rows_left  = height - row;
    assign rows_ahead = rows_done - abs_row;

    assign need_same  = (rows_left >= 10'd6) ? 3'd6 : rows_left[2:0];
    assign need_next  = (rows_left >= 10'd7 || rows_left == 10'd1) ? 3'd7 : rows_left[2:0];

    assign ok_same    = !rows_ahead[15] && (rows_ahead[14:3] != '0 || rows_ahead[2:0] >= need_same);
    assign ok_next    = !rows_ahead[15] && (rows_ahead[14:3] != '0 || rows_ahead[2:0] >= need_next);

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            band_ok <= 1'b0;
        end else if (flushing_next) begin
            band_ok <= 1'b1;
        end else if (pixel_pop && last_column) begin
            band_ok <= ok_next;
        end else begin
            band_ok <= ok_same;
        end
    end

    // ========================================================================
    // Status events
    // ========================================================================

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cur_drop     <= 1'b0;
            cur_line_err <= 1'b0;
            cur_sof_err  <= 1'b0;
            frame_done   <= 1'b0;
            busy         <= 1'b0;
        end else begin
            cur_drop     <= drop;
            cur_line_err <= pixel_pop && cur_last != last_column;
            cur_sof_err  <= pixel_pop && framing && cur_user;
            frame_done   <= flushing && flush_done;
            busy         <= framing_next || flushing_next || (cur_valid && frame_start);
        end
    end

endmodule
