// ============================================================================
// prior_band.sv    Prior band: refill, fetch and the four macros
// ============================================================================

module prior_band (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        advance,

    input  logic        pri_valid,
    input  logic [63:0] pri_data,
    input  logic        pri_user,
    input  logic        pri_last,
    output logic        pri_pop,

    input  logic [10:0] width,
    input  logic [9:0]  height,

    input  logic        s0_valid,
    input  logic [10:0] s0_x,
    input  logic [9:0]  s0_y,
    input  logic        s0_row_end,
    input  logic [10:0] s0_flow_x,
    input  logic [10:0] s0_flow_y,
    input  logic [15:0] s0_abs_row,

    input  logic        band_ok,
    output logic [15:0] rows_done,
    output logic [7:0]  s8_prior_disp,
    output logic        s8_fetch_ok,

    output logic        pri_line_err,
    output logic        pri_sof_err,
    output logic        pri_drop
);

    logic [3:0]       read_request;
    logic [8:0]       read_word;
    logic [3:0][63:0] read_data;
    logic [3:0]       write_strobe;
    logic [8:0]       write_word;
    logic [63:0]      write_data;
    logic [15:0]      rows_read;
    logic             refill_room;

    // ========================================================================
    // Refill
    // ========================================================================

    band_refill u_refill (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .pri_valid     (pri_valid),
        .pri_data      (pri_data),
        .pri_user      (pri_user),
        .pri_last      (pri_last),
        .pri_pop       (pri_pop),
        .beats_per_row (width[10:3]),
        .height        (height),
        .rows_read     (rows_read),
        .read_request  (read_request),
        .band_ok       (band_ok),
        .refill_room   (refill_room),
        .write_strobe  (write_strobe),
        .write_word    (write_word),
        .write_data    (write_data),
        .rows_done     (rows_done),
        .pri_line_err  (pri_line_err),
        .pri_sof_err   (pri_sof_err),
        .pri_drop      (pri_drop)
    );

    // ========================================================================
    // Fetch
    // ========================================================================

    band_fetch u_fetch (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .s0_valid      (s0_valid),
        .s0_x          (s0_x),
        .s0_y          (s0_y),
        .s0_row_end    (s0_row_end),
        .s0_flow_x     (s0_flow_x),
        .s0_flow_y     (s0_flow_y),
        .s0_abs_row    (s0_abs_row),
        .width         (width),
        .height        (height),
        .read_request  (read_request),
        .read_word     (read_word),
        .read_data     (read_data),
        .write_strobe  (write_strobe),
        .write_word    (write_word),
        .rows_read     (rows_read),
        .s8_prior_disp (s8_prior_disp),
        .s8_fetch_ok   (s8_fetch_ok)
    );

    // ========================================================================
    // Band macros
    // ========================================================================

    // A pending pixel read holds the address pins, whether or not the
    // pipeline advances, so advance reaches only the read enable. While the
    // pipeline waits for a band row the refill write takes the pins.
    logic [3:0]      read_enable;
    logic [3:0][8:0] address;

    for (genvar macro = 0; macro < 4; macro++) begin : g_pins
        assign read_enable[macro] = advance && read_request[macro];
        assign address[macro]     = (read_request[macro] && band_ok) ? read_word : write_word;
    end

    // A refill write never lands on the word that a waiting pixel read of
    // its macro will fetch, because that row's slot is not yet released.
    always_ff @(posedge core_clk) begin
        for (int macro = 0; macro < 4; macro++) begin
            if (write_strobe[macro] && read_request[macro]) begin
                assert (write_word != read_word);
            end
        end
    end

    sram_band u_band_0 (
        .clk        (core_clk),
        .read       (read_enable[0]),
        .write      (write_strobe[0]),
        .address    (address[0]),
        .write_data (write_data),
        .read_data  (read_data[0])
    );

    sram_band u_band_1 (
        .clk        (core_clk),
        .read       (read_enable[1]),
        .write      (write_strobe[1]),
        .address    (address[1]),
        .write_data (write_data),
        .read_data  (read_data[1])
    );

    sram_band u_band_2 (
        .clk        (core_clk),
        .read       (read_enable[2]),
        .write      (write_strobe[2]),
        .address    (address[2]),
        .write_data (write_data),
        .read_data  (read_data[2])
    );

    sram_band u_band_3 (
        .clk        (core_clk),
        .read       (read_enable[3]),
        .write      (write_strobe[3]),
        .address    (address[3]),
        .write_data (write_data),
        .read_data  (read_data[3])
    );

endmodule
