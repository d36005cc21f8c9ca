// Unit bench of nuc_rd_stream: beat alignment, underrun with late beats, sync faults and hunting.
`timescale 1ns / 1ps
module nuc_rd_stream_tb;

    localparam int WIDTH = 24;
    localparam int HEIGHT = 6;
    localparam int PERIOD = 48;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic        s_axis_tlast = 1'b0;
    logic [0:0]  s_axis_tuser = '0;
    logic        in_valid = 1'b0;
    logic        in_sof = 1'b0;
    logic        in_sol = 1'b0;
    logic        in_eol = 1'b0;
    logic        in_flush = 1'b0;
    logic        in_frozen = 1'b0;
    logic [13:0] in_raw = '0;
    logic        in_fv = 1'b0;
    logic        in_resync = 1'b0;
    logic        out_valid;
    logic        out_sof;
    logic        out_sol;
    logic        out_eol;
    logic        out_flush;
    logic        out_frozen;
    logic [13:0] out_raw;
    logic [15:0] out_offset;
    logic [13:0] out_prev_raw;
    logic [3:0]  out_hist;
    logic        out_nobeat;
    logic        ev_underrun;
    logic        ev_sync;

    nuc_rd_stream dut (.*);

    always #4.5 clk = ~clk;

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        $display("FAIL %0t: %s", $time, text);
    endtask

    // Every beat names its frame and position, so a pixel that gets the wrong beat is seen at once
    function automatic logic [15:0] tag(input int frame, input int x, input int y);
        return {4'(frame), 4'(y), 8'(x)};
    endfunction

    // DMA MODEL
    typedef struct {
        logic [33:0] data;
        logic        last;
        logic        first;
        int          not_before;
    } beat_t;

    beat_t beats [$];
    int    beats_taken = 0;

    // A presented beat stays until it is taken, as the protocol requires
    always @(posedge clk) begin
        if (s_axis_tvalid && s_axis_tready) begin
            void'(beats.pop_front());
            beats_taken++;
        end
        if (beats.size() != 0 && (cycle + 1 >= beats[0].not_before || (s_axis_tvalid && !s_axis_tready))) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= {30'h2AAAAAAA, beats[0].data};
            s_axis_tlast <= beats[0].last;
            s_axis_tuser <= beats[0].first;
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    int full_clocks = 0;

    always @(posedge clk) begin
        if (!rst_n && s_axis_tready) fail("tready high in reset");
        if (rst_n && s_axis_tvalid && !s_axis_tready) full_clocks++;
    end

    task automatic queue_frame(input int frame, input int from_cycle, input int rows);
        for (int y = 0; y < rows; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                automatic beat_t b;
                b.data = {4'(x), 14'(x * 37 + y * 101 + frame), tag(frame, x, y)};
                b.last = (x == WIDTH - 1);
                b.first = (x == 0) && (y == 0);
                b.not_before = from_cycle;
                beats.push_back(b);
            end
        end
    endtask

    // PIXEL MONITOR
    typedef struct {
        int frame;
        int x;
        int y;
    } position_t;

    position_t positions [$];
    int with_beat [16];
    int without_beat [16];
    int frozen_pixels [16];
    int frozen_flush [16];
    int underruns = 0;
    int syncs = 0;
    bit frozen_seen = 1'b0;
    bit checking = 1'b1;
    int current_frame = 0;

    always @(posedge clk) begin
        if (rst_n && ev_underrun) underruns++;
        if (rst_n && ev_sync) syncs++;
        if (rst_n && out_valid && out_flush && out_frozen) frozen_flush[current_frame]++;
        if (rst_n && checking && out_valid && !out_flush) begin
            automatic position_t p = positions.pop_front();
            current_frame = p.frame;
            if (out_sof) frozen_seen = 1'b0;
            if (out_nobeat) begin
                without_beat[p.frame]++;
                if (out_offset !== 16'd0 || out_hist !== 4'd0 || out_prev_raw !== out_raw) fail("nobeat pixel carries data");
                if (!out_frozen) fail("nobeat pixel not frozen");
            end else begin
                with_beat[p.frame]++;
                if (out_offset !== tag(p.frame, p.x, p.y)) begin
                    fail($sformatf("pixel (%0d,%0d) of frame %0d got beat %h", p.x, p.y, p.frame, out_offset));
                end
                if (out_prev_raw !== 14'(p.x * 37 + p.y * 101 + p.frame) || out_hist !== 4'(p.x)) fail("beat fields");
            end
            if (out_frozen) begin
                frozen_pixels[p.frame]++;
                frozen_seen = 1'b1;
            end else if (frozen_seen) begin
                fail("frozen bit fell inside a frame");
            end
            if (out_sof !== (p.x == 0 && p.y == 0) || out_eol !== (p.x == WIDTH - 1)) fail("stream flags");
        end
    end

    // PIXEL DRIVER
    // Frames follow the input port's timing: constant line period, blanking between lines,
    // flush rows after the last line while fv is low.
    int resync_at = -1;

    task automatic pixel_frame(input int frame, input int rows);
        repeat (PERIOD) @(negedge clk);
        in_fv = 1'b1;
        repeat (4) @(negedge clk);
        for (int y = 0; y < rows; y++) begin
            for (int t = 0; t < PERIOD; t++) begin
                in_valid = (t < WIDTH);
                in_sof = (t == 0) && (y == 0);
                in_sol = (t == 0);
                in_eol = (t == WIDTH - 1);
                in_raw = 14'($urandom);
                in_resync = (y * WIDTH + t == resync_at) && (t < WIDTH);
                if (t < WIDTH) begin
                    automatic position_t p;
                    p.frame = frame;
                    p.x = t;
                    p.y = y;
                    positions.push_back(p);
                end
                @(negedge clk);
            end
        end
        in_valid = 1'b0;
        in_resync = 1'b0;
        in_fv = 1'b0;
        for (int k = 0; k < 4; k++) begin
            for (int t = 0; t < PERIOD; t++) begin
                in_valid = (t < WIDTH);
                in_flush = (t < WIDTH);
                in_sol = (t == 0);
                in_eol = (t == WIDTH - 1);
                in_raw = 14'd0;
                @(negedge clk);
            end
        end
        in_valid = 1'b0;
        in_flush = 1'b0;
        in_sof = 1'b0;
        in_sol = 1'b0;
        in_eol = 1'b0;
        repeat (PERIOD) @(negedge clk);
    endtask

    // RESET IN MID-FRAME
    int reset_after = -1;

    always @(negedge clk) begin
        if (reset_after == 0) begin
            checking = 1'b0;
            rst_n = 1'b0;
            repeat (8) @(negedge clk);
            rst_n = 1'b1;
        end
        if (reset_after >= 0) reset_after--;
    end

    // SCENARIO TRIGGERS
    int stall_remaining = -1;
    int stall_clocks = 0;
    int stall_next_frame = -1;
    int late_frame = -1;
    int next_after_flush = -1;

    always @(negedge clk) begin
        if (stall_remaining >= 0 && beats.size() == stall_remaining) begin
            for (int i = 1; i < beats.size(); i++) beats[i].not_before = cycle + stall_clocks;
            if (stall_next_frame >= 0) queue_frame(stall_next_frame, cycle + stall_clocks, HEIGHT);
            stall_remaining = -1;
            stall_next_frame = -1;
        end
        if (late_frame >= 0 && in_sof) begin
            queue_frame(late_frame, cycle + 5, HEIGHT);
            late_frame = -1;
        end
        if (next_after_flush >= 0 && !in_fv && in_flush) begin
            queue_frame(next_after_flush, 0, HEIGHT);
            next_after_flush = -1;
        end
    end

    task automatic expect_clean(input int frame, input string name);
        if (with_beat[frame] != WIDTH * HEIGHT || without_beat[frame] != 0 || frozen_pixels[frame] != 0 || frozen_flush[frame] != 0) begin
            fail($sformatf("%s: frame %0d has %0d beats, %0d without, %0d frozen, %0d frozen flush pixels", name, frame,
                           with_beat[frame], without_beat[frame], frozen_pixels[frame], frozen_flush[frame]));
        end
    endtask

    task automatic expect_aborted(input int frame, input string name);
        if (frozen_pixels[frame] == 0 || frozen_flush[frame] != 4 * WIDTH) begin
            fail($sformatf("%s: frame %0d not aborted (%0d frozen, %0d frozen flush pixels)", name, frame,
                           frozen_pixels[frame], frozen_flush[frame]));
        end
    endtask

    task automatic expect_events(input int underrun_count, input int sync_count, input string name);
        if ((underrun_count == 0) != (underruns == 0) || sync_count != syncs) begin
            fail($sformatf("%s: %0d underrun and %0d sync events", name, underruns, syncs));
        end
        underruns = 0;
        syncs = 0;
    endtask

    initial begin
        int frame = 0;

        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // after reset the first frame passes uncorrected, without an error, since its start beat
        // only arrives once fv is high
        queue_frame(0, cycle + PERIOD + 10, HEIGHT);
        pixel_frame(0, HEIGHT);
        if (with_beat[0] != 0 || frozen_pixels[0] != WIDTH * HEIGHT) fail("frame after reset was corrected");
        expect_aborted(0, "after reset");
        expect_events(0, 0, "after reset");

        // the hunt has dropped frame 0's beats and found frame 1's start beat while fv was low
        queue_frame(1, 0, HEIGHT);
        pixel_frame(1, HEIGHT);
        expect_clean(1, "after hunt");
        expect_events(0, 0, "after hunt");

        // mid-frame stall of 17 clocks, then the beats come late and in order
        queue_frame(2, 0, HEIGHT);
        stall_remaining = WIDTH * HEIGHT - 3 * WIDTH - 5;
        stall_clocks = 40;
        pixel_frame(2, HEIGHT);
        expect_aborted(2, "stall");
        if (with_beat[2] + without_beat[2] != WIDTH * HEIGHT || without_beat[2] == 0) fail("stall: no pixel without beat");
        if (with_beat[2] < WIDTH * 2) fail($sformatf("stall: read side did not get back in step (%0d beats)", with_beat[2]));
        expect_events(1, 0, "stall");

        queue_frame(3, 0, HEIGHT);
        pixel_frame(3, HEIGHT);
        expect_clean(3, "after stall");
        expect_events(0, 0, "after stall");

        // late frame start: the start beat arrives after the first pixels have passed
        late_frame = 4;
        pixel_frame(4, HEIGHT);
        expect_aborted(4, "late start");
        if (without_beat[4] < 5 || with_beat[4] < WIDTH * (HEIGHT - 1)) fail($sformatf("late start: %0d with, %0d without", with_beat[4], without_beat[4]));
        expect_events(1, 0, "late start");

        queue_frame(5, 0, HEIGHT);
        pixel_frame(5, HEIGHT);
        expect_clean(5, "after late start");
        expect_events(0, 0, "after late start");

        // misplaced start beat inside the frame
        queue_frame(6, 0, HEIGHT);
        beats[WIDTH + 3].first = 1'b1;
        pixel_frame(6, HEIGHT);
        expect_aborted(6, "misplaced start");
        if (with_beat[6] != WIDTH + 3) fail($sformatf("misplaced start: %0d pixels with beat", with_beat[6]));
        expect_events(0, 1, "misplaced start");

        queue_frame(7, 0, HEIGHT);
        pixel_frame(7, HEIGHT);
        expect_clean(7, "after misplaced start");
        expect_events(0, 0, "after misplaced start");

        // wrong tlast
        queue_frame(8, 0, HEIGHT);
        beats[2 * WIDTH + 7].last = 1'b1;
        pixel_frame(8, HEIGHT);
        expect_aborted(8, "wrong tlast");
        if (with_beat[8] != 2 * WIDTH + 7) fail($sformatf("wrong tlast: %0d pixels with beat", with_beat[8]));
        expect_events(0, 1, "wrong tlast");

        queue_frame(9, 0, HEIGHT);
        pixel_frame(9, HEIGHT);
        expect_clean(9, "after wrong tlast");

        // missed frame: the DMA gives up on frame 10 after two rows and starts frame 11
        queue_frame(10, 0, 2);
        next_after_flush = 11;
        pixel_frame(10, HEIGHT);
        expect_aborted(10, "missed frame");
        if (with_beat[10] != 2 * WIDTH) fail($sformatf("missed frame: %0d pixels with beat", with_beat[10]));
        expect_events(1, 0, "missed frame");
        pixel_frame(11, HEIGHT);
        expect_clean(11, "after missed frame");
        expect_events(0, 0, "after missed frame");

        // resync from the input side in mid-frame
        queue_frame(12, 0, HEIGHT);
        resync_at = 2 * WIDTH + 4;
        pixel_frame(12, HEIGHT);
        resync_at = -1;
        expect_aborted(12, "resync");
        if (with_beat[12] != 2 * WIDTH + 4) fail($sformatf("resync: %0d pixels with beat", with_beat[12]));
        expect_events(0, 0, "resync");

        queue_frame(13, 0, HEIGHT);
        pixel_frame(13, HEIGHT);
        expect_clean(13, "after resync");

        // a stall across the frame end: frame 15 starts while beats of frame 14 are still owed
        queue_frame(14, 0, HEIGHT);
        stall_remaining = 8;
        stall_clocks = 9 * PERIOD;
        stall_next_frame = 15;
        pixel_frame(14, HEIGHT);
        pixel_frame(15, HEIGHT);
        expect_aborted(14, "lag over the frame end");
        expect_aborted(15, "lag over the frame end");
        if (with_beat[15] == 0) fail("lag over the frame end: frame 15 never back in step");
        expect_events(1, 0, "lag over the frame end");

        // reset in mid-frame, then the next frame is processed
        beats.delete();
        queue_frame(0, 0, HEIGHT);
        reset_after = PERIOD * 2;
        pixel_frame(0, HEIGHT);
        positions.delete();
        checking = 1'b1;
        with_beat[1] = 0;
        without_beat[1] = 0;
        frozen_pixels[1] = 0;
        frozen_flush[1] = 0;
        queue_frame(1, 0, HEIGHT);
        pixel_frame(1, HEIGHT);
        expect_clean(1, "after reset in mid-frame");
        expect_events(0, 0, "after reset in mid-frame");

        if (full_clocks == 0) fail("the read FIFO never filled");
        $display("nuc_rd_stream: %0d beats taken, %0d clocks with the FIFO full", beats_taken, full_clocks);
        if (errors == 0) $display("UNIT PASS nuc_rd_stream");
        else $display("UNIT FAIL nuc_rd_stream (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("UNIT FAIL nuc_rd_stream watchdog");
        $finish;
    end

endmodule
