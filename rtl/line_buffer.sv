// ============================================================================
// line_buffer.sv    Labels of the row above, read ahead
// ============================================================================

module line_buffer (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        advance,

    input  logic        s12_valid,
    input  logic [10:0] s12_x,
    input  logic        s12_row_end,
    input  logic        s14_valid,
    input  logic [10:0] s14_x,
    input  logic [7:0]  s14_label,

    output logic [7:0]  above_label,

    output logic        read_enable,
    output logic [8:0]  read_address,
    input  logic [31:0] read_data,
    output logic        write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,
    output logic [31:0] write_mask
);

    // The pixel at S12 looks up the label at column x+1 of the row above, and
    // the pixel at column W-1 looks up column 0 of its own row, which is the
    // north neighbor of the next row's first pixel. Columns 0 to 3 of the
    // newest row are kept in row_head for that wrap, so the macro is read
    // only for words 1 and up and the block never needs the frame width.

    logic        read_pending;
    logic [31:0] captured_word;
    logic [31:0] current_word;
    logic [31:0] row_head;

    logic        capture_clock;
    logic        current_clock;
    logic        head_clock;

    // ========================================================================
    // Read ahead
    // ========================================================================

    // Pixel x with x mod 4 = 0 reads the word that pixels x+3 to x+6 use.
    assign read_enable  = advance & s12_valid & (s12_x[1:0] == 2'd0);
    assign read_address = s12_x[10:2] + 9'd1;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        captured_word <= read_data;
    end

    clock_gate u_current_gate (
        .clk         (core_clk),
        .enable      (advance & s12_valid & (s12_x[1:0] == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (current_clock)
    );

    always_ff @(posedge current_clock) begin
        current_word <= captured_word;
    end

    // ========================================================================
    // Row head
    // ========================================================================

    clock_gate u_head_gate (
        .clk         (core_clk),
        .enable      (advance & s14_valid & (s14_x[10:2] == 9'd0)),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    // The byte is merged through the write mask. An indexed part-select write
    // here becomes a part-select at a negative base in the netlist Yosys
    // writes, and Verilator reads that as base 0.
    always_ff @(posedge head_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            row_head <= '0;
        end else begin
            row_head <= (row_head & ~write_mask) | (write_data & write_mask);
        end
    end

    // ========================================================================
    // Label of the row above
    // ========================================================================

    logic [1:0] above_byte;

    assign above_byte = s12_x[1:0] + 2'd1;

    always_comb begin
        above_label = current_word[8*above_byte +: 8];
        if (s12_row_end) begin
            above_label = row_head[7:0];
        end else if (s12_x[10:2] == 9'd0 && s12_x[1:0] != 2'd3) begin
            above_label = row_head[8*above_byte +: 8];
        end
    end

    // ========================================================================
    // Write of the current row
    // ========================================================================

    assign write_enable  = advance & s14_valid;
    assign write_address = s14_x[10:2];
    assign write_data    = {4{s14_label}};
    assign write_mask    = 32'hFF << (8 * s14_x[1:0]);

endmodule
