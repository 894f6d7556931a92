// ============================================================================
// dsc_tlast_unknown.sv    Forces dsc_tlast to X from the first descriptor
// ============================================================================

module four_state_fault;

    initial begin
        wait (four_state_tb.dsc_tvalid === 1'b1);
        force four_state_tb.dsc_tlast = 1'bx;
    end

endmodule
