// ============================================================================
// scan_shift_tb.sv    Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real SHIFT_PERIOD_NS = 40.0;
    localparam real RING_PHASE_NS   = 10.0;
    localparam int  MARGIN_CYCLES   = 16;
    localparam int  PRINT_LIMIT     = 4;

    // ========================================================================
    // Clocks and ports
    // ========================================================================

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;

    initial begin
        #(RING_PHASE_NS);
        forever #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    logic        cur_tready;
    logic        pri_tready;
    logic        cls_tvalid;
    logic [15:0] cls_tdata;
    logic        cls_tuser;
    logic        cls_tlast;
    logic        dsc_tvalid;
    logic [31:0] dsc_tdata;
    logic        dsc_tlast;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    wire  [8:0]  scan_in;
    logic [8:0]  scan_out;

    alsephina_mos dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .cur_tvalid     (1'b0),
        .cur_tready     (cur_tready),
        .cur_tdata      (32'h0),
        .cur_tuser      (1'b0),
        .cur_tlast      (1'b0),
        .pri_tvalid     (1'b0),
        .pri_tready     (pri_tready),
        .pri_tdata      (64'h0),
        .pri_tuser      (1'b0),
        .pri_tlast      (1'b0),
        .cls_tvalid     (cls_tvalid),
        .cls_tready     (1'b0),
        .cls_tdata      (cls_tdata),
        .cls_tuser      (cls_tuser),
        .cls_tlast      (cls_tlast),
        .dsc_tvalid     (dsc_tvalid),
        .dsc_tready     (1'b0),
        .dsc_tdata      (dsc_tdata),
        .dsc_tlast      (dsc_tlast),
        .ring_in_valid  (1'b0),
        .ring_in_data   (32'h0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Shift pattern
    // ========================================================================

    // Bit n enters the chain at rising edge n + 1. A flush of zeros is
    // followed by a walking one, zeros, alternating bits and a hashed
    // sequence, each one chain long.
    function automatic bit pattern_bit(input int chain, input int n);
        int          length;
        logic [31:0] hash;
        length = CHAIN_LENGTH[chain];
        hash   = (n * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA6B);
        if (n < length)     return 1'b0;
        if (n == length)    return 1'b1;
        if (n < 2 * length) return 1'b0;
        if (n < 3 * length) return n[0];
        if (n < 4 * length) return hash[29] ^ hash[13];
        return 1'b0;
    endfunction

    // ========================================================================
    // Chain drivers and monitors
    // ========================================================================

    int  checked    [CHAINS];
    int  mismatches [CHAINS];
    int  measured   [CHAINS];
    bit  finished   [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire shift_clk = CHAIN_ON_RING[chain] ? ring_clk : core_clk;
        int  edges     = 0;
        bit  drive     = 1'b0;
        bit  expected;
        bit  observed;

        assign scan_in[chain] = drive;

        always @(posedge shift_clk)
            edges <= edges + 1;

        // Compare and drive half a period after each rising edge
        always @(negedge shift_clk) begin
            if (!finished[chain]) begin
                if (edges >= CHAIN_LENGTH[chain]) begin
                    expected = pattern_bit(chain, edges - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
                    observed = scan_out[chain];
                    checked[chain]++;
                    if (observed != expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= PRINT_LIMIT)
                            $display("MISMATCH chain %0d edge %0d bit %0d: scan_out %b, expected %b",
                                     chain, edges, edges - CHAIN_LENGTH[chain], observed, expected);
                    end
                end

                // the walking one, counted from the edge that took it in
                if (measured[chain] < 0 && edges > CHAIN_LENGTH[chain] &&
                    (scan_out[chain] ^ CHAIN_INVERTED[chain]))
                    measured[chain] = edges - CHAIN_LENGTH[chain];

                drive <= pattern_bit(chain, edges);
                if (edges >= 5 * CHAIN_LENGTH[chain] + MARGIN_CYCLES)
                    finished[chain] = 1'b1;
            end
        end
    end

    // ========================================================================
    // Run and report
    // ========================================================================

    initial begin
        int longest;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain]    = 0;
            mismatches[chain] = 0;
            measured[chain]   = -1;
            finished[chain]   = 1'b0;
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end

        fork
            begin
                for (int chain = 0; chain < CHAINS; chain++)
                    wait (finished[chain]);
            end
            begin
                #((5 * longest + 4 * MARGIN_CYCLES) * SHIFT_PERIOD_NS + 100.0);
                $display("TIMEOUT shift did not finish");
            end
        join_any

        for (int chain = 0; chain < CHAINS; chain++)
            $display("SHIFT chain %0d length %0d measured %0d bits %0d mismatches %0d finished %0d",
                     chain, CHAIN_LENGTH[chain], measured[chain], checked[chain], mismatches[chain],
                     finished[chain]);
        $display("SHIFT DONE");
        $finish;
    end

endmodule
