// ============================================================================
// record_pipeline.sv    Record reads, run accumulator, merges and writes
// ============================================================================

module record_pipeline (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        advance,

    input  logic        s14_merge,
    input  logic        s14_run_end,
    input  logic        s14_record_read,
    input  logic        s14_collide,
    input  logic        s14_descriptor_read,
    input  logic [7:0]  s14_record_address,
    input  logic        s14_labeled,
    input  logic [10:0] s14_x,
    input  logic [9:0]  s14_y,
    input  logic [7:0]  s14_disp,
    input  logic [19:0] s14_statistic,

    output logic        s15_run_end,
    output logic [7:0]  s15_record_address,
    output logic        busy,

    output logic        descriptor_capture,

    output logic        read_enable,
    output logic [7:0]  read_address,
    // Bits 63:62 of a record are always 0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [95:0] read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic [95:0] write_data
);

    typedef struct packed {
        logic [23:0] tsum;
        logic [7:0]  dmax;
        logic [19:0] count;
        logic [9:0]  ymax;
        logic [9:0]  ymin;
        logic [10:0] xmax;
        logic [10:0] xmin;
    } record_t;

    // The empty record, neutral in every merge: every sum 0, every minimum at
    // its largest value and every maximum at 0
    localparam record_t EMPTY = {24'd0, 8'd0, 20'd0, 10'd0, 10'h3FF, 11'd0, 11'h7FF};

    localparam logic [25:0] TSUM_LIMIT = 26'h0FF_FFFF;

    function automatic logic [95:0] to_word(input record_t record);
        return {record.tsum, record.dmax, 2'd0, record.count, record.ymax, record.ymin,
                record.xmax, record.xmin};
    endfunction

    function automatic logic [10:0] smaller(input logic [10:0] first, input logic [10:0] second);
        return (second < first) ? second : first;
    endfunction

    function automatic logic [10:0] larger(input logic [10:0] first, input logic [10:0] second);
        return (second > first) ? second : first;
    endfunction

    // ========================================================================
    // Record read at S14
    // ========================================================================

    // A read whose record is being written in the same cycle is not issued.
    // The merge takes that write from the history instead.
    logic word_read;
    logic word_pending;
    logic descriptor_pending;

    assign word_read     = s14_record_read & ~s14_collide;
    assign read_enable   = advance & (s14_descriptor_read | word_read);
    assign read_address  = s14_record_address;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            word_pending       <= 1'b0;
            descriptor_pending <= 1'b0;
        end else begin
            word_pending       <= advance & word_read;
            descriptor_pending <= advance & s14_descriptor_read;
        end
    end

    assign descriptor_capture = descriptor_pending;

    // ========================================================================
    // Hold registers
    // ========================================================================

    // A word is captured in the cycle after its read whatever advance is. Two
    // reads can be waiting for the merge at S16 when a stall follows reads on
    // consecutive steps, so the older word moves on to the second register.
    logic    captured_full;
    logic    held_full;
    record_t captured_record;
    record_t held_record;
    logic    pop;
    logic    pop_held;
    logic    pop_captured;
    logic    hold_load;
    logic    s16_word_read;

    assign pop          = advance & s16_word_read;
    assign pop_held     = pop & held_full;
    assign pop_captured = pop & ~held_full;
    assign hold_load    = word_pending & captured_full & ~pop_captured;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            captured_full <= 1'b0;
            held_full     <= 1'b0;
        end else begin
            captured_full <= word_pending | (captured_full & ~pop_captured);
            held_full     <= hold_load | (held_full & ~pop_held);
        end
    end

    logic capture_clock;
    logic hold_clock;

    clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (word_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        captured_record <= {read_data[95:64], read_data[61:0]};
    end

    clock_gate u_hold_gate (
        .clk         (core_clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        held_record <= captured_record;
    end

    always_ff @(posedge core_clk) begin
        if (pop) begin
            assert (captured_full || held_full);
        end
        if (word_pending && held_full) begin
            assert (pop_held);
        end
    end

    // ========================================================================
    // S15 and S16
    // ========================================================================

    logic        pipe_clock;

    logic        s15_merge;
    logic        s15_record_read;
    logic        s15_word_read;
    logic        s15_labeled;
    logic [10:0] s15_x;
    logic [9:0]  s15_y;
    logic [7:0]  s15_disp;
    logic [19:0] s15_statistic;

    logic        s16_merge;
    logic        s16_run_end;
    logic        s16_record_read;
    logic [7:0]  s16_record_address;
    logic        s16_labeled;
    logic [10:0] s16_x;
    logic [9:0]  s16_y;
    logic [7:0]  s16_disp;
    logic [19:0] s16_statistic;
    logic        s16_from_recent;
    logic        s16_from_older;

    logic        recent_valid;
    logic [7:0]  recent_address;
    record_t     recent_record;
    record_t     older_record;

    record_t     accumulator;
    record_t     stored_record;
    record_t     old_record;
    record_t     pixel_record;
    record_t     merged_record;

    clock_gate u_pipe_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (pipe_clock)
    );

    always_ff @(posedge pipe_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s15_merge          <= 1'b0;
            s15_run_end        <= 1'b0;
            s15_record_read    <= 1'b0;
            s15_word_read      <= 1'b0;
            s15_record_address <= '0;
            s15_labeled        <= 1'b0;
            s15_x              <= '0;
            s15_y              <= '0;
            s15_disp           <= '0;
            s15_statistic      <= '0;
        end else begin
            s15_merge          <= s14_merge;
            s15_run_end        <= s14_run_end;
            s15_record_read    <= s14_record_read;
            s15_word_read      <= word_read;
            s15_record_address <= s14_record_address;
            s15_labeled        <= s14_labeled;
            s15_x              <= s14_x;
            s15_y              <= s14_y;
            s15_disp           <= s14_disp;
            s15_statistic      <= s14_statistic;
        end
    end

    // The write of S16 is the newest history entry when this item reaches
    // S16, and the newest entry now becomes the older one.
    always_ff @(posedge pipe_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s16_merge          <= 1'b0;
            s16_run_end        <= 1'b0;
            s16_record_read    <= 1'b0;
            s16_word_read      <= 1'b0;
            s16_record_address <= '0;
            s16_labeled        <= 1'b0;
            s16_x              <= '0;
            s16_y              <= '0;
            s16_disp           <= '0;
            s16_statistic      <= '0;
            s16_from_recent    <= 1'b0;
            s16_from_older     <= 1'b0;
        end else begin
            s16_merge          <= s15_merge;
            s16_run_end        <= s15_run_end;
            s16_record_read    <= s15_record_read;
            s16_word_read      <= s15_word_read;
            s16_record_address <= s15_record_address;
            s16_labeled        <= s15_labeled;
            s16_x              <= s15_x;
            s16_y              <= s15_y;
            s16_disp           <= s15_disp;
            s16_statistic      <= s15_statistic;
            s16_from_recent    <= s16_run_end & (s16_record_address == s15_record_address);
            s16_from_older     <= recent_valid & (recent_address == s15_record_address);
        end
    end

    // ========================================================================
    // Merge and write at S16
    // ========================================================================

    assign stored_record = held_full ? held_record : captured_record;

    always_comb begin
        old_record = EMPTY;
        if (s16_record_read) begin
            old_record = stored_record;
            if (s16_from_recent) begin
                old_record = recent_record;
            end else if (s16_from_older) begin
                old_record = older_record;
            end
        end
    end

    always_comb begin
        pixel_record = EMPTY;
        if (s16_labeled) begin
            pixel_record.xmin  = s16_x;
            pixel_record.xmax  = s16_x;
            pixel_record.ymin  = s16_y;
            pixel_record.ymax  = s16_y;
            pixel_record.count = 20'd1;
            pixel_record.dmax  = s16_disp;
            pixel_record.tsum  = {4'd0, s16_statistic};
        end
    end

    // Write data: the run so far and the stored record of its root
    logic [24:0] pair_sum;

    assign pair_sum = {1'b0, accumulator.tsum} + {1'b0, old_record.tsum};

    always_comb begin
        merged_record       = EMPTY;
        merged_record.xmin  = smaller(accumulator.xmin, old_record.xmin);
        merged_record.xmax  = larger(accumulator.xmax, old_record.xmax);
        merged_record.ymin  = 10'(smaller({1'b0, accumulator.ymin}, {1'b0, old_record.ymin}));
        merged_record.ymax  = 10'(larger({1'b0, accumulator.ymax}, {1'b0, old_record.ymax}));
        merged_record.count = accumulator.count + old_record.count;
        merged_record.dmax  = 8'(larger({3'd0, accumulator.dmax}, {3'd0, old_record.dmax}));
        merged_record.tsum  = pair_sum[24] ? 24'hFF_FFFF : pair_sum[23:0];
    end

    // Next accumulator: the run so far, the absorbed record of a union and
    // the pixel, with one three-input sum so that the adders do not chain
    logic [25:0] triple_sum;
    record_t     folded_record;

    assign triple_sum = {2'd0, accumulator.tsum} + {2'd0, old_record.tsum} + {2'd0, pixel_record.tsum};

    always_comb begin
        folded_record       = EMPTY;
        folded_record.xmin  = smaller(merged_record.xmin, pixel_record.xmin);
        folded_record.xmax  = larger(merged_record.xmax, pixel_record.xmax);
        folded_record.ymin  = 10'(smaller({1'b0, merged_record.ymin}, {1'b0, pixel_record.ymin}));
        folded_record.ymax  = 10'(larger({1'b0, merged_record.ymax}, {1'b0, pixel_record.ymax}));
        folded_record.count = accumulator.count + old_record.count + pixel_record.count;
        folded_record.dmax  = 8'(larger({3'd0, merged_record.dmax}, {3'd0, pixel_record.dmax}));
        folded_record.tsum  = (triple_sum > TSUM_LIMIT) ? 24'hFF_FFFF : triple_sum[23:0];
    end

    assign write_enable  = advance & s16_run_end;
    assign write_address = s16_record_address;
    assign write_data    = to_word(merged_record);

    // The run also restarts at every unlabeled step, so the accumulator does
    // not rely on its reset value. The pipe clock is stopped during reset,
    // and a reset held low from power-up has no falling edge to load EMPTY
    // in a two-state simulation.
    always_ff @(posedge pipe_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            accumulator    <= EMPTY;
            recent_valid   <= 1'b0;
            recent_address <= '0;
        end else begin
            if (s16_run_end || !s16_labeled) begin
                accumulator <= pixel_record;
            end else begin
                accumulator <= folded_record;
            end
            recent_valid   <= s16_run_end;
            recent_address <= s16_record_address;
        end
    end

    always_ff @(posedge pipe_clock) begin
        recent_record <= merged_record;
        older_record  <= recent_record;
    end

    assign busy = s15_merge | s15_run_end | s16_merge | s16_run_end | descriptor_pending;

endmodule
