// ============================================================================
// booth_partial_products.sv    Radix-4 Booth rows of one product
// ============================================================================

module booth_partial_products #(
    parameter int MULTIPLICAND_WIDTH = 8,
    parameter int MULTIPLIER_WIDTH   = 8,
    parameter bit MULTIPLIER_SIGNED  = 1'b0,
    parameter bit NEGATE             = 1'b0,
    parameter int SHIFT              = 0,
    parameter int WIDTH              = 16,
    parameter int DIGITS             = MULTIPLIER_SIGNED ? (MULTIPLIER_WIDTH + 1) / 2
                                                         : (MULTIPLIER_WIDTH + 2) / 2
) (
    input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  logic        [MULTIPLIER_WIDTH-1:0]   multiplier,
    output logic        [DIGITS:0][WIDTH-1:0]    rows,
    output logic        [WIDTH-1:0]              constant
);

    // The rows, the last row and the constant add up to
    // (-1)^NEGATE x multiplicand x multiplier x 2^SHIFT, modulo 2^WIDTH.
    // Rows 0 to DIGITS-1 hold the partial products with their sign bit
    // inverted, row DIGITS holds the +1 of every negated partial product,
    // and the constant takes back the inverted sign bits.

    localparam int ROW_WIDTH      = MULTIPLICAND_WIDTH + 1;
    localparam int EXTENDED_WIDTH = 2 * DIGITS + 1;

    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (SHIFT + 2 * digit + ROW_WIDTH - 1 < WIDTH) begin
                total = total - (WIDTH'(1) << (SHIFT + 2 * digit + ROW_WIDTH - 1));
            end
        end
        return total;
    endfunction

    assign constant = sign_constant();

    // ========================================================================
    // Multiplier digits
    // ========================================================================

    logic [EXTENDED_WIDTH-1:0] extended;

    if (MULTIPLIER_SIGNED) begin : g_signed
        assign extended = EXTENDED_WIDTH'($signed({multiplier, 1'b0}));
    end else begin : g_unsigned
        assign extended = EXTENDED_WIDTH'({multiplier, 1'b0});
    end

    logic [ROW_WIDTH-1:0] single;
    logic [ROW_WIDTH-1:0] double;

    assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
    assign double = {multiplicand, 1'b0};

    // ========================================================================
    // Partial products
    // ========================================================================

    localparam logic [ROW_WIDTH-1:0] SIGN_BIT = ROW_WIDTH'(1) << (ROW_WIDTH - 1);

    // The digit bits {b(2i+1), b(2i), b(2i-1)} are compared as a whole,
    // because Icarus reports bit selects of local variables in always_comb.
    function automatic logic [ROW_WIDTH-1:0] partial_product(input logic [2:0] bits);
        logic select_one;
        logic select_two;
        logic negative;

        select_one = bits == 3'b001 || bits == 3'b010 || bits == 3'b101 || bits == 3'b110;
        select_two = bits == 3'b011 || bits == 3'b100;
        negative   = (bits >= 3'b100) ^ NEGATE;
        return ((single & {ROW_WIDTH{select_one}}) | (double & {ROW_WIDTH{select_two}}))
             ^ {ROW_WIDTH{negative}} ^ SIGN_BIT;
    endfunction

    always_comb begin
        logic [WIDTH-1:0] negate_bits;

        negate_bits = '0;

        for (int digit = 0; digit < DIGITS; digit++) begin
            rows[digit] = WIDTH'(partial_product(extended[2 * digit +: 3])) << (SHIFT + 2 * digit);

            if (SHIFT + 2 * digit < WIDTH) begin
                negate_bits[SHIFT + 2 * digit] = extended[2 * digit + 2] ^ NEGATE;
            end
        end

        rows[DIGITS] = negate_bits;
    end

endmodule
