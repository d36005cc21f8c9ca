// Unit bench of nuc_front against the reference model's front end, read from a vector file.
`timescale 1ns / 1ps
module nuc_front_tb;

    localparam int LATENCY = 8;
    localparam int STAGES = 4;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [13:0]  cfg_motion_thr = '0;
    logic [3:0]   cfg_td_shift = '0;
    logic [3:0]   cfg_hist_min = '0;
    logic [148:0] cfg_stage = '0;
    logic         in_valid = 1'b0;
    logic         in_sof = 1'b0;
    logic         in_sol = 1'b0;
    logic         in_eol = 1'b0;
    logic         in_flush = 1'b0;
    logic         in_frozen = 1'b0;
    logic [13:0]  in_raw = '0;
    logic [15:0]  in_offset = '0;
    logic [13:0]  in_prev_raw = '0;
    logic [3:0]   in_hist = '0;
    logic         in_nobeat = 1'b0;
    logic [148:0] out_cfg_stage;
    logic         out_valid;
    logic         out_sof;
    logic         out_sol;
    logic         out_eol;
    logic         out_flush;
    logic         out_lastrow;
    logic         out_frozen;
    logic [13:0]  out_raw;
    logic [15:0]  out_offset;
    logic [8:0]   out_side;

    nuc_front dut (.*);

    always #4.5 clk = ~clk;

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors < 30) $display("FAIL %0t: %s", $time, text);
    endtask

    // EXPECTED STREAM
    typedef struct {
        int          at;
        logic        sof;
        logic        sol;
        logic        eol;
        logic        flush;
        logic        frozen;
        logic [13:0] raw;
        logic [15:0] offset;
        logic [8:0]  side;
        bit          side_checked;
    } slot_t;

    slot_t expected [$];
    int    pixels_checked = 0;
    int    sides_checked = 0;

    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (expected.size() == 0) begin
                fail("unexpected output");
            end else begin
                automatic slot_t want = expected.pop_front();
                if (cycle != want.at + LATENCY) fail($sformatf("latency %0d", cycle - want.at));
                if ({out_sof, out_sol, out_eol, out_flush, out_frozen, out_lastrow} !== {want.sof, want.sol, want.eol, want.flush, want.frozen, 1'b0}) fail("stream flags");
                if (!want.flush && (out_raw !== want.raw || out_offset !== want.offset)) fail("raw or offset");
                if (want.side_checked) begin
                    sides_checked++;
                    if (out_side !== want.side) fail($sformatf("side %h, expected %h", out_side, want.side));
                end
                pixels_checked++;
            end
        end
    end

    // FRAME DRIVER
    // Lines come T apart as from the input port; K flush rows follow, then vertical blanking.
    logic [8:0]  side_rows [2][2048];
    int          file;

    task automatic drive_frame(input int width, input int height, input int motion_thr, input int td_shift, input int hist_min);
        int period = width + 16 + $urandom_range(0, 5);
        for (int y = 0; y <= height + STAGES - 1; y++) begin
            automatic bit flush = (y >= height);
            for (int t = 0; t < period; t++) begin
                @(negedge clk);
                in_valid = (t < width);
                in_sof = (t == 0) && (y == 0);
                in_sol = (t == 0);
                in_eol = (t == width - 1);
                in_flush = flush && (t < width);
                if (t == 0 && y == 0) begin
                    cfg_motion_thr = 14'(motion_thr);
                    cfg_td_shift = 4'(td_shift);
                    cfg_hist_min = 4'(hist_min);
                    cfg_stage = {$urandom, $urandom, $urandom, $urandom, $urandom};
                end else if (t == 1 && y == 0) begin
                    cfg_motion_thr = 14'($urandom);
                    cfg_td_shift = 4'($urandom);
                    cfg_hist_min = 4'($urandom);
                end
                if (t < width) begin
                    automatic slot_t slot;
                    automatic int raw;
                    automatic int prev_raw;
                    automatic int hist;
                    automatic int nobeat;
                    automatic int offset;
                    automatic int frozen;
                    automatic int masked;
                    automatic int code;
                    automatic int hist_new;
                    if (!flush) begin
                        void'($fscanf(file, "%d %d %d %d %d %d %d %d %d", raw, prev_raw, hist, nobeat, offset, frozen, masked, code, hist_new));
                    end else begin
                        raw = 0;
                        prev_raw = 0;
                        hist = 0;
                        nobeat = 0;
                        offset = 0;
                        frozen = $urandom_range(0, 1);
                    end
                    in_raw = 14'(raw);
                    in_prev_raw = 14'(prev_raw);
                    in_hist = 4'(hist);
                    in_nobeat = nobeat[0];
                    in_offset = 16'(offset);
                    in_frozen = frozen[0];
                    slot.at = cycle;
                    slot.sof = in_sof;
                    slot.sol = in_sol;
                    slot.eol = in_eol;
                    slot.flush = flush;
                    slot.frozen = in_frozen;
                    slot.raw = in_raw;
                    slot.offset = in_offset;
                    slot.side = '0;
                    slot.side_checked = 1'b0;
                    if (y >= 1 && y <= height) begin
                        slot.side = side_rows[(y - 1) % 2][t];
                        slot.side_checked = 1'b1;
                    end
                    if (!flush) side_rows[y % 2][t] = {masked[0], 4'(code), 4'(hist_new)};
                    expected.push_back(slot);
                end else begin
                    in_raw = 14'($urandom);
                    in_prev_raw = 14'($urandom);
                    in_offset = 16'($urandom);
                end
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_sol = 1'b0;
        in_eol = 1'b0;
        in_flush = 1'b0;
        repeat (3 * period) @(negedge clk);
    endtask

    initial begin
        string path;
        int width;
        int height;
        int motion_thr;
        int td_shift;
        int hist_min;
        int frames = 0;
        logic [148:0] loaded;

        if (!$value$plusargs("vectors=%s", path)) path = "/tmp/front_vectors.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("UNIT FAIL nuc_front: no vector file %s", path);
            $finish;
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        forever begin
            void'($fscanf(file, "%d %d %d %d %d", width, height, motion_thr, td_shift, hist_min));
            if (width == 0) break;
            drive_frame(width, height, motion_thr, td_shift, hist_min);
            frames++;
        end

        if (expected.size() != 0) fail("outputs missing at the end");
        if (sides_checked == 0) fail("no side checked");
        $display("nuc_front: %0d frames, %0d pixels, %0d side values checked", frames, pixels_checked, sides_checked);
        if (errors == 0) $display("UNIT PASS nuc_front");
        else $display("UNIT FAIL nuc_front (%0d errors)", errors);
        $finish;
    end

    // SHADOW CONFIGURATION
    logic [148:0] stage_at_sof;

    always @(posedge clk) begin
        if (in_valid && in_sof) stage_at_sof <= cfg_stage;
        if (rst_n && out_valid && out_sof && out_cfg_stage !== stage_at_sof) fail("stage configuration not loaded at sof");
    end

    initial begin
        #20ms;
        $display("UNIT FAIL nuc_front watchdog");
        $finish;
    end

endmodule
