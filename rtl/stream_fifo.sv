// ============================================================================
// stream_fifo.sv    Output FIFO with registered port and room flag
// ============================================================================

module stream_fifo #(
    parameter int WIDTH = 18,
    parameter int DEPTH = 4
) (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             room,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    // The port register is one of the DEPTH entries, the queue behind it
    // holds the others.
    localparam int QUEUE       = DEPTH - 1;
    localparam int INDEX_BITS  = (QUEUE > 1) ? $clog2(QUEUE) : 1;
    localparam int COUNT_BITS  = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]      queue [QUEUE];
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;
    logic [COUNT_BITS-1:0] queue_count;

    logic                  pop;
    logic                  port_free;
    logic                  queue_empty;
    logic                  direct;
    logic                  enqueue;
    logic                  dequeue;
    logic [COUNT_BITS-1:0] queue_count_next;
    logic                  out_valid_next;
    logic [COUNT_BITS-1:0] total_next;

    // ========================================================================
    // Control
    // ========================================================================

    assign pop         = out_valid && out_ready;
    assign port_free   = !out_valid || pop;
    assign queue_empty = queue_count == '0;
    assign direct      = push && queue_empty && port_free;
    assign enqueue     = push && !direct;
    assign dequeue     = port_free && !queue_empty;

    always_comb begin
        queue_count_next = queue_count;
        if (enqueue && !dequeue) begin
            queue_count_next = queue_count + 1'b1;
        end else if (dequeue && !enqueue) begin
            queue_count_next = queue_count - 1'b1;
        end
    end

    assign out_valid_next = port_free ? (dequeue || direct) : 1'b1;
    assign total_next     = queue_count_next + COUNT_BITS'(out_valid_next);

    // Room means two free entries: a beat may be pushed in the cycle that
    // room is seen, and the step that room lets through pushes one more.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            out_valid   <= 1'b0;
            queue_count <= '0;
            read_index  <= '0;
            write_index <= '0;
            room        <= 1'b0;
        end else begin
            out_valid   <= out_valid_next;
            queue_count <= queue_count_next;
            room        <= total_next <= COUNT_BITS'(DEPTH - 2);
            if (dequeue) begin
                read_index <= (read_index == INDEX_BITS'(QUEUE - 1)) ? '0 : read_index + 1'b1;
            end
            if (enqueue) begin
                write_index <= (write_index == INDEX_BITS'(QUEUE - 1)) ? '0 : write_index + 1'b1;
            end
        end
    end

    // ========================================================================
    // Data
    // ========================================================================

    logic port_clk;

    clock_gate u_port_gate (
        .clk         (core_clk),
        .enable      (dequeue || direct),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    // The port register is reset so that tuser and tlast are known while
    // valid is low.
    always_ff @(posedge port_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            out_data <= '0;
        end else begin
            out_data <= dequeue ? queue[read_index] : push_data;
        end
    end

    for (genvar entry = 0; entry < QUEUE; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] data;

        clock_gate u_entry_gate (
            .clk         (core_clk),
            .enable      (enqueue && write_index == INDEX_BITS'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= push_data;
        end

        assign queue[entry] = data;
    end

    always_ff @(posedge core_clk) begin
        assert (!(enqueue && !dequeue && queue_count == COUNT_BITS'(QUEUE)));
    end

endmodule
