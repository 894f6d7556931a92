// ============================================================================
// carry_save_tree.sv    Wallace reduction of rows to sum and carry
// ============================================================================

module carry_save_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Each level adds the rows in groups of three with full adders and
    // passes the rest on, until two rows are left. Constant and zero bits
    // are removed by synthesis.

    if (ROWS == 1) begin : g_single
        assign sum   = rows[0];
        assign carry = '0;
    end else if (ROWS == 2) begin : g_pair
        assign sum   = rows[0];
        assign carry = rows[1];
    end else begin : g_level
        localparam int GROUPS = ROWS / 3;
        localparam int REST   = ROWS % 3;
        localparam int NEXT   = 2 * GROUPS + REST;

        logic [NEXT-1:0][WIDTH-1:0] next_rows;

        always_comb begin
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;

            for (int group = 0; group < GROUPS; group++) begin
                first  = rows[3 * group];
                second = rows[3 * group + 1];
                third  = rows[3 * group + 2];

                next_rows[2 * group]     = first ^ second ^ third;
                next_rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
            end

            for (int index = 0; index < REST; index++) begin
                next_rows[2 * GROUPS + index] = rows[3 * GROUPS + index];
            end
        end

        carry_save_tree #(
            .ROWS  (NEXT),
            .WIDTH (WIDTH)
        ) u_next (
            .rows  (next_rows),
            .sum   (sum),
            .carry (carry)
        );
    end

endmodule
