// ============================================================================
// async_fifo.sv    Dual-clock FIFO with Gray-coded pointers
// ============================================================================

module async_fifo #(
    parameter int WIDTH      = 43,
    parameter int DEPTH_LOG2 = 3
) (
    input  logic             scan_en,

    input  logic             write_clk,
    input  logic             write_reset_n,
    input  logic             write_flush,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             full,

    input  logic             read_clk,
    input  logic             read_flush,
    input  logic             pop,
    output logic             empty,
    output logic [WIDTH-1:0] head
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int POINTER_BITS = DEPTH_LOG2 + 1;

    typedef logic [POINTER_BITS-1:0] pointer_t;

    function automatic pointer_t to_gray(input pointer_t binary);
        return binary ^ (binary >> 1);
    endfunction

    pointer_t write_binary;
    pointer_t write_gray;
    pointer_t write_gray_synced;
    pointer_t write_binary_next;
    pointer_t read_binary;
    pointer_t read_gray;
    pointer_t read_gray_synced;
    pointer_t read_binary_next;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    assign write_binary_next = write_binary + 1'b1;

    // Full when the synchronized read pointer is one lap behind
    assign full = write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2],
                                 read_gray_synced[POINTER_BITS-3:0]};

    always_ff @(posedge write_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_flush) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (push) begin
            assert (!full);
            write_binary <= write_binary_next;
            write_gray   <= to_gray(write_binary_next);
        end
    end

    sync_2ff #(
        .WIDTH (POINTER_BITS)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .reset_n  (write_reset_n),
        .async_in (read_gray),
        .sync_out (read_gray_synced)
    );

    // ------------------------------------------------------------------------
    // Storage, one clock gate per entry
    // ------------------------------------------------------------------------

    logic [DEPTH*WIDTH-1:0] storage;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] word;

        clock_gate u_gate (
            .clk         (write_clk),
            .enable      (push && write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= push_data;
        end

        assign storage[entry*WIDTH +: WIDTH] = word;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign read_binary_next = read_binary + 1'b1;
    assign empty            = read_gray == write_gray_synced;
    assign head             = storage[read_binary[DEPTH_LOG2-1:0]*WIDTH +: WIDTH];

    // The read side has no reset. read_gray changes only at a pop or at the
    // flush, which comes two read clock edges after the link falls, so a
    // reset of the read domain never shows on the write side as a mix of
    // pointer bits.
    always_ff @(posedge read_clk) begin
        if (read_flush) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (pop) begin
            assert (!empty);
            read_binary <= read_binary_next;
            read_gray   <= to_gray(read_binary_next);
        end
    end

    // Three stages, one more than the link synchronizer, so that a pointer
    // cleared by the write side's reset is seen here only after the link
    // has fallen.
    pointer_t write_gray_first;
    pointer_t write_gray_second;

    always_ff @(posedge read_clk) begin
        write_gray_first  <= write_gray;
        write_gray_second <= write_gray_first;
        write_gray_synced <= write_gray_second;
    end

endmodule
