// ============================================================================
// pixel_delay.sv    Pixel fields from S0 to S8
// ============================================================================

module pixel_delay (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        advance,

    input  logic        s0_valid,
    input  logic        s0_flush,
    input  logic [10:0] s0_x,
    input  logic [9:0]  s0_y,
    input  logic        s0_first,
    input  logic        s0_row_end,
    input  logic        s0_frame_end,
    input  logic [7:0]  s0_disp,
    input  logic [10:0] s0_flow_x,
    input  logic [10:0] s0_flow_y,
    input  logic        s0_swap,

    output logic        s8_valid,
    output logic        s8_flush,
    output logic [10:0] s8_x,
    output logic [9:0]  s8_y,
    output logic        s8_first,
    output logic        s8_row_end,
    output logic        s8_frame_end,
    output logic [7:0]  s8_disp,
    output logic [10:0] s8_flow_x,
    output logic [10:0] s8_flow_y,
    output logic        s8_swap
);

    localparam int STAGES = 8;
    localparam int FIELDS = 55;

    // ========================================================================
    // Stages S1 to S8
    // ========================================================================

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
        logic              previous_valid;
        logic              previous_flush;
        logic [FIELDS-1:0] previous_fields;
        logic              stage_clk;
        logic              valid;
        logic              flush;
        logic [FIELDS-1:0] fields;

        if (stage == 1) begin : g_input
            assign previous_valid  = s0_valid;
            assign previous_flush  = s0_flush;
            assign previous_fields = {s0_x, s0_y, s0_first, s0_row_end, s0_frame_end,
                                      s0_disp, s0_flow_x, s0_flow_y, s0_swap};
        end else begin : g_chain
            assign previous_valid  = g_stage[stage - 1].valid;
            assign previous_flush  = g_stage[stage - 1].flush;
            assign previous_fields = g_stage[stage - 1].fields;
        end

        clock_gate u_stage_gate (
            .clk         (core_clk),
            .enable      (advance),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                valid <= 1'b0;
                flush <= 1'b0;
            end else begin
                valid <= previous_valid;
                flush <= previous_flush;
            end
        end

        always_ff @(posedge stage_clk) begin
            fields <= previous_fields;
        end
    end

    assign s8_valid = g_stage[STAGES].valid;
    assign s8_flush = g_stage[STAGES].flush;
    assign {s8_x, s8_y, s8_first, s8_row_end, s8_frame_end, s8_disp,
            s8_flow_x, s8_flow_y, s8_swap} = g_stage[STAGES].fields;

endmodule
