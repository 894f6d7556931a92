// ============================================================================
// alsephina_mos_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module alsephina_mos_tb;

    // ========================================================================
    // Limits, register map and ring codes
    // ========================================================================

    localparam int MAX_CUR    = 65536;
    localparam int MAX_PRI    = 16384;
    localparam int MAX_CLS    = 65536;
    localparam int MAX_DSC    = 16384;
    localparam int MAX_CONFIG = 1024;
    localparam int MAX_FRAMES = 16;

    localparam int  IDLE_LIMIT_CYCLES  = 60000;
    localparam int  RUN_LIMIT_CYCLES   = 4000000;
    localparam int  READ_LIMIT_CYCLES  = 4000;
    localparam int  PRINT_LIMIT        = 12;
    localparam int  LATENCY_LIMIT      = 18;
    localparam int  PRIOR_LEAD_ROWS    = 6;
    localparam int  HANG_LIMIT_CYCLES  = 4000;
    localparam real SWAP_HOLD_NS       = 3600.0;
    localparam real RING_PERIOD_NS     = 40.0;
    localparam real RING_PHASE_NS      = 13.7;

    localparam logic [5:0] NODE_ID    = 6'd1;
    localparam logic [5:0] OTHER_NODE = 6'd5;
    localparam logic [5:0] FAR_NODE   = 6'd42;

    localparam logic [9:0] REG_CONTROL       = 10'h000;
    localparam logic [9:0] REG_STATUS        = 10'h001;
    localparam logic [9:0] REG_FRAME_SIZE    = 10'h002;
    localparam logic [9:0] REG_THRESHOLD     = 10'h003;
    localparam logic [9:0] REG_REFUSED_COUNT = 10'h004;
    localparam logic [9:0] REG_DROP_COUNT    = 10'h005;
    localparam logic [9:0] REG_FRAME_COUNT   = 10'h006;
    localparam logic [9:0] REG_ID            = 10'h007;
    localparam logic [9:0] REG_COEF_0        = 10'h010;
    localparam logic [9:0] REG_WEIGHT_0      = 10'h020;
    localparam logic [9:0] REG_RING_STATUS   = 10'h3FF;

    localparam logic [31:0] ID_VALUE          = 32'h4D4F_5301;
    localparam logic [31:0] FRAME_SIZE_RESET  = 32'h02D0_0500;
    localparam logic [31:0] STATUS_ERROR_BITS = 32'h0000_001E;
    localparam logic [31:0] STATUS_PENDING    = 32'h0000_0001;
    localparam logic [31:0] STATUS_SHADOW_ERR = 32'h0000_0040;
    localparam logic [31:0] STATUS_CHECKED    = 32'h0000_007F;

    localparam logic [1:0] CMD_WRITE    = 2'd1;
    localparam logic [1:0] CMD_READ     = 2'd2;
    localparam logic [1:0] CMD_RESPONSE = 2'd3;

    // what the node must do with each word it is sent
    localparam logic [2:0] WORD_IDLE         = 3'd0;
    localparam logic [2:0] WORD_PASS         = 3'd1;
    localparam logic [2:0] WORD_TAKEN        = 3'd2;
    localparam logic [2:0] WORD_EMPTY_HEADER = 3'd3;
    localparam logic [2:0] WORD_EMPTY_DATA   = 3'd4;
    localparam logic [2:0] WORD_FREE         = 3'd5;

    typedef struct packed {
        logic [2:0]  kind;
        logic        valid;
        logic [31:0] data;
    } ring_word_t;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================

    real  core_period_ns = 8.333;
    logic clocks_on      = 1'b0;
    bit   core_stopped   = 1'b0;

    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    logic        cur_tvalid = 1'b0;
    logic        cur_tready;
    logic [31:0] cur_tdata  = '0;
    logic        cur_tuser  = 1'b0;
    logic        cur_tlast  = 1'b0;
    logic        pri_tvalid = 1'b0;
    logic        pri_tready;
    logic [63:0] pri_tdata  = '0;
    logic        pri_tuser  = 1'b0;
    logic        pri_tlast  = 1'b0;
    logic        cls_tvalid;
    logic        cls_tready = 1'b0;
    logic [15:0] cls_tdata;
    logic        cls_tuser;
    logic        cls_tlast;
    logic        dsc_tvalid;
    logic        dsc_tready = 1'b0;
    logic [31:0] dsc_tdata;
    logic        dsc_tlast;
    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data  = '0;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        scan_en   = 1'b0;
    logic        scan_mode = 1'b0;
    logic [8:0]  scan_in   = '0;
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
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // The ring clock starts at an odd offset and runs 4.8 core periods, so
    // the phase between the clocks keeps moving. A stopped core clock
    // finishes its high phase and then stays low.
    initial begin
        wait (clocks_on);
        forever begin
            #(core_period_ns / 2.0);
            if (core_clk || !core_stopped) core_clk = ~core_clk;
        end
    end

    initial begin
        wait (clocks_on);
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Run settings
    // ========================================================================

    string test_name     = "workload";
    string case_name     = "";
    int    seed          = 1;
    int    cur_gap_pct   = 0;
    int    pri_gap_pct   = 0;
    int    cls_stall_pct = 0;
    int    dsc_stall_pct = 0;
    int    noise_window  = 0;
    int    error_count   = 0;
    bit    verbose       = 1'b0;
    int    idle_printed  = 0;
    bit    run_over      = 1'b0;
    bit    prior_lead    = 1'b1;

    // A run or step that covers one review finding names it in the errors
    // that it can cause: unanswered reads and class mismatches, and label
    // and descriptor mismatches too where the finding is about labels.
    string subject        = "";
    bit    subject_labels = 1'b0;

    // Over a window of pixels, counted at the current stream, cls_tready
    // follows a fixed pattern and the other streams neither gap nor stall.
    typedef struct {
        int first;
        int last;
        int period;
        int low;
    } stall_window_t;

    stall_window_t stall_windows [$];

    function automatic int stall_window_at(input int pixel);
        foreach (stall_windows[i])
            if (pixel >= stall_windows[i].first && pixel < stall_windows[i].last) return i;
        return -1;
    endfunction

    int printed_lines  = 0;
    int mismatch_limit = PRINT_LIMIT;

    task automatic fail(input string message);
        error_count++;
        printed_lines++;
        if (printed_lines <= 4 * PRINT_LIMIT)
            $display("ERROR %0.1f ns: %s", $realtime, message);
    endtask

    task automatic fail_tagged(input string message, input bit in_subject);
        fail(subject == "" || !(in_subject || subject_labels) ? message : {subject, ": ", message});
    endtask

    task automatic test_summary();
        $display("SUMMARY test %s case %s: %0d cur, %0d pri, %0d cls, %0d dsc beats, %0d errors",
                 test_name, case_name, cur_taken, pri_taken, cls_seen, dsc_seen, error_count);
    endtask

    // the caller stops here, so no line follows the verdict
    task automatic finish_run();
        if (run_over) wait (!run_over);
        run_over = 1'b1;
        test_summary();
        $display("FIGURE cycles %0d", core_cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
        wait (!run_over);
    endtask

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // random percentages apply only in the noisy windows of a run
    function automatic bit chance(input logic [31:0] random, input int pct);
        if (noise_window > 0 && ((core_cycle / noise_window) % 2) == 0)
            return 1'b0;
        return (random % 100) < pct;
    endfunction

    // ========================================================================
    // Case data
    // ========================================================================

    logic [35:0] cur_mem    [MAX_CUR];
    logic [67:0] pri_mem    [MAX_PRI];
    logic [19:0] cls_mem    [MAX_CLS];
    logic [35:0] dsc_mem    [MAX_DSC];
    logic [63:0] config_mem [MAX_CONFIG];
    logic [31:0] expect_mem [16];

    int cur_count;
    int pri_count;
    int cls_count;
    int dsc_count;
    int config_count;
    int frame_width;
    int frame_height;
    int frame_pixels;
    int frame_total;
    int labels;

    int cur_pixel       [MAX_CUR];
    int cur_frame_start [MAX_FRAMES + 1];
    int pri_frame_start [MAX_FRAMES + 1];
    bit config_done     [MAX_CONFIG];

    task automatic load_case();
        string folder;
        int    pixel;
        int    frames;
        int    row_beats;
        bit    waiting;

        folder = {"tests/cases/", case_name, "/"};

        // unread entries keep a pattern that no generated line can hold
        foreach (expect_mem[i]) expect_mem[i] = '1;
        $readmemh({folder, "expect.hex"}, expect_mem, 0, 12);
        if (expect_mem[12] == '1 || expect_mem[12] == 0 || expect_mem[12] > MAX_FRAMES) begin
            $display("ERROR case %s: expect.hex is missing or unreadable", case_name);
            error_count++;
            finish_run();
        end

        cur_count    = expect_mem[0];
        pri_count    = expect_mem[1];
        cls_count    = expect_mem[2];
        dsc_count    = expect_mem[3];
        config_count = expect_mem[4];
        labels       = expect_mem[9];
        frame_width  = expect_mem[10];
        frame_height = expect_mem[11];
        frame_total  = expect_mem[12];
        frame_pixels = frame_width * frame_height;

        if (cur_count > MAX_CUR || pri_count > MAX_PRI || cls_count > MAX_CLS ||
            dsc_count > MAX_DSC || config_count > MAX_CONFIG) begin
            $display("ERROR case %s is larger than the bench's memories", case_name);
            error_count++;
            finish_run();
        end

        foreach (cur_mem[i]) cur_mem[i] = '1;
        foreach (pri_mem[i]) pri_mem[i] = '1;
        foreach (cls_mem[i]) cls_mem[i] = '1;
        foreach (dsc_mem[i]) dsc_mem[i] = '1;
        foreach (config_mem[i]) config_mem[i] = '1;
        if (cur_count > 0)    $readmemh({folder, "cur.hex"}, cur_mem, 0, cur_count - 1);
        if (pri_count > 0)    $readmemh({folder, "pri.hex"}, pri_mem, 0, pri_count - 1);
        if (cls_count > 0)    $readmemh({folder, "cls.hex"}, cls_mem, 0, cls_count - 1);
        if (dsc_count > 0)    $readmemh({folder, "dsc.hex"}, dsc_mem, 0, dsc_count - 1);
        if (config_count > 0) $readmemh({folder, "config.hex"}, config_mem, 0, config_count - 1);

        // file checks
        for (int i = 0; i < cur_count; i++)
            if (cur_mem[i][35:34] != 0) fail($sformatf("cur.hex line %0d missing or malformed", i));
        for (int i = 0; i < pri_count; i++)
            if (pri_mem[i][67:66] != 0) fail($sformatf("pri.hex line %0d missing or malformed", i));
        for (int i = 0; i < cls_count; i++)
            if (cls_mem[i][19:18] != 0) fail($sformatf("cls.hex line %0d missing or malformed", i));
        for (int i = 0; i < dsc_count; i++)
            if (dsc_mem[i][35:33] != 0) fail($sformatf("dsc.hex line %0d missing or malformed", i));
        for (int i = 0; i < config_count; i++)
            if (config_mem[i][63:48] >= frame_total)
                fail($sformatf("config.hex line %0d missing or for no frame", i));
        if (frame_width % 8 != 0 || frame_width < 16 || frame_height < 12)
            fail($sformatf("case frame size %0d x %0d is outside the specification", frame_width, frame_height));
        if (cls_count != frame_total * frame_pixels)
            fail($sformatf("case has %0d class beats for %0d frames of %0d pixels", cls_count, frame_total, frame_pixels));
        if (dsc_count % 3 != 0)
            fail($sformatf("case has %0d descriptor beats, not whole descriptors", dsc_count));

        // frame starts of the current stream, by the specification's drop rule
        pixel   = 0;
        frames  = 0;
        waiting = 1'b1;
        foreach (cur_frame_start[i]) cur_frame_start[i] = cur_count;
        for (int i = 0; i < cur_count; i++) begin
            cur_pixel[i] = -1;
            if (waiting && cur_mem[i][33]) begin
                waiting = 1'b0;
                if (frames < MAX_FRAMES) cur_frame_start[frames] = i;
                frames++;
            end
            if (!waiting) begin
                cur_pixel[i] = pixel;
                pixel++;
                if (pixel % frame_pixels == 0) waiting = 1'b1;
            end
        end
        if (pixel != cls_count || frames != frame_total)
            fail($sformatf("cur.hex holds %0d pixels in %0d frames, the case %0d in %0d",
                           pixel, frames, cls_count, frame_total));

        // frame starts of the prior stream
        row_beats = frame_width / 8;
        pixel     = 0;
        frames    = 0;
        waiting   = 1'b1;
        foreach (pri_frame_start[i]) pri_frame_start[i] = pri_count;
        for (int i = 0; i < pri_count; i++) begin
            if (waiting && pri_mem[i][65]) begin
                waiting = 1'b0;
                if (frames < MAX_FRAMES) pri_frame_start[frames] = i;
                frames++;
            end
            if (!waiting) begin
                pixel++;
                if (pixel % (row_beats * frame_height) == 0) waiting = 1'b1;
            end
        end
        if (frames != frame_total)
            fail($sformatf("pri.hex holds %0d prior frames, the case %0d", frames, frame_total));

        foreach (config_done[i]) config_done[i] = 1'b0;

        $display("CASE %s: %0d x %0d, %0d frames, %0d cur, %0d pri, %0d cls, %0d dsc beats, %0d writes, LABELS %0d",
                 case_name, frame_width, frame_height, frame_total, cur_count, pri_count,
                 cls_count, dsc_count, config_count, labels);
    endtask

    // ========================================================================
    // Reset tracking
    // ========================================================================

    longint core_cycle      = 0;
    int     core_high_edges = 0;
    longint last_progress   = 0;

    // pre-edge counts: outputs sampled at the first three edges after a
    // release still come from the reset state
    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (!core_rst_n)
            core_high_edges <= 0;
        else if (core_high_edges < 1000)
            core_high_edges <= core_high_edges + 1;
    end

    // scan_mode bypasses the reset synchronizers, so the domain then runs
    // from the first edge after the release
    function automatic bit core_held();
        return !core_rst_n || core_high_edges < (scan_mode ? 1 : 3);
    endfunction

    always @(negedge core_rst_n) begin
        #0.1;
        if (cur_tready || pri_tready || cls_tvalid || dsc_tvalid)
            fail("stream handshake outputs not low at once on core reset");
    end

    always @(negedge ring_rst_n) begin
        #0.1;
        if (ring_out_valid)
            fail("ring_out_valid not low at once on ring reset");
    end

    // ========================================================================
    // Current stream driver
    // ========================================================================

    int          cur_next        = 0;
    int          cur_limit       = 0;
    int          cur_taken       = 0;
    bit          cur_holding     = 1'b0;
    bit          cur_restart     = 1'b0;
    bit          cur_extra_taken = 1'b0;
    logic        cur_extra       = 1'b0;
    logic        cur_starved     = 1'b0;
    int          cur_junk        = 0;
    logic [31:0] cur_random      = 32'h0000_0001;
    int          cur_jump        = -1;
    bit          cur_pause       = 1'b0;
    bit          offer_in_reset  = 1'b0;

    function automatic int cur_window();
        return stall_window_at(cur_next < cur_count ? cur_pixel[cur_next] : -1);
    endfunction

    always @(posedge core_clk) begin
        if (!core_rst_n && cur_jump >= 0) begin
            // a source that restarts elsewhere withdraws its beat in reset
            cur_next    = cur_jump;
            cur_jump    = -1;
            cur_holding = 1'b0;
            cur_tvalid  <= 1'b0;
            cur_extra   <= 1'b0;
            cur_starved <= 1'b0;
        end else if (!core_rst_n && !offer_in_reset) begin
            // a dropped beat offered from reset on, taken when ready rises
            if (cur_restart) begin
                cur_restart = 1'b0;
                cur_next    = 0;
                cur_holding = 1'b1;
                cur_tvalid <= 1'b1;
                cur_tuser  <= 1'b0;
                cur_tlast  <= 1'b0;
                cur_tdata  <= 32'h5A5A_0F0F;
                cur_extra  <= 1'b1;
            end
        end else begin
            if (cur_tvalid && cur_tready) begin
                if (cur_extra) begin
                    cur_extra_taken = 1'b1;
                    if (cur_junk > 0) cur_junk--;
                end else begin
                    cur_next++;
                    cur_taken++;
                end
                cur_holding = 1'b0;
                last_progress = core_cycle;
            end
            if (!cur_holding) begin
                cur_random = next_random(cur_random);
                if (cur_junk > 0) begin
                    cur_holding = 1'b1;
                    cur_tvalid  <= 1'b1;
                    cur_tuser   <= 1'b0;
                    cur_tlast   <= 1'b0;
                    cur_tdata   <= 32'h5A5A_0F0F;
                    cur_extra   <= 1'b1;
                    cur_starved <= 1'b0;
                end else if (!cur_pause && cur_next < cur_limit && cur_next < cur_count &&
                             (cur_window() >= 0 || !chance(cur_random, cur_gap_pct))) begin
                    cur_holding = 1'b1;
                    cur_tvalid  <= 1'b1;
                    cur_tuser   <= cur_mem[cur_next][33];
                    cur_tlast   <= cur_mem[cur_next][32];
                    cur_tdata   <= cur_mem[cur_next][31:0];
                    cur_extra   <= 1'b0;
                    cur_starved <= 1'b0;
                end else begin
                    cur_tvalid  <= 1'b0;
                    cur_extra   <= 1'b0;
                    cur_starved <= cur_next < cur_count;
                end
            end else
                cur_starved <= 1'b0;
        end
    end

    // ========================================================================
    // Prior stream driver
    // ========================================================================

    int          pri_next        = 0;
    int          pri_limit       = 0;
    int          pri_taken       = 0;
    bit          pri_holding     = 1'b0;
    bit          pri_restart     = 1'b0;
    bit          pri_extra_taken = 1'b0;
    logic        pri_extra       = 1'b0;
    logic        pri_behind      = 1'b0;
    bit          pri_paced       = 1'b0;
    int          pri_gate        = MAX_PRI;
    logic [31:0] pri_random      = 32'h0000_0002;
    int          pri_jump        = -1;
    bit          pri_pause       = 1'b0;

    // A paced DMA keeps prior rows up to PRIOR_LEAD_ROWS below the camera's
    // row on offer, across frame boundaries, as a real system's DMA does.
    function automatic int paced_limit();
        int frame;
        int rows;
        frame = 0;
        while (frame + 1 < frame_total && cur_frame_start[frame + 1] <= cur_next) frame++;
        rows = frame * frame_height + PRIOR_LEAD_ROWS + 1;
        if (cur_next > cur_frame_start[frame]) rows += (cur_next - cur_frame_start[frame]) / frame_width;
        if (rows >= frame_total * frame_height) return pri_count;
        return pri_frame_start[rows / frame_height] + (rows % frame_height) * (frame_width / 8);
    endfunction

    always @(posedge core_clk) begin
        if (!core_rst_n && pri_jump >= 0) begin
            pri_next    = pri_jump;
            pri_jump    = -1;
            pri_holding = 1'b0;
            pri_tvalid  <= 1'b0;
            pri_extra   <= 1'b0;
            pri_behind  <= 1'b0;
        end else if (!core_rst_n && !offer_in_reset) begin
            if (pri_restart) begin
                pri_restart = 1'b0;
                pri_next    = 0;
                pri_holding = 1'b1;
                pri_tvalid <= 1'b1;
                pri_tuser  <= 1'b0;
                pri_tlast  <= 1'b0;
                pri_tdata  <= 64'h0F0F_5A5A_C3C3_3C3C;
                pri_extra  <= 1'b1;
            end
        end else begin
            if (pri_tvalid && pri_tready) begin
                if (pri_extra)
                    pri_extra_taken = 1'b1;
                else begin
                    pri_next++;
                    pri_taken++;
                end
                pri_holding = 1'b0;
                last_progress = core_cycle;
            end
            if (!pri_holding) begin
                pri_random = next_random(pri_random);
                if (!pri_pause && pri_next < pri_limit && pri_next < pri_count && pri_next < pri_gate &&
                    (!pri_paced || pri_next < paced_limit()) && !chance(pri_random, pri_gap_pct)) begin
                    pri_holding = 1'b1;
                    pri_tvalid  <= 1'b1;
                    pri_tuser   <= pri_mem[pri_next][65];
                    pri_tlast   <= pri_mem[pri_next][64];
                    pri_tdata   <= pri_mem[pri_next][63:0];
                    pri_extra   <= 1'b0;
                    pri_behind  <= 1'b0;
                end else begin
                    pri_tvalid  <= 1'b0;
                    pri_extra   <= 1'b0;
                    pri_behind  <= pri_next < pri_count;
                end
            end else
                pri_behind <= 1'b0;
        end
    end

    // ========================================================================
    // Class stream monitor
    // ========================================================================

    int          cls_seen       = 0;
    int          cls_mismatches = 0;
    bit          cls_hold       = 1'b0;
    int          hold_beat      = -1;
    int          hold_cycles    = 0;
    int          pattern_window = -1;
    int          pattern_step   = 0;
    bit          cls_waiting    = 1'b0;
    logic [17:0] cls_held       = '0;
    logic [31:0] cls_random     = 32'h0000_0003;
    bit          cls_pause      = 1'b0;

    always @(posedge core_clk) begin
        int window;
        if (core_held()) begin
            if (cls_tvalid) fail("cls_tvalid high while the core is held in reset");
            cls_waiting = 1'b0;
        end else begin
            if ($isunknown({cls_tvalid, cls_tready}) || (cls_tvalid && $isunknown({cls_tuser, cls_tlast, cls_tdata})))
                fail("unknown value on the class stream");

            // a master holds valid and data until the transfer
            if (cls_waiting && (!cls_tvalid || {cls_tuser, cls_tlast, cls_tdata} != cls_held))
                fail($sformatf("cls beat %0d changed before its transfer", cls_seen));

            if (cls_tvalid && cls_tready) begin
                if (cls_seen >= cls_count)
                    fail_tagged($sformatf("cls beat %0d beyond the %0d expected", cls_seen, cls_count), 1'b1);
                else if ({cls_tuser, cls_tlast, cls_tdata} != cls_mem[cls_seen][17:0]) begin
                    cls_mismatches++;
                    if (cls_mismatches <= mismatch_limit)
                        fail_tagged($sformatf("cls beat %0d (frame %0d x %0d y %0d): expected user %b last %b data %04h, got user %b last %b data %04h",
                                       cls_seen, cls_seen / frame_pixels, cls_seen % frame_width,
                                       (cls_seen % frame_pixels) / frame_width,
                                       cls_mem[cls_seen][17], cls_mem[cls_seen][16], cls_mem[cls_seen][15:0],
                                       cls_tuser, cls_tlast, cls_tdata),
                                    cls_tdata[9:8] != cls_mem[cls_seen][9:8]);
                    else
                        error_count++;
                end
                cls_seen++;
                last_progress = core_cycle;
            end

            cls_waiting = cls_tvalid && !cls_tready;
            cls_held    = {cls_tuser, cls_tlast, cls_tdata};
        end

        cls_random = next_random(cls_random);
        window     = cur_window();
        if (hold_beat >= 0 && cls_seen >= hold_beat) begin
            hold_beat = -1;
            cls_hold  = 1'b1;
        end
        if (cls_hold && hold_cycles > 0) begin
            hold_cycles--;
            cls_hold = hold_cycles > 0;
        end
        if (cls_hold)
            cls_tready <= 1'b0;
        else if (window >= 0) begin
            if (window != pattern_window) begin
                pattern_window = window;
                pattern_step   = 0;
            end
            cls_tready  <= pattern_step >= stall_windows[window].low;
            pattern_step = (pattern_step + 1) % stall_windows[window].period;
        end else begin
            pattern_window = -1;
            cls_tready    <= !cls_pause && !chance(cls_random, cls_stall_pct);
        end
    end

    // ========================================================================
    // Descriptor stream monitor
    // ========================================================================

    int          dsc_seen       = 0;
    int          dsc_mismatches = 0;
    bit          dsc_waiting    = 1'b0;
    logic [32:0] dsc_held       = '0;
    logic [31:0] dsc_random     = 32'h0000_0004;
    bit          dsc_pause      = 1'b0;

    always @(posedge core_clk) begin
        if (core_held()) begin
            if (dsc_tvalid) fail("dsc_tvalid high while the core is held in reset");
            dsc_waiting = 1'b0;
        end else begin
            if ($isunknown({dsc_tvalid, dsc_tready}) || (dsc_tvalid && $isunknown({dsc_tlast, dsc_tdata})))
                fail("unknown value on the descriptor stream");

            if (dsc_waiting && (!dsc_tvalid || {dsc_tlast, dsc_tdata} != dsc_held))
                fail($sformatf("dsc beat %0d changed before its transfer", dsc_seen));

            if (dsc_tvalid && dsc_tready) begin
                if (dsc_seen >= dsc_count)
                    fail_tagged($sformatf("dsc beat %0d beyond the %0d expected", dsc_seen, dsc_count), 1'b0);
                else if ({dsc_tlast, dsc_tdata} != dsc_mem[dsc_seen][32:0]) begin
                    dsc_mismatches++;
                    if (dsc_mismatches <= mismatch_limit)
                        fail_tagged($sformatf("dsc beat %0d (descriptor %0d beat %0d): expected last %b data %08h, got last %b data %08h",
                                       dsc_seen, dsc_seen / 3, dsc_seen % 3,
                                       dsc_mem[dsc_seen][32], dsc_mem[dsc_seen][31:0], dsc_tlast, dsc_tdata),
                                    1'b0);
                    else
                        error_count++;
                end
                dsc_seen++;
                last_progress = core_cycle;
            end

            dsc_waiting = dsc_tvalid && !dsc_tready;
            dsc_held    = {dsc_tlast, dsc_tdata};
        end

        dsc_random = next_random(dsc_random);
        dsc_tready <= !dsc_pause && (cur_window() >= 0 || !chance(dsc_random, dsc_stall_pct));
    end

    // ========================================================================
    // Input side checks
    // ========================================================================

    // Phase of the 8-pixel band word at which a window's stall reaches the
    // current stream, for one-cycle and longer stalls
    int stall_phases [2][8];

    always @(posedge core_clk) begin
        int window;
        window = cur_window();
        if (!core_held() && window >= 0 && cur_tvalid && !cur_tready && !cur_extra)
            stall_phases[stall_windows[window].low > 1][cur_pixel[cur_next] % 8]++;
    end

    always @(posedge core_clk) begin
        if (core_held()) begin
            if (cur_tready || pri_tready)
                fail("input ready high before the third core_clk edge after reset");
        end else if ($isunknown({cur_tready, pri_tready}))
            fail("unknown value on cur_tready or pri_tready");
    end

    // ========================================================================
    // Bursts and descriptor stalls
    // ========================================================================

    // In a burst run each input gap, class stall and descriptor stall lasts
    // a drawn number of cycles, and at least one free cycle follows it. The
    // patterns are drawn at the falling edge, so the drivers and monitors
    // read them at the rising edge without a race.
    bit          bursts_on        = 1'b0;
    int          burst_gap_pct    = 0;
    int          burst_prior_pct  = 0;
    int          burst_cls_pct    = 0;
    int          burst_dsc_pct    = 0;
    int          cur_burst        = 0;
    int          pri_burst        = 0;
    int          cls_burst        = 0;
    int          dsc_burst        = 0;
    logic [31:0] burst_random     = 32'h0000_0006;

    localparam int GAP_LONGEST        = 6;
    localparam int CLS_STALL_LONGEST  = 12;
    localparam int DSC_STALL_SHORTEST = 4;
    localparam int DSC_STALL_LONGEST  = 12;

    // A value above 0 is the number of paused cycles left, this one
    // included, and -1 marks the free cycle after a pause.
    function automatic int burst_next(input int left, input int pct, input int shortest, input int longest);
        burst_random = next_random(burst_random);
        if (left > 1) return left - 1;
        if (left == 1) return -1;
        if (burst_random % 100 < pct) return shortest + (burst_random >> 8) % (longest - shortest + 1);
        return 0;
    endfunction

    // Directed descriptor stalls: dsc_tready falls at a drawn point of a
    // frame and stays low until cur_tready has been low for eight cycles,
    // then stays high until the next stall. The first pixel must transfer
    // by the second edge after the first edge with dsc_tready high.
    localparam int STALL_STOPPED_CYCLES = 8;
    localparam int STALL_GIVE_UP_CYCLES = 600;
    localparam int RESUME_LIMIT_EDGES   = 2;

    typedef enum {STALL_FREE, STALL_HOLD, STALL_RESUME} stall_state_t;

    bit           stall_steps_on  = 1'b0;
    stall_state_t stall_state     = STALL_FREE;
    int           stall_countdown = 0;
    int           stall_cycles    = 0;
    int           stall_low_run   = 0;
    int           resume_edges    = 0;
    int           stalls_done     = 0;
    int           stalls_late     = 0;
    int           stalls_unfelt   = 0;
    int           resume_delays [8];

    function automatic bit stall_may_start();
        int pixel;
        int row;
        if (!cur_tvalid || cur_next >= cur_limit || cur_next >= cur_count || cur_pixel[cur_next] < 0)
            return 1'b0;
        pixel = cur_pixel[cur_next] % frame_pixels;
        row   = pixel / frame_width;
        return row >= 2 && row < frame_height - 3;
    endfunction

    function automatic int stall_spacing();
        burst_random = next_random(burst_random);
        return 16 + burst_random % 80;
    endfunction

    always @(negedge core_clk) begin
        bit stall_low;

        if (bursts_on) begin
            cur_burst = burst_next(cur_burst, burst_gap_pct, 1, GAP_LONGEST);
            pri_burst = burst_next(pri_burst, burst_prior_pct, 1, GAP_LONGEST);
            cls_burst = burst_next(cls_burst, burst_cls_pct, 1, CLS_STALL_LONGEST);
            dsc_burst = burst_next(dsc_burst, burst_dsc_pct, DSC_STALL_SHORTEST, DSC_STALL_LONGEST);
        end else begin
            cur_burst = 0;
            pri_burst = 0;
            cls_burst = 0;
            dsc_burst = 0;
        end

        // stall sequence, one step per cycle
        stall_low = 1'b0;
        if (!stall_steps_on || core_held())
            stall_state = STALL_FREE;
        else case (stall_state)
            STALL_FREE: begin
                if (stall_countdown > 0)
                    stall_countdown--;
                else if (stall_may_start()) begin
                    stall_state   = STALL_HOLD;
                    stall_cycles  = 0;
                    stall_low_run = 0;
                    stall_low     = 1'b1;
                end
            end
            STALL_HOLD: begin
                stall_cycles++;
                stall_low_run = cur_tready ? 0 : stall_low_run + 1;
                if (stall_low_run >= STALL_STOPPED_CYCLES) begin
                    stall_state  = STALL_RESUME;
                    resume_edges = -1;
                end else if (stall_cycles >= STALL_GIVE_UP_CYCLES) begin
                    stalls_unfelt++;
                    stall_state     = STALL_FREE;
                    stall_countdown = stall_spacing();
                end else
                    stall_low = 1'b1;
            end
            STALL_RESUME: begin
                if (dsc_tready) resume_edges++;
                if (resume_edges >= 0 && cur_tvalid && cur_tready) begin
                    stalls_done++;
                    resume_delays[resume_edges < 7 ? resume_edges : 7]++;
                    if (resume_edges > RESUME_LIMIT_EDGES) begin
                        stalls_late++;
                        fail_tagged($sformatf("descriptor stall %0d: first pixel %0d edges after the first edge with dsc_tready high, limit %0d (camera at beat %0d)",
                                              stalls_done, resume_edges, RESUME_LIMIT_EDGES, cur_next), 1'b1);
                    end
                    stall_state     = STALL_FREE;
                    stall_countdown = stall_spacing();
                end else if (resume_edges > 40) begin
                    stalls_done++;
                    stalls_late++;
                    fail_tagged($sformatf("descriptor stall %0d: no pixel within 40 edges after dsc_tready rose", stalls_done), 1'b1);
                    stall_state     = STALL_FREE;
                    stall_countdown = stall_spacing();
                end
            end
            default: stall_state = STALL_FREE;
        endcase

        cur_pause       = cur_burst > 0;
        pri_pause       = pri_burst > 0;
        cls_pause       = cls_burst > 0;
        dsc_pause       = dsc_burst > 0 || stall_low;
    end

    // ========================================================================
    // Latency and throughput
    // ========================================================================

    // A cycle stalls from outside when the bench withholds a beat it has, a
    // consumer holds ready low, or the prior stream is behind. The status
    // behind advance and the block's ready both leave registers, so a stall
    // reaches cur_tready two cycles late. Latency therefore counts only beats
    // with no outside stall from two cycles before their acceptance to their
    // class beat. A cycle is open when it and the two cycles before it have
    // cur_tvalid, cls_tready and dsc_tready high and the prior stream not
    // behind, that is, a prior beat offered or none left to send, whatever
    // the band holds (specification section 11). Throughput is the share of open cycles that take a pixel, so
    // beats taken while an output stalls cannot make up for open cycles lost
    // elsewhere.
    longint accept_cycle [MAX_CLS];
    longint accept_stall [MAX_CLS];

    longint stall_total       = 0;
    int     measure_cur       = 0;
    int     measure_cls       = 0;
    bit     measure_head_seen = 1'b0;
    bit     in_frame          = 1'b0;
    logic [2:0] open_history  = 3'b000;
    longint stall_history [2] = '{0, 0};
    longint open_cycles       = 0;
    longint open_accepts      = 0;
    longint frame_accepts     = 0;
    longint open_idle         = 0;
    int     latency_max       = -1;
    int     latency_min       = 1 << 30;
    int     latency_beats     = 0;
    realtime frame_first_ns   = 0;
    realtime frame_last_ns    = 0;

    task automatic measure_restart();
        measure_cur       = 0;
        measure_cls       = 0;
        measure_head_seen = 1'b0;
        in_frame          = 1'b0;
        open_history      = 3'b000;
        stall_history[0]  = stall_total;
        stall_history[1]  = stall_total;
    endtask

    always @(posedge core_clk) begin
        bit stall_now;
        bit open_now;
        bit pixel_taken;
        int pixel;
        int latency;

        if (!core_held()) begin
            stall_now   = cur_starved || !cls_tready || !dsc_tready || pri_behind;
            open_now    = cur_tvalid && cls_tready && dsc_tready && !pri_behind;
            open_history = {open_history[1:0], open_now};
            open_now    = &open_history;
            pixel_taken = 1'b0;
            pixel       = -1;

            if (cur_tvalid && cur_tready && !cur_extra) begin
                pixel = measure_cur < cur_count ? cur_pixel[measure_cur] : -1;
                measure_cur++;
                if (pixel >= 0) begin
                    pixel_taken          = 1'b1;
                    accept_cycle[pixel]  = core_cycle;
                    accept_stall[pixel]  = stall_history[1];
                    if (pixel % frame_pixels == 0) begin
                        in_frame = 1'b1;
                        if (pixel == 0) frame_first_ns = $realtime;
                    end
                end
            end

            if (in_frame) begin
                if (open_now) open_cycles++;
                if (open_now && pixel_taken) open_accepts++;
                if (open_now && !pixel_taken) begin
                    open_idle++;
                    if (verbose && idle_printed < 40) begin
                        idle_printed++;
                        $display("IDLE cycle %0d: open but no pixel taken after beat %0d (cur_tready %b)",
                                 core_cycle, measure_cur, cur_tready);
                    end
                end
                if (pixel_taken) frame_accepts++;
                if (pixel_taken && pixel % frame_pixels == frame_pixels - 1) begin
                    in_frame      = 1'b0;
                    frame_last_ns = $realtime;
                end
            end

            if (cls_tvalid && !measure_head_seen && measure_cls < cls_count) begin
                measure_head_seen = 1'b1;
                if (accept_stall[measure_cls] == stall_total) begin
                    latency = int'(core_cycle - accept_cycle[measure_cls]);
                    latency_beats++;
                    if (verbose && latency > latency_max && latency_max >= 0)
                        $display("LATENCY %0d cycles for pixel %0d taken at cycle %0d", latency, measure_cls,
                                 accept_cycle[measure_cls]);
                    if (latency > latency_max) latency_max = latency;
                    if (latency < latency_min) latency_min = latency;
                end
            end
            if (cls_tvalid && cls_tready) begin
                measure_cls++;
                measure_head_seen = 1'b0;
            end

            stall_history[1] = stall_history[0];
            stall_history[0] = stall_total;
            if (stall_now) stall_total++;
        end
    end

    // ========================================================================
    // Ring master
    // ========================================================================

    ring_word_t  ring_queue [$];
    logic [63:0] ring_responses [$];
    ring_word_t  ring_driven       = '0;
    ring_word_t  ring_sampled      = '0;
    bit          ring_sampled_live = 1'b0;
    bit          ring_in_response  = 1'b0;
    logic [31:0] ring_header_seen  = '0;
    int          ring_high_edges   = 0;
    int          ring_reads_open   = 0;
    int          ring_served       = 0;
    int          ring_word_errors  = 0;
    logic [31:0] ring_random       = 32'h0000_0005;

    function automatic ring_word_t ring_word(input logic [2:0] kind, input logic valid, input logic [31:0] data);
        ring_word_t word;
        word.kind  = kind;
        word.valid = valid;
        word.data  = data;
        return word;
    endfunction

    function automatic logic [31:0] ring_header(input logic [1:0] command, input logic [5:0] node, input logic [9:0] index);
        return {command, node, 1'b0, 13'd0, index};
    endfunction

    task automatic ring_word_error(input string message);
        ring_word_errors++;
        if (ring_word_errors <= PRINT_LIMIT)
            fail(message);
        else
            error_count++;
    endtask

    // The node is expected to take each word at one edge and show the
    // forwarded or replacing word at the next.
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            ring_high_edges = 0;
        else if (ring_high_edges < 1000)
            ring_high_edges++;

        // forwarded word check
        if (!ring_rst_n || !ring_sampled_live) begin
            if (ring_out_valid)
                ring_word_error("ring_out_valid high for a word taken in ring reset");
            ring_in_response = 1'b0;
        end else begin
            if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data)))
                ring_word_error("unknown value on ring_out");
            case (ring_sampled.kind)
                WORD_IDLE:
                    if (ring_out_valid)
                        ring_word_error("ring_out_valid high one cycle after an idle word");
                WORD_PASS:
                    if (!ring_out_valid || ring_out_data != ring_sampled.data)
                        ring_word_error($sformatf("ring word %08h not forwarded: got valid %b data %08h",
                                                  ring_sampled.data, ring_out_valid, ring_out_data));
                WORD_TAKEN:
                    if (!ring_out_valid || ring_out_data != 0)
                        ring_word_error($sformatf("ring word %08h of this node not left empty: got valid %b data %08h",
                                                  ring_sampled.data, ring_out_valid, ring_out_data));
                WORD_EMPTY_HEADER: begin
                    ring_in_response = 1'b0;
                    if (!ring_out_valid)
                        ring_word_error("empty packet header lost on the ring");
                    else if (ring_out_data[31:30] == CMD_RESPONSE && ring_out_data[29:24] == NODE_ID) begin
                        ring_in_response = 1'b1;
                        ring_header_seen = ring_out_data;
                    end else if (ring_out_data != 0)
                        ring_word_error($sformatf("empty packet header came back as %08h", ring_out_data));
                end
                WORD_EMPTY_DATA: begin
                    if (!ring_out_valid)
                        ring_word_error("empty packet data lost on the ring");
                    else if (ring_in_response) begin
                        if (ring_reads_open == 0)
                            ring_word_error($sformatf("response %08h %08h with no read outstanding",
                                                      ring_header_seen, ring_out_data));
                        ring_responses.push_back({ring_header_seen, ring_out_data});
                        last_progress = core_cycle;
                    end else if (ring_out_data != 0)
                        ring_word_error($sformatf("empty packet data came back as %08h", ring_out_data));
                    ring_in_response = 1'b0;
                end
                default: ;
            endcase
        end

        // word taken at this edge, then the next word
        ring_sampled      = ring_driven;
        ring_sampled_live = ring_rst_n && ring_high_edges >= (scan_mode ? 1 : 3);
        if (ring_queue.size() > 0)
            ring_driven = ring_queue.pop_front();
        else
            ring_driven = ring_word(WORD_IDLE, 1'b0, 32'h0);
        ring_in_valid <= ring_driven.valid;
        ring_in_data  <= ring_driven.data;
    end

    // ========================================================================
    // Ring transactions
    // ========================================================================

    logic [31:0] shadow_mirror [64];

    function automatic logic [31:0] register_mask(input logic [9:0] index);
        if (index >= REG_COEF_0 && index < REG_COEF_0 + 12)
            return 32'h000F_FFFF;
        if (index >= REG_WEIGHT_0 && index < REG_WEIGHT_0 + 32)
            return 32'hFFFF_FFFF;
        if (index == REG_THRESHOLD)
            return 32'h00FF_FFFF;
        if (index == REG_FRAME_SIZE)
            return 32'h03FF_07FF;
        return 32'h0;
    endfunction

    function automatic bit is_shadowed(input logic [9:0] index);
        return register_mask(index) != 0;
    endfunction

    task automatic mirror_reset();
        foreach (shadow_mirror[i]) shadow_mirror[i] = 32'h0;
        shadow_mirror[REG_FRAME_SIZE] = FRAME_SIZE_RESET;
    endtask

    task automatic ring_push_write(input logic [9:0] index, input logic [31:0] value);
        ring_queue.push_back(ring_word(WORD_TAKEN, 1'b1, ring_header(CMD_WRITE, NODE_ID, index)));
        ring_queue.push_back(ring_word(WORD_TAKEN, 1'b1, value));
    endtask

    task automatic ring_write(input logic [9:0] index, input logic [31:0] value);
        ring_push_write(index, value);
        if (index < 64 && is_shadowed(index))
            shadow_mirror[index] = value & register_mask(index);
    endtask

    task automatic ring_push_read(input logic [9:0] index);
        ring_random = next_random(ring_random);
        ring_queue.push_back(ring_word(WORD_TAKEN, 1'b1, ring_header(CMD_READ, NODE_ID, index)));
        ring_queue.push_back(ring_word(WORD_TAKEN, 1'b1, ring_random));
    endtask

    task automatic ring_push_empty();
        ring_queue.push_back(ring_word(WORD_EMPTY_HEADER, 1'b1, 32'h0));
        ring_queue.push_back(ring_word(WORD_EMPTY_DATA, 1'b1, 32'h0));
    endtask

    // packets for other nodes and responses from them pass unchanged
    task automatic ring_push_foreign(input int packets);
        for (int i = 0; i < packets; i++) begin
            ring_random = next_random(ring_random);
            case (ring_random[1:0])
                2'd0: ring_queue.push_back(ring_word(WORD_PASS, 1'b1, ring_header(CMD_WRITE, OTHER_NODE, ring_random[13:4])));
                2'd1: ring_queue.push_back(ring_word(WORD_PASS, 1'b1, ring_header(CMD_READ, FAR_NODE, REG_ID)));
                2'd2: ring_queue.push_back(ring_word(WORD_PASS, 1'b1, {CMD_RESPONSE, OTHER_NODE, 1'b1, 13'd0, REG_STATUS}));
                default: ring_queue.push_back(ring_word(WORD_PASS, 1'b1, {CMD_RESPONSE, NODE_ID, 1'b0, 13'd0, REG_CONTROL}));
            endcase
            ring_random = next_random(ring_random);
            ring_queue.push_back(ring_word(WORD_PASS, 1'b1, ring_random));
            if (ring_random[31]) ring_queue.push_back(ring_word(WORD_IDLE, 1'b0, 32'h0));
        end
    endtask

    task automatic ring_drain();
        while (ring_queue.size() > 0) @(posedge ring_clk);
        repeat (2) @(posedge ring_clk);
    endtask

    // empty packets go out until the response of the read in flight returns
    task automatic ring_collect(input logic [9:0] index, output logic [31:0] value, output logic error);
        int          waited;
        logic [63:0] response;

        waited = 0;
        while (ring_responses.size() == 0) begin
            if (ring_queue.size() == 0) ring_push_empty();
            @(posedge ring_clk);
            waited++;
            if (waited > READ_LIMIT_CYCLES) begin
                fail_tagged($sformatf("no response to the read of index %03h", index), 1'b1);
                ring_reads_open--;
                value = 32'h0;
                error = 1'b1;
                return;
            end
        end
        response = ring_responses.pop_front();
        ring_reads_open--;
        if (!response[55] && response[41:32] != REG_RING_STATUS) ring_served++;
        if (verbose)
            $display("RING read %03h: header %08h data %08h after %0d ring cycles", index, response[63:32],
                     response[31:0], waited);
        value = response[31:0];
        error = response[55];
        if (response[63:62] != CMD_RESPONSE || response[61:56] != NODE_ID || response[41:32] != index ||
            response[54:42] != 0)
            fail($sformatf("response header %08h for the read of index %03h", response[63:32], index));
        if (error && value != 0)
            fail($sformatf("error response to index %03h carries data %08h", index, value));
    endtask

    task automatic ring_read(input logic [9:0] index, output logic [31:0] value, output logic error);
        ring_reads_open++;
        ring_push_read(index);
        ring_collect(index, value, error);
    endtask

    task automatic ring_expect(input logic [9:0] index, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
        logic [31:0] value;
        logic        error;
        ring_read(index, value, error);
        if (error)
            fail($sformatf("%s: read of index %03h answered with an error", what, index));
        else if ((value & mask) != (expected & mask))
            fail($sformatf("%s: index %03h read %08h, expected %08h (mask %08h)", what, index, value, expected, mask));
    endtask

    task automatic ring_expect_shadow(input logic [9:0] index, input string what);
        ring_expect(index, shadow_mirror[index], 32'hFFFF_FFFF, what);
    endtask

    // reads answer with an error until the ring domain sees the core running
    task automatic ring_wait_core();
        logic [31:0] value;
        logic        error;
        for (int i = 0; i < 64; i++) begin
            ring_read(REG_ID, value, error);
            if (!error) begin
                if (value != ID_VALUE) fail($sformatf("ID read %08h", value));
                return;
            end
            repeat (4) @(posedge ring_clk);
        end
        fail("the ring never saw the core out of reset");
        finish_run();
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================

    always @(posedge core_clk) begin
        if (core_cycle - last_progress > IDLE_LIMIT_CYCLES) begin
            fail($sformatf("watchdog: no transfer for %0d cycles (cur %0d/%0d pri %0d/%0d cls %0d/%0d dsc %0d/%0d, limits %0d %0d)",
                           IDLE_LIMIT_CYCLES, cur_taken, cur_count, pri_taken, pri_count, cls_seen, cls_count,
                           dsc_seen, dsc_count, cur_limit, pri_limit));
            finish_run();
        end
        if (core_cycle > RUN_LIMIT_CYCLES) begin
            fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT_CYCLES));
            finish_run();
        end
    end

    // ========================================================================
    // Sequences
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic ring_cycles(input int count);
        repeat (count) @(posedge ring_clk);
    endtask

    // both resets fall after time 0, so that asynchronous resets see an edge
    task automatic bench_reset();
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        mirror_reset();
        ring_cycles(3);
        #(RING_PERIOD_NS * 0.45);
        ring_rst_n = 1'b1;
        core_cycles(8);
        #(core_period_ns * 0.31);
        core_rst_n = 1'b1;
        ring_cycles(4);
        ring_wait_core();
    endtask

    // Frame k's writes go in once the first class beat of frame k-1 has
    // left, because its swap is then complete, so no shadow write is dropped
    // and a commit can only apply to frame k. Its pixels follow once the
    // prior stream is seven rows ahead, all that the band takes before the
    // frame starts, except in the random runs, which let the prior stream
    // lag once its first start has been taken.
    task automatic apply_config(input int frame);
        logic [31:0] value;
        logic        error;
        bit          committed;
        int          written;

        committed = 1'b0;
        written   = 0;
        for (int i = 0; i < config_count; i++)
            if (config_mem[i][63:48] == frame && !config_done[i]) begin
                ring_write(config_mem[i][41:32], config_mem[i][31:0]);
                config_done[i] = 1'b1;
                committed = config_mem[i][41:32] == REG_CONTROL && config_mem[i][0];
                written++;
                if (test_name != "workload" && written % 16 == 0) ring_push_foreign(1);
            end
        if (written == 0) return;

        // the read follows the writes through the FIFO
        ring_read(REG_CONTROL, value, error);
        if (error || value[0] != committed)
            fail($sformatf("frame %0d configuration: CONTROL read %08h error %b after %0d writes",
                           frame, value, error, written));
    endtask

    task automatic wait_class_beats(input int beats);
        wait (cls_seen >= beats);
    endtask

    task automatic wait_prior_rows(input int frame, input int rows);
        int target;
        target = pri_frame_start[frame] + rows * (frame_width / 8);
        if (target > pri_count) target = pri_count;
        wait (pri_taken >= target);
    endtask

    // R5 and R13: frame 1's tagged first pixel is held ahead of the test
    // stage by an input gap, and cls_tready stays low for SWAP_HOLD_NS while
    // the ring writes back to back, many times the FIFO's depth. Shadow
    // writes in the held swap are dropped and set SHADOW_ERR, every other
    // write and every read is served as it arrives, and frame 1 runs with
    // the set that stood at the commit.
    task automatic shadow_writes_in_swap();
        realtime     start;
        logic [9:0]  index;
        logic [9:0]  dropped [$];
        logic [9:0]  others [6];
        logic [31:0] value;
        logic        error;
        logic [31:0] committed;
        int          writes;
        int          polls;

        others  = '{REG_DROP_COUNT, REG_REFUSED_COUNT, REG_STATUS, REG_CONTROL, REG_ID, 10'h008};
        subject = "swap hold";

        // three beats dropped before frame 1, so that a DROP_COUNT write shows
        wait_class_beats(frame_pixels);
        wait (cur_next >= cur_frame_start[1]);
        cur_junk  = 3;
        cur_limit = cur_frame_start[1] + 4;
        wait_prior_rows(1, 6);
        wait (cur_taken >= cur_limit && cur_junk == 0);
        core_cycles(40);
        ring_expect(REG_STATUS, STATUS_PENDING, STATUS_PENDING | STATUS_SHADOW_ERR,
                    "swap hold: STATUS with frame 1's swap held");
        ring_expect(REG_DROP_COUNT, 32'h3, 32'hFFFF_FFFF, "swap hold: DROP_COUNT before the writes");

        cls_hold = 1'b1;
        start    = $realtime;
        writes   = 0;
        for (int burst = 0; burst < 3; burst++) begin
            for (int i = 0; i < 12; i++) begin
                ring_random = next_random(ring_random);
                if (i % 2 == 0) begin
                    case (ring_random[1:0])
                        2'd0:    index = REG_THRESHOLD;
                        2'd1:    index = REG_COEF_0 + ring_random[7:4] % 12;
                        default: index = REG_WEIGHT_0 + ring_random[8:4];
                    endcase
                    dropped.push_back(index);
                    ring_push_write(index, ~shadow_mirror[index]);
                end else begin
                    index = others[(i / 2 + burst) % 6];
                    ring_push_write(index, index == REG_STATUS ? STATUS_ERROR_BITS : ring_random & 32'hFFFF_FFFE);
                end
                writes++;
            end

            // reads are answered while the swap is still held
            ring_expect(REG_STATUS, STATUS_PENDING | STATUS_SHADOW_ERR, STATUS_PENDING | STATUS_SHADOW_ERR,
                        "swap hold: STATUS after shadow writes in the held swap");
            ring_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "swap hold: DROP_COUNT cleared in the held swap");
            ring_expect_shadow(dropped[dropped.size() - 1], "swap hold: shadow read in the held swap");
            ring_expect(REG_RING_STATUS, 32'h0, 32'h2, "swap hold: FIFO_OVERRUN in the held swap");
        end
        while ($realtime - start < SWAP_HOLD_NS) @(posedge ring_clk);

        // the writes met a swap that was still held
        ring_expect(REG_CONTROL, 32'h1, 32'h1, "swap hold: SWAP_PENDING at the end of the hold");
        $display("NOTE swap hold: %0d writes, %0d of them to shadow registers, in %0.1f ns with cls_tready low",
                 writes, dropped.size(), $realtime - start);
        cls_hold  = 1'b0;
        cur_limit = cur_frame_start[2];

        polls = 0;
        do begin
            ring_read(REG_CONTROL, value, error);
            polls++;
        end while ((error || value[0]) && polls < 200);
        if (value[0])
            fail("swap hold: SWAP_PENDING still 1 long after the hold");

        // the set that stood at the commit
        foreach (dropped[i])
            ring_expect_shadow(dropped[i], "swap hold: shadow register written in the held swap");
        ring_expect(REG_STATUS, STATUS_SHADOW_ERR, STATUS_PENDING | STATUS_SHADOW_ERR,
                    "swap hold: STATUS after the swap");
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "swap hold: RING_STATUS after the swap");
        ring_write(REG_STATUS, STATUS_SHADOW_ERR);
        ring_expect(REG_STATUS, 32'h0, STATUS_PENDING | STATUS_SHADOW_ERR, "swap hold: STATUS after the clear");

        // a shadow write outside the swap is taken
        committed = shadow_mirror[REG_THRESHOLD];
        ring_write(REG_THRESHOLD, ~committed);
        ring_expect_shadow(REG_THRESHOLD, "swap hold: THRESHOLD written after the swap");
        ring_expect(REG_STATUS, 32'h0, STATUS_SHADOW_ERR, "swap hold: SHADOW_ERR after a write outside the swap");
        ring_write(REG_THRESHOLD, committed);
        ring_expect_shadow(REG_THRESHOLD, "swap hold: THRESHOLD restored");
    endtask

    // R13 in the ring run: ten weight writes and a read while the swap of
    // frame 0 is held. The FIFO drains, so nothing overruns, the writes are
    // dropped with SHADOW_ERR, and the read is answered at once.
    task automatic writes_in_held_swap();
        subject = "swap hold";
        wait_prior_rows(0, 6);
        cur_limit = cur_frame_start[0] + 4;
        wait (cur_taken >= cur_limit);
        core_cycles(40);

        for (int i = 0; i < 10; i++) begin
            ring_random = next_random(ring_random);
            ring_push_write(REG_WEIGHT_0 + i, ring_random);
        end
        ring_expect_shadow(REG_THRESHOLD, "swap hold: THRESHOLD read behind ten writes in the held swap");
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "swap hold: RING_STATUS after ten writes in the held swap");
        ring_expect(REG_STATUS, STATUS_PENDING | STATUS_SHADOW_ERR, STATUS_PENDING | STATUS_SHADOW_ERR,
                    "swap hold: STATUS after ten writes in the held swap");

        cur_limit = cur_frame_start[1];
        wait_class_beats(1);
        for (int i = 0; i < 10; i++)
            ring_expect_shadow(REG_WEIGHT_0 + i, "swap hold: weight written in the held swap");
        ring_write(REG_STATUS, STATUS_SHADOW_ERR);
        ring_expect(REG_STATUS, 32'h0, STATUS_PENDING | STATUS_SHADOW_ERR, "swap hold: STATUS after the clear");
        subject = "";
    endtask

    // the bound run opens each frame on an empty pipeline, so that its stall
    // count holds no flush of the frame before
    task automatic wait_frame_count(input int frames);
        logic [31:0] value;
        logic        error;
        for (int i = 0; i < 400; i++) begin
            ring_read(REG_FRAME_COUNT, value, error);
            if (!error && value[15:0] >= frames) return;
            core_cycles(20);
        end
        fail($sformatf("FRAME_COUNT never reached %0d", frames));
    endtask

    task automatic stream_case();
        for (int frame = 0; frame < frame_total; frame++) begin
            if (frame > 0) wait_class_beats((frame - 1) * frame_pixels + 1);
            apply_config(frame);
            pri_limit = pri_count;
            if (test_name == "swap" && frame == 1 && frame_total >= 3)
                shadow_writes_in_swap();
            else if (test_name == "ring" && frame == 0)
                writes_in_held_swap();
            else begin
                if (prior_lead) begin
                    wait_prior_rows(frame, 7);
                    core_cycles(16);
                end else if (frame == 0) begin
                    // after a core reset the prior start leads the current start
                    wait (pri_taken > pri_frame_start[0]);
                    core_cycles(16);
                end
                if (test_name == "bound" && frame > 0) wait_frame_count(frame);
                cur_limit = cur_frame_start[frame + 1];
            end
        end
        cur_limit = cur_count;
    endtask

    task automatic wait_case_end();
        logic [31:0] value;
        logic        error;

        wait (cls_seen >= cls_count && dsc_seen >= dsc_count && cur_next >= cur_count && pri_next >= pri_count);
        for (int i = 0; i < 200; i++) begin
            ring_read(REG_FRAME_COUNT, value, error);
            if (!error && value[15:0] == expect_mem[8][15:0]) break;
            core_cycles(50);
        end
        core_cycles(200);
    endtask

    task automatic check_registers(input logic [31:0] drop_extra);
        ring_expect(REG_REFUSED_COUNT, expect_mem[5], 32'h000F_FFFF, "REFUSED_COUNT at the end");
        ring_expect(REG_DROP_COUNT, expect_mem[6] + drop_extra, 32'hFFFF_FFFF, "DROP_COUNT at the end");
        ring_expect(REG_STATUS, expect_mem[7], STATUS_CHECKED, "STATUS at the end");
        ring_expect(REG_FRAME_COUNT, expect_mem[8], 32'h0000_FFFF, "FRAME_COUNT at the end");
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "RING_STATUS at the end");
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic run_plain();
        bench_reset();
        stream_case();
        wait_case_end();
        check_registers(32'h0);
    endtask

    task automatic run_malformed();
        run_plain();
        if (expect_mem[7] == 0) fail("malformed: the case sets no error bit");
        ring_write(REG_STATUS, STATUS_ERROR_BITS);
        ring_expect(REG_STATUS, 32'h0, 32'h3F, "malformed: STATUS after the clear");
        ring_write(REG_DROP_COUNT, 32'h0);
        ring_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "malformed: DROP_COUNT after the clear");
    endtask

    // R12: the frame of the exhaust case that fills every label in row 0,
    // leaves row 1 empty and starts row 2 with a mover. The blobs of row 0
    // close at the end of row 1 and free their labels at once, so the mover
    // at pixel (0, 2) takes label 1 and gets its own descriptor (xmin 0,
    // ymin 2). The frame is found in the case's expected beats.
    function automatic int closing_frame();
        int base;
        int movers;
        int quiet;
        int first;
        for (int frame = 0; frame < frame_total; frame++) begin
            base   = frame * frame_pixels;
            movers = 0;
            quiet  = 1;
            for (int column = 0; column < frame_width; column++) begin
                movers += cls_mem[base + column][9:8] == 2'd1 && cls_mem[base + column][7:0] != 0;
                quiet  &= cls_mem[base + frame_width + column][9:8] != 2'd1;
            end
            if (movers == labels && quiet && cls_mem[base + 2 * frame_width][9:0] == {2'd1, 8'd1}) begin
                first = descriptor_beats_before(frame);
                for (int beat = first; beat < first + 3 * frame_blobs(frame); beat += 3)
                    if (dsc_mem[beat][10:0] == 0 && dsc_mem[beat][31:22] == 2) return frame;
            end
        end
        return -1;
    endfunction

    task automatic run_exhaust();
        int frame;
        int mover;

        // cls_tready low for a while from just before the mover's step, then
        // a one-cycle stall after every step until the mover has passed
        subject        = "closed label";
        subject_labels = 1'b1;
        frame = closing_frame();
        if (frame < 0)
            fail($sformatf("closed label: no frame of case %s has %0d movers in row 0, row 1 empty and a mover at (0, 2) with label 1 and its own descriptor (xmin 0, ymin 2)",
                           case_name, labels));
        else begin
            mover = frame * frame_pixels + 2 * frame_width;
            stall_windows.push_back('{mover - 4, mover + 24, 2, 1});
            hold_beat   = mover - 8;
            hold_cycles = 24;
            $display("NOTE closed label: frame %0d, mover at class beat %0d", frame, mover);
        end

        run_plain();
        if (expect_mem[5] == 0) fail("exhaust: the case refuses no pixel");
        ring_write(REG_REFUSED_COUNT, 32'h1234);
        ring_expect(REG_REFUSED_COUNT, 32'h0, 32'h000F_FFFF, "exhaust: REFUSED_COUNT after the clear");
    endtask

    // R16: with zero flow at static pixels, a stall right after a pixel reads
    // a new word must not let that word replace the one the pixel ahead still
    // selects from. Frame 0 has a one-cycle stall after every step, then a
    // two-cycle stall after every step, so that every pair of pixels meets
    // both. Frame 1 has one cycle in every nine, then two in every ten.
    task automatic run_band();
        subject = "band stall";
        stall_windows.push_back('{0, frame_pixels / 2, 2, 1});
        stall_windows.push_back('{frame_pixels / 2, frame_pixels, 3, 2});
        stall_windows.push_back('{frame_pixels, frame_pixels * 3 / 2, 9, 1});
        stall_windows.push_back('{frame_pixels * 3 / 2, frame_pixels * 2, 10, 2});
        run_plain();
        for (int length = 0; length < 2; length++) begin
            $display("NOTE band stall: %s stalls by pixel phase %p", length ? "longer" : "one-cycle",
                     stall_phases[length]);
            foreach (stall_phases[length][phase])
                if (stall_phases[length][phase] == 0)
                    fail($sformatf("band stall: no %s stall at pixel phase %0d", length ? "two-cycle" : "one-cycle", phase));
        end
    endtask

    task automatic run_bound();
        run_plain();
        $display("FIGURE stall_cycles %0d", open_idle);
        if (open_idle != 0)
            fail($sformatf("bound: %0d cycles without a pixel while nothing stalled from outside", open_idle));
    endtask

    task automatic run_workload();
        real throughput;
        run_plain();
        throughput = open_cycles == 0 ? 0.0 : 100.0 * real'(open_accepts) / real'(open_cycles);
        $display("NOTE workload: %0d pixels, %0d of them in the %0d cycles open from outside; latency %0d to %0d over %0d beats",
                 frame_accepts, open_accepts, open_cycles, latency_min, latency_max, latency_beats);
        $display("FIGURE throughput_pct %0.2f", throughput);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE frame_start_ns %0.1f", frame_first_ns);
        $display("FIGURE frame_end_ns %0.1f", frame_last_ns);
        if (latency_beats == 0)
            fail("workload: no beat passed without a stall, latency not measured");
        if (open_cycles == 0)
            fail("workload: no cycle open from outside, throughput not measured");

        // one pixel in every open cycle, class beat by the limit
        if (latency_max > LATENCY_LIMIT)
            fail($sformatf("workload: latency %0d cycles, over the limit of %0d", latency_max, LATENCY_LIMIT));
        if (throughput < 100.0)
            fail($sformatf("workload: throughput %0.2f%%, %0d of %0d open cycles took no pixel",
                           throughput, open_cycles - open_accepts, open_cycles));
    endtask

    // The core clock stops at its low level while the ring runs on. The
    // core is not in reset, so the ring FIFO keeps its entries.
    task automatic core_clock_stop();
        ring_drain();
        ring_cycles(4);
        core_stopped = 1'b1;
        wait (!core_clk);
        ring_cycles(2);
    endtask

    task automatic core_clock_resume();
        core_stopped = 1'b0;
        core_cycles(4);
    endtask

    // Ten writes to distinct weights while core_clk is stopped: the first
    // eight fill the FIFO and take effect with their own values once the
    // clock resumes, the last two are dropped and set FIFO_OVERRUN.
    task automatic writes_with_core_stopped();
        logic [9:0]  index;
        logic [31:0] value;

        core_clock_stop();
        for (int i = 0; i < 10; i++) begin
            index = REG_WEIGHT_0 + 20 + i;
            ring_random = next_random(ring_random);
            value = {ring_random[31:8], 8'(i + 1)};
            if (value == shadow_mirror[index]) value = ~value;
            if (i < 8)
                ring_write(index, value);
            else
                ring_push_write(index, value);
        end
        ring_expect(REG_RING_STATUS, 32'h2, 32'h7, "ring: FIFO_OVERRUN with core_clk stopped");
        ring_cycles(20);
        core_clock_resume();

        for (int i = 0; i < 10; i++)
            ring_expect_shadow(REG_WEIGHT_0 + 20 + i,
                               i < 8 ? "ring: write taken with core_clk stopped" : "ring: write dropped on a full FIFO");
        ring_expect(REG_RING_STATUS, 32'h2, 32'h7, "ring: FIFO_OVERRUN after core_clk resumed");
        ring_write(REG_RING_STATUS, 32'h2);
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "ring: RING_STATUS after the FIFO_OVERRUN clear");
    endtask

    // A write and a read of the same weight while core_clk is stopped. The
    // read must return the written value, so no response can come before
    // the clock resumes. Each written value differs from the one the core
    // read last, and two rounds meet the read return handshake in both of
    // its phases.
    task automatic reads_with_core_stopped();
        logic [9:0]  index;
        logic [31:0] value;
        logic [31:0] previous;
        logic        error;

        previous = shadow_mirror[REG_WEIGHT_0 + 29];
        for (int round = 0; round < 2; round++) begin
            index = REG_WEIGHT_0 + 30 + round;
            core_clock_stop();
            ring_random = next_random(ring_random);
            value = ring_random == previous ? ~ring_random : ring_random;
            ring_write(index, value);
            previous = value;
            ring_reads_open++;
            ring_push_read(index);
            for (int i = 0; i < 12; i++) ring_push_empty();
            ring_drain();
            if (ring_responses.size() != 0)
                fail($sformatf("ring: response %016h to the read of %03h while core_clk is stopped",
                               ring_responses[0], index));
            core_clock_resume();

            ring_collect(index, value, error);
            if (error || value != shadow_mirror[index])
                fail($sformatf("ring: read of %03h behind its write with core_clk stopped gave error %b data %08h, expected %08h",
                               index, error, value, shadow_mirror[index]));
        end
    endtask

    task automatic run_ring();
        logic [9:0] index;

        bench_reset();

        // reset values and unnamed indices
        ring_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ring: ID");
        ring_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "ring: FRAME_SIZE reset value");
        ring_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "ring: CONTROL reset value");
        ring_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "ring: STATUS reset value");
        ring_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "ring: FRAME_COUNT reset value");
        ring_expect(REG_RING_STATUS, 32'h0, 32'hFFFF_FFFF, "ring: RING_STATUS reset value");
        ring_expect(10'h008, 32'h0, 32'hFFFF_FFFF, "ring: unnamed index 0x008");
        ring_expect(10'h100, 32'h0, 32'hFFFF_FFFF, "ring: unnamed index 0x100");
        ring_push_write(REG_ID, 32'hFFFF_FFFF);
        ring_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ring: ID after a write");

        // every shadow register back to back at the ring's full rate
        for (int i = 0; i < 12; i++) begin
            ring_random = next_random(ring_random);
            ring_write(REG_COEF_0 + i, ring_random);
        end
        for (int i = 0; i < 32; i++) begin
            ring_random = next_random(ring_random);
            ring_write(REG_WEIGHT_0 + i, ring_random);
        end
        ring_write(REG_THRESHOLD, 32'hFFFF_FFFF);
        ring_write(REG_FRAME_SIZE, 32'hFFFF_FFFF);
        ring_push_foreign(3);
        for (int i = 0; i < 12; i++) ring_expect_shadow(REG_COEF_0 + i, "ring: coefficient read back");
        for (int i = 0; i < 32; i++) ring_expect_shadow(REG_WEIGHT_0 + i, "ring: weight read back");
        ring_expect_shadow(REG_THRESHOLD, "ring: THRESHOLD read back");
        ring_expect_shadow(REG_FRAME_SIZE, "ring: FRAME_SIZE read back");

        // a read right behind a write returns the written value
        for (int i = 0; i < 8; i++) begin
            ring_random = next_random(ring_random);
            index = ring_random[8] ? REG_WEIGHT_0 + ring_random[4:0] : REG_COEF_0 + (ring_random[3:0] % 12);
            ring_random = next_random(ring_random);
            ring_write(index, ring_random);
            ring_expect_shadow(index, "ring: read right after its write");
        end

        // a second read before the first is answered is dropped
        ring_reads_open++;
        ring_push_read(REG_ID);
        ring_push_read(REG_FRAME_SIZE);
        for (int i = 0; i < 40; i++) ring_push_empty();
        ring_drain();
        ring_cycles(8);
        if (ring_responses.size() != 1)
            fail($sformatf("ring: %0d responses to two reads in a row, expected 1", ring_responses.size()));
        else if (ring_responses[0][41:32] != REG_ID || ring_responses[0][31:0] != ID_VALUE)
            fail($sformatf("ring: response %016h to the first of two reads", ring_responses[0]));
        ring_responses.delete();
        ring_reads_open--;
        ring_expect(REG_RING_STATUS, 32'h4, 32'h7, "ring: READ_OVERRUN after two reads");
        ring_write(REG_RING_STATUS, 32'h4);
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "ring: RING_STATUS after the clear");

        // a header followed by an idle cycle is discarded
        ring_queue.push_back(ring_word(WORD_FREE, 1'b1, ring_header(CMD_WRITE, NODE_ID, REG_THRESHOLD)));
        ring_queue.push_back(ring_word(WORD_IDLE, 1'b0, 32'h0000_0055));
        ring_queue.push_back(ring_word(WORD_IDLE, 1'b0, 32'h0));
        ring_expect_shadow(REG_THRESHOLD, "ring: THRESHOLD after a header alone");

        // core clock stopped while the ring runs
        writes_with_core_stopped();
        reads_with_core_stopped();

        // back to the reset state before the case's own writes
        for (int i = 0; i < 12; i++) ring_write(REG_COEF_0 + i, 32'h0);
        for (int i = 0; i < 32; i++) ring_write(REG_WEIGHT_0 + i, 32'h0);
        ring_write(REG_THRESHOLD, 32'h0);
        ring_write(REG_FRAME_SIZE, FRAME_SIZE_RESET);
        ring_expect(REG_STATUS, 32'h0, STATUS_CHECKED, "ring: STATUS before the case");

        stream_case();
        wait_case_end();
        check_registers(32'h0);
        for (int i = 0; i < 12; i++) ring_expect_shadow(REG_COEF_0 + i, "ring: coefficient after the case");
        for (int i = 0; i < 32; i++) ring_expect_shadow(REG_WEIGHT_0 + i, "ring: weight after the case");
        ring_expect_shadow(REG_THRESHOLD, "ring: THRESHOLD after the case");
        ring_expect_shadow(REG_FRAME_SIZE, "ring: FRAME_SIZE after the case");
    endtask

    // The parity of the reads served since the last core reset sets the
    // phase in which the next one finds the read return handshake.
    task automatic serve_reads(input int parity);
        logic [31:0] value;
        logic        error;
        if (ring_served % 2 != parity) ring_read(REG_FRAME_COUNT, value, error);
    endtask

    task automatic core_reset_assert();
        @(posedge core_clk);
        #(core_period_ns * 0.37);
        core_rst_n = 1'b0;
        $display("NOTE core_reset: core reset at %0.1f ns after %0d class and %0d descriptor beats, %0d reads served, scan_mode %b",
                 $realtime, cls_seen, dsc_seen, ring_served, scan_mode);
        ring_served = 0;
    endtask

    // In core reset the ring forwards, drops writes and answers reads with
    // an error. The release comes with a dropped beat offered on each input,
    // and the bench starts the case afresh.
    task automatic core_reset_release();
        logic [31:0] value;
        logic        error;

        ring_cycles(6);
        ring_push_foreign(4);
        ring_push_write(REG_THRESHOLD, 32'h0012_3456);
        ring_read(REG_ID, value, error);
        if (!error || value != 0)
            fail($sformatf("core_reset: read in core reset gave error %b data %08h", error, value));
        ring_expect(REG_RING_STATUS, 32'h1, 32'h7, "core_reset: CORE_RESET_DROP in core reset");
        ring_push_foreign(4);
        ring_drain();

        // fresh bench state
        cur_limit       = 0;
        pri_limit       = 0;
        cur_taken       = 0;
        pri_taken       = 0;
        cls_seen        = 0;
        dsc_seen        = 0;
        cur_extra_taken = 1'b0;
        pri_extra_taken = 1'b0;
        measure_restart();
        foreach (config_done[i]) config_done[i] = 1'b0;
        mirror_reset();
        cur_restart = 1'b1;
        pri_restart = 1'b1;
        core_cycles(2);
        #(core_period_ns * 0.41);
        core_rst_n = 1'b1;
        core_cycles(10);
        if (!cur_extra_taken || !pri_extra_taken)
            fail("core_reset: a beat offered right after the release was not taken");

        ring_wait_core();
        ring_expect(REG_RING_STATUS, 32'h1, 32'h7, "core_reset: CORE_RESET_DROP after the release");
        ring_write(REG_RING_STATUS, 32'h1);
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "core_reset: RING_STATUS after the clear");
        ring_expect(REG_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "core_reset: THRESHOLD written in core reset");
        ring_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "core_reset: FRAME_SIZE after the reset");
        ring_expect(REG_DROP_COUNT, 32'h0001_0001, 32'hFFFF_FFFF, "core_reset: the two beats after the release");
    endtask

    // R15: five writes pass the ring FIFO, then a core reset of 30 ns falls
    // between two ring edges. Either reset clears both sides of the FIFO, so
    // no write is executed again after the release, which would show as a
    // register off its reset value or SWAP_PENDING set.
    task automatic replay_after_core_pulse(input real offset_ns);
        ring_drain();
        ring_push_write(REG_FRAME_SIZE, 32'h0010_0020);
        ring_push_write(REG_COEF_0 + 2, 32'h0005_A5A5);
        ring_push_write(REG_WEIGHT_0 + 4, 32'h1234_5678);
        ring_push_write(REG_THRESHOLD, 32'h0000_0777);
        ring_push_write(REG_CONTROL, 32'h1);
        ring_expect(REG_CONTROL, 32'h1, 32'h1, "reset replay: SWAP_PENDING after the five writes");
        ring_drain();

        @(posedge ring_clk);
        #(offset_ns);
        core_rst_n = 1'b0;
        #(30.0);
        core_rst_n = 1'b1;
        $display("NOTE reset replay: 30 ns core reset %0.1f ns after a ring edge, released at %0.1f ns",
                 offset_ns, $realtime);
        ring_served = 0;
        mirror_reset();

        ring_wait_core();
        ring_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "reset replay: FRAME_SIZE after a short core reset");
        ring_expect(REG_COEF_0 + 2, 32'h0, 32'hFFFF_FFFF, "reset replay: COEF_2 after a short core reset");
        ring_expect(REG_WEIGHT_0 + 4, 32'h0, 32'hFFFF_FFFF, "reset replay: WEIGHT_4 after a short core reset");
        ring_expect(REG_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "reset replay: THRESHOLD after a short core reset");
        ring_expect(REG_STATUS, 32'h0, STATUS_CHECKED, "reset replay: STATUS after a short core reset");
        ring_write(REG_RING_STATUS, 32'h1);
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "reset replay: RING_STATUS after the clear");
    endtask

    // Core reset alone with both streams running on, the camera free and the
    // DMA paced six rows ahead. The caller sets the frame that the streams
    // pair on next, whose prior start the DMA holds back until the block is
    // configured again, and whose current start waits for that prior start.
    int cur_dropped_from;
    int pri_dropped_from;

    task automatic core_reset_running(input int restart_frame, input string what);
        @(posedge core_clk);
        #(core_period_ns * 0.29);
        core_rst_n = 1'b0;
        cur_dropped_from = cur_next;
        pri_dropped_from = pri_next;
        pri_gate  = pri_frame_start[restart_frame];
        cur_limit = cur_frame_start[restart_frame];
        $display("NOTE %s: core reset at %0.1f ns with the camera at beat %0d and the DMA at beat %0d",
                 what, $realtime, cur_next, pri_next);
        ring_served = 0;
        cls_seen    = restart_frame * frame_pixels;
        dsc_seen    = descriptor_beats_before(restart_frame);
        measure_restart();
        measure_cur = cur_next;
        measure_cls = cls_seen;
        mirror_reset();
        foreach (config_done[i]) config_done[i] = 1'b0;
        core_cycles(12);
        #(core_period_ns * 0.53);
        core_rst_n = 1'b1;

        ring_wait_core();
        ring_write(REG_RING_STATUS, 32'h1);
        apply_config(0);
        pri_gate = MAX_PRI;
    endtask

    // The current start of a frame follows its prior start by a row.
    task automatic wait_until_taken(input int frame, input string what, output bit hung);
        hung = 1'b0;
        while (pri_next < pri_frame_start[frame] + frame_width / 8) begin
            if (core_cycle - last_progress > HANG_LIMIT_CYCLES) begin
                fail($sformatf("%s: no transfer for %0d cycles before prior frame %0d started (camera at beat %0d, DMA at beat %0d)",
                               what, HANG_LIMIT_CYCLES, frame, cur_next, pri_next));
                hung = 1'b1;
                return;
            end
            @(posedge core_clk);
        end
        core_cycles(16);
        cur_limit = cur_count;
    endtask

    // The block must not hang, and the frames from the restart on must match
    // the case.
    task automatic wait_restarted_end(input int restart_frame, input string what);
        int frames;
        while (cls_seen < cls_count || dsc_seen < dsc_count) begin
            if (core_cycle - last_progress > HANG_LIMIT_CYCLES) begin
                fail($sformatf("%s: no transfer for %0d cycles, %0d of %0d class and %0d of %0d descriptor beats (camera at beat %0d, DMA at beat %0d)",
                               what, HANG_LIMIT_CYCLES, cls_seen, cls_count, dsc_seen, dsc_count, cur_next, pri_next));
                return;
            end
            @(posedge core_clk);
        end
        frames = frame_total - restart_frame;
        core_cycles(6 * labels + 200);
        ring_expect(REG_FRAME_COUNT, frames, 32'h0000_FFFF, {what, ": FRAME_COUNT"});
        ring_expect(REG_DROP_COUNT,
                    (cur_frame_start[restart_frame] - cur_dropped_from) | (pri_frame_start[restart_frame] - pri_dropped_from) << 16,
                    32'hFFFF_FFFF, {what, ": DROP_COUNT of the beats before the restart"});
        ring_expect(REG_STATUS, 32'h0, STATUS_CHECKED, {what, ": STATUS"});
    endtask

    // Blobs of a frame are the 8-connected groups of labeled pixels in its
    // class beats, and each gives one descriptor before the frame ends.
    function automatic int frame_blobs(input int frame);
        bit seen [];
        int stack [$];
        int base;
        int blobs;
        int pixel;
        int x;
        int y;
        int next;

        seen  = new[frame_pixels];
        base  = frame * frame_pixels;
        blobs = 0;
        for (int start = 0; start < frame_pixels; start++) begin
            if (seen[start] || cls_mem[base + start][7:0] == 0) continue;
            blobs++;
            seen[start] = 1'b1;
            stack.push_back(start);
            while (stack.size() > 0) begin
                pixel = stack.pop_back();
                for (int dy = -1; dy <= 1; dy++)
                    for (int dx = -1; dx <= 1; dx++) begin
                        x = pixel % frame_width + dx;
                        y = pixel / frame_width + dy;
                        if (x < 0 || x >= frame_width || y < 0 || y >= frame_height) continue;
                        next = y * frame_width + x;
                        if (!seen[next] && cls_mem[base + next][7:0] != 0) begin
                            seen[next] = 1'b1;
                            stack.push_back(next);
                        end
                    end
            end
        end
        return blobs;
    endfunction

    function automatic int descriptor_beats_before(input int frame);
        int beats;
        beats = 0;
        for (int i = 0; i < frame; i++) beats += 3 * frame_blobs(i);
        return beats;
    endfunction

    // R14: a core reset in the last six rows of frame 0, once the block has
    // taken the start of prior frame 1. After the release the camera sends
    // the rest of frame 0 and then frame 1, and the DMA the rest of prior
    // frame 1, so both are dropped and frame 2 pairs with prior frame 2.
    task automatic late_core_reset();
        bit later_sets;
        bit hung;

        later_sets = 1'b0;
        for (int i = 0; i < config_count; i++) later_sets |= config_mem[i][63:48] != 0;
        if (frame_total < 3 || later_sets) begin
            fail($sformatf("late core reset: case %s has %0d frames and %s set after frame 0, three frames and one set needed",
                           case_name, frame_total, later_sets ? "a" : "no"));
            return;
        end
        if (descriptor_beats_before(frame_total) != dsc_count) begin
            fail($sformatf("late core reset: case %s has %0d descriptor beats, its blobs give %0d",
                           case_name, dsc_count, descriptor_beats_before(frame_total)));
            return;
        end

        subject = "late core reset";
        core_reset_assert();
        core_reset_release();
        apply_config(0);
        pri_paced = 1'b1;
        pri_limit = pri_count;
        wait_until_taken(0, "late core reset", hung);

        wait (pri_next > pri_frame_start[1] &&
              cur_next >= cur_frame_start[0] + (frame_height - 3) * frame_width);
        if (cur_next >= cur_frame_start[1])
            fail($sformatf("late core reset: the camera is at beat %0d, past frame 0, before the reset", cur_next));
        core_reset_running(2, "late core reset");
        wait_until_taken(2, "late core reset", hung);
        if (!hung) wait_restarted_end(2, "late core reset");
        pri_paced = 1'b0;
        subject   = "";
    endtask

    // A core reset in mid-frame, at the row that row 300 of 720 scales to.
    // The block restarts on the next pair of prior and current starts.
    task automatic mid_core_reset();
        int row;
        bit hung;

        row     = (300 * frame_height + 360) / 720;
        subject = "mid-frame core reset";
        core_reset_assert();
        core_reset_release();
        apply_config(0);
        pri_paced = 1'b1;
        pri_limit = pri_count;
        wait_until_taken(0, "mid-frame core reset", hung);

        wait (cur_next >= cur_frame_start[0] + row * frame_width + frame_width / 2);
        core_reset_running(1, "mid-frame core reset");
        wait_until_taken(1, "mid-frame core reset", hung);
        if (!hung) wait_restarted_end(1, "mid-frame core reset");
        pri_paced = 1'b0;
        subject   = "";
    endtask

    // Two registers have a reset value that no output shows, valid or not,
    // so their lost-reset mutants pass every run. No run can catch them,
    // and they are left in the mutant draw as survivors.
    //
    // - s1_y of the projection feeds only the S2 products. The gated
    //   pipeline clocks run while the core is in reset, so s1_y takes row 0
    //   at the first core_clk edge of any reset. Without an edge (a pulse
    //   between edges in scan mode), or if it kept its value through the
    //   reset, the stale value belongs to the item in S1 at the release.
    //   That item is the reset bubble, whose valid bit in the pixel delay
    //   is reset. Its products travel with it to S8, and every later use
    //   needs valid (the weight swap, the moving test at S13, the class push
    //   at S15). The pixel delay's own copy of y has no reset at all.
    // - s16_word_read of the record pipeline is used only to pop the hold
    //   registers. Its first use after a reset is the first advance. Until
    //   then the S14 read bit stays reset, so word_pending and both full
    //   flags are 0 at that edge, and a stale pop leaves every hold
    //   register as it is. The RTL's assertion that a pop finds a full hold
    //   register is the only observer, and it is evaluated in the assertion
    //   build alone.
    task automatic run_core_reset();
        logic [31:0] value;
        logic        error;

        bench_reset();
        replay_after_core_pulse(1.3);
        replay_after_core_pulse(4.1);
        replay_after_core_pulse(6.6);
        replay_after_core_pulse(9.2);

        // a read that has just entered the FIFO when the core reset comes is
        // answered with an error
        apply_config(0);
        serve_reads(1);
        pri_limit = pri_count;
        wait_prior_rows(0, 7);
        cur_limit = cur_frame_start[0] + 4;
        wait (cur_taken >= cur_limit);
        core_cycles(40);
        ring_drain();
        ring_reads_open++;
        ring_push_read(REG_THRESHOLD);
        wait (ring_queue.size() == 0);
        @(posedge ring_clk);
        #1.0;
        core_rst_n = 1'b0;
        $display("NOTE core_reset: core reset at %0.1f ns, 1 ns after the FIFO took a read", $realtime);
        ring_served = 0;
        ring_collect(REG_THRESHOLD, value, error);
        if (!error || value != 0)
            fail($sformatf("core_reset: read in the FIFO at the core reset gave error %b data %08h", error, value));
        core_reset_release();

        // half of frame 0, then the core reset alone in mid-traffic; the
        // current start follows the prior start after every reset
        apply_config(0);
        pri_limit = pri_count;
        wait_prior_rows(0, 1);
        core_cycles(16);
        cur_limit = cur_frame_start[1];
        wait_class_beats(frame_pixels / 2);
        serve_reads(0);
        core_reset_assert();
        core_reset_release();

        // the same in scan mode, where the reset pin acts directly
        apply_config(0);
        pri_limit = pri_count;
        wait_prior_rows(0, 1);
        core_cycles(16);
        cur_limit = cur_frame_start[1];
        wait_class_beats(frame_pixels / 3);
        serve_reads(1);
        scan_mode = 1'b1;
        core_reset_assert();
        core_reset_release();
        scan_mode = 1'b0;

        stream_case();
        wait_case_end();
        check_registers(32'h0001_0001);

        late_core_reset();
        mid_core_reset();
    endtask

    // ========================================================================
    // Restart pairing
    // ========================================================================

    // cycle and edge of the last start taken on each input, E1 being the
    // first core_clk edge after the release
    longint pri_start_cycle = -1;
    longint cur_start_cycle = -1;
    int     pri_start_edge  = 0;
    int     cur_start_edge  = 0;
    int     pass_errors     = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && pri_tvalid && pri_tready && pri_tuser && !pri_extra) begin
            pri_start_cycle <= core_cycle;
            pri_start_edge  <= core_high_edges + 1;
        end
        if (core_rst_n && cur_tvalid && cur_tready && cur_tuser && !cur_extra) begin
            cur_start_cycle <= core_cycle;
            cur_start_edge  <= core_high_edges + 1;
        end
    end

    function automatic bit stuck();
        return core_cycle - last_progress > HANG_LIMIT_CYCLES;
    endfunction

    task automatic report_stuck(input string what);
        fail($sformatf("%s: no transfer for %0d cycles, %0d of %0d class and %0d of %0d descriptor beats, camera at beat %0d of %0d, DMA at beat %0d of %0d",
                       what, HANG_LIMIT_CYCLES, cls_seen, cls_count, dsc_seen, dsc_count, cur_next, cur_count,
                       pri_next, pri_count));
    endtask

    // each pass prints its own first errors
    task automatic pass_begin(input string what);
        subject        = what;
        subject_labels = 1'b1;
        pass_errors    = error_count;
        printed_lines  = 0;
        mismatch_limit = 4;
        cls_mismatches = 0;
        dsc_mismatches = 0;
    endtask

    task automatic pass_end();
        $display("NOTE %s: %0d errors, %0d class and %0d descriptor beats wrong", subject,
                 error_count - pass_errors, cls_mismatches, dsc_mismatches);
        subject        = "";
        subject_labels = 1'b0;
        mismatch_limit = PRINT_LIMIT;
    endtask

    // Core reset with both sources rewound to the start of the case and the
    // bench's counts started afresh
    task automatic restart_assert();
        @(posedge core_clk);
        #(core_period_ns * 0.37);
        core_rst_n     = 1'b0;
        cur_jump       = 0;
        pri_jump       = 0;
        cur_limit      = 0;
        pri_limit      = 0;
        pri_gate       = MAX_PRI;
        pri_paced      = 1'b0;
        cur_taken      = 0;
        pri_taken      = 0;
        cls_seen       = 0;
        dsc_seen       = 0;
        pri_start_edge = 0;
        cur_start_edge = 0;
        ring_served    = 0;
        measure_restart();
        foreach (config_done[i]) config_done[i] = 1'b0;
        mirror_reset();
        core_cycles(2);
        if (cur_next != 0 || pri_next != 0)
            fail($sformatf("%s: sources at beats %0d and %0d after the rewind", subject, cur_next, pri_next));
    endtask

    task automatic plain_release();
        core_cycles(3);
        #(core_period_ns * 0.41);
        core_rst_n = 1'b1;
    endtask

    task automatic restart_configure();
        ring_wait_core();
        ring_write(REG_RING_STATUS, 32'h1);
        apply_config(0);
    endtask

    // The first beat of each input is offered from a given edge on, 0 while
    // the core is still in reset and n right after edge En, and held until
    // it transfers. The next beats wait for the caller.
    task automatic release_with_starts(input int pri_edge, input int cur_edge);
        offer_in_reset = 1'b1;
        if (pri_edge == 0) pri_limit = pri_frame_start[0] + 1;
        if (cur_edge == 0) cur_limit = cur_frame_start[0] + 1;
        plain_release();
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
            @(negedge core_clk);
            if (pri_edge == edge_number) pri_limit = pri_frame_start[0] + 1;
            if (cur_edge == edge_number) cur_limit = cur_frame_start[0] + 1;
            @(posedge core_clk);
        end
        offer_in_reset = 1'b0;
        core_cycles(8);
        @(negedge core_clk);
    endtask

    // Both inputs open at one falling edge, the current one lead cycles
    // after the prior one, so that the starts transfer in one cycle or the
    // prior start lead cycles earlier.
    task automatic offer_starts(input int cur_to, input int pri_to, input int lead);
        longint cur_before;
        longint pri_before;

        cur_before = cur_start_cycle;
        pri_before = pri_start_cycle;
        @(negedge core_clk);
        pri_gate = pri_to;
        repeat (lead) @(negedge core_clk);
        cur_limit = cur_to;
        for (int i = 0; i < 40 && (cur_start_cycle == cur_before || pri_start_cycle == pri_before); i++)
            @(negedge core_clk);
        if (cur_start_cycle == cur_before || pri_start_cycle == pri_before)
            fail($sformatf("%s: the starts were not both taken within 40 cycles", subject));
        else if (cur_start_cycle - pri_start_cycle != lead)
            fail($sformatf("%s: prior start taken %0d cycles before the current start, the case has %0d",
                           subject, cur_start_cycle - pri_start_cycle, lead));
        else
            $display("NOTE %s: prior start taken %0d cycles before the current start at %0.1f ns",
                     subject, lead, $realtime);
    endtask

    // Every beat of the frames before the given one has left, and
    // FRAME_COUNT shows their flush ended.
    task automatic frame_flushed(input int frame, output bit ok);
        logic [31:0] value;
        logic        error;
        int          beats;

        ok    = 1'b0;
        beats = descriptor_beats_before(frame);
        while (cur_next < cur_frame_start[frame] || cls_seen < frame * frame_pixels || dsc_seen < beats) begin
            if (stuck()) begin
                report_stuck($sformatf("%s, before frame %0d", subject, frame));
                return;
            end
            @(posedge core_clk);
        end
        for (int i = 0; i < 60; i++) begin
            ring_read(REG_FRAME_COUNT, value, error);
            if (!error && value[15:0] == frame) begin
                ok = 1'b1;
                return;
            end
            core_cycles(20);
        end
        fail($sformatf("%s: FRAME_COUNT read %0d, not %0d, after every beat of frame %0d left",
                       subject, value[15:0], frame, frame - 1));
    endtask

    // The run ends with every beat of both inputs taken, the DMA's last
    // prior frame included, and every output beat checked.
    task automatic restart_finish(input int first_frame, input logic [31:0] drops);
        while (cls_seen < cls_count || dsc_seen < dsc_count || cur_next < cur_count || pri_next < pri_count) begin
            if (stuck()) begin
                report_stuck(subject);
                if (pri_next < pri_count)
                    fail($sformatf("%s: the DMA's last prior frame was not taken (DMA at beat %0d, prior frame %0d starts at beat %0d)",
                                   subject, pri_next, frame_total - 1, pri_frame_start[frame_total - 1]));
                break;
            end
            @(posedge core_clk);
        end
        core_cycles(6 * labels + 200);
        ring_expect(REG_FRAME_COUNT, frame_total - first_frame, 32'h0000_FFFF, {subject, ": FRAME_COUNT"});
        ring_expect(REG_DROP_COUNT, drops, 32'hFFFF_FFFF, {subject, ": DROP_COUNT"});
        ring_expect(REG_STATUS, 32'h0, STATUS_CHECKED, {subject, ": STATUS"});
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, {subject, ": RING_STATUS"});
    endtask

    // Starts that transfer at E4 meet the reset FRAME_SIZE, 1280 x 720,
    // because the ring cannot reach the core before. These passes stream
    // the first rows of such a frame, of disparity 40 and zero flow, and
    // prior rows of the same disparity, so that under the case's set every
    // pixel of frame 0 is static with label 0. One more row follows the
    // checked ones to push their class beats out of the pipeline.
    localparam int FULL_ROWS      = 8;
    localparam int FULL_DISPARITY = 40;

    task automatic load_full_rows();
        int width;
        int row_beats;

        width        = FRAME_SIZE_RESET[10:0];
        row_beats    = width / 8;
        frame_width  = width;
        frame_height = FRAME_SIZE_RESET[25:16];
        frame_pixels = frame_width * frame_height;
        frame_total  = 1;
        cur_count    = (FULL_ROWS + 1) * width;
        pri_count    = (FULL_ROWS + 6) * row_beats;
        cls_count    = cur_count;
        dsc_count    = 0;
        for (int i = 0; i < cur_count; i++) begin
            cur_mem[i]   = {2'b00, i == 0, i % width == width - 1, 32'(FULL_DISPARITY)};
            cls_mem[i]   = {2'b00, i == 0, i % width == width - 1, 16'h0000};
            cur_pixel[i] = i;
        end
        for (int i = 0; i < pri_count; i++)
            pri_mem[i] = {2'b00, i == 0, i % row_beats == row_beats - 1, {8{8'(FULL_DISPARITY)}}};
        foreach (cur_frame_start[i]) cur_frame_start[i] = i == 0 ? 0 : cur_count;
        foreach (pri_frame_start[i]) pri_frame_start[i] = i == 0 ? 0 : pri_count;
    endtask

    // the case's set and commit, FRAME_SIZE left at its reset value
    task automatic apply_set_only();
        logic [31:0] value;
        logic        error;
        for (int i = 0; i < config_count; i++)
            if (config_mem[i][63:48] == 0 && config_mem[i][41:32] != REG_FRAME_SIZE)
                ring_write(config_mem[i][41:32], config_mem[i][31:0]);
        ring_read(REG_CONTROL, value, error);
        if (error || !value[0])
            fail($sformatf("%s: CONTROL read %08h error %b after the set", subject, value, error));
    endtask

    // Both inputs hold their second beats until the set and its commit are
    // in, so that pixel (0, 0) meets them at the swap.
    task automatic restart_at_release(input int pri_edge, input int cur_edge, input string what);
        pass_begin(what);
        restart_assert();
        release_with_starts(pri_edge, cur_edge);
        if (pri_start_edge != 4 || cur_start_edge != 4)
            fail($sformatf("%s: prior start taken at E%0d and current start at E%0d, both expected at E4",
                           what, pri_start_edge, cur_start_edge));
        ring_wait_core();
        ring_write(REG_RING_STATUS, 32'h1);
        apply_set_only();
        pri_limit = pri_count;
        cur_limit = cur_count;
        while (cls_seen < FULL_ROWS * frame_width || cur_next < cur_count || pri_next < pri_count) begin
            if (stuck()) begin
                report_stuck(what);
                break;
            end
            @(posedge core_clk);
        end
        ring_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": DROP_COUNT"});
        ring_expect(REG_STATUS, 32'h0000_0020, STATUS_CHECKED, {what, ": STATUS in frame 0"});
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, {what, ": RING_STATUS"});
        pass_end();
    endtask

    task automatic restart_after_configuration();
        pass_begin("restart, starts in one cycle after the configuration");
        restart_assert();
        plain_release();
        restart_configure();
        pri_paced = 1'b1;
        pri_gate  = 0;
        pri_limit = pri_count;
        offer_starts(cur_count, MAX_PRI, 0);
        restart_finish(0, 32'h0);
        pass_end();
    endtask

    // In normal operation the DMA holds each prior start until the frame
    // before has been flushed, then offers it in the camera's cycle, or one
    // or two cycles ahead.
    task automatic restart_frame_boundaries();
        bit ok;

        pass_begin("frame boundaries, starts in one cycle or the prior start ahead");
        restart_assert();
        plain_release();
        restart_configure();
        pri_paced = 1'b1;
        pri_gate  = pri_frame_start[1];
        pri_limit = pri_count;
        wait_prior_rows(0, 7);
        core_cycles(16);
        cur_limit = cur_frame_start[1];
        for (int frame = 1; frame < frame_total; frame++) begin
            frame_flushed(frame, ok);
            if (!ok) break;
            if (frame + 1 < frame_total)
                offer_starts(cur_frame_start[frame + 1], pri_frame_start[frame + 1], frame - 1);
            else
                offer_starts(cur_count, MAX_PRI, frame - 1);
        end
        restart_finish(0, 32'h0);
        pass_end();
    endtask

    // A core reset in row 4 of frame 1, with the DMA still in prior frame 1.
    // Both sources restart at frame 2, after sending the rest of frame 1 or
    // not, and offer their starts in one cycle once the block is configured.
    task automatic restart_mid_frame(input bit rest_sent, input string what);
        int cur_dropped;
        int pri_dropped;

        pass_begin(what);
        restart_assert();
        plain_release();
        restart_configure();
        pri_paced = 1'b1;
        pri_limit = pri_count;
        wait_prior_rows(0, 7);
        core_cycles(16);
        cur_limit = cur_count;
        while (cur_next < cur_frame_start[1] + 4 * frame_width + 5) begin
            if (stuck()) begin
                report_stuck({what, ", before the core reset"});
                pass_end();
                return;
            end
            @(posedge core_clk);
        end

        @(posedge core_clk);
        #(core_period_ns * 0.29);
        core_rst_n = 1'b0;
        if (pri_next >= pri_frame_start[2])
            fail($sformatf("%s: the DMA is at beat %0d, past the start of prior frame 2, at the core reset", what, pri_next));
        cur_dropped = rest_sent ? cur_frame_start[2] - cur_next : 0;
        pri_dropped = rest_sent ? pri_frame_start[2] - pri_next : 0;
        $display("NOTE %s: core reset at %0.1f ns with the camera at beat %0d and the DMA at beat %0d",
                 what, $realtime, cur_next, pri_next);
        if (!rest_sent) begin
            cur_jump = cur_frame_start[2];
            pri_jump = pri_frame_start[2];
        end
        cur_limit   = cur_frame_start[2];
        pri_gate    = pri_frame_start[2];
        cls_seen    = 2 * frame_pixels;
        dsc_seen    = descriptor_beats_before(2);
        ring_served = 0;
        measure_restart();
        measure_cur = rest_sent ? cur_next : cur_frame_start[2];
        measure_cls = cls_seen;
        mirror_reset();
        foreach (config_done[i]) config_done[i] = 1'b0;
        core_cycles(12);
        #(core_period_ns * 0.53);
        core_rst_n = 1'b1;

        restart_configure();
        while (cur_next < cur_frame_start[2] || pri_next < pri_frame_start[2]) begin
            if (stuck()) begin
                report_stuck({what, ", sending the rest of frame 1"});
                break;
            end
            @(posedge core_clk);
        end
        offer_starts(cur_count, MAX_PRI, 0);
        restart_finish(2, cur_dropped | pri_dropped << 16);
        pass_end();
    endtask

    // Camera frame k must be processed with prior frame k in every pass. In
    // the first pass the DMA offers its start right after E1 and the camera
    // right after E2, and both transfer at E4.
    task automatic run_restart();
        bench_reset();
        load_full_rows();
        restart_at_release(1, 2, "restart, prior start after E1, current start after E2");
        restart_at_release(0, 0, "restart, both starts offered in core reset");
        load_case();
        restart_after_configuration();
        restart_frame_boundaries();
        restart_mid_frame(1'b1, "restart in frame 1, rest of the frame sent");
        restart_mid_frame(1'b0, "restart in frame 1, rest of the frame skipped");
    endtask

    // ========================================================================
    // Descriptor stalls
    // ========================================================================

    localparam int DIRECTED_FRAMES = 2;
    localparam int STALLS_NEEDED   = 12;
    localparam int OPEN_NEEDED     = 2000;

    task automatic wait_outputs(input int frames, output bit ok);
        int beats;
        beats = descriptor_beats_before(frames);
        ok    = 1'b0;
        while (cls_seen < frames * frame_pixels || dsc_seen < beats) begin
            if (stuck()) begin
                report_stuck(subject);
                return;
            end
            @(posedge core_clk);
        end
        ok = 1'b1;
    endtask

    // Frames 0 and 1 take the directed stalls with every other input
    // free. The later frames run with input gaps, class stalls and
    // descriptor stalls in bursts, each frame started once the one before
    // has been flushed, so that open cycles fall inside frames only.
    task automatic run_descriptor_stall();
        bit  ok;
        real share;

        bench_reset();
        apply_config(0);
        pri_limit = pri_count;

        pass_begin("descriptor stall");
        wait_prior_rows(0, 7);
        core_cycles(16);
        stall_steps_on = 1'b1;
        cur_limit      = cur_frame_start[DIRECTED_FRAMES];
        wait_outputs(DIRECTED_FRAMES, ok);
        stall_steps_on = 1'b0;
        $display("NOTE descriptor stall: %0d stalls stopped the pipeline, %0d resumed late, %0d never stopped it",
                 stalls_done, stalls_late, stalls_unfelt);
        $display("NOTE descriptor stall: first pixel 0, 1, 2, 3, 4, 5, 6 and 7 or more edges after dsc_tready rose: %0d %0d %0d %0d %0d %0d %0d %0d",
                 resume_delays[0], resume_delays[1], resume_delays[2], resume_delays[3], resume_delays[4],
                 resume_delays[5], resume_delays[6], resume_delays[7]);
        if (stalls_done < STALLS_NEEDED)
            fail($sformatf("descriptor stall: %0d stalls stopped the pipeline, %0d needed", stalls_done, STALLS_NEEDED));
        pass_end();

        pass_begin("sustained stalls");
        open_cycles     = 0;
        open_accepts    = 0;
        open_idle       = 0;
        frame_accepts   = 0;
        burst_gap_pct   = 5;
        burst_prior_pct = 2;
        burst_cls_pct   = 4;
        burst_dsc_pct   = 5;
        bursts_on       = 1'b1;
        for (int frame = DIRECTED_FRAMES; ok && frame < frame_total; frame++) begin
            frame_flushed(frame, ok);
            if (!ok) break;
            wait_prior_rows(frame, 7);
            core_cycles(16);
            cur_limit = frame + 1 < frame_total ? cur_frame_start[frame + 1] : cur_count;
        end
        if (ok) wait_outputs(frame_total, ok);
        bursts_on     = 1'b0;

        share = open_cycles == 0 ? 0.0 : 100.0 * real'(open_accepts) / real'(open_cycles);
        $display("NOTE sustained stalls: %0d pixels, %0d of them in the %0d open cycles (%0.2f%%)",
                 frame_accepts, open_accepts, open_cycles, share);
        if (open_cycles < OPEN_NEEDED)
            fail($sformatf("sustained stalls: %0d open cycles, %0d needed for the measure", open_cycles, OPEN_NEEDED));
        if (open_accepts != open_cycles)
            fail($sformatf("sustained stalls: %0d of %0d open cycles took no pixel (%0.2f%%)",
                           open_cycles - open_accepts, open_cycles, share));
        pass_end();

        core_cycles(6 * labels + 200);
        check_registers(32'h0);
    endtask

    bit stream_done = 1'b0;

    // Ring reset alone, with and without a read outstanding. The reset comes
    // a different number of ring cycles after the read each time, so that it
    // meets the read and its return in each phase, and the reads served
    // before it alternate in parity. scan_mode changes only while no reset
    // is asserted and both synchronizers are settled, so it glitches none.
    task automatic ring_reset_pulse(input bit read_open, input int delay, input bit scan);
        logic [31:0] value;
        logic        error;

        ring_drain();
        scan_mode = scan;
        if (ring_served % 2 == int'(read_open)) ring_read(REG_FRAME_COUNT, value, error);
        if (read_open) ring_push_read(REG_FRAME_SIZE);
        ring_drain();
        ring_cycles(delay);
        #(RING_PERIOD_NS * 0.3);
        ring_rst_n = 1'b0;
        $display("NOTE ring_reset: ring reset at %0.1f ns after %0d class beats, %0d reads served, read open %b, scan_mode %b",
                 $realtime, cls_seen, ring_served, read_open, scan);

        // words sent in reset are lost
        ring_push_write(REG_THRESHOLD, 32'h00AB_CDEF);
        ring_push_foreign(2);
        ring_push_empty();
        ring_drain();
        ring_cycles(4);

        // release, then a read taken at the first edge out of reset
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.45);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        #1;
        ring_expect_shadow(REG_THRESHOLD, "ring_reset: read at the first ring cycle after the release");
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "ring_reset: RING_STATUS after the reset");
        ring_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ring_reset: ID after the reset");
        ring_expect_shadow(REG_FRAME_SIZE, "ring_reset: FRAME_SIZE after the reset");
        for (int i = 0; i < 4; i++) ring_push_empty();
        ring_drain();
        scan_mode = 1'b0;
    endtask

    // A scan-mode ring reset that falls between two ring edges clocks no
    // ring flop, so the read return handshake restarts from its resets
    // alone. The read goes out at the edge before the pulse and is taken at
    // the first edge after it. Two pulses in a row find the handshake in
    // the toggled phase at least once, because the read between them
    // toggles it.
    task automatic ring_reset_glitch(input logic [9:0] index, input logic [31:0] expected);
        logic [31:0] value;
        logic        error;
        int          queued;

        ring_drain();
        ring_reads_open++;
        ring_push_read(index);
        queued = ring_queue.size();
        wait (ring_queue.size() < queued);
        #(RING_PERIOD_NS * 0.2);
        ring_rst_n = 1'b0;
        #(RING_PERIOD_NS * 0.3);
        ring_rst_n = 1'b1;
        $display("NOTE ring_reset: %0.1f ns pulse between ring edges at %0.1f ns, read of %03h at the next edge",
                 RING_PERIOD_NS * 0.3, $realtime, index);

        ring_collect(index, value, error);
        if (error || value != expected)
            fail($sformatf("ring_reset: read of %03h after a pulse between edges gave error %b data %08h, expected %08h",
                           index, error, value, expected));
        ring_drain();
    endtask

    // R15: five writes pass the ring FIFO, the oldest two writing other
    // values to the registers that the newest two write, then a ring reset
    // alone. The reset starts a set time after a core edge that follows a
    // ring edge and lasts a set time, so its two edges fall at other phases
    // of both clocks each time. A stale entry executed again would leave an
    // older value.
    task automatic replay_after_ring_reset(input real offset_ns, input real length_ns);
        logic [31:0] older [2];

        ring_drain();
        for (int i = 0; i < 2; i++) begin
            ring_random = next_random(ring_random);
            older[i] = ring_random;
        end
        ring_push_write(REG_THRESHOLD, older[0]);
        ring_push_write(REG_COEF_0 + 7, older[1]);
        ring_random = next_random(ring_random);
        ring_write(REG_WEIGHT_0 + 11, ring_random);
        ring_write(REG_THRESHOLD, ~older[0]);
        ring_write(REG_COEF_0 + 7, ~older[1]);
        ring_expect_shadow(REG_COEF_0 + 7, "reset replay: COEF_7 before the ring reset");
        ring_drain();

        @(posedge ring_clk);
        @(posedge core_clk);
        #(offset_ns);
        ring_rst_n = 1'b0;
        #(length_ns);
        ring_rst_n = 1'b1;
        $display("NOTE reset replay: %0.1f ns ring reset %0.1f ns after a core edge, released at %0.1f ns",
                 length_ns, offset_ns, $realtime);

        ring_cycles(4);
        ring_expect_shadow(REG_THRESHOLD, "reset replay: THRESHOLD after a ring reset");
        ring_expect_shadow(REG_COEF_0 + 7, "reset replay: COEF_7 after a ring reset");
        ring_expect_shadow(REG_WEIGHT_0 + 11, "reset replay: WEIGHT_11 after a ring reset");
        ring_expect(REG_STATUS, 32'h0, STATUS_PENDING | STATUS_SHADOW_ERR, "reset replay: STATUS after a ring reset");
        ring_expect(REG_RING_STATUS, 32'h0, 32'h7, "reset replay: RING_STATUS after a ring reset");
    endtask

    task automatic run_ring_reset();
        bench_reset();
        fork
            begin
                stream_case();
                stream_done = 1'b1;
            end
        join_none

        // once every frame's writes are in, while the last frame streams
        wait (cur_limit == cur_count && cls_seen > (frame_total - 1) * frame_pixels);
        for (int pulse = 0; pulse < 6; pulse++)
            ring_reset_pulse(pulse % 3 != 0, pulse, 1'b0);

        // the reset pins act directly in scan mode
        ring_reset_pulse(1'b1, 2, 1'b1);
        scan_mode = 1'b1;
        ring_reset_glitch(REG_ID, ID_VALUE);
        ring_reset_glitch(REG_FRAME_SIZE, shadow_mirror[REG_FRAME_SIZE]);
        scan_mode = 1'b0;

        replay_after_ring_reset(0.4, 30.0);
        replay_after_ring_reset(2.7, 57.0);
        replay_after_ring_reset(4.9, 133.0);
        replay_after_ring_reset(7.3, 21.0);
        replay_after_ring_reset(8.1, 204.0);

        wait (stream_done);
        wait_case_end();
        check_registers(32'h0);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // Between two tests of one run the core is held in reset, both sources
    // are rewound and every count starts afresh.
    task automatic bench_clear();
        @(posedge core_clk);
        #(core_period_ns * 0.37);
        core_rst_n = 1'b0;
        cur_jump   = 0;
        pri_jump   = 0;
        core_cycles(2);

        cur_limit       = 0;
        pri_limit       = 0;
        pri_gate        = MAX_PRI;
        pri_paced       = 1'b0;
        cur_taken       = 0;
        pri_taken       = 0;
        cur_junk        = 0;
        cur_restart     = 1'b0;
        pri_restart     = 1'b0;
        cls_seen        = 0;
        dsc_seen        = 0;
        cls_mismatches  = 0;
        dsc_mismatches  = 0;
        cls_hold        = 1'b0;
        hold_beat       = -1;
        hold_cycles     = 0;
        pattern_window  = -1;
        stall_windows.delete();
        subject         = "";
        subject_labels  = 1'b0;
        stall_total     = 0;
        open_cycles     = 0;
        open_accepts    = 0;
        frame_accepts   = 0;
        open_idle       = 0;
        latency_max     = -1;
        latency_min     = 1 << 30;
        latency_beats   = 0;
        measure_restart();
        ring_responses.delete();
        ring_reads_open = 0;
        ring_served     = 0;
        stream_done     = 1'b0;
        bursts_on       = 1'b0;
        stall_steps_on  = 1'b0;
        offer_in_reset  = 1'b0;
        foreach (config_done[i]) config_done[i] = 1'b0;
        mirror_reset();
    endtask

    task automatic test_settings();
        case_name     = "";
        cur_gap_pct   = 0;
        pri_gap_pct   = 0;
        cls_stall_pct = 0;
        dsc_stall_pct = 0;
        noise_window  = 0;
        prior_lead    = 1'b1;
        case (test_name)
            "workload":   begin case_name = "workload";  cur_gap_pct = 30; pri_gap_pct = 20; cls_stall_pct = 30; dsc_stall_pct = 30; noise_window = 700; end
            "shapes":     begin case_name = "shapes";    cur_gap_pct = 10; pri_gap_pct = 10; cls_stall_pct = 10; dsc_stall_pct = 10; end
            "random":     begin case_name = "random";    cur_gap_pct = 15 + 20 * (seed % 3); pri_gap_pct = seed % 2 ? 25 : 90;
                                                         cls_stall_pct = 60 - 20 * (seed % 3); dsc_stall_pct = 20 + 25 * (seed % 3);
                                                         prior_lead = 1'b0; end
            "exhaust":    begin case_name = "exhaust";   cur_gap_pct = 10; pri_gap_pct = 10; cls_stall_pct = 20; dsc_stall_pct = 20; end
            "malformed":  begin case_name = "malformed"; cur_gap_pct = 15; pri_gap_pct = 15; cls_stall_pct = 15; dsc_stall_pct = 15; end
            "swap":       begin case_name = "swap";      cur_gap_pct = 10; end
            "band":       begin case_name = "band";      cur_gap_pct = 25; pri_gap_pct = 5;  cls_stall_pct = 10; dsc_stall_pct = 10; end
            "bound":      begin case_name = "bound"; end
            "core_reset": begin case_name = "shapes";    cur_gap_pct = 15; pri_gap_pct = 15; cls_stall_pct = 15; dsc_stall_pct = 15; end
            "ring_reset": begin case_name = "random";    cur_gap_pct = 15; pri_gap_pct = 15; cls_stall_pct = 15; dsc_stall_pct = 15; end
            "ring":       begin case_name = "shapes"; end
            "restart":    begin case_name = "restart";   cls_stall_pct = 10; dsc_stall_pct = 10; end
            "descriptor_stall": case_name = "stall";
            default: begin
                $display("ERROR unknown test %s", test_name);
                error_count++;
                finish_run();
            end
        endcase
        void'($value$plusargs("case=%s", case_name));
        if ($value$plusargs("gap_pct=%d", cur_gap_pct)) pri_gap_pct = cur_gap_pct;
        if ($value$plusargs("stall_pct=%d", cls_stall_pct)) dsc_stall_pct = cls_stall_pct;

        cur_random   = next_random(32'h1357_9BDF ^ seed);
        pri_random   = next_random(32'h2468_ACE0 ^ (seed << 8));
        cls_random   = next_random(32'h0F1E_2D3C ^ (seed << 16));
        dsc_random   = next_random(32'h4B5A_6978 ^ (seed << 4));
        ring_random  = next_random(32'h8796_A5B4 ^ (seed << 12));
        burst_random = next_random(32'h5C4D_3E2F ^ (seed << 20));
    endtask

    task automatic run_test();
        case (test_name)
            "workload":         run_workload();
            "malformed":        run_malformed();
            "exhaust":          run_exhaust();
            "bound":            run_bound();
            "band":             run_band();
            "ring":             run_ring();
            "core_reset":       run_core_reset();
            "ring_reset":       run_ring_reset();
            "restart":          run_restart();
            "descriptor_stall": run_descriptor_stall();
            default:            run_plain();
        endcase

        if (cls_seen != cls_count || dsc_seen != dsc_count)
            fail($sformatf("%0d of %0d class and %0d of %0d descriptor beats received",
                           cls_seen, cls_count, dsc_seen, dsc_count));
    endtask

    // +test takes one test or several, separated by commas, which run one
    // after the other in the same simulation.
    initial begin
        real   period;
        string tests;
        string names [$];
        int    first;

        tests = test_name;
        void'($value$plusargs("test=%s", tests));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
        verbose = $test$plusargs("verbose");

        first = 0;
        for (int i = 0; i <= tests.len(); i++)
            if (i == tests.len() || tests[i] == ",") begin
                names.push_back(tests.substr(first, i - 1));
                first = i + 1;
            end

        foreach (names[i]) begin
            if (i > 0) begin
                test_summary();
                bench_clear();
            end
            test_name = names[i];
            test_settings();
            $display("RUN test %s case %s seed %0d core_clk %0.3f ns: gaps cur %0d%% pri %0d%%, stalls cls %0d%% dsc %0d%%, window %0d",
                     test_name, case_name, seed, core_period_ns, cur_gap_pct, pri_gap_pct, cls_stall_pct,
                     dsc_stall_pct, noise_window);
            load_case();
            clocks_on = 1'b1;
            run_test();
        end
        finish_run();
    end

endmodule
