// ============================================================================
// config_regs.sv    Core register map, shadow copies and status
// ============================================================================

module config_regs (
    input  logic          core_clk,
    input  logic          core_reset_n,
    input  logic          scan_en,
    input  logic          cmd_valid,
    input  logic          cmd_read,
    input  logic [9:0]    cmd_index,
    input  logic [31:0]   cmd_data,
    output logic          cmd_pop,
    output logic [31:0]   rsp_data,
    output logic [10:0]   width,
    output logic [9:0]    height,
    output logic          commit_pending,
    input  logic          swap_sampled,
    input  logic          swap_loaded,
    output logic [239:0]  coef_shadow,
    output logic [1023:0] weight_shadow,
    output logic [23:0]   threshold_shadow,
    input  logic          cur_line_err,
    input  logic          cur_sof_err,
    input  logic          cur_drop,
    input  logic          pri_line_err,
    input  logic          pri_sof_err,
    input  logic          pri_drop,
    input  logic          refused,
    input  logic          frame_done,
    input  logic          busy
);

    localparam logic [9:0] INDEX_CONTROL       = 10'h000;
    localparam logic [9:0] INDEX_STATUS        = 10'h001;
    localparam logic [9:0] INDEX_FRAME_SIZE    = 10'h002;
    localparam logic [9:0] INDEX_THRESHOLD     = 10'h003;
    localparam logic [9:0] INDEX_REFUSED_COUNT = 10'h004;
    localparam logic [9:0] INDEX_DROP_COUNT    = 10'h005;
    localparam logic [9:0] INDEX_COEF          = 10'h010;
    localparam logic [9:0] INDEX_WEIGHT        = 10'h020;

    localparam logic [31:0] ID_VALUE = 32'h4D4F_5301;

    localparam int COEFFICIENTS = 12;
    localparam int WEIGHTS      = 32;

    // ------------------------------------------------------------------------
    // Pop and write decode
    // ------------------------------------------------------------------------

    logic swap_in_progress;
    logic swap_pending;
    logic write_strobe;
    logic shadow_index;
    logic shadow_refused;
    logic shadow_strobe;

    assign cmd_pop      = cmd_valid;
    assign write_strobe = cmd_pop && !cmd_read;

    // A shadow write from the commit until the last unit has loaded is
    // dropped and flagged, because a unit may still load from the shadow.
    assign shadow_index   = cmd_index == INDEX_THRESHOLD ||
                            (cmd_index[9:4] == INDEX_COEF[9:4] && cmd_index[3:0] < 4'(COEFFICIENTS)) ||
                            cmd_index[9:5] == INDEX_WEIGHT[9:5];
    assign shadow_refused = write_strobe && shadow_index && swap_pending;
    assign shadow_strobe  = write_strobe && !swap_pending;

    logic write_control;
    logic write_status;
    logic write_frame_size;
    logic write_threshold;
    logic write_refused_count;
    logic write_drop_count;

    assign write_control       = write_strobe && cmd_index == INDEX_CONTROL;
    assign write_status        = write_strobe && cmd_index == INDEX_STATUS;
    assign write_frame_size    = write_strobe && cmd_index == INDEX_FRAME_SIZE;
    assign write_threshold     = shadow_strobe && cmd_index == INDEX_THRESHOLD;
    assign write_refused_count = write_strobe && cmd_index == INDEX_REFUSED_COUNT;
    assign write_drop_count    = write_strobe && cmd_index == INDEX_DROP_COUNT;

    // ------------------------------------------------------------------------
    // Commit and swap
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            commit_pending   <= 1'b0;
            swap_in_progress <= 1'b0;
        end else begin
            // A commit popped in the sample cycle asks for the next frame
            if (write_control && cmd_data[0]) begin
                commit_pending <= 1'b1;
            end else if (swap_sampled) begin
                commit_pending <= 1'b0;
            end

            // The sample pulse comes at every frame start, and only a
            // pending request turns it into a swap.
            if (swap_sampled && commit_pending) begin
                swap_in_progress <= 1'b1;
            end else if (swap_loaded) begin
                swap_in_progress <= 1'b0;
            end

            // Every load of an active copy falls inside the guarded window,
            // and swaps never overlap.
            assert (!swap_loaded || swap_in_progress);
            assert (!(swap_sampled && commit_pending && swap_in_progress));
        end
    end

    assign swap_pending = commit_pending || swap_in_progress;

    // ------------------------------------------------------------------------
    // STATUS flags
    // ------------------------------------------------------------------------

    logic [4:0] status_flags;
    logic [4:0] status_events;
    logic [4:0] status_clear;

    assign status_events = {shadow_refused, pri_sof_err, pri_line_err, cur_sof_err, cur_line_err};
    assign status_clear  = write_status ? {cmd_data[6], cmd_data[4:1]} : 5'd0;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_flags <= '0;
        end else begin
            status_flags <= (status_flags & ~status_clear) | status_events;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [19:0] refused_count;
    logic [15:0] cur_drop_count;
    logic [15:0] pri_drop_count;
    logic [15:0] frame_count;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            refused_count  <= '0;
            cur_drop_count <= '0;
            pri_drop_count <= '0;
            frame_count    <= '0;
        end else begin
            if (write_refused_count) begin
                refused_count <= 20'(refused);
            end else if (refused && refused_count != '1) begin
                refused_count <= refused_count + 1'b1;
            end

            if (write_drop_count) begin
                cur_drop_count <= 16'(cur_drop);
                pri_drop_count <= 16'(pri_drop);
            end else begin
                if (cur_drop && cur_drop_count != '1) begin
                    cur_drop_count <= cur_drop_count + 1'b1;
                end
                if (pri_drop && pri_drop_count != '1) begin
                    pri_drop_count <= pri_drop_count + 1'b1;
                end
            end

            if (frame_done) begin
                frame_count <= frame_count + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // FRAME_SIZE
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            width  <= 11'd1280;
            height <= 10'd720;
        end else if (write_frame_size) begin
            width  <= cmd_data[10:0];
            height <= cmd_data[25:16];
        end
    end

    // ------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------

    logic threshold_clk;

    clock_gate u_threshold_gate (
        .clk         (core_clk),
        .enable      (write_threshold),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            threshold_shadow <= '0;
        end else begin
            threshold_shadow <= cmd_data[23:0];
        end
    end

    for (genvar k = 0; k < COEFFICIENTS; k++) begin : g_coefficient
        logic        coefficient_clk;
        logic [19:0] coefficient;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (shadow_strobe && cmd_index == INDEX_COEF + 10'(k)),
            .test_enable (scan_en),
            .gated_clk   (coefficient_clk)
        );

        always_ff @(posedge coefficient_clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                coefficient <= '0;
            end else begin
                coefficient <= cmd_data[19:0];
            end
        end

        assign coef_shadow[20*k +: 20] = coefficient;
    end

    for (genvar k = 0; k < WEIGHTS; k++) begin : g_weight
        logic        weight_clk;
        logic [31:0] weight;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (shadow_strobe && cmd_index == INDEX_WEIGHT + 10'(k)),
            .test_enable (scan_en),
            .gated_clk   (weight_clk)
        );

        always_ff @(posedge weight_clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                weight <= '0;
            end else begin
                weight <= cmd_data;
            end
        end

        assign weight_shadow[32*k +: 32] = weight;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] fixed_read;
    logic [31:0] coefficient_read;

    always_comb begin
        case (cmd_index[2:0])
            3'd0: fixed_read = {31'd0, swap_pending};
            3'd1: fixed_read = {25'd0, status_flags[4], busy, status_flags[3:0], swap_pending};
            3'd2: fixed_read = {6'd0, height, 5'd0, width};
            3'd3: fixed_read = {8'd0, threshold_shadow};
            3'd4: fixed_read = {12'd0, refused_count};
            3'd5: fixed_read = {pri_drop_count, cur_drop_count};
            3'd6: fixed_read = {16'd0, frame_count};
            3'd7: fixed_read = ID_VALUE;
        endcase
    end

    always_comb begin
        coefficient_read = '0;
        if (cmd_index[3:0] < 4'(COEFFICIENTS)) begin
            coefficient_read = {12'd0, coef_shadow[20*cmd_index[3:0] +: 20]};
        end
    end

    always_comb begin
        rsp_data = '0;
        if (cmd_index[9:6] == 4'd0) begin
            casez (cmd_index[5:0])
                6'b1?????: rsp_data = weight_shadow[32*cmd_index[4:0] +: 32];
                6'b01????: rsp_data = coefficient_read;
                6'b000???: rsp_data = fixed_read;
                default:   rsp_data = '0;
            endcase
        end
    end

endmodule
