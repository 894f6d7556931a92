// ============================================================================
// projection.sv    Predicted prior position and disparity
// ============================================================================

module projection (
    input  logic         core_clk,
    input  logic         core_reset_n,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         s0_valid,
    input  logic [10:0]  s0_x,
    input  logic [9:0]   s0_y,
    input  logic [7:0]   s0_disp,
    input  logic         s0_swap,
    input  logic [239:0] coef_shadow,
    output logic [23:0]  s8_x_hat,
    output logic [23:0]  s8_y_hat,
    output logic [10:0]  s8_d_hat,
    output logic         s8_denom_ok
);

    // ========================================================================
    // Active coefficients
    // ========================================================================

    // The copy loads as the tagged pixel moves to S1, so that pixel already
    // multiplies with the new set. Every later stage works on per-pixel
    // values only, which keeps pixels ahead of the tag on the old set.
    logic         coef_clk;
    logic [239:0] coef_active;

    clock_gate u_coef_gate (
        .clk         (core_clk),
        .enable      (advance && s0_valid && s0_swap),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            coef_active <= '0;
        end else begin
            coef_active <= coef_shadow;
        end
    end

    // ========================================================================
    // S1 pixel
    // ========================================================================

    logic        s1_clk;
    logic [10:0] s1_x;
    logic [9:0]  s1_y;
    logic [7:0]  s1_disp;

    clock_gate u_s1_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s1_x    <= '0;
            s1_y    <= '0;
            s1_disp <= '0;
        end else begin
            s1_x    <= s0_x;
            s1_y    <= s0_y;
            s1_disp <= s0_disp;
        end
    end

    // ========================================================================
    // S2, S3 dot products
    // ========================================================================

    // Rows 0 and 1 carry a bias of 2^12, so that bits 33 to 13 of their
    // sums are A_j = rhu(S_j, 13). Row 2 is the exact denominator.
    logic signed [33:0] s3_sum [3];

    for (genvar row = 0; row < 3; row++) begin : g_row
        dot_product #(
            .BIAS (row < 2 ? 34'd4096 : 34'd0)
        ) u_dot_product (
            .core_clk       (core_clk),
            .core_reset_n   (core_reset_n),
            .scan_en        (scan_en),
            .advance        (advance),
            .s1_coef_x      (coef_active[80 * row +: 20]),
            .s1_coef_y      (coef_active[80 * row + 20 +: 20]),
            .s1_coef_disp   (coef_active[80 * row + 40 +: 20]),
            .s1_coef_offset (coef_active[80 * row + 60 +: 20]),
            .s1_x           (s1_x),
            .s1_y           (s1_y),
            .s1_disp        (s1_disp),
            .s3_sum         (s3_sum[row])
        );
    end

    // ========================================================================
    // S4 to S6 reciprocal
    // ========================================================================

    logic [16:0] s6_reciprocal;
    logic        s6_shift;
    logic        s6_denom_ok;

    reciprocal u_reciprocal (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .advance        (advance),
        .s3_denominator (s3_sum[2]),
        .s6_reciprocal  (s6_reciprocal),
        .s6_shift       (s6_shift),
        .s6_denom_ok    (s6_denom_ok)
    );

    // ========================================================================
    // S2 to S6 numerators and disparity
    // ========================================================================

    logic               s2_clk;
    logic               s3_clk;
    logic               s4_clk;
    logic               s5_clk;
    logic               s6_clk;
    logic        [7:0]  s2_disp;
    logic        [7:0]  s3_disp;
    logic signed [20:0] s4_numerator_x;
    logic signed [20:0] s4_numerator_y;
    logic        [7:0]  s4_disp;
    logic signed [20:0] s5_numerator_x;
    logic signed [20:0] s5_numerator_y;
    logic        [7:0]  s5_disp;
    logic signed [20:0] s6_numerator_x;
    logic signed [20:0] s6_numerator_y;
    logic        [7:0]  s6_disp;

    clock_gate u_s2_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    clock_gate u_s3_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    clock_gate u_s4_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    clock_gate u_s5_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    clock_gate u_s6_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s6_clk)
    );

    always_ff @(posedge s2_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s2_disp <= '0;
        end else begin
            s2_disp <= s1_disp;
        end
    end

    always_ff @(posedge s3_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s3_disp <= '0;
        end else begin
            s3_disp <= s2_disp;
        end
    end

    always_ff @(posedge s4_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s4_numerator_x <= '0;
            s4_numerator_y <= '0;
            s4_disp        <= '0;
        end else begin
            s4_numerator_x <= s3_sum[0][33:13];
            s4_numerator_y <= s3_sum[1][33:13];
            s4_disp        <= s3_disp;
        end
    end

    always_ff @(posedge s5_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s5_numerator_x <= '0;
            s5_numerator_y <= '0;
            s5_disp        <= '0;
        end else begin
            s5_numerator_x <= s4_numerator_x;
            s5_numerator_y <= s4_numerator_y;
            s5_disp        <= s4_disp;
        end
    end

    always_ff @(posedge s6_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s6_numerator_x <= '0;
            s6_numerator_y <= '0;
            s6_disp        <= '0;
        end else begin
            s6_numerator_x <= s5_numerator_x;
            s6_numerator_y <= s5_numerator_y;
            s6_disp        <= s5_disp;
        end
    end

    // ========================================================================
    // S7 products, carry save
    // ========================================================================

    // x_hat = rhu(A_0 r1, 19 - e), y_hat alike, d_hat = rhu(D r1, 16 - e).
    // Each rounding bit lies above the last negation bit of its product, so
    // it shares the negation row.
    logic [37:0] round_xy;
    logic [25:0] round_disp;

    assign round_xy   = s6_shift ? 38'd1 << 17 : 38'd1 << 18;
    assign round_disp = s6_shift ? 26'd1 << 14 : 26'd1 << 15;

    logic [9:0][37:0] rows_x;
    logic [9:0][37:0] rows_y;
    logic [5:0][25:0] rows_disp;
    logic [37:0]      constant_x;
    logic [37:0]      constant_y;
    logic [25:0]      constant_disp;

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (21),
        .MULTIPLIER_WIDTH   (17),
        .WIDTH              (38)
    ) u_rows_x (
        .multiplicand (s6_numerator_x),
        .multiplier   (s6_reciprocal),
        .rows         (rows_x),
        .constant     (constant_x)
    );

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (21),
        .MULTIPLIER_WIDTH   (17),
        .WIDTH              (38)
    ) u_rows_y (
        .multiplicand (s6_numerator_y),
        .multiplier   (s6_reciprocal),
        .rows         (rows_y),
        .constant     (constant_y)
    );

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (18),
        .MULTIPLIER_WIDTH   (8),
        .WIDTH              (26)
    ) u_rows_disp (
        .multiplicand ({1'b0, s6_reciprocal}),
        .multiplier   (s6_disp),
        .rows         (rows_disp),
        .constant     (constant_disp)
    );

    logic [10:0][37:0] all_rows_x;
    logic [10:0][37:0] all_rows_y;
    logic [6:0][25:0]  all_rows_disp;
    logic [37:0]       tree_sum_x;
    logic [37:0]       tree_carry_x;
    logic [37:0]       tree_sum_y;
    logic [37:0]       tree_carry_y;
    logic [25:0]       tree_sum_disp;
    logic [25:0]       tree_carry_disp;

    assign all_rows_x    = {constant_x, rows_x[9] | round_xy, rows_x[8:0]};
    assign all_rows_y    = {constant_y, rows_y[9] | round_xy, rows_y[8:0]};
    assign all_rows_disp = {constant_disp, rows_disp[5] | round_disp, rows_disp[4:0]};

    carry_save_tree #(
        .ROWS  (11),
        .WIDTH (38)
    ) u_tree_x (
        .rows  (all_rows_x),
        .sum   (tree_sum_x),
        .carry (tree_carry_x)
    );

    carry_save_tree #(
        .ROWS  (11),
        .WIDTH (38)
    ) u_tree_y (
        .rows  (all_rows_y),
        .sum   (tree_sum_y),
        .carry (tree_carry_y)
    );

    carry_save_tree #(
        .ROWS  (7),
        .WIDTH (26)
    ) u_tree_disp (
        .rows  (all_rows_disp),
        .sum   (tree_sum_disp),
        .carry (tree_carry_disp)
    );

    logic        s7_clk;
    logic        s7_shift;
    logic        s7_denom_ok;
    logic [37:0] s7_sum_x;
    logic [37:0] s7_carry_x;
    logic [37:0] s7_sum_y;
    logic [37:0] s7_carry_y;
    logic [25:0] s7_sum_disp;
    logic [25:0] s7_carry_disp;

    clock_gate u_s7_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s7_clk)
    );

    always_ff @(posedge s7_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s7_shift      <= 1'b0;
            s7_denom_ok   <= 1'b0;
            s7_sum_x      <= '0;
            s7_carry_x    <= '0;
            s7_sum_y      <= '0;
            s7_carry_y    <= '0;
            s7_sum_disp   <= '0;
            s7_carry_disp <= '0;
        end else begin
            s7_shift      <= s6_shift;
            s7_denom_ok   <= s6_denom_ok;
            s7_sum_x      <= tree_sum_x;
            s7_carry_x    <= tree_carry_x;
            s7_sum_y      <= tree_sum_y;
            s7_carry_y    <= tree_carry_y;
            s7_sum_disp   <= tree_sum_disp;
            s7_carry_disp <= tree_carry_disp;
        end
    end

    // ========================================================================
    // S8 rounded outputs
    // ========================================================================

    logic [37:0]        rounded_x;
    logic [37:0]        rounded_y;
    logic [25:0]        rounded_disp;
    logic signed [19:0] s7_x_hat;
    logic signed [19:0] s7_y_hat;
    logic        [10:0] s7_d_hat;

    assign rounded_x    = s7_sum_x + s7_carry_x;
    assign rounded_y    = s7_sum_y + s7_carry_y;
    assign rounded_disp = s7_sum_disp + s7_carry_disp;

    assign s7_x_hat = s7_shift ? rounded_x[37:18] : 20'($signed(rounded_x[37:19]));
    assign s7_y_hat = s7_shift ? rounded_y[37:18] : 20'($signed(rounded_y[37:19]));
    assign s7_d_hat = s7_shift ? rounded_disp[25:15] : {1'b0, rounded_disp[25:16]};

    logic s8_clk;

    clock_gate u_s8_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s8_clk)
    );

    always_ff @(posedge s8_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s8_x_hat    <= '0;
            s8_y_hat    <= '0;
            s8_d_hat    <= '0;
            s8_denom_ok <= 1'b0;
        end else begin
            s8_x_hat    <= 24'(s7_x_hat);
            s8_y_hat    <= 24'(s7_y_hat);
            s8_d_hat    <= s7_d_hat;
            s8_denom_ok <= s7_denom_ok;
        end
    end

endmodule
