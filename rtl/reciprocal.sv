// ============================================================================
// reciprocal.sv    Denominator check, seed and Newton step
// ============================================================================

module reciprocal (
    input  logic               core_clk,
    input  logic               core_reset_n,
    input  logic               scan_en,
    input  logic               advance,
    input  logic signed [33:0] s3_denominator,
    output logic        [16:0] s6_reciprocal,
    output logic               s6_shift,
    output logic               s6_denom_ok
);

    // ========================================================================
    // Seed table
    // ========================================================================

    function automatic logic [10:0] seed_value(input int index);
        int divisor;
        divisor = 257 + 2 * index;
        return 11'(((1 << 20) + divisor) / (2 * divisor));
    endfunction

    function automatic logic [1407:0] seed_table();
        logic [1407:0] table_value;
        for (int index = 0; index < 128; index++) begin
            table_value[11 * index +: 11] = seed_value(index);
        end
        return table_value;
    endfunction

    localparam logic [1407:0] SEED = seed_table();

    localparam logic signed [33:0] DENOM_LOW  = 34'sd1 <<< 26;
    localparam logic signed [33:0] DENOM_MID  = 34'sd1 <<< 27;
    localparam logic signed [33:0] DENOM_HIGH = 34'sd1 <<< 28;

    // ========================================================================
    // S4 range check, normalize, seed lookup
    // ========================================================================

    logic        s3_denom_ok;
    logic        s3_shift;
    logic [15:0] s3_fraction;

    assign s3_denom_ok = s3_denominator >= DENOM_LOW && s3_denominator < DENOM_HIGH;
    assign s3_shift    = s3_denominator < DENOM_MID;
    assign s3_fraction = s3_shift ? s3_denominator[25:10] : s3_denominator[26:11];

    logic        s4_clk;
    logic        s4_denom_ok;
    logic        s4_shift;
    logic [15:0] s4_fraction;
    logic [10:0] s4_seed;

    clock_gate u_s4_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    // The leading one of m is implied from here on. For an invalid
    // denominator m is meaningless and the result is cleared at S6.
    always_ff @(posedge s4_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s4_denom_ok <= 1'b0;
            s4_shift    <= 1'b0;
            s4_fraction <= '0;
            s4_seed     <= '0;
        end else begin
            s4_denom_ok <= s3_denom_ok;
            s4_shift    <= s3_shift;
            s4_fraction <= s3_fraction;
            s4_seed     <= SEED[11 * s3_fraction[15:9] +: 11];
        end
    end

    // ========================================================================
    // S5 seed error
    // ========================================================================

    // k - 2^20 = (2^27 + 63 - m r0) >> 7 lies within +-2^13 for every m,
    // so only the low 21 bits of 63 - m r0 are formed.
    logic [6:0][20:0] error_rows;
    logic [20:0]      error_constant;
    logic [8:0][20:0] error_all_rows;
    logic [20:0]      error_sum;
    logic [20:0]      error_carry;
    logic [20:0]      error_full;

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (18),
        .MULTIPLIER_WIDTH   (11),
        .NEGATE             (1'b1),
        .WIDTH              (21)
    ) u_error_rows (
        .multiplicand ({2'b01, s4_fraction}),
        .multiplier   (s4_seed),
        .rows         (error_rows),
        .constant     (error_constant)
    );

    assign error_all_rows = {error_constant, 21'd63, error_rows};

    carry_save_tree #(
        .ROWS  (9),
        .WIDTH (21)
    ) u_error_tree (
        .rows  (error_all_rows),
        .sum   (error_sum),
        .carry (error_carry)
    );

    assign error_full = error_sum + error_carry;

    logic               s5_clk;
    logic               s5_denom_ok;
    logic               s5_shift;
    logic        [10:0] s5_seed;
    logic signed [13:0] s5_error;

    clock_gate u_s5_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always_ff @(posedge s5_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s5_denom_ok <= 1'b0;
            s5_shift    <= 1'b0;
            s5_seed     <= '0;
            s5_error    <= '0;
        end else begin
            s5_denom_ok <= s4_denom_ok;
            s5_shift    <= s4_shift;
            s5_seed     <= s4_seed;
            s5_error    <= error_full[20:7];
        end
    end

    // ========================================================================
    // S6 Newton step
    // ========================================================================

    // r1 = rhu(r0 k, 14) = (2^20 r0 + r0 (k - 2^20) + 2^13) >> 14, which
    // stays below 2^31.
    logic [6:0][30:0] newton_rows;
    logic [30:0]      newton_constant;
    logic [8:0][30:0] newton_all_rows;
    logic [30:0]      newton_sum;
    logic [30:0]      newton_carry;
    logic [30:0]      newton_full;

    booth_partial_products #(
        .MULTIPLICAND_WIDTH (14),
        .MULTIPLIER_WIDTH   (11),
        .WIDTH              (31)
    ) u_newton_rows (
        .multiplicand (s5_error),
        .multiplier   (s5_seed),
        .rows         (newton_rows),
        .constant     (newton_constant)
    );

    assign newton_all_rows = {newton_constant + 31'd8192, {s5_seed, 20'd0}, newton_rows};

    carry_save_tree #(
        .ROWS  (9),
        .WIDTH (31)
    ) u_newton_tree (
        .rows  (newton_all_rows),
        .sum   (newton_sum),
        .carry (newton_carry)
    );

    assign newton_full = newton_sum + newton_carry;

    logic s6_clk;

    clock_gate u_s6_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s6_clk)
    );

    always_ff @(posedge s6_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s6_denom_ok   <= 1'b0;
            s6_shift      <= 1'b0;
            s6_reciprocal <= '0;
        end else begin
            s6_denom_ok   <= s5_denom_ok;
            s6_shift      <= s5_shift;
            s6_reciprocal <= s5_denom_ok ? newton_full[30:14] : '0;
        end
    end

endmodule
