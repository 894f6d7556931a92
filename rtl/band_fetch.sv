// ============================================================================
// band_fetch.sv    Prior position, band read and pixel select
// ============================================================================

module band_fetch (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,
    input  logic             advance,

    input  logic             s0_valid,
    input  logic [10:0]      s0_x,
    input  logic [9:0]       s0_y,
    input  logic             s0_row_end,
    input  logic [10:0]      s0_flow_x,
    input  logic [10:0]      s0_flow_y,
    input  logic [15:0]      s0_abs_row,
    input  logic [10:0]      width,
    input  logic [9:0]       height,

    output logic [3:0]       read_request,
    output logic [8:0]       read_word,
    input  logic [3:0][63:0] read_data,
    input  logic [3:0]       write_strobe,
    input  logic [8:0]       write_word,
    output logic [15:0]      rows_read,

    output logic [7:0]       s8_prior_disp,
    output logic             s8_fetch_ok
);

    // ========================================================================
    // S0 to S1: rounding, range checks and slot
    // ========================================================================

    // x + rhu(u, 2) = floor((4x + 2 + u) / 4), one adder for the position.
    logic signed [12:0] prior_column;
    logic signed [12:0] prior_row;
    logic signed [9:0]  row_offset;
    logic               in_band;
    logic               in_image;
    logic [3:0]         pixel_slot;
    logic signed [5:0]  slot_sum;
    logic [3:0]         prior_slot;

    assign prior_column = 13'(($signed({2'b00, s0_x, 2'b10}) + 15'($signed(s0_flow_x))) >>> 2);
    assign prior_row    = 13'(($signed({3'b000, s0_y, 2'b10}) + 15'($signed(s0_flow_y))) >>> 2);

    // rhu(v, 2) lies within -5 to 5 exactly when v lies within -22 to 21.
    assign in_band    = $signed(s0_flow_y) >= -11'sd22 && $signed(s0_flow_y) <= 11'sd21;
    assign row_offset = 10'(($signed({s0_flow_y[10], s0_flow_y}) + 12'sd2) >>> 2);

    assign in_image = !prior_column[12] && prior_column[11:0] < {1'b0, width} &&
                      !prior_row[12] && prior_row[11:0] < {2'b00, height};

    // The slot follows the true absolute row modulo 12, which the 16-bit
    // row number loses at its wrap, so the pixel row keeps its own count.
    assign slot_sum   = $signed({2'b00, pixel_slot}) + 6'(row_offset);
    assign prior_slot = slot_sum < 0   ? 4'(slot_sum + 6'sd12) :
                        slot_sum >= 12 ? 4'(slot_sum - 6'sd12) :
                                         4'(slot_sum);

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            pixel_slot <= '0;
        end else if (advance && s0_valid && s0_row_end) begin
            pixel_slot <= (pixel_slot == 4'd11) ? 4'd0 : pixel_slot + 1'b1;
        end
    end

    logic        s1_clk;
    logic        s1_valid;
    logic        s1_row_end;
    logic        s1_fetch_ok;
    logic [1:0]  s1_macro;
    logic [1:0]  s1_bank;
    logic [7:0]  s1_beat;
    logic [2:0]  s1_byte;
    logic [15:0] s1_row;

    clock_gate u_s1_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s1_valid    <= 1'b0;
            s1_row_end  <= 1'b0;
            s1_fetch_ok <= 1'b0;
        end else begin
            s1_valid    <= s0_valid;
            s1_row_end  <= s0_valid && s0_row_end;
            s1_fetch_ok <= s0_valid && in_band && in_image;
        end
    end

    always_ff @(posedge s1_clk) begin
        s1_macro <= prior_slot[1:0];
        s1_bank  <= prior_slot[3:2];
        s1_beat  <= prior_column[10:3];
        s1_byte  <= prior_column[2:0];
        s1_row   <= s0_abs_row + 16'(row_offset);
    end

    // ========================================================================
    // S1 to S2: word address and reuse tags
    // ========================================================================

    logic [8:0]       word;
    logic [3:0]       tag_valid;
    logic [3:0][15:0] tag_row;
    logic [3:0][8:0]  tag_word;
    logic             hit;

    logic             s2_clk;
    logic             s2_valid;
    logic             s2_row_end;
    logic             s2_fetch_ok;
    logic [3:0]       s2_read;
    logic [1:0]       s2_macro;
    logic [2:0]       s2_byte;
    logic [8:0]       s2_word;
    logic [15:0]      s2_row;

    // Slot s lies at words (s div 4) * 160 + beat of macro s mod 4
    always_comb begin
        case (s1_bank)
            2'd1:    word = 9'd160 + 9'(s1_beat);
            2'd2:    word = 9'd320 + 9'(s1_beat);
            default: word = 9'(s1_beat);
        endcase
    end

    // The read that S2 issues on this advance is the newest on its macro, so
    // the S1 pixel compares against it ahead of the stored tag.
    always_comb begin
        hit = 1'b0;
        for (int macro = 0; macro < 4; macro++) begin
            if (s1_macro == 2'(macro)) begin
                if (s2_read[macro]) begin
                    hit = s2_row == s1_row && s2_word == word;
                end else begin
                    hit = tag_valid[macro] && tag_row[macro] == s1_row && tag_word[macro] == word;
                end
            end
        end
    end

    clock_gate u_s2_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s2_valid    <= 1'b0;
            s2_row_end  <= 1'b0;
            s2_fetch_ok <= 1'b0;
            s2_read     <= '0;
        end else begin
            s2_valid    <= s1_valid;
            s2_row_end  <= s1_row_end;
            s2_fetch_ok <= s1_fetch_ok;
            for (int macro = 0; macro < 4; macro++) begin
                s2_read[macro] <= s1_fetch_ok && !hit && s1_macro == 2'(macro);
            end
        end
    end

    always_ff @(posedge s2_clk) begin
        s2_macro <= s1_macro;
        s2_byte  <= s1_byte;
        s2_word  <= word;
        s2_row   <= s1_row;
    end

    assign read_request = s2_read;
    assign read_word    = s2_word;

    // A refill write to the tagged word clears the tag. The refill side never
    // writes a macro in a cycle that reads it.
    for (genvar macro = 0; macro < 4; macro++) begin : g_tag
        logic tag_clk;

        clock_gate u_tag_gate (
            .clk         (core_clk),
            .enable      (advance && s2_read[macro]),
            .test_enable (scan_en),
            .gated_clk   (tag_clk)
        );

        logic [15:0] row;
        logic [8:0]  word_address;

        always_ff @(posedge tag_clk) begin
            row          <= s2_row;
            word_address <= s2_word;
        end

        assign tag_row[macro]  = row;
        assign tag_word[macro] = word_address;

        always_ff @(posedge core_clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                tag_valid[macro] <= 1'b0;
            end else if (advance && s2_read[macro]) begin
                tag_valid[macro] <= 1'b1;
            end else if (write_strobe[macro] && write_word == tag_word[macro]) begin
                tag_valid[macro] <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            rows_read <= '0;
        end else if (advance && s2_valid && s2_row_end) begin
            rows_read <= rows_read + 1'b1;
        end
    end

    // ========================================================================
    // S2 to S3: band read and capture
    // ========================================================================

    logic             s3_clk;
    logic             s3_fetch_ok;
    logic [1:0]       s3_macro;
    logic [2:0]       s3_byte;
    logic [3:0]       capture;
    logic [3:0][63:0] hold;

    clock_gate u_s3_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s3_fetch_ok <= 1'b0;
        end else begin
            s3_fetch_ok <= s2_fetch_ok;
        end
    end

    always_ff @(posedge s3_clk) begin
        s3_macro <= s2_macro;
        s3_byte  <= s2_byte;
    end

    // The word is captured on the edge after its read whatever advance is,
    // because a refill write may use the macro in the next cycle.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            capture <= '0;
        end else begin
            capture <= advance ? s2_read : 4'd0;
        end
    end

    for (genvar macro = 0; macro < 4; macro++) begin : g_hold
        logic hold_clk;

        clock_gate u_hold_gate (
            .clk         (core_clk),
            .enable      (capture[macro]),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        logic [63:0] word_data;

        always_ff @(posedge hold_clk) begin
            word_data <= read_data[macro];
        end

        assign hold[macro] = word_data;
    end

    // ========================================================================
    // S3 to S5: byte and macro select
    // ========================================================================

    logic        s4_clk;
    logic        s4_fetch_ok;
    logic [1:0]  s4_macro;
    logic [2:0]  s4_byte;
    logic [63:0] held_word;
    logic [7:0]  selected;
    logic        saved;
    logic [7:0]  saved_byte;
    logic [7:0]  prior_disp;

    clock_gate u_s4_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always_ff @(posedge s4_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s4_fetch_ok <= 1'b0;
        end else begin
            s4_fetch_ok <= s3_fetch_ok;
        end
    end

    always_ff @(posedge s4_clk) begin
        s4_macro <= s3_macro;
        s4_byte  <= s3_byte;
    end

    assign held_word = hold[s4_macro];
    assign selected  = held_word[8 * s4_byte +: 8];

    // A read issued as the S4 pixel arrived is captured on the next edge. If
    // that edge stalls, the S4 pixel's byte is saved first, so that the new
    // word can replace the one it still needs.
    logic save_clk;

    clock_gate u_save_gate (
        .clk         (core_clk),
        .enable      (!advance && !saved),
        .test_enable (scan_en),
        .gated_clk   (save_clk)
    );

    always_ff @(posedge save_clk) begin
        saved_byte <= selected;
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            saved <= 1'b0;
        end else begin
            saved <= !advance;
        end
    end

    assign prior_disp = saved ? saved_byte : selected;

    // ========================================================================
    // S5 to S8
    // ========================================================================

    localparam int STAGES = 4;

    for (genvar stage = 5; stage < 5 + STAGES; stage++) begin : g_stage
        logic       previous_fetch_ok;
        logic [7:0] previous_disp;
        logic       stage_clk;
        logic       fetch_ok;
        logic [7:0] disp;

        if (stage == 5) begin : g_input
            assign previous_fetch_ok = s4_fetch_ok;
            assign previous_disp     = s4_fetch_ok ? prior_disp : 8'd0;
        end else begin : g_chain
            assign previous_fetch_ok = g_stage[stage - 1].fetch_ok;
            assign previous_disp     = g_stage[stage - 1].disp;
        end

        clock_gate u_stage_gate (
            .clk         (core_clk),
            .enable      (advance),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                fetch_ok <= 1'b0;
            end else begin
                fetch_ok <= previous_fetch_ok;
            end
        end

        always_ff @(posedge stage_clk) begin
            disp <= previous_disp;
        end
    end

    assign s8_fetch_ok   = g_stage[8].fetch_ok;
    assign s8_prior_disp = g_stage[8].disp;

endmodule
