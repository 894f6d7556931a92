// ============================================================================
// labeling.sv    Union-find labeling, records and descriptors
// ============================================================================

module labeling #(
    parameter int LABELS = 96
) (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        advance,

    input  logic        s12_valid,
    input  logic        s12_flush,
    input  logic [10:0] s12_x,
    input  logic [9:0]  s12_y,
    input  logic        s12_first,
    input  logic        s12_row_end,
    input  logic        s12_frame_end,
    input  logic [7:0]  s12_disp,
    input  logic [1:0]  s12_class,
    // Bits 3:0 of T do not reach the record sum
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] s12_stat,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        cls_push,
    output logic [17:0] cls_beat,

    output logic        dsc_tvalid,
    input  logic        dsc_tready,
    output logic [31:0] dsc_tdata,
    output logic        dsc_tlast,
    output logic        dsc_room,

    output logic        flush_done,
    output logic        refused
);

    localparam logic [1:0] CLASS_MOVING = 2'd1;

    // A record address is a word bit over bits 6:0 of the label
    if (LABELS > 127) begin : g_labels_limit
        $error("LABELS must be at most 127");
    end

    // ========================================================================
    // Declarations
    // ========================================================================

    logic        flush_active;
    logic        flush_complete;
    logic        s12_flush_step;

    logic        s13_valid;
    logic        s13_flush;
    logic [2:0]  s13_flush_index;
    logic        s13_first;
    logic        s13_first_column;
    logic        s13_first_row;
    logic        s13_row_end;
    logic [1:0]  s13_class;
    logic [10:0] s13_x;
    logic [9:0]  s13_y;
    logic [7:0]  s13_disp;
    logic [19:0] s13_statistic;

    logic [7:0]  north_west_root;
    logic [7:0]  north_root;
    logic [7:0]  north_east_root;
    logic        north_west_nonzero;
    logic        north_nonzero;
    logic        north_east_nonzero;

    logic        s14_valid;
    logic        s14_first;
    logic        s14_row_end;
    logic [1:0]  s14_class;
    logic [10:0] s14_x;
    logic [9:0]  s14_y;
    logic [7:0]  s14_disp;
    logic [19:0] s14_statistic;
    logic [7:0]  s14_label;
    logic        s14_labeled;
    logic        s14_fresh;
    logic        s14_merge;
    logic        s14_run_end;
    logic        s14_record_read;
    logic        s14_collide;
    logic        s14_descriptor_read;
    logic [7:0]  s14_record_address;

    logic        s15_valid;
    logic [17:0] s15_beat;

    logic [1:0]  read_gap;
    logic [1:0]  read_distance;

    logic [7:0]  above_label;
    logic [7:0]  lookup_root;
    logic [7:0]  free_label;
    logic        free_found;
    // The word bit takes the place of bit 7 in a read address
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  waiting_label;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        waiting_word;
    logic        waiting_found;
    logic        previous_word;
    logic        absorbed_word;
    logic        table_empty;

    logic        s15_run_end;
    logic [7:0]  s15_record_address;
    logic        records_busy;
    logic        descriptor_capture;

    logic        merge;
    logic [7:0]  side_a;
    logic [7:0]  side_b;

    logic        stage_clock;

    // ========================================================================
    // S13 register and neighbor window
    // ========================================================================

    // Flush steps count from the frame's last pixel until the flush is done.
    // Later flush steps are empty items.
    assign s12_flush_step = s12_flush & ~s12_valid & flush_active;

    clock_gate u_stage_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
    );

    function automatic logic [7:0] corrected(input logic [7:0] root, input logic merging,
                                             input logic [7:0] survivor,
                                             input logic [7:0] absorbed);
        return (merging && root == absorbed) ? survivor : root;
    endfunction

    always_ff @(posedge stage_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s13_valid        <= 1'b0;
            s13_flush        <= 1'b0;
            s13_flush_index  <= '0;
            s13_first        <= 1'b0;
            s13_first_column <= 1'b0;
            s13_first_row    <= 1'b0;
            s13_row_end      <= 1'b0;
            s13_class        <= '0;
            s13_x            <= '0;
            s13_y            <= '0;
            s13_disp         <= '0;
            s13_statistic    <= '0;
        end else begin
            s13_valid        <= s12_valid;
            s13_flush        <= s12_flush_step;
            if (s12_valid) begin
                s13_flush_index <= '0;
            end else if (s12_flush_step && s13_flush_index != 3'd7) begin
                s13_flush_index <= s13_flush_index + 3'd1;
            end
            s13_first        <= s12_first;
            s13_first_column <= (s12_x == 11'd0);
            s13_first_row    <= (s12_y == 10'd0);
            s13_row_end      <= s12_row_end;
            s13_class        <= s12_class;
            s13_x            <= s12_x;
            s13_y            <= s12_y;
            s13_disp         <= s12_disp;
            s13_statistic    <= s12_stat[23:4];
        end
    end

    // The window shifts by one column a step and only its north-east root is
    // looked up, a cycle early. Every root is corrected by the union of the
    // S13 pixel, so it is exact at S13. At the row wrap the line buffer
    // returns column 0 of the row just finished, which shifts in as the north
    // root of the next row's first pixel.
    always_ff @(posedge stage_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            north_west_root    <= '0;
            north_root         <= '0;
            north_east_root    <= '0;
            north_west_nonzero <= 1'b0;
            north_nonzero      <= 1'b0;
            north_east_nonzero <= 1'b0;
        end else begin
            north_west_root    <= corrected(north_root, merge, side_a, side_b);
            north_root         <= corrected(north_east_root, merge, side_a, side_b);
            north_east_root    <= corrected(lookup_root, merge, side_a, side_b);
            north_west_nonzero <= north_nonzero;
            north_nonzero      <= north_east_nonzero;
            north_east_nonzero <= (above_label != 8'd0);
        end
    end

    // ========================================================================
    // Labeling step at S13
    // ========================================================================

    logic       moving;
    logic       west_labeled;
    logic       north_labeled;
    logic       north_west_labeled;
    logic       north_east_labeled;
    logic       side_a_found;
    logic       open_pixel;
    logic       need_label;
    logic       allocate;
    logic       refuse;
    logic       labeled;
    logic [7:0] label;
    logic       fresh;
    logic       row_last;
    logic       last_north;
    logic       last_north_west;

    assign moving             = s13_valid & (s13_class == CLASS_MOVING);
    assign west_labeled       = s14_labeled & ~s13_first_column;
    assign north_labeled      = north_nonzero & ~s13_first_row;
    assign north_west_labeled = north_west_nonzero & ~s13_first_row & ~s13_first_column;
    assign north_east_labeled = north_east_nonzero & ~s13_first_row & ~s13_row_end;

    // The west root is the previous pixel's label, which is a root and wins
    // every union.
    assign side_a_found = west_labeled | north_west_labeled;
    assign side_a       = west_labeled ? s14_label : north_west_root;
    assign side_b       = north_east_root;

    assign open_pixel = moving & ~north_labeled;
    assign merge      = open_pixel & side_a_found & north_east_labeled & (side_a != side_b);
    assign need_label = open_pixel & ~side_a_found & ~north_east_labeled;
    assign allocate   = need_label & free_found;
    assign refuse     = need_label & ~free_found;
    assign labeled    = moving & ~refuse;

    always_comb begin
        label = 8'd0;
        if (moving) begin
            if (north_labeled) begin
                label = north_root;
            end else if (side_a_found) begin
                label = side_a;
            end else if (north_east_labeled) begin
                label = side_b;
            end else if (free_found) begin
                label = free_label;
            end
        end
    end

    // The last pixel of a row has no north-east neighbor, and its labeled
    // neighbors share one root, so the labels that it carries besides the
    // west one follow from the registered roots without the label mux.
    assign row_last        = s13_valid & s13_row_end;
    assign last_north      = row_last & moving & north_labeled;
    assign last_north_west = row_last & moving & north_west_labeled;

    // A run whose root was allocated within the run has no stored record yet
    assign fresh = allocate | (labeled & west_labeled & s14_fresh);

    // ========================================================================
    // Transactions and read steps
    // ========================================================================

    logic       real_step;
    logic       frame_end;
    logic       row_start;
    logic       row_end;
    logic       run_end;
    logic       transaction;
    logic       record_read;
    logic [7:0] record_address;
    logic [7:0] read_address;
    logic       collide;
    logic       read_step;
    logic [1:0] gap_after;
    logic [1:0] next_gap;
    logic       next_read;

    assign real_step = s13_valid | s13_flush;
    assign frame_end = s13_flush & (s13_flush_index == 3'd1);
    assign row_start = s13_valid & s13_first_column;
    assign row_end   = row_start & ~s13_first_row;

    // The pixel at S14 is the one before in raster order, so a labeled pixel
    // there ends its run at an unlabeled pixel, at column 0 or at F1.
    assign run_end      = s14_labeled & ((s13_valid & (s13_first_column | ~labeled)) | frame_end);
    assign transaction  = merge | run_end;
    assign record_read  = merge | (run_end & ~s14_fresh);

    // A label can have a new blob in one word while the closed record in its
    // other word waits for its read, so every record address carries the
    // word bit and every compare below takes the whole address.
    assign record_address = merge ? {absorbed_word, side_b[6:0]} : {previous_word, s14_label[6:0]};
    assign read_address   = {waiting_word, waiting_label[6:0]};

    // The item now at S15 writes at S16 when this one reads at S14
    assign collide = s15_run_end & (merge ? (s15_record_address == {absorbed_word, side_b[6:0]})
                                          : (s15_record_address == {previous_word, s14_label[6:0]}));

    assign read_step = real_step & ~transaction & waiting_found & (read_gap == 2'd3)
                     & ~(s13_flush & (s13_flush_index < 3'd5));

    assign gap_after = read_step ? 2'd1 : (read_gap == 2'd3) ? 2'd3 : read_gap + 2'd1;

    always_ff @(posedge stage_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_gap <= 2'd3;
        end else if (real_step) begin
            read_gap <= gap_after;
        end
    end

    // Steps before the next descriptor read can be issued, for the queue's
    // room flag of the next cycle: none while a read waits at S14, one when
    // S13 can hold a read step and two when the step after it can.
    assign next_gap  = (advance & real_step) ? gap_after : read_gap;
    assign next_read = advance ? read_step : s14_descriptor_read;

    always_comb begin
        if (next_read) begin
            read_distance = 2'd0;
        end else if (next_gap == 2'd3) begin
            read_distance = 2'd1;
        end else if (next_gap == 2'd2) begin
            read_distance = 2'd2;
        end else begin
            read_distance = 2'd3;
        end
    end

    // ========================================================================
    // Label table
    // ========================================================================

    label_table #(
        .LABELS (LABELS)
    ) u_table (
        .core_clk         (core_clk),
        .core_reset_n     (core_reset_n),
        .scan_en          (scan_en),
        .advance          (advance),
        .lookup_label     (above_label),
        .lookup_root      (lookup_root),
        .merge            (merge),
        .survivor         (side_a),
        .absorbed         (side_b),
        .allocate         (allocate),
        .read_step        (read_step),
        .row_start        (row_start),
        .row_end          (row_end),
        .row_last         (row_last),
        .last_north       (last_north),
        .north_label      (north_root),
        .last_north_west  (last_north_west),
        .north_west_label (north_west_root),
        .frame_end        (frame_end),
        .previous_labeled (s14_labeled),
        .previous_label   (s14_label),
        .previous_word    (previous_word),
        .absorbed_word    (absorbed_word),
        .free_label       (free_label),
        .free_found       (free_found),
        .waiting_label    (waiting_label),
        .waiting_word     (waiting_word),
        .waiting_found    (waiting_found),
        .empty            (table_empty)
    );

    always_ff @(posedge core_clk) begin
        if (advance && s13_valid && s13_first) begin
            assert (table_empty);
        end
    end

    // ========================================================================
    // S14 register
    // ========================================================================

    always_ff @(posedge stage_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s14_valid           <= 1'b0;
            s14_first           <= 1'b0;
            s14_row_end         <= 1'b0;
            s14_class           <= '0;
            s14_x               <= '0;
            s14_y               <= '0;
            s14_disp            <= '0;
            s14_statistic       <= '0;
            s14_label           <= '0;
            s14_labeled         <= 1'b0;
            s14_fresh           <= 1'b0;
            s14_merge           <= 1'b0;
            s14_run_end         <= 1'b0;
            s14_record_read     <= 1'b0;
            s14_collide         <= 1'b0;
            s14_descriptor_read <= 1'b0;
            s14_record_address  <= '0;
        end else begin
            s14_valid           <= s13_valid;
            s14_first           <= s13_first;
            s14_row_end         <= s13_row_end;
            s14_class           <= s13_class;
            s14_x               <= s13_x;
            s14_y               <= s13_y;
            s14_disp            <= s13_disp;
            s14_statistic       <= s13_statistic;
            s14_label           <= label;
            s14_labeled         <= labeled;
            s14_fresh           <= fresh;
            s14_merge           <= merge;
            s14_run_end         <= run_end;
            s14_record_read     <= record_read;
            s14_collide         <= record_read & collide;
            s14_descriptor_read <= read_step;
            s14_record_address  <= read_step ? read_address : record_address;
        end
    end

    // ========================================================================
    // Class beat at S15
    // ========================================================================

    always_ff @(posedge stage_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s15_valid <= 1'b0;
            s15_beat  <= '0;
        end else begin
            s15_valid <= s14_valid;
            s15_beat  <= {s14_first, s14_row_end, 6'd0, s14_class, s14_label};
        end
    end

    assign cls_push = advance & s15_valid;
    assign cls_beat = s15_beat;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            refused <= 1'b0;
        end else begin
            refused <= advance & refuse;
        end
    end

    // ========================================================================
    // Line buffer
    // ========================================================================

    logic        line_read_enable;
    logic [8:0]  line_read_address;
    logic [31:0] line_read_data;
    logic        line_write_enable;
    logic [8:0]  line_write_address;
    logic [31:0] line_write_data;
    logic [31:0] line_write_mask;

    line_buffer u_buffer (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .s12_valid     (s12_valid),
        .s12_x         (s12_x),
        .s12_row_end   (s12_row_end),
        .s14_valid     (s14_valid),
        .s14_x         (s14_x),
        .s14_label     (s14_label),
        .above_label   (above_label),
        .read_enable   (line_read_enable),
        .read_address  (line_read_address),
        .read_data     (line_read_data),
        .write_enable  (line_write_enable),
        .write_address (line_write_address),
        .write_data    (line_write_data),
        .write_mask    (line_write_mask)
    );

    sram_line u_line (
        .clk           (core_clk),
        .read_enable   (line_read_enable),
        .read_address  (line_read_address),
        .read_data     (line_read_data),
        .write_enable  (line_write_enable),
        .write_address (line_write_address),
        .write_data    (line_write_data),
        .write_mask    (line_write_mask)
    );

    // ========================================================================
    // Records
    // ========================================================================

    logic        record_read_enable;
    logic [7:0]  record_read_address;
    logic [95:0] record_read_data;
    logic        record_write_enable;
    logic [7:0]  record_write_address;
    logic [95:0] record_write_data;

    record_pipeline u_records (
        .core_clk            (core_clk),
        .core_reset_n        (core_reset_n),
        .scan_en             (scan_en),
        .advance             (advance),
        .s14_merge           (s14_merge),
        .s14_run_end         (s14_run_end),
        .s14_record_read     (s14_record_read),
        .s14_collide         (s14_collide),
        .s14_descriptor_read (s14_descriptor_read),
        .s14_record_address  (s14_record_address),
        .s14_labeled         (s14_labeled),
        .s14_x               (s14_x),
        .s14_y               (s14_y),
        .s14_disp            (s14_disp),
        .s14_statistic       (s14_statistic),
        .s15_run_end         (s15_run_end),
        .s15_record_address  (s15_record_address),
        .busy                (records_busy),
        .descriptor_capture  (descriptor_capture),
        .read_enable         (record_read_enable),
        .read_address        (record_read_address),
        .read_data           (record_read_data),
        .write_enable        (record_write_enable),
        .write_address       (record_write_address),
        .write_data          (record_write_data)
    );

    // Macro k holds beat k of every record
    sram_record u_record_0 (
        .clk           (core_clk),
        .read_enable   (record_read_enable),
        .read_address  (record_read_address),
        .read_data     (record_read_data[31:0]),
        .write_enable  (record_write_enable),
        .write_address (record_write_address),
        .write_data    (record_write_data[31:0])
    );

    sram_record u_record_1 (
        .clk           (core_clk),
        .read_enable   (record_read_enable),
        .read_address  (record_read_address),
        .read_data     (record_read_data[63:32]),
        .write_enable  (record_write_enable),
        .write_address (record_write_address),
        .write_data    (record_write_data[63:32])
    );

    sram_record u_record_2 (
        .clk           (core_clk),
        .read_enable   (record_read_enable),
        .read_address  (record_read_address),
        .read_data     (record_read_data[95:64]),
        .write_enable  (record_write_enable),
        .write_address (record_write_address),
        .write_data    (record_write_data[95:64])
    );

    // ========================================================================
    // Descriptor queue
    // ========================================================================

    descriptor_queue u_queue (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .reserve       (advance & s14_descriptor_read),
        .capture       (descriptor_capture),
        .read_distance (read_distance),
        .read_data     (record_read_data),
        .dsc_tvalid    (dsc_tvalid),
        .dsc_tready    (dsc_tready),
        .dsc_tdata     (dsc_tdata),
        .dsc_tlast     (dsc_tlast),
        .dsc_room      (dsc_room)
    );

    // ========================================================================
    // Flush completion
    // ========================================================================

    // Complete once the last pixel's class beat has left S15, F1 has closed
    // every blob, every blob has been read into the queue and the last
    // record write is done.
    assign flush_complete = flush_active & ~s14_valid & ~s15_valid & table_empty
                          & ~s14_merge & ~s14_run_end & ~s14_descriptor_read & ~records_busy;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            flush_active <= 1'b0;
            flush_done   <= 1'b0;
        end else begin
            flush_active <= (advance & s12_valid & s12_frame_end) | (flush_active & ~flush_complete);
            flush_done   <= flush_complete;
        end
    end

endmodule
