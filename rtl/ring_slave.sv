// ============================================================================
// ring_slave.sv    Register ring node, write FIFO and read return
// ============================================================================

module ring_slave #(
    parameter logic [5:0] NODE_ID = 6'd1
) (
    input  logic        ring_clk,
    input  logic        ring_reset_n,
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    output logic        cmd_valid,
    output logic        cmd_read,
    output logic [9:0]  cmd_index,
    output logic [31:0] cmd_data,
    input  logic        cmd_pop,
    input  logic [31:0] rsp_data
);

    localparam logic [1:0] COMMAND_EMPTY    = 2'd0;
    localparam logic [1:0] COMMAND_WRITE    = 2'd1;
    localparam logic [1:0] COMMAND_READ     = 2'd2;
    localparam logic [1:0] COMMAND_RESPONSE = 2'd3;

    localparam logic [9:0] RING_STATUS_INDEX = 10'h3FF;

    localparam int ENTRY_BITS = 43;

    // ------------------------------------------------------------------------
    // Link between the domains
    // ------------------------------------------------------------------------

    // No flop of one domain is cleared by the other domain's reset. Each
    // side sees the other's reset through a ready flag and a synchronizer
    // of its own, and flushes its side of the FIFO and of the read return
    // while the link is down. core_ready falls at a core reset and stays
    // low until ring_ready has been seen low, so the ring side always
    // flushes before the core side comes up again, however short the reset.
    logic core_ready;
    logic core_up;
    logic core_link_up;
    logic ring_ready;
    logic ring_up;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_ready <= 1'b0;
        end else if (!ring_up) begin
            core_ready <= 1'b1;
        end
    end

    // Resets to 1 so that after a core reset core_ready waits for the ring
    // side to show its flush.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_ring_up_sync (
        .clk      (core_clk),
        .reset_n  (core_reset_n),
        .async_in (ring_ready),
        .sync_out (ring_up)
    );

    assign core_link_up = core_ready && ring_up;

    // The core side of the link flushes from the second edge after the link
    // falls. At a core reset only core_ready changes at once, and the ring
    // side sees it fall before the flush moves the pointer or the toggle.
    logic core_flush;

    always_ff @(posedge core_clk) begin
        core_flush <= !core_link_up;
    end

    // Resets to 1 so that after a ring reset alone the first packet after
    // the release is served. A packet that arrives before this flop shows
    // a core reset is lost with the flushed FIFO.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_core_up_sync (
        .clk      (ring_clk),
        .reset_n  (ring_reset_n),
        .async_in (core_ready),
        .sync_out (core_up)
    );

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_ready <= 1'b0;
        end else begin
            ring_ready <= core_up;
        end
    end

    // ------------------------------------------------------------------------
    // Packet parsing
    // ------------------------------------------------------------------------

    logic       expect_data;
    logic       header_ours;
    logic       header_read;
    logic [9:0] header_index;
    logic       inserting;

    logic [1:0] in_command;
    logic       in_header;
    logic       in_data;
    logic       header_for_node;
    logic       insert_response;

    logic        outstanding;
    logic        response_ready;
    logic        response_error;
    logic [9:0]  response_index;
    logic [31:0] response_data;
    logic [31:0] response_header;

    // Header or data word
    assign in_command = ring_in_data[31:30];
    assign in_header  = ring_in_valid && !expect_data;
    assign in_data    = ring_in_valid && expect_data;

    // Packets taken off, empty packets reused
    assign header_for_node = in_header
                          && ring_in_data[29:24] == NODE_ID
                          && (in_command == COMMAND_WRITE || in_command == COMMAND_READ);

    assign insert_response = in_header
                          && in_command == COMMAND_EMPTY
                          && response_ready;

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            expect_data  <= 1'b0;
            header_ours  <= 1'b0;
            header_read  <= 1'b0;
            header_index <= '0;
            inserting    <= 1'b0;
        end else begin
            expect_data <= in_header;
            header_ours <= header_for_node;
            inserting   <= insert_response;
            if (in_header) begin
                header_read  <= in_command == COMMAND_READ;
                header_index <= ring_in_data[9:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding
    // ------------------------------------------------------------------------

    logic [31:0] forward_data;

    assign response_header = {COMMAND_RESPONSE, NODE_ID, response_error, 13'd0, response_index};

    always_comb begin
        forward_data = ring_in_data;
        if (header_for_node || (in_data && header_ours)) begin
            forward_data = '0;
        end else if (insert_response) begin
            forward_data = response_header;
        end else if (in_data && inserting) begin
            forward_data = response_data;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data  <= forward_data;
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    logic packet_write;
    logic packet_read;
    logic status_access;
    logic status_write;
    logic core_write;
    logic core_read;
    logic read_overrun;
    logic status_read;
    logic dropped_write;
    logic dropped_read;
    logic fifo_overrun;
    logic fifo_full;
    logic push;
    logic push_read;
    logic read_lost;
    logic response_sent;
    logic response_arrived;
    logic response_taken;
    logic [31:0] returned_data;

    // Packet for this node, decided on its data word
    assign packet_write  = in_data && header_ours && !header_read;
    assign packet_read   = in_data && header_ours && header_read;
    assign status_access = header_index == RING_STATUS_INDEX;

    // RING_STATUS or the core
    assign status_write = packet_write && status_access;
    assign core_write   = packet_write && !status_access;
    assign read_overrun = packet_read && outstanding;
    assign status_read  = packet_read && !outstanding && status_access;
    assign core_read    = packet_read && !outstanding && !status_access;

    // Drops and push
    assign dropped_write = core_write && !core_up;
    assign dropped_read  = core_read && !core_up;
    assign fifo_overrun  = (core_write || core_read) && core_up && fifo_full;
    assign push          = (core_write || core_read) && core_up && !fifo_full;
    assign push_read     = push && header_read;

    // A read in the FIFO or in the return crossing when the core reset is
    // seen never returns, because the crossing is flushed on both sides.
    // An arrival while core_up is low can come from a request toggle that
    // the core side's flush moved, so it is not taken.
    assign read_lost      = outstanding && !response_ready && !core_up;
    assign response_taken = response_arrived && outstanding && !response_ready && core_up;
    assign response_sent  = in_data && inserting;

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    logic response_clk;
    logic response_load;
    logic [2:0] ring_status;

    assign response_load = status_read || dropped_read || read_lost || response_taken;

    // Outstanding read and ready answer
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            outstanding    <= 1'b0;
            response_ready <= 1'b0;
            response_error <= 1'b0;
            response_index <= '0;
        end else begin
            if (status_read || dropped_read || push_read) begin
                outstanding    <= 1'b1;
                response_index <= header_index;
            end else if (response_sent) begin
                outstanding <= 1'b0;
            end

            if (response_load) begin
                response_ready <= 1'b1;
                response_error <= dropped_read || read_lost;
            end else if (response_sent) begin
                response_ready <= 1'b0;
            end
        end
    end

    // Answer data
    clock_gate u_response_gate (
        .clk         (ring_clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            response_data <= '0;
        end else if (response_taken) begin
            response_data <= returned_data;
        end else if (status_read) begin
            response_data <= {29'd0, ring_status};
        end else begin
            response_data <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // RING_STATUS
    // ------------------------------------------------------------------------

    logic [2:0] status_events;
    logic [2:0] status_clear;

    assign status_events = {read_overrun,
                            fifo_overrun,
                            dropped_write || dropped_read || read_lost};
    assign status_clear  = status_write ? ring_in_data[2:0] : 3'd0;

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_status <= '0;
        end else begin
            ring_status <= (ring_status & ~status_clear) | status_events;
        end
    end

    // ------------------------------------------------------------------------
    // Write FIFO
    // ------------------------------------------------------------------------

    logic                  fifo_empty;
    logic [ENTRY_BITS-1:0] fifo_head;
    logic                  response_busy;

    async_fifo #(
        .WIDTH      (ENTRY_BITS),
        .DEPTH_LOG2 (3)
    ) u_fifo (
        .scan_en       (scan_en),
        .write_clk     (ring_clk),
        .write_reset_n (ring_reset_n),
        .write_flush   (!core_up),
        .push          (push),
        .push_data     ({header_read, header_index, ring_in_data}),
        .full          (fifo_full),
        .read_clk      (core_clk),
        .read_flush    (core_flush),
        .pop           (cmd_pop),
        .empty         (fifo_empty),
        .head          (fifo_head)
    );

    // Head entry
    assign cmd_read  = fifo_head[42];
    assign cmd_index = fifo_head[41:32];
    assign cmd_data  = fifo_head[31:0];

    // A read waits at the head until the previous read's acknowledge has
    // returned, so the hold register is never overwritten before use. The
    // flush lasts one edge past the link's rise, and no entry is taken in
    // that edge, since the flush would undo its pop.
    assign cmd_valid = core_link_up && !core_flush && !fifo_empty && !(cmd_read && response_busy);

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    ring_response u_response (
        .scan_en      (scan_en),
        .core_clk     (core_clk),
        .core_flush   (core_flush),
        .capture      (cmd_pop && cmd_read),
        .capture_data (rsp_data),
        .busy         (response_busy),
        .ring_clk     (ring_clk),
        .ring_reset_n (ring_reset_n),
        .ring_flush   (!core_up),
        .arrived      (response_arrived),
        .data         (returned_data)
    );

endmodule
