// ============================================================================
// alsephina_mos.sv    Moving-obstacle segmenter, block top level
// ============================================================================

module alsephina_mos #(
    parameter int          LABELS  = 96,
    parameter logic [5:0]  NODE_ID = 6'd1
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        cur_tvalid,
    output logic        cur_tready,
    input  logic [31:0] cur_tdata,
    input  logic        cur_tuser,
    input  logic        cur_tlast,
    input  logic        pri_tvalid,
    output logic        pri_tready,
    input  logic [63:0] pri_tdata,
    input  logic        pri_tuser,
    input  logic        pri_tlast,
    output logic        cls_tvalid,
    input  logic        cls_tready,
    output logic [15:0] cls_tdata,
    output logic        cls_tuser,
    output logic        cls_tlast,
    output logic        dsc_tvalid,
    input  logic        dsc_tready,
    output logic [31:0] dsc_tdata,
    output logic        dsc_tlast,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    input  logic        scan_en,
    input  logic        scan_mode,
    // Chains are stitched in the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]  scan_out
);

    assign scan_out = '0;

    // ========================================================================
    // Resets
    // ========================================================================

    logic core_reset_n;
    logic ring_reset_n;

    reset_sync u_core_reset (
        .clk           (core_clk),
        .async_reset_n (core_rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (core_reset_n)
    );

    reset_sync u_ring_reset (
        .clk           (ring_clk),
        .async_reset_n (ring_rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (ring_reset_n)
    );

    // ========================================================================
    // Input streams
    // ========================================================================

    logic        cur_valid;
    logic [31:0] cur_data;
    logic        cur_user;
    logic        cur_last;
    logic        cur_pop;

    logic        pri_valid;
    logic [63:0] pri_data;
    logic        pri_user;
    logic        pri_last;
    logic        pri_pop;

    stream_skid #(
        .WIDTH (34)
    ) u_cur_skid (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .in_valid     (cur_tvalid),
        .in_ready     (cur_tready),
        .in_data      ({cur_tuser, cur_tlast, cur_tdata}),
        .out_valid    (cur_valid),
        .out_data     ({cur_user, cur_last, cur_data}),
        .out_pop      (cur_pop)
    );

    stream_skid #(
        .WIDTH (66)
    ) u_pri_skid (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .in_valid     (pri_tvalid),
        .in_ready     (pri_tready),
        .in_data      ({pri_tuser, pri_tlast, pri_tdata}),
        .out_valid    (pri_valid),
        .out_data     ({pri_user, pri_last, pri_data}),
        .out_pop      (pri_pop)
    );

    // ========================================================================
    // Pipeline control
    // ========================================================================

    logic        advance;
    logic [10:0] width;
    logic [9:0]  height;
    logic        band_ok;
    logic [15:0] rows_done;
    logic        cls_room;
    logic        dsc_room;
    logic        flush_done;
    logic        commit_pending;
    logic        swap_sampled;
    logic        swap_loaded;

    logic        s0_valid;
    logic        s0_flush;
    logic [10:0] s0_x;
    logic [9:0]  s0_y;
    logic        s0_first;
    logic        s0_row_end;
    logic        s0_frame_end;
    logic [7:0]  s0_disp;
    logic [10:0] s0_flow_x;
    logic [10:0] s0_flow_y;
    logic        s0_swap;
    logic [15:0] s0_abs_row;

    logic        cur_line_err;
    logic        cur_sof_err;
    logic        cur_drop;
    logic        pri_line_err;
    logic        pri_sof_err;
    logic        pri_drop;
    logic        refused;
    logic        frame_done;
    logic        busy;

    pipe_control u_control (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .cur_valid      (cur_valid),
        .cur_data       (cur_data),
        .cur_user       (cur_user),
        .cur_last       (cur_last),
        .cur_pop        (cur_pop),
        .pri_tvalid     (pri_tvalid),
        .pri_tready     (pri_tready),
        .pri_tuser      (pri_tuser),
        .width          (width),
        .height         (height),
        .rows_done      (rows_done),
        .cls_room       (cls_room),
        .dsc_room       (dsc_room),
        .flush_done     (flush_done),
        .commit_pending (commit_pending),
        .advance        (advance),
        .band_ok        (band_ok),
        .s0_valid       (s0_valid),
        .s0_flush       (s0_flush),
        .s0_x           (s0_x),
        .s0_y           (s0_y),
        .s0_first       (s0_first),
        .s0_row_end     (s0_row_end),
        .s0_frame_end   (s0_frame_end),
        .s0_disp        (s0_disp),
        .s0_flow_x      (s0_flow_x),
        .s0_flow_y      (s0_flow_y),
        .s0_swap        (s0_swap),
        .s0_abs_row     (s0_abs_row),
        .swap_sampled   (swap_sampled),
        .cur_line_err   (cur_line_err),
        .cur_sof_err    (cur_sof_err),
        .cur_drop       (cur_drop),
        .frame_done     (frame_done),
        .busy           (busy)
    );

    // ========================================================================
    // S0 to S8
    // ========================================================================

    logic        s8_valid;
    logic        s8_flush;
    logic [10:0] s8_x;
    logic [9:0]  s8_y;
    logic        s8_first;
    logic        s8_row_end;
    logic        s8_frame_end;
    logic [7:0]  s8_disp;
    logic [10:0] s8_flow_x;
    logic [10:0] s8_flow_y;
    logic        s8_swap;
    logic [7:0]  s8_prior_disp;
    logic        s8_fetch_ok;
    logic [23:0] s8_x_hat;
    logic [23:0] s8_y_hat;
    logic [10:0] s8_d_hat;
    logic        s8_denom_ok;

    logic [239:0]  coef_shadow;
    logic [1023:0] weight_shadow;
    logic [23:0]   threshold_shadow;

    pixel_delay u_pixel_delay (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .advance      (advance),
        .s0_valid     (s0_valid),
        .s0_flush     (s0_flush),
        .s0_x         (s0_x),
        .s0_y         (s0_y),
        .s0_first     (s0_first),
        .s0_row_end   (s0_row_end),
        .s0_frame_end (s0_frame_end),
        .s0_disp      (s0_disp),
        .s0_flow_x    (s0_flow_x),
        .s0_flow_y    (s0_flow_y),
        .s0_swap      (s0_swap),
        .s8_valid     (s8_valid),
        .s8_flush     (s8_flush),
        .s8_x         (s8_x),
        .s8_y         (s8_y),
        .s8_first     (s8_first),
        .s8_row_end   (s8_row_end),
        .s8_frame_end (s8_frame_end),
        .s8_disp      (s8_disp),
        .s8_flow_x    (s8_flow_x),
        .s8_flow_y    (s8_flow_y),
        .s8_swap      (s8_swap)
    );

    prior_band u_band (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .pri_valid     (pri_valid),
        .pri_data      (pri_data),
        .pri_user      (pri_user),
        .pri_last      (pri_last),
        .pri_pop       (pri_pop),
        .width         (width),
        .height        (height),
        .s0_valid      (s0_valid),
        .s0_x          (s0_x),
        .s0_y          (s0_y),
        .s0_row_end    (s0_row_end),
        .s0_flow_x     (s0_flow_x),
        .s0_flow_y     (s0_flow_y),
        .s0_abs_row    (s0_abs_row),
        .band_ok       (band_ok),
        .rows_done     (rows_done),
        .s8_prior_disp (s8_prior_disp),
        .s8_fetch_ok   (s8_fetch_ok),
        .pri_line_err  (pri_line_err),
        .pri_sof_err   (pri_sof_err),
        .pri_drop      (pri_drop)
    );

    projection u_projection (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .advance      (advance),
        .s0_valid     (s0_valid),
        .s0_x         (s0_x),
        .s0_y         (s0_y),
        .s0_disp      (s0_disp),
        .s0_swap      (s0_swap),
        .coef_shadow  (coef_shadow),
        .s8_x_hat     (s8_x_hat),
        .s8_y_hat     (s8_y_hat),
        .s8_d_hat     (s8_d_hat),
        .s8_denom_ok  (s8_denom_ok)
    );

    // ========================================================================
    // S9 to S12
    // ========================================================================

    logic        s12_valid;
    logic        s12_flush;
    logic [10:0] s12_x;
    logic [9:0]  s12_y;
    logic        s12_first;
    logic        s12_row_end;
    logic        s12_frame_end;
    logic [7:0]  s12_disp;
    logic [1:0]  s12_class;
    logic [23:0] s12_stat;

    residual_test u_test (
        .core_clk         (core_clk),
        .core_reset_n     (core_reset_n),
        .scan_en          (scan_en),
        .advance          (advance),
        .s8_valid         (s8_valid),
        .s8_flush         (s8_flush),
        .s8_x             (s8_x),
        .s8_y             (s8_y),
        .s8_first         (s8_first),
        .s8_row_end       (s8_row_end),
        .s8_frame_end     (s8_frame_end),
        .s8_disp          (s8_disp),
        .s8_flow_x        (s8_flow_x),
        .s8_flow_y        (s8_flow_y),
        .s8_swap          (s8_swap),
        .s8_prior_disp    (s8_prior_disp),
        .s8_fetch_ok      (s8_fetch_ok),
        .s8_x_hat         (s8_x_hat),
        .s8_y_hat         (s8_y_hat),
        .s8_d_hat         (s8_d_hat),
        .s8_denom_ok      (s8_denom_ok),
        .weight_shadow    (weight_shadow),
        .threshold_shadow (threshold_shadow),
        .swap_loaded      (swap_loaded),
        .s12_valid        (s12_valid),
        .s12_flush        (s12_flush),
        .s12_x            (s12_x),
        .s12_y            (s12_y),
        .s12_first        (s12_first),
        .s12_row_end      (s12_row_end),
        .s12_frame_end    (s12_frame_end),
        .s12_disp         (s12_disp),
        .s12_class        (s12_class),
        .s12_stat         (s12_stat)
    );

    // ========================================================================
    // S13 to S15 and outputs
    // ========================================================================

    logic        cls_push;
    logic [17:0] cls_beat;

    labeling #(
        .LABELS (LABELS)
    ) u_labeling (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .s12_valid     (s12_valid),
        .s12_flush     (s12_flush),
        .s12_x         (s12_x),
        .s12_y         (s12_y),
        .s12_first     (s12_first),
        .s12_row_end   (s12_row_end),
        .s12_frame_end (s12_frame_end),
        .s12_disp      (s12_disp),
        .s12_class     (s12_class),
        .s12_stat      (s12_stat),
        .cls_push      (cls_push),
        .cls_beat      (cls_beat),
        .dsc_tvalid    (dsc_tvalid),
        .dsc_tready    (dsc_tready),
        .dsc_tdata     (dsc_tdata),
        .dsc_tlast     (dsc_tlast),
        .dsc_room      (dsc_room),
        .flush_done    (flush_done),
        .refused       (refused)
    );

    stream_fifo #(
        .WIDTH (18),
        .DEPTH (4)
    ) u_cls_fifo (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .push         (cls_push),
        .push_data    (cls_beat),
        .room         (cls_room),
        .out_valid    (cls_tvalid),
        .out_ready    (cls_tready),
        .out_data     ({cls_tuser, cls_tlast, cls_tdata})
    );

    // ========================================================================
    // Register ring and configuration
    // ========================================================================

    logic        cmd_valid;
    logic        cmd_read;
    logic [9:0]  cmd_index;
    logic [31:0] cmd_data;
    logic        cmd_pop;
    logic [31:0] rsp_data;

    ring_slave #(
        .NODE_ID (NODE_ID)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_reset_n   (ring_reset_n),
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cmd_valid      (cmd_valid),
        .cmd_read       (cmd_read),
        .cmd_index      (cmd_index),
        .cmd_data       (cmd_data),
        .cmd_pop        (cmd_pop),
        .rsp_data       (rsp_data)
    );

    config_regs u_config (
        .core_clk         (core_clk),
        .core_reset_n     (core_reset_n),
        .scan_en          (scan_en),
        .cmd_valid        (cmd_valid),
        .cmd_read         (cmd_read),
        .cmd_index        (cmd_index),
        .cmd_data         (cmd_data),
        .cmd_pop          (cmd_pop),
        .rsp_data         (rsp_data),
        .width            (width),
        .height           (height),
        .commit_pending   (commit_pending),
        .swap_sampled     (swap_sampled),
        .swap_loaded      (swap_loaded),
        .coef_shadow      (coef_shadow),
        .weight_shadow    (weight_shadow),
        .threshold_shadow (threshold_shadow),
        .cur_line_err     (cur_line_err),
        .cur_sof_err      (cur_sof_err),
        .cur_drop         (cur_drop),
        .pri_line_err     (pri_line_err),
        .pri_sof_err      (pri_sof_err),
        .pri_drop         (pri_drop),
        .refused          (refused),
        .frame_done       (frame_done),
        .busy             (busy)
    );

endmodule
