// ============================================================================
// priority_encoder.sv    Lowest set bit of a request vector
// ============================================================================

module priority_encoder #(
    parameter int WIDTH      = 129,
    parameter int INDEX_BITS = 8
) (
    input  logic [WIDTH-1:0]      request,
    output logic                  found,
    output logic [INDEX_BITS-1:0] index
);

    localparam int LEVELS = $clog2(WIDTH);
    localparam int SIZE   = 1 << LEVELS;

    logic [SIZE-1:0] padded;

    assign padded = SIZE'(request);

    // Node n of level l covers bits n*2^l to n*2^l + 2^l - 1 and holds the
    // offset of its lowest request. Each level takes the lower half when it
    // has a request, so the depth is one mux per level.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int NODES = SIZE >> level;

        logic [NODES-1:0] node_found;

        if (level == 0) begin : g_leaf
            assign node_found = padded;
        end else begin : g_pair
            logic [NODES-1:0][LEVELS-1:0] node_offset;

            for (genvar node = 0; node < NODES; node++) begin : g_node
                logic lower_found;
                logic upper_found;

                assign lower_found = g_level[level-1].node_found[2*node];
                assign upper_found = g_level[level-1].node_found[2*node+1];
                assign node_found[node] = lower_found | upper_found;

                if (level == 1) begin : g_first
                    assign node_offset[node] = LEVELS'(!lower_found);
                end else begin : g_next
                    assign node_offset[node] = lower_found
                        ? g_level[level-1].g_pair.node_offset[2*node]
                        : (g_level[level-1].g_pair.node_offset[2*node+1] | LEVELS'(1 << (level - 1)));
                end
            end
        end
    end

    assign found = g_level[LEVELS].node_found[0];
    assign index = INDEX_BITS'(g_level[LEVELS].g_pair.node_offset[0]);

endmodule
