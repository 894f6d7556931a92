// ============================================================================
// residual_test.sv    Residuals, weighted statistic and class
// ============================================================================

module residual_test (
    input  logic          core_clk,
    input  logic          core_reset_n,
    input  logic          scan_en,
    input  logic          advance,
    input  logic          s8_valid,
    input  logic          s8_flush,
    input  logic [10:0]   s8_x,
    input  logic [9:0]    s8_y,
    input  logic          s8_first,
    input  logic          s8_row_end,
    input  logic          s8_frame_end,
    input  logic [7:0]    s8_disp,
    input  logic [10:0]   s8_flow_x,
    input  logic [10:0]   s8_flow_y,
    input  logic          s8_swap,
    input  logic [7:0]    s8_prior_disp,
    input  logic          s8_fetch_ok,
    input  logic [23:0]   s8_x_hat,
    input  logic [23:0]   s8_y_hat,
    input  logic [10:0]   s8_d_hat,
    input  logic          s8_denom_ok,
    input  logic [1023:0] weight_shadow,
    input  logic [23:0]   threshold_shadow,
    output logic          swap_loaded,
    output logic          s12_valid,
    output logic          s12_flush,
    output logic [10:0]   s12_x,
    output logic [9:0]    s12_y,
    output logic          s12_first,
    output logic          s12_row_end,
    output logic          s12_frame_end,
    output logic [7:0]    s12_disp,
    output logic [1:0]    s12_class,
    output logic [23:0]   s12_stat
);

    localparam logic [1:0]  CLASS_STATIC  = 2'd0;
    localparam logic [1:0]  CLASS_MOVING  = 2'd1;
    localparam logic [1:0]  CLASS_UNKNOWN = 2'd2;
    localparam logic [27:0] STAT_MAX      = 28'hFFFFFF;

    function automatic logic signed [9:0] saturate(input logic signed [24:0] value);
        if (value > 25'sd511) begin
            return 10'sd511;
        end else if (value < -25'sd512) begin
            return -10'sd512;
        end else begin
            return value[9:0];
        end
    endfunction

    // ========================================================================
    // Pixel bundle
    // ========================================================================

    typedef struct packed {
        logic        valid;
        logic        flush;
        logic [10:0] x;
        logic [9:0]  y;
        logic        first;
        logic        row_end;
        logic        frame_end;
        logic [7:0]  disp;
        logic        unknown;
    } bundle_t;

    bundle_t s8_bundle;
    bundle_t s9_bundle;
    bundle_t s10_bundle;
    bundle_t s11_bundle;
    bundle_t s12_bundle;

    assign s8_bundle.valid     = s8_valid;
    assign s8_bundle.flush     = s8_flush;
    assign s8_bundle.x         = s8_x;
    assign s8_bundle.y         = s8_y;
    assign s8_bundle.first     = s8_first;
    assign s8_bundle.row_end   = s8_row_end;
    assign s8_bundle.frame_end = s8_frame_end;
    assign s8_bundle.disp      = s8_disp;
    assign s8_bundle.unknown   = s8_disp == 8'd0 || !s8_fetch_ok || s8_prior_disp == 8'd0 || !s8_denom_ok;

    // ========================================================================
    // Active weights and threshold
    // ========================================================================

    logic          weight_clk;
    logic [1023:0] weight_active;
    logic [23:0]   threshold_active;

    assign swap_loaded = advance && s8_valid && s8_swap;

    clock_gate u_weight_gate (
        .clk         (core_clk),
        .enable      (swap_loaded),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            weight_active    <= '0;
            threshold_active <= '0;
        end else begin
            weight_active    <= weight_shadow;
            threshold_active <= threshold_shadow;
        end
    end

    // ========================================================================
    // S9 residuals
    // ========================================================================

    // The residuals of an unknown pixel are cleared, so its statistic is 0.
    logic signed [24:0] s8_difference_x;
    logic signed [24:0] s8_difference_y;
    logic signed [24:0] s8_difference_disp;

    assign s8_difference_x    = 25'({s8_x, 2'b00}) + 25'($signed(s8_flow_x)) - 25'($signed(s8_x_hat));
    assign s8_difference_y    = 25'({s8_y, 2'b00}) + 25'($signed(s8_flow_y)) - 25'($signed(s8_y_hat));
    assign s8_difference_disp = 25'({s8_prior_disp, 1'b0}) - 25'(s8_d_hat);

    logic               s9_clk;
    logic signed [9:0]  s9_residual_x;
    logic signed [9:0]  s9_residual_y;
    logic signed [9:0]  s9_residual_disp;

    clock_gate u_s9_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s9_clk)
    );

    always_ff @(posedge s9_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s9_bundle        <= '0;
            s9_residual_x    <= '0;
            s9_residual_y    <= '0;
            s9_residual_disp <= '0;
        end else begin
            s9_bundle        <= s8_bundle;
            s9_residual_x    <= s8_bundle.unknown ? 10'sd0 : saturate(s8_difference_x);
            s9_residual_y    <= s8_bundle.unknown ? 10'sd0 : saturate(s8_difference_y);
            s9_residual_disp <= s8_bundle.unknown ? 10'sd0 : saturate(s8_difference_disp);
        end
    end

    // ========================================================================
    // S10 squares and weight lookup
    // ========================================================================

    // F = rx^2 + ry^2 and G = rd^2 are formed by one adder each
    logic [5:0][19:0] rows_square_x;
    logic [5:0][19:0] rows_square_y;
    logic [5:0][18:0] rows_square_disp;
    logic [19:0]      constant_square_x;
    logic [19:0]      constant_square_y;
    logic [18:0]      constant_square_disp;

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (10),
        .MULTIPLIER_WIDTH   (10),
        .MULTIPLIER_SIGNED  (1'b1),
        .WIDTH              (20)
    ) u_rows_square_x (
        .multiplicand (s9_residual_x),
        .multiplier   (s9_residual_x),
        .rows         (rows_square_x),
        .constant     (constant_square_x)
    );

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (10),
        .MULTIPLIER_WIDTH   (10),
        .MULTIPLIER_SIGNED  (1'b1),
        .WIDTH              (20)
    ) u_rows_square_y (
        .multiplicand (s9_residual_y),
        .multiplier   (s9_residual_y),
        .rows         (rows_square_y),
        .constant     (constant_square_y)
    );

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (10),
        .MULTIPLIER_WIDTH   (10),
        .MULTIPLIER_SIGNED  (1'b1),
        .WIDTH              (19)
    ) u_rows_square_disp (
        .multiplicand (s9_residual_disp),
        .multiplier   (s9_residual_disp),
        .rows         (rows_square_disp),
        .constant     (constant_square_disp)
    );

    logic [12:0][19:0] rows_flow_error;
    logic [6:0][18:0]  rows_disp_error;
    logic [19:0]       sum_flow_error;
    logic [19:0]       carry_flow_error;
    logic [18:0]       sum_disp_error;
    logic [18:0]       carry_disp_error;

    assign rows_flow_error = {constant_square_x + constant_square_y, rows_square_y, rows_square_x};
    assign rows_disp_error = {constant_square_disp, rows_square_disp};

    carry_save_tree #(
        .ROWS  (13),
        .WIDTH (20)
    ) u_tree_flow_error (
        .rows  (rows_flow_error),
        .sum   (sum_flow_error),
        .carry (carry_flow_error)
    );

    carry_save_tree #(
        .ROWS  (7),
        .WIDTH (19)
    ) u_tree_disp_error (
        .rows  (rows_disp_error),
        .sum   (sum_disp_error),
        .carry (carry_disp_error)
    );

    // The weights and threshold are carried with the pixel because the
    // active copies may change behind it.
    logic [31:0] s9_weight;

    assign s9_weight = weight_active[32 * s9_bundle.disp[7:3] +: 32];

    logic        s10_clk;
    logic [19:0] s10_flow_error;
    logic [18:0] s10_disp_error;
    logic [15:0] s10_weight_flow;
    logic [15:0] s10_weight_disp;
    logic [23:0] s10_threshold;

    clock_gate u_s10_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s10_clk)
    );

    always_ff @(posedge s10_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s10_bundle      <= '0;
            s10_flow_error  <= '0;
            s10_disp_error  <= '0;
            s10_weight_flow <= '0;
            s10_weight_disp <= '0;
            s10_threshold   <= '0;
        end else begin
            s10_bundle      <= s9_bundle;
            s10_flow_error  <= sum_flow_error + carry_flow_error;
            s10_disp_error  <= sum_disp_error + carry_disp_error;
            s10_weight_flow <= s9_weight[15:0];
            s10_weight_disp <= s9_weight[31:16];
            s10_threshold   <= threshold_active;
        end
    end

    // ========================================================================
    // S11 weighted errors
    // ========================================================================

    // rhu(WF F, 8) and rhu(WD G, 8), with the rounding in the constant row
    logic [9:0][35:0]  rows_weighted_flow;
    logic [9:0][34:0]  rows_weighted_disp;
    logic [35:0]       constant_weighted_flow;
    logic [34:0]       constant_weighted_disp;

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (21),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (36)
    ) u_rows_weighted_flow (
        .multiplicand ({1'b0, s10_flow_error}),
        .multiplier   (s10_weight_flow),
        .rows         (rows_weighted_flow),
        .constant     (constant_weighted_flow)
    );

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (20),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (35)
    ) u_rows_weighted_disp (
        .multiplicand ({1'b0, s10_disp_error}),
        .multiplier   (s10_weight_disp),
        .rows         (rows_weighted_disp),
        .constant     (constant_weighted_disp)
    );

    logic [10:0][35:0] all_rows_weighted_flow;
    logic [10:0][34:0] all_rows_weighted_disp;
    logic [35:0]       sum_weighted_flow;
    logic [35:0]       carry_weighted_flow;
    logic [34:0]       sum_weighted_disp;
    logic [34:0]       carry_weighted_disp;
    logic [35:0]       weighted_flow;
    logic [34:0]       weighted_disp;

    assign all_rows_weighted_flow = {constant_weighted_flow + 36'd128, rows_weighted_flow};
    assign all_rows_weighted_disp = {constant_weighted_disp + 35'd128, rows_weighted_disp};

    carry_save_tree #(
        .ROWS  (11),
        .WIDTH (36)
    ) u_tree_weighted_flow (
        .rows  (all_rows_weighted_flow),
        .sum   (sum_weighted_flow),
        .carry (carry_weighted_flow)
    );

    carry_save_tree #(
        .ROWS  (11),
        .WIDTH (35)
    ) u_tree_weighted_disp (
        .rows  (all_rows_weighted_disp),
        .sum   (sum_weighted_disp),
        .carry (carry_weighted_disp)
    );

    assign weighted_flow = sum_weighted_flow + carry_weighted_flow;
    assign weighted_disp = sum_weighted_disp + carry_weighted_disp;

    logic        s11_clk;
    logic [27:0] s11_weighted_flow;
    logic [26:0] s11_weighted_disp;
    logic [23:0] s11_threshold;

    clock_gate u_s11_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s11_clk)
    );

    always_ff @(posedge s11_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s11_bundle        <= '0;
            s11_weighted_flow <= '0;
            s11_weighted_disp <= '0;
            s11_threshold     <= '0;
        end else begin
            s11_bundle        <= s10_bundle;
            s11_weighted_flow <= weighted_flow[35:8];
            s11_weighted_disp <= weighted_disp[34:8];
            s11_threshold     <= s10_threshold;
        end
    end

    // ========================================================================
    // S12 statistic and class
    // ========================================================================

    logic [27:0] s11_sum;
    logic [23:0] s11_stat;
    logic        s11_unknown;
    logic [1:0]  s11_class;

    assign s11_sum     = s11_weighted_flow + 28'(s11_weighted_disp);
    assign s11_stat    = s11_sum > STAT_MAX ? STAT_MAX[23:0] : s11_sum[23:0];
    assign s11_unknown = s11_bundle.unknown;

    always_comb begin
        if (s11_unknown) begin
            s11_class = CLASS_UNKNOWN;
        end else if (s11_stat > s11_threshold) begin
            s11_class = CLASS_MOVING;
        end else begin
            s11_class = CLASS_STATIC;
        end
    end

    logic s12_clk;

    clock_gate u_s12_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s12_clk)
    );

    always_ff @(posedge s12_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s12_bundle <= '0;
            s12_class  <= CLASS_STATIC;
            s12_stat   <= '0;
        end else begin
            s12_bundle <= s11_bundle;
            s12_class  <= s11_class;
            s12_stat   <= s11_stat;
        end
    end

    assign s12_valid     = s12_bundle.valid;
    assign s12_flush     = s12_bundle.flush;
    assign s12_x         = s12_bundle.x;
    assign s12_y         = s12_bundle.y;
    assign s12_first     = s12_bundle.first;
    assign s12_row_end   = s12_bundle.row_end;
    assign s12_frame_end = s12_bundle.frame_end;
    assign s12_disp      = s12_bundle.disp;

endmodule
