// ============================================================================
// crossing.sv    Two reset domains, one crossing left unqualified
// ============================================================================

module crossing (
    input  logic       clk_a,
    input  logic       rst_a_n,
    input  logic       clk_b,
    input  logic       rst_b_n,
    input  logic [3:0] data_in,
    output logic [3:0] qualified_out,
    output logic [3:0] open_out
);

    logic [3:0] source;
    logic       ready;

    always_ff @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            source <= '0;
        end else begin
            source <= data_in;
        end
    end

    always_ff @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            ready <= 1'b0;
        end else begin
            ready <= 1'b1;
        end
    end

    // Qualified
    always_ff @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            qualified_out <= '0;
        end else if (ready) begin
            qualified_out <= source;
        end
    end

    // Unqualified
    always_ff @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            open_out <= '0;
        end else begin
            open_out <= source;
        end
    end

endmodule
