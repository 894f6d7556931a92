// ============================================================================
// label_table.sv    Parent table, label states and label candidates
// ============================================================================

module label_table #(
    parameter int LABELS = 96
) (
    input  logic       core_clk,
    input  logic       core_reset_n,
    input  logic       scan_en,
    input  logic       advance,

    input  logic [7:0] lookup_label,
    output logic [7:0] lookup_root,

    input  logic       merge,
    input  logic [7:0] survivor,
    input  logic [7:0] absorbed,
    input  logic       allocate,
    input  logic       read_step,
    input  logic       row_start,
    input  logic       row_end,
    input  logic       row_last,
    input  logic       last_north,
    input  logic [7:0] north_label,
    input  logic       last_north_west,
    input  logic [7:0] north_west_label,
    input  logic       frame_end,
    input  logic       previous_labeled,
    input  logic [7:0] previous_label,

    output logic       previous_word,
    output logic       absorbed_word,

    output logic [7:0] free_label,
    output logic       free_found,
    output logic [7:0] waiting_label,
    output logic       waiting_word,
    output logic       waiting_found,
    output logic       empty
);

    // Bit l of every vector below belongs to label l. Each label owns two
    // record words: word[l] is the one that its open or last blob uses, and
    // waiting[w][l] marks a closed record in word w that is not read yet.
    logic [LABELS:1]      linked;
    logic [1:0][LABELS:1] waiting;
    logic [LABELS:1]      word;
    logic [LABELS:1]      carried;
    logic [LABELS:1]      is_root;

    logic [LABELS:1] waiting_current;
    logic [LABELS:1] waiting_other;
    logic [LABELS:1] waiting_both;
    logic [LABELS:1] older_word;

    logic [LABELS:1] taken_mark;
    logic [LABELS:1] read_mark;
    logic [LABELS:1] previous_mark;
    logic [LABELS:1] last_mark;
    logic [LABELS:1] candidate_mark;

    logic [LABELS:1] carried_now;
    logic [LABELS:1] leaving;
    logic [LABELS:1] closing;
    logic [LABELS:1] releasing;
    logic [LABELS:1] available;
    logic [LABELS:1] pending;

    logic [7:0]      parent_view [256];

    // ========================================================================
    // Label decoders
    // ========================================================================

    function automatic logic [LABELS:1] decode(input logic [7:0] label);
        logic [LABELS:1] mark;
        for (int index = 1; index <= LABELS; index++) begin
            mark[index] = (label == 8'(index));
        end
        return mark;
    endfunction

    function automatic logic pick(input logic [LABELS:1] vector, input logic [7:0] label);
        logic [255:0] padded;
        padded = 256'({vector, 1'b0});
        return padded[label];
    endfunction

    assign candidate_mark = decode(free_label);
    assign taken_mark     = allocate ? candidate_mark : '0;
    assign read_mark      = read_step ? decode(waiting_label) : '0;
    assign previous_mark  = previous_labeled ? decode(previous_label) : '0;
    assign last_mark      = (last_north ? decode(north_label) : '0)
                          | (last_north_west ? decode(north_west_label) : '0);

    // ========================================================================
    // Parent table
    // ========================================================================

    // Each entry has its own clock gate: it loads its own label when it is
    // allocated and the survivor when it points at the absorbed root. A step
    // never has both, so one shared value feeds every entry.
    logic [7:0] entry_value;

    assign entry_value = allocate ? free_label : survivor;

    for (genvar label = 1; label <= LABELS; label++) begin : g_entry
        logic [7:0] parent;
        logic       rewrite;
        logic       entry_clock;

        assign rewrite = merge & (parent == absorbed);
        assign is_root[label] = (parent == 8'(label));

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (advance & (taken_mark[label] | rewrite)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                parent <= '0;
            end else begin
                parent <= entry_value;
            end
        end

        assign parent_view[label] = parent;
    end

    for (genvar index = 0; index < 256; index++) begin : g_view
        if (index == 0 || index > LABELS) begin : g_none
            assign parent_view[index] = '0;
        end
    end

    assign lookup_root = parent_view[lookup_label];

    // ========================================================================
    // Label states
    // ========================================================================

    // The row end and the frame end take every label that leaves the table
    // out at once. Roots close, so their record waits for its read in the
    // blob's word, and both roots and absorbed labels are free from the next
    // step.
    assign carried_now = carried | previous_mark;
    assign leaving     = linked & (({LABELS{row_end}} & ~carried_now) | {LABELS{frame_end}});
    assign closing     = leaving & is_root;

    // The words' flags are selected from one flat vector, because Icarus
    // cannot index the outer dimension with a variable here.
    logic [2*LABELS-1:0] waiting_flat;

    assign waiting_flat = waiting;

    for (genvar label = 1; label <= LABELS; label++) begin : g_word_state
        assign waiting_current[label] = waiting_flat[LABELS * word[label] + label - 1];
        assign waiting_other[label]   = waiting_flat[LABELS * !word[label] + label - 1];
    end

    assign waiting_both = waiting[0] & waiting[1];
    assign older_word   = word ^ waiting_other;

    logic state_clock;

    clock_gate u_state_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (state_clock)
    );

    // An allocated label moves to its other word, unless that word still
    // holds a record waiting for its read. This happens when the blob before
    // was absorbed rather than closed, and strict alternation would then
    // write the new blob over the waiting record. Every word bit resets to 1,
    // so the first blob of a label takes word 0 as in the reference model.
    always_ff @(posedge state_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            linked  <= '0;
            waiting <= '0;
            word    <= '1;
            carried <= '0;
        end else begin
            linked     <= (linked & ~leaving) | taken_mark;
            waiting[0] <= (waiting[0] & ~(read_mark & {LABELS{!waiting_word}})) | (closing & ~word);
            waiting[1] <= (waiting[1] & ~(read_mark & {LABELS{waiting_word}})) | (closing & word);
            word       <= word ^ (taken_mark & ~waiting_other);
            carried    <= row_start ? '0 : carried_now;
        end
    end

    assign empty = !(|linked) && !(|waiting);

    // Record words of the labels at S13
    assign previous_word = pick(word, previous_label);
    assign absorbed_word = pick(word, absorbed);

    // ========================================================================
    // Allocation candidate
    // ========================================================================

    // Labels that leave at this step are free from the next one, unless a
    // closing root already has a record waiting in its other word. The label
    // allocated at this step is masked out. Allocation depends on neighbor
    // flags only, not on the root compare, so the mask is early. A read at
    // this step that leaves one of two records waiting joins through the
    // final compare.
    //
    // The carried set is final at the step of the row's last pixel, which
    // has no union, so the labels that the row end will free join here and
    // pixel (0, y+1) can allocate them.
    logic       lowest_found;
    logic [7:0] lowest_label;
    logic       waiting_twice;
    logic       closing_read;
    logic       read_release;
    logic       read_first;

    assign releasing = linked & (({LABELS{row_end | row_last}} & ~(carried_now | last_mark))
                                 | {LABELS{frame_end}});
    assign available = ((~linked & ~waiting_both) | (releasing & ~(is_root & waiting_other))) & ~taken_mark;

    priority_encoder #(
        .WIDTH      (LABELS + 1),
        .INDEX_BITS (8)
    ) u_free (
        .request ({available, 1'b0}),
        .found   (lowest_found),
        .index   (lowest_label)
    );

    // A root that the row end will close, read here for its older record,
    // holds one record at pixel (0, y+1). It joins like a label read for the
    // older of two, with its own compares kept off the encoder's path.
    assign waiting_twice = pick(waiting_both, waiting_label);
    assign closing_read  = row_last & pick(linked & ~carried & is_root & waiting_other, waiting_label)
                         & ~(previous_labeled && previous_label == waiting_label)
                         & ~(last_north && north_label == waiting_label)
                         & ~(last_north_west && north_west_label == waiting_label);
    assign read_release  = read_step & (waiting_twice | closing_read);
    assign read_first    = read_release & (!lowest_found || (waiting_label < lowest_label));

    // ========================================================================
    // Read candidate
    // ========================================================================

    // The read of this step is not masked out: read steps are three steps
    // apart, and the candidate is exact again from the second step after a
    // read on. Its word is looked up at the read, from the registered state.
    logic       next_waiting_found;
    logic [7:0] next_waiting_label;

    assign pending      = waiting[0] | waiting[1] | closing;
    assign waiting_word = pick(older_word, waiting_label);

    priority_encoder #(
        .WIDTH      (LABELS + 1),
        .INDEX_BITS (8)
    ) u_waiting (
        .request ({pending, 1'b0}),
        .found   (next_waiting_found),
        .index   (next_waiting_label)
    );

    always_ff @(posedge state_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            free_label    <= 8'd1;
            free_found    <= 1'b1;
            waiting_label <= '0;
            waiting_found <= 1'b0;
        end else begin
            free_label    <= read_first ? waiting_label : lowest_label;
            free_found    <= lowest_found | read_release;
            waiting_label <= next_waiting_label;
            waiting_found <= next_waiting_found;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always_ff @(posedge core_clk) begin
        if (advance) begin
            assert (!(|(taken_mark & waiting_both)));
            assert (!(|(closing & waiting_current)));
            assert (!(|(linked & waiting_current)));
            if (read_step) begin
                assert (|(read_mark & (waiting_word ? waiting[1] : waiting[0])));
            end
        end
    end

endmodule
