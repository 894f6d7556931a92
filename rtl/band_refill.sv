// ============================================================================
// band_refill.sv    Prior rows into the band around pixel reads
// ============================================================================

module band_refill #(
    parameter int DEPTH = 4
) (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,

    input  logic        pri_valid,
    input  logic [63:0] pri_data,
    input  logic        pri_user,
    input  logic        pri_last,
    output logic        pri_pop,

    input  logic [7:0]  beats_per_row,
    input  logic [9:0]  height,
    input  logic [15:0] rows_read,
    input  logic [3:0]  read_request,
    input  logic        band_ok,

    output logic        refill_room,
    output logic [3:0]  write_strobe,
    output logic [8:0]  write_word,
    output logic [63:0] write_data,
    output logic [15:0] rows_done,

    output logic        pri_line_err,
    output logic        pri_sof_err,
    output logic        pri_drop
);

    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    // ========================================================================
    // Prior frame position
    // ========================================================================

    logic        framing;
    logic [7:0]  beat;
    logic [9:0]  row;
    logic [15:0] refill_row;
    logic        last_beat;
    logic        last_row;
    logic        permitted;
    logic        take;
    logic        drop;

    assign drop    = !framing && pri_valid && !pri_user;
    assign take    = pri_valid && (framing || pri_user) && permitted && refill_room;
    assign pri_pop = take || drop;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            framing    <= 1'b0;
            beat       <= '0;
            row        <= '0;
            refill_row <= '0;
            last_beat  <= 1'b0;
            last_row   <= 1'b0;
        end else if (take) begin
            framing <= 1'b1;
            if (last_beat) begin
                beat       <= '0;
                last_beat  <= 1'b0;
                refill_row <= refill_row + 1'b1;
                if (last_row) begin
                    framing  <= 1'b0;
                    row      <= '0;
                    last_row <= 1'b0;
                end else begin
                    row      <= row + 1'b1;
                    last_row <= row + 1'b1 == height - 1'b1;
                end
            end else begin
                beat      <= beat + 1'b1;
                last_beat <= beat + 1'b1 == beats_per_row - 1'b1;
            end
        end
    end

    // ========================================================================
    // Slot release
    // ========================================================================

    // Prior row R may enter the band once current row R - 7 has left the
    // band read, which is rows_read >= R - 6. The flag is kept for the row
    // that the next beat belongs to.
    logic [15:0] release_margin;

    assign release_margin = rows_read + 16'd6 - refill_row;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            permitted <= 1'b0;
        end else if (take && last_beat) begin
            permitted <= !release_margin[15] && release_margin != '0;
        end else begin
            permitted <= !release_margin[15];
        end
    end

    // ========================================================================
    // Status events
    // ========================================================================

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            pri_drop     <= 1'b0;
            pri_line_err <= 1'b0;
            pri_sof_err  <= 1'b0;
        end else begin
            pri_drop     <= drop;
            pri_line_err <= take && pri_last != last_beat;
            pri_sof_err  <= take && framing && pri_user;
        end
    end

    // ========================================================================
    // Refill buffer
    // ========================================================================

    logic [63:0]           entry_data [DEPTH];
    logic [DEPTH-1:0]      entry_row_end;
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic                  written;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clk;
        logic [63:0] data;
        logic        row_end;

        clock_gate u_entry_gate (
            .clk         (core_clk),
            .enable      (take && write_index == INDEX_BITS'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data    <= pri_data;
            row_end <= last_beat;
        end

        assign entry_data[entry]    = data;
        assign entry_row_end[entry] = row_end;
    end

    always_comb begin
        count_next = count;
        if (take && !written) begin
            count_next = count + 1'b1;
        end else if (written && !take) begin
            count_next = count - 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            count       <= '0;
            read_index  <= '0;
            write_index <= '0;
            refill_room <= 1'b0;
        end else begin
            count       <= count_next;
            refill_room <= count_next != COUNT_BITS'(DEPTH);
            if (written) begin
                read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
            end
            if (take) begin
                write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
            end
        end
    end

    // ========================================================================
    // Band writes
    // ========================================================================

    // Entries leave in order, so the head's slot and word follow from the
    // count of rows written. Slot s lies in macro s mod 4 at words
    // (s div 4) * 160 + beat.
    logic [3:0] write_slot;
    logic [3:0] slot_after;
    logic [8:0] slot_base;
    logic       head_valid;

    assign head_valid = count != '0;
    assign slot_after = (write_slot == 4'd11) ? 4'd0 : write_slot + 1'b1;

    always_comb begin
        case (slot_after[3:2])
            2'd1:    slot_base = 9'd160;
            2'd2:    slot_base = 9'd320;
            default: slot_base = 9'd0;
        endcase
    end

    // The head beat yields to a pending pixel read of its macro, except while
    // the pipeline waits for a band row, when advance is low and the row it
    // waits for may be this one. Any other stall ends without the prior
    // stream, so a held write cannot deadlock.
    for (genvar macro = 0; macro < 4; macro++) begin : g_strobe
        assign write_strobe[macro] = head_valid && write_slot[1:0] == 2'(macro) &&
                                     (!read_request[macro] || !band_ok);
    end

    assign written    = write_strobe != '0;
    assign write_data = entry_data[read_index];

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_slot <= '0;
            write_word <= '0;
            rows_done  <= '0;
        end else if (written) begin
            if (entry_row_end[read_index]) begin
                write_slot <= slot_after;
                write_word <= slot_base;
                rows_done  <= rows_done + 1'b1;
            end else begin
                write_word <= write_word + 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        assert (!(take && !written && count == COUNT_BITS'(DEPTH)));
    end

endmodule
