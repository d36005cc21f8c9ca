// Bench of the input port and the read stream together: geometry and frame timing faults reach the read side.
`timescale 1ns / 1ps
module nuc_stream_chain_tb;

    localparam int WIDTH = 32;
    localparam int HEIGHT = 6;
    localparam int PERIOD = 56;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [13:0] pix_in_data = '0;
    logic        pix_in_fv = 1'b0;
    logic        pix_in_lv = 1'b0;
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic        s_axis_tlast = 1'b0;
    logic [0:0]  s_axis_tuser = '0;

    logic        valid;
    logic        sof;
    logic        sol;
    logic        eol;
    logic        flush;
    logic        frozen;
    logic [13:0] raw;
    logic        fv;
    logic        resync;
    logic        ev_geometry;
    logic        ev_frame_timing;
    logic [15:0] meas_line_period;
    logic [11:0] meas_width;
    logic [11:0] meas_height;
    logic        meas_valid;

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

    nuc_pix_in #(.STAGES(4)) u_pix_in (
        .clk              (clk),
        .rst_n            (rst_n),
        .pix_in_data      (pix_in_data),
        .pix_in_fv        (pix_in_fv),
        .pix_in_lv        (pix_in_lv),
        .cfg_exp_width    (12'(WIDTH)),
        .cfg_exp_height   (12'(HEIGHT)),
        .out_valid        (valid),
        .out_sof          (sof),
        .out_sol          (sol),
        .out_eol          (eol),
        .out_flush        (flush),
        .out_frozen       (frozen),
        .out_raw          (raw),
        .out_fv           (fv),
        .out_resync       (resync),
        .ev_geometry      (ev_geometry),
        .ev_frame_timing  (ev_frame_timing),
        .meas_line_period (meas_line_period),
        .meas_width       (meas_width),
        .meas_height      (meas_height),
        .meas_valid       (meas_valid)
    );

    nuc_rd_stream u_rd_stream (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .in_valid      (valid),
        .in_sof        (sof),
        .in_sol        (sol),
        .in_eol        (eol),
        .in_flush      (flush),
        .in_frozen     (frozen),
        .in_raw        (raw),
        .in_fv         (fv),
        .in_resync     (resync),
        .out_valid     (out_valid),
        .out_sof       (out_sof),
        .out_sol       (out_sol),
        .out_eol       (out_eol),
        .out_flush     (out_flush),
        .out_frozen    (out_frozen),
        .out_raw       (out_raw),
        .out_offset    (out_offset),
        .out_prev_raw  (out_prev_raw),
        .out_hist      (out_hist),
        .out_nobeat    (out_nobeat),
        .ev_underrun   (ev_underrun),
        .ev_sync       (ev_sync)
    );

    always #4.5 clk = ~clk;

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors < 30) $display("FAIL %0t: %s", $time, text);
    endtask

    // The pixel value and the beat both carry the frame and position, so the pair can be matched
    function automatic logic [13:0] pixel_tag(input int frame, input int x, input int y);
        return {4'(frame), 4'(y), 6'(x)};
    endfunction

    // DMA MODEL
    typedef struct {
        logic [33:0] data;
        logic        last;
        logic        first;
    } beat_t;

    beat_t beats [$];

    always @(posedge clk) begin
        if (s_axis_tvalid && s_axis_tready) void'(beats.pop_front());
        if (beats.size() != 0) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= {30'd0, beats[0].data};
            s_axis_tlast <= beats[0].last;
            s_axis_tuser <= beats[0].first;
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    task automatic queue_frame(input int frame);
        for (int y = 0; y < HEIGHT; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                automatic beat_t b;
                b.data = {4'd0, pixel_tag(frame, x, y), 16'(pixel_tag(frame, x, y))};
                b.last = (x == WIDTH - 1);
                b.first = (x == 0) && (y == 0);
                beats.push_back(b);
            end
        end
    endtask

    // MONITOR
    int with_beat [16];
    int without_beat [16];
    int frozen_count [16];
    int geometry = 0;
    int frame_timing = 0;
    int underruns = 0;
    int syncs = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (ev_geometry) geometry++;
            if (ev_frame_timing) frame_timing++;
            if (ev_underrun) underruns++;
            if (ev_sync) syncs++;
            if (out_valid && !out_flush) begin
                automatic int frame = out_raw[13:10];
                if (out_frozen) frozen_count[frame]++;
                if (out_nobeat) begin
                    without_beat[frame]++;
                end else begin
                    with_beat[frame]++;
                    if (out_offset !== 16'(out_raw) || out_prev_raw !== out_raw) fail($sformatf("pixel %h got beat %h", out_raw, out_offset));
                end
            end
        end
    end

    // PIXEL DRIVER
    task automatic frame_in(input int frame, input int lines, input int long_row, input int gap);
        pix_in_fv = 1'b1;
        repeat (3) @(negedge clk);
        for (int y = 0; y < lines; y++) begin
            for (int t = 0; t < PERIOD; t++) begin
                automatic int width = (y == long_row) ? WIDTH + 4 : WIDTH;
                pix_in_lv = (t < width);
                pix_in_data = pixel_tag(frame, t, y);
                @(negedge clk);
            end
        end
        pix_in_fv = 1'b0;
        pix_in_lv = 1'b0;
        repeat (gap) @(negedge clk);
    endtask

    task automatic expect_counts(input string name, input int geometry_count, input int timing_count,
                                 input int underrun_count, input int sync_count);
        if (geometry != geometry_count || frame_timing != timing_count || underruns != underrun_count || syncs != sync_count)
            fail($sformatf("%s: %0d geometry, %0d frame timing, %0d underrun, %0d sync events", name,
                           geometry, frame_timing, underruns, syncs));
        geometry = 0;
        frame_timing = 0;
        underruns = 0;
        syncs = 0;
    endtask

    task automatic expect_clean(input int frame, input string name);
        if (with_beat[frame] != WIDTH * HEIGHT || frozen_count[frame] != 0)
            fail($sformatf("%s: frame %0d has %0d pixels with beats, %0d frozen", name, frame, with_beat[frame], frozen_count[frame]));
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);

        // the start beat is offered in the vertical blanking after reset
        queue_frame(1);
        repeat (PERIOD) @(negedge clk);
        frame_in(1, HEIGHT, -1, 8 * PERIOD);
        expect_clean(1, "first frame");
        expect_counts("first frame", 0, 0, 0, 0);

        // truncated frame: the read side drops the rest of its beats and takes the next start
        queue_frame(2);
        frame_in(2, 3, -1, 2 * PERIOD);
        queue_frame(3);
        repeat (6 * PERIOD) @(negedge clk);
        if (with_beat[2] != 3 * WIDTH || frozen_count[2] != 0) fail("truncated frame: rows before the end");
        expect_counts("truncated frame", 1, 0, 0, 0);
        frame_in(3, HEIGHT, -1, 8 * PERIOD);
        expect_clean(3, "after truncated frame");
        expect_counts("after truncated frame", 0, 0, 0, 0);

        // long line: the read side hunts from the error on, without a sync error
        queue_frame(4);
        frame_in(4, HEIGHT, 2, 2 * PERIOD);
        queue_frame(5);
        repeat (6 * PERIOD) @(negedge clk);
        if (with_beat[4] != 2 * WIDTH + WIDTH - 1 || without_beat[4] != WIDTH * (HEIGHT - 3) + 5) fail($sformatf("long line: %0d with, %0d without", with_beat[4], without_beat[4]));
        expect_counts("long line", 1, 0, 0, 0);
        frame_in(5, HEIGHT, -1, 8 * PERIOD);
        expect_clean(5, "after long line");

        // a frame that starts too soon is ignored and its beats are dropped
        queue_frame(6);
        frame_in(6, HEIGHT, -1, 3 * PERIOD);
        queue_frame(7);
        frame_in(7, HEIGHT, -1, 2 * PERIOD);
        queue_frame(8);
        repeat (6 * PERIOD) @(negedge clk);
        expect_clean(6, "before the early frame");
        if (with_beat[7] + without_beat[7] != 0) fail("the early frame reached the read side");
        expect_counts("early frame", 0, 1, 0, 0);
        frame_in(8, HEIGHT, -1, 8 * PERIOD);
        expect_clean(8, "after the early frame");
        expect_counts("after the early frame", 0, 0, 0, 0);

        if (errors == 0) $display("UNIT PASS nuc_stream_chain");
        else $display("UNIT FAIL nuc_stream_chain (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("UNIT FAIL nuc_stream_chain watchdog");
        $finish;
    end

endmodule
