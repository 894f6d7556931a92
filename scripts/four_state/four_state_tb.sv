// ============================================================================
// four_state_tb.sv    Unknown-value check of the outputs in Icarus
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

    // ========================================================================
    // Limits, register map and ring codes
    // ========================================================================

    localparam int  MAX_BEATS         = 8192;
    localparam int  MAX_CONFIG        = 512;
    localparam int  MAX_FRAMES        = 8;
    localparam int  RUN_LIMIT_CYCLES  = 400000;
    localparam int  READ_LIMIT_CYCLES = 4000;
    localparam int  PRINT_LIMIT       = 4;
    localparam real CORE_PERIOD_NS    = 8.333;
    localparam real RING_PERIOD_NS    = 40.0;
    localparam real RING_PHASE_NS     = 13.7;

    localparam logic [5:0]  NODE_ID      = 6'd1;
    localparam logic [9:0]  REG_CONTROL  = 10'h000;
    localparam logic [9:0]  REG_ID       = 10'h007;
    localparam logic [31:0] ID_VALUE     = 32'h4D4F_5301;
    localparam logic [1:0]  CMD_WRITE    = 2'd1;
    localparam logic [1:0]  CMD_READ     = 2'd2;
    localparam logic [1:0]  CMD_RESPONSE = 2'd3;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================

    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    logic        cur_tvalid    = 1'b0;
    logic        cur_tready;
    logic [31:0] cur_tdata     = '0;
    logic        cur_tuser     = 1'b0;
    logic        cur_tlast     = 1'b0;
    logic        pri_tvalid    = 1'b0;
    logic        pri_tready;
    logic [63:0] pri_tdata     = '0;
    logic        pri_tuser     = 1'b0;
    logic        pri_tlast     = 1'b0;
    logic        cls_tvalid;
    logic        cls_tready    = 1'b0;
    logic [15:0] cls_tdata;
    logic        cls_tuser;
    logic        cls_tlast;
    logic        dsc_tvalid;
    logic        dsc_tready    = 1'b0;
    logic [31:0] dsc_tdata;
    logic        dsc_tlast;
    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data  = '0;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic [8:0]  scan_out;

    alsephina_mos dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .cur_tvalid     (cur_tvalid),
        .cur_tready     (cur_tready),
        .cur_tdata      (cur_tdata),
        .cur_tuser      (cur_tuser),
        .cur_tlast      (cur_tlast),
        .pri_tvalid     (pri_tvalid),
        .pri_tready     (pri_tready),
        .pri_tdata      (pri_tdata),
        .pri_tuser      (pri_tuser),
        .pri_tlast      (pri_tlast),
        .cls_tvalid     (cls_tvalid),
        .cls_tready     (cls_tready),
        .cls_tdata      (cls_tdata),
        .cls_tuser      (cls_tuser),
        .cls_tlast      (cls_tlast),
        .dsc_tvalid     (dsc_tvalid),
        .dsc_tready     (dsc_tready),
        .dsc_tdata      (dsc_tdata),
        .dsc_tlast      (dsc_tlast),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (9'h0),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Case data
    // ========================================================================

    string       case_dir;
    logic [35:0] cur_mem    [0:MAX_BEATS-1];
    logic [67:0] pri_mem    [0:MAX_BEATS-1];
    logic [19:0] cls_mem    [0:MAX_BEATS-1];
    logic [35:0] dsc_mem    [0:MAX_BEATS-1];
    logic [63:0] config_mem [0:MAX_CONFIG-1];
    logic [31:0] expect_mem [0:12];

    int cur_count;
    int pri_count;
    int cls_count;
    int dsc_count;
    int config_count;
    int frame_width;
    int frame_height;
    int frame_total;
    int cur_frame_start [0:MAX_FRAMES];
    int pri_frame_start [0:MAX_FRAMES];
    int errors = 0;

    task automatic bench_error(input string message);
        errors++;
        $display("ERROR %0.1f ns: %s", $realtime, message);
    endtask

    // Frame k of a stream starts at its k-th beat with tuser set, which
    // holds for a case without malformed frames.
    task automatic load_case();
        int frames;

        $readmemh({case_dir, "/expect.hex"}, expect_mem);
        cur_count    = expect_mem[0];
        pri_count    = expect_mem[1];
        cls_count    = expect_mem[2];
        dsc_count    = expect_mem[3];
        config_count = expect_mem[4];
        frame_width  = expect_mem[10];
        frame_height = expect_mem[11];
        frame_total  = expect_mem[12];
        if (expect_mem[12] === 'x || frame_total < 1 || frame_total > MAX_FRAMES || cur_count > MAX_BEATS ||
            pri_count > MAX_BEATS || cls_count > MAX_BEATS || dsc_count > MAX_BEATS || config_count > MAX_CONFIG) begin
            bench_error({"case ", case_dir, " is missing or larger than the bench"});
            $display("RUN DONE");
            $finish;
        end
        if (expect_mem[9] != dut.LABELS)
            bench_error($sformatf("case is built for LABELS %0d, the RTL has %0d", expect_mem[9], dut.LABELS));

        $readmemh({case_dir, "/cur.hex"}, cur_mem, 0, cur_count - 1);
        $readmemh({case_dir, "/pri.hex"}, pri_mem, 0, pri_count - 1);
        $readmemh({case_dir, "/cls.hex"}, cls_mem, 0, cls_count - 1);
        if (dsc_count > 0) $readmemh({case_dir, "/dsc.hex"}, dsc_mem, 0, dsc_count - 1);
        $readmemh({case_dir, "/config.hex"}, config_mem, 0, config_count - 1);

        frames = 0;
        for (int i = 0; i < cur_count; i++)
            if (cur_mem[i][33] === 1'b1) begin
                if (frames < MAX_FRAMES) cur_frame_start[frames] = i;
                frames++;
            end
        cur_frame_start[frame_total] = cur_count;
        if (frames != frame_total || cur_mem[cur_count - 1] === 'x)
            bench_error($sformatf("cur.hex holds %0d frame starts, the case %0d", frames, frame_total));

        frames = 0;
        for (int i = 0; i < pri_count; i++)
            if (pri_mem[i][65] === 1'b1) begin
                if (frames < MAX_FRAMES) pri_frame_start[frames] = i;
                frames++;
            end
        if (frames != frame_total || pri_mem[pri_count - 1] === 'x)
            bench_error($sformatf("pri.hex holds %0d frame starts, the case %0d", frames, frame_total));
        if (cls_mem[cls_count - 1] === 'x || config_mem[config_count - 1] === 'x ||
            (dsc_count > 0 && dsc_mem[dsc_count - 1] === 'x))
            bench_error("a case file is shorter than expect.hex says");

        $display("CASE %0d x %0d, %0d frames, %0d cur, %0d pri, %0d cls, %0d dsc beats, %0d writes",
                 frame_width, frame_height, frame_total, cur_count, pri_count, cls_count, dsc_count, config_count);
    endtask

    // ========================================================================
    // Unknown-value checks
    // ========================================================================

    // Checks start at the first edge of each clock after its reset falls.
    bit     core_checking = 1'b0;
    bit     ring_checking = 1'b0;
    longint core_edges    = 0;
    longint ring_edges    = 0;

    localparam int SIGNALS = 15;
    string  signal_name    [0:SIGNALS-1];
    longint unknown_count  [0:SIGNALS-1];
    longint checked_count  [0:SIGNALS-1];

    initial begin
        signal_name[0]  = "cur_tready";
        signal_name[1]  = "pri_tready";
        signal_name[2]  = "cls_tvalid";
        signal_name[3]  = "cls_tuser";
        signal_name[4]  = "cls_tlast";
        signal_name[5]  = "cls_tdata";
        signal_name[6]  = "dsc_tvalid";
        signal_name[7]  = "dsc_tlast";
        signal_name[8]  = "dsc_tdata";
        signal_name[9]  = "ring_out_valid";
        signal_name[10] = "ring_out_data";
        signal_name[11] = "scan_out";
        signal_name[12] = "cls_tuser_idle";
        signal_name[13] = "cls_tlast_idle";
        signal_name[14] = "dsc_tlast_idle";
        for (int i = 0; i < SIGNALS; i++) begin
            unknown_count[i] = 0;
            checked_count[i] = 0;
        end
    end

    function automatic bit unknown_bit(input logic value);
        return value !== 1'b0 && value !== 1'b1;
    endfunction

    // Bits are tested one at a time, because $isunknown of a concatenation
    // is unreliable in Icarus.
    task automatic check_bits(input int signal, input logic [63:0] value, input int width);
        bit found;
        found = 1'b0;
        for (int i = 0; i < width; i++)
            if (unknown_bit(value[i])) found = 1'b1;
        checked_count[signal]++;
        if (found) begin
            unknown_count[signal]++;
            if (unknown_count[signal] <= PRINT_LIMIT)
                $display("UNKNOWN %s at %0.1f ns: %b", signal_name[signal], $realtime, value[31:0]);
        end
    endtask

    always @(negedge core_rst_n) core_checking <= 1'b1;
    always @(negedge ring_rst_n) ring_checking <= 1'b1;

    // tuser and tlast are checked while their valid is low as well
    always @(posedge core_clk) if (core_checking) begin
        core_edges++;
        check_bits(0, cur_tready, 1);
        check_bits(1, pri_tready, 1);
        check_bits(2, cls_tvalid, 1);
        if (cls_tvalid === 1'b1) begin
            check_bits(3, cls_tuser, 1);
            check_bits(4, cls_tlast, 1);
            check_bits(5, cls_tdata, 16);
        end else begin
            check_bits(12, cls_tuser, 1);
            check_bits(13, cls_tlast, 1);
        end
        check_bits(6, dsc_tvalid, 1);
        if (dsc_tvalid === 1'b1) begin
            check_bits(7, dsc_tlast, 1);
            check_bits(8, dsc_tdata, 32);
        end else
            check_bits(14, dsc_tlast, 1);
        check_bits(11, scan_out, 9);
    end

    always @(posedge ring_clk) if (ring_checking) begin
        ring_edges++;
        check_bits(9, ring_out_valid, 1);
        if (ring_out_valid === 1'b1)
            check_bits(10, ring_out_data, 32);
    end

    // ========================================================================
    // Stream drivers
    // ========================================================================

    int cur_next  = 0;
    int cur_limit = 0;
    int pri_next  = 0;
    int pri_limit = 0;

    always @(posedge core_clk) begin
        if (cur_tvalid === 1'b1 && cur_tready === 1'b1) cur_next++;
        if (core_rst_n && cur_next < cur_limit) begin
            cur_tvalid <= 1'b1;
            cur_tuser  <= cur_mem[cur_next][33];
            cur_tlast  <= cur_mem[cur_next][32];
            cur_tdata  <= cur_mem[cur_next][31:0];
        end else
            cur_tvalid <= 1'b0;
    end

    always @(posedge core_clk) begin
        if (pri_tvalid === 1'b1 && pri_tready === 1'b1) pri_next++;
        if (core_rst_n && pri_next < pri_limit) begin
            pri_tvalid <= 1'b1;
            pri_tuser  <= pri_mem[pri_next][65];
            pri_tlast  <= pri_mem[pri_next][64];
            pri_tdata  <= pri_mem[pri_next][63:0];
        end else
            pri_tvalid <= 1'b0;
    end

    // ========================================================================
    // Output monitors
    // ========================================================================

    int          cls_seen       = 0;
    int          cls_mismatches = 0;
    int          dsc_seen       = 0;
    int          dsc_mismatches = 0;
    logic [15:0] stall_random   = 16'hACE1;

    // a stall on either output in about one cycle of eight
    always @(posedge core_clk) begin
        stall_random = {stall_random[14:0], stall_random[15] ^ stall_random[13] ^ stall_random[12] ^ stall_random[10]};
        cls_tready <= stall_random[2:0] != 3'd0;
        dsc_tready <= stall_random[5:3] != 3'd0;
    end

    always @(posedge core_clk) begin
        if (core_rst_n && cls_tvalid === 1'b1 && cls_tready === 1'b1) begin
            if (cls_seen >= cls_count || {cls_tuser, cls_tlast, cls_tdata} !== cls_mem[cls_seen][17:0]) begin
                cls_mismatches++;
                if (cls_mismatches <= PRINT_LIMIT)
                    $display("MISMATCH cls beat %0d: user %b last %b data %04h, expected %05h",
                             cls_seen, cls_tuser, cls_tlast, cls_tdata, cls_mem[cls_seen][17:0]);
            end
            cls_seen++;
        end
        if (core_rst_n && dsc_tvalid === 1'b1 && dsc_tready === 1'b1) begin
            if (dsc_seen >= dsc_count || {dsc_tlast, dsc_tdata} !== dsc_mem[dsc_seen][32:0]) begin
                dsc_mismatches++;
                if (dsc_mismatches <= PRINT_LIMIT)
                    $display("MISMATCH dsc beat %0d: last %b data %08h, expected %09h",
                             dsc_seen, dsc_tlast, dsc_tdata, dsc_mem[dsc_seen][32:0]);
            end
            dsc_seen++;
        end
    end

    // ========================================================================
    // Ring master
    // ========================================================================

    int          responses       = 0;
    bit          in_response     = 1'b0;
    logic [31:0] response_header = '0;
    logic [31:0] response_data   = '0;

    // A response header from this node replaces the header of an empty
    // packet, and its data word follows at the next edge.
    always @(posedge ring_clk) begin
        if (ring_rst_n && ring_out_valid === 1'b1) begin
            if (in_response) begin
                response_data = ring_out_data;
                responses++;
                in_response = 1'b0;
            end else if (ring_out_data[31:30] === CMD_RESPONSE && ring_out_data[29:24] === NODE_ID) begin
                response_header = ring_out_data;
                in_response     = 1'b1;
            end
        end else
            in_response = 1'b0;
    end

    task automatic ring_put(input logic valid, input logic [31:0] data);
        @(posedge ring_clk);
        ring_in_valid <= valid;
        ring_in_data  <= data;
    endtask

    function automatic logic [31:0] ring_header(input logic [1:0] command, input logic [9:0] index);
        return {command, NODE_ID, 1'b0, 13'd0, index};
    endfunction

    task automatic ring_write(input logic [9:0] index, input logic [31:0] value);
        ring_put(1'b1, ring_header(CMD_WRITE, index));
        ring_put(1'b1, value);
    endtask

    // empty packets go round until the response returns
    task automatic ring_read(input logic [9:0] index, output logic [31:0] value, output logic error);
        int earlier;
        int waited;
        earlier = responses;
        ring_put(1'b1, ring_header(CMD_READ, index));
        ring_put(1'b1, 32'h0);
        waited = 0;
        while (responses == earlier && waited < READ_LIMIT_CYCLES) begin
            ring_put(1'b1, 32'h0);
            ring_put(1'b1, 32'h0);
            waited += 2;
        end
        ring_put(1'b0, 32'h0);
        if (responses == earlier) begin
            bench_error($sformatf("no response to the read of index %03h", index));
            value = 'x;
            error = 1'b1;
        end else begin
            value = response_data;
            error = response_header[23];
            if (response_header[9:0] !== index)
                bench_error($sformatf("response header %08h to the read of index %03h", response_header, index));
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // Reads answer with an error until the ring domain sees the core out
    // of reset.
    task automatic wait_core();
        logic [31:0] value;
        logic        error;
        for (int i = 0; i < 64; i++) begin
            ring_read(REG_ID, value, error);
            if (error === 1'b0) begin
                if (value !== ID_VALUE) bench_error($sformatf("ID read %08h", value));
                return;
            end
            repeat (4) @(posedge ring_clk);
        end
        bench_error("the ring never saw the core out of reset");
    endtask

    task automatic apply_config(input int frame);
        logic [31:0] value;
        logic        error;
        int          written;
        written = 0;
        for (int i = 0; i < config_count; i++)
            if (config_mem[i][63:48] == frame) begin
                ring_write(config_mem[i][41:32], config_mem[i][31:0]);
                written++;
            end
        // the read follows the writes through the FIFO
        if (written > 0) begin
            ring_read(REG_CONTROL, value, error);
            if (error !== 1'b0)
                bench_error($sformatf("frame %0d: CONTROL read after %0d writes gave an error", frame, written));
        end
    endtask

    // Frame k's writes go in once frame k-1 has its first class beat out,
    // and its pixels once the prior stream is seven rows ahead.
    task automatic run_frames();
        int target;
        for (int frame = 0; frame < frame_total; frame++) begin
            if (frame > 0) wait (cls_seen > (frame - 1) * frame_width * frame_height);
            apply_config(frame);
            pri_limit = pri_count;
            target = pri_frame_start[frame] + 7 * (frame_width / 8);
            if (target > pri_count) target = pri_count;
            wait (pri_next >= target);
            core_cycles(16);
            cur_limit = cur_frame_start[frame + 1];
        end
        wait (cls_seen >= cls_count && dsc_seen >= dsc_count);
    endtask

    longint core_cycle = 0;
    always @(posedge core_clk) core_cycle++;

    initial begin
        if (!$value$plusargs("case_dir=%s", case_dir)) begin
            bench_error("no +case_dir given");
            $display("RUN DONE");
            $finish;
        end
        load_case();

        // both resets fall after time 0, so that asynchronous resets see an edge
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.45);
        ring_rst_n = 1'b1;
        core_cycles(8);
        #(CORE_PERIOD_NS * 0.31);
        core_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        wait_core();

        fork
            run_frames();
            begin
                wait (core_cycle > RUN_LIMIT_CYCLES);
                bench_error($sformatf("watchdog: %0d of %0d cls and %0d of %0d dsc beats after %0d cycles",
                                      cls_seen, cls_count, dsc_seen, dsc_count, core_cycle));
            end
        join_any
        core_cycles(200);

        for (int i = 0; i < SIGNALS; i++)
            $display("SIGNAL %s checked %0d unknown %0d", signal_name[i], checked_count[i], unknown_count[i]);
        $display("EDGES core %0d ring %0d", core_edges, ring_edges);
        $display("BEATS cls %0d of %0d mismatches %0d dsc %0d of %0d mismatches %0d",
                 cls_seen, cls_count, cls_mismatches, dsc_seen, dsc_count, dsc_mismatches);
        $display("ERRORS %0d", errors);
        $display("RUN DONE");
        $finish;
    end

endmodule
