// ============================================================================
// dot_product.sv    One ego-motion row against (x, y, D, 1)
// ============================================================================

module dot_product #(
    parameter logic [33:0] BIAS = '0
) (
    input  logic               core_clk,
    input  logic               core_reset_n,
    input  logic               scan_en,
    input  logic               advance,
    input  logic signed [19:0] s1_coef_x,
    input  logic signed [19:0] s1_coef_y,
    input  logic signed [19:0] s1_coef_disp,
    input  logic signed [19:0] s1_coef_offset,
    input  logic        [10:0] s1_x,
    input  logic        [9:0]  s1_y,
    input  logic        [7:0]  s1_disp,
    output logic signed [33:0] s3_sum
);

    // S + BIAS, with S = 2 P0 x + 2 P1 y + P2 D + 2048 P3 exact in 34 bits

    // ========================================================================
    // Partial products
    // ========================================================================

    logic [6:0][33:0] rows_x;
    logic [6:0][33:0] rows_y;
    logic [5:0][33:0] rows_disp;
    logic [33:0]      constant_x;
    logic [33:0]      constant_y;
    logic [33:0]      constant_disp;

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (20),
        .MULTIPLIER_WIDTH   (11),
        .SHIFT              (1),
        .WIDTH              (34)
    ) u_rows_x (
        .multiplicand (s1_coef_x),
        .multiplier   (s1_x),
        .rows         (rows_x),
        .constant     (constant_x)
    );

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (20),
        .MULTIPLIER_WIDTH   (10),
        .SHIFT              (1),
        .WIDTH              (34)
    ) u_rows_y (
        .multiplicand (s1_coef_y),
        .multiplier   (s1_y),
        .rows         (rows_y),
        .constant     (constant_y)
    );

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (20),
        .MULTIPLIER_WIDTH   (8),
        .SHIFT              (0),
        .WIDTH              (34)
    ) u_rows_disp (
        .multiplicand (s1_coef_disp),
        .multiplier   (s1_disp),
        .rows         (rows_disp),
        .constant     (constant_disp)
    );

    // The offset enters with its sign bit inverted, and the constant row
    // takes back 2^30 together with the rows' own constants and adds the
    // bias. The negation
    // bits of x sit on odd and those of D on even columns, so they share
    // one row.
    logic [33:0] offset_row;
    logic [33:0] constant_row;

    assign offset_row   = {3'b000, ~s1_coef_offset[19], s1_coef_offset[18:0], 11'd0};
    assign constant_row = constant_x + constant_y + constant_disp - (34'd1 << 30) + BIAS;

    // ========================================================================
    // S2 carry save
    // ========================================================================

    logic [20:0][33:0] rows;
    logic [33:0]       tree_sum;
    logic [33:0]       tree_carry;

    assign rows = {constant_row, offset_row, rows_x[6] | rows_disp[5], rows_y,
                   rows_disp[4:0], rows_x[5:0]};

    carry_save_tree #(
        .ROWS  (21),
        .WIDTH (34)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    logic        s2_clk;
    logic [33:0] s2_sum;
    logic [33:0] s2_carry;

    clock_gate u_s2_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s2_sum   <= '0;
            s2_carry <= '0;
        end else begin
            s2_sum   <= tree_sum;
            s2_carry <= tree_carry;
        end
    end

    // ========================================================================
    // S3 sum
    // ========================================================================

    logic s3_clk;

    clock_gate u_s3_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s3_sum <= '0;
        end else begin
            s3_sum <= s2_sum + s2_carry;
        end
    end

endmodule
