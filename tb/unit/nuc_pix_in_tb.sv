// Unit bench of nuc_pix_in: line timing, flush rows, geometry and frame timing errors.
`timescale 1ns / 1ps
module nuc_pix_in_tb;

    localparam int LATENCY = 3;
    localparam int STAGES = 4;
    localparam int WIDTH = 32;
    localparam int HEIGHT = 6;
    localparam int PERIOD = 56;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [13:0] pix_in_data = '0;
    logic        pix_in_fv = 1'b0;
    logic        pix_in_lv = 1'b0;
    logic [11:0] cfg_exp_width = 12'(WIDTH);
    logic [11:0] cfg_exp_height = 12'(HEIGHT);
    logic        out_valid;
    logic        out_sof;
    logic        out_sol;
    logic        out_eol;
    logic        out_flush;
    logic        out_frozen;
    logic [13:0] out_raw;
    logic        out_fv;
    logic        out_resync;
    logic        ev_geometry;
    logic        ev_frame_timing;
    logic [15:0] meas_line_period;
    logic [11:0] meas_width;
    logic [11:0] meas_height;
    logic        meas_valid;

    nuc_pix_in #(.STAGES(STAGES)) dut (.*);

    always #4.5 clk = ~clk;

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors < 40) $display("FAIL %0t: %s", $time, text);
    endtask

    // OUTPUT CAPTURE
    typedef struct {
        int start;
        int width;
        bit flush;
        bit sof;
        int frozen_from;
    } row_t;

    row_t rows [$];
    bit   in_row = 1'b0;
    int   geometry_events [$];
    int   timing_events [$];
    int   resync_events [$];
    int   measured [$];
    int   data_errors = 0;
    logic [13:0] data_sent [$];

    always @(posedge clk) begin
        if (!rst_n) begin
            in_row = 1'b0;
        end else begin
            if (out_valid) begin
                if (out_sol) begin
                    automatic row_t r;
                    if (in_row) fail("row started inside a row");
                    r.start = cycle;
                    r.width = 0;
                    r.flush = out_flush;
                    r.sof = out_sof;
                    r.frozen_from = -1;
                    rows.push_back(r);
                    in_row = 1'b1;
                end else if (!in_row) begin
                    fail("pixel outside a row");
                end
                if (rows.size() != 0) begin
                    if (out_sof && !out_sol) fail("sof without sol");
                    if (out_flush != rows[$].flush) fail("flush flag changed inside a row");
                    if (out_frozen && rows[$].frozen_from < 0) rows[$].frozen_from = rows[$].width;
                    if (!out_frozen && rows[$].frozen_from >= 0) fail("frozen fell inside a row");
                    rows[$].width++;
                end
                if (!out_flush) begin
                    automatic logic [13:0] want = (data_sent.size() != 0) ? data_sent.pop_front() : 14'h3FFF;
                    if (out_raw !== want) data_errors++;
                end else if (out_raw !== 14'd0) begin
                    fail("flush row carries data");
                end
                if (out_eol) in_row = 1'b0;
            end else if (in_row) begin
                fail("row ended without eol");
                in_row = 1'b0;
            end
            if (ev_geometry) geometry_events.push_back(cycle);
            if (ev_frame_timing) timing_events.push_back(cycle);
            if (out_resync) resync_events.push_back(cycle);
            if (meas_valid) begin
                measured.push_back(meas_line_period);
                measured.push_back(meas_width);
                measured.push_back(meas_height);
            end
        end
    end

    task automatic clear_capture();
        rows.delete();
        geometry_events.delete();
        timing_events.delete();
        resync_events.delete();
        measured.delete();
        input_starts.delete();
        data_sent.delete();
        data_errors = 0;
    endtask

    // INPUT DRIVER
    // Line i starts at line_starts[i] clocks after the frame's first line and lasts
    // line_widths[i]; fv rises fv_lead clocks before the first line and falls at fv_end.
    int line_starts [$];
    int line_widths [$];
    int input_starts [$];

    task automatic drive(input int fv_lead, input int fv_end, input int tail);
        for (int t = -fv_lead; t < fv_end + tail; t++) begin
            automatic bit lv = 1'b0;
            automatic int x = 0;
            automatic int line = 0;
            @(negedge clk);
            for (int i = 0; i < line_starts.size(); i++) begin
                if (t >= line_starts[i] && t < line_starts[i] + line_widths[i]) begin
                    lv = 1'b1;
                    x = t - line_starts[i];
                    line = i;
                end
            end
            pix_in_fv = (t < fv_end);
            pix_in_lv = lv;
            pix_in_data = 14'(line * 2048 + x);
            if (lv && pix_in_fv && x < 2048) begin
                if (x == 0) input_starts.push_back(cycle);
            end
        end
        @(negedge clk);
        pix_in_fv = 1'b0;
        pix_in_lv = 1'b0;
    endtask

    // The expected raw values of the pixels the unit emits
    task automatic expect_data(input int lines, input int cut_x);
        for (int i = 0; i < lines; i++) begin
            for (int x = 0; x < line_widths[i] && x < 2048 && x < cut_x; x++) data_sent.push_back(14'(i * 2048 + x));
        end
    endtask

    task automatic regular(input int lines, input int width, input int period);
        line_starts.delete();
        line_widths.delete();
        for (int i = 0; i < lines; i++) begin
            line_starts.push_back(i * period);
            line_widths.push_back(width);
        end
    endtask

    // CHECKS
    task automatic check_frame(input string name, input int real_rows, input int width, input int period,
                               input int flush_width, input int frozen_row, input int frozen_x);
        int real_seen = 0;
        int flush_seen = 0;
        int first_flush = -1;
        int last_real = -1;
        for (int i = 0; i < rows.size(); i++) begin
            automatic bit frozen_expected = (frozen_row >= 0) && (i >= frozen_row);
            if (rows[i].flush) begin
                if (first_flush < 0) first_flush = i;
                if (rows[i].width != flush_width) fail($sformatf("%s: flush row %0d width %0d", name, i, rows[i].width));
                if (i > 0 && rows[i].start - rows[i-1].start != period && !(i == first_flush && last_real < 0))
                    fail($sformatf("%s: flush row %0d starts %0d after the row before", name, i, rows[i].start - rows[i-1].start));
                flush_seen++;
            end else begin
                if (i < input_starts.size() && rows[i].start != input_starts[i] + LATENCY)
                    fail($sformatf("%s: row %0d latency %0d", name, i, rows[i].start - input_starts[i]));
                if (width > 0 && rows[i].width != width && i != frozen_row) fail($sformatf("%s: row %0d width %0d", name, i, rows[i].width));
                if (rows[i].sof != (i == 0)) fail($sformatf("%s: sof on row %0d", name, i));
                last_real = i;
                real_seen++;
            end
            if (frozen_row < 0 || i < frozen_row) begin
                if (rows[i].frozen_from >= 0) fail($sformatf("%s: row %0d frozen from %0d", name, i, rows[i].frozen_from));
            end else if (i == frozen_row) begin
                if (rows[i].frozen_from != frozen_x) fail($sformatf("%s: row %0d frozen from %0d, expected %0d", name, i, rows[i].frozen_from, frozen_x));
            end else if (rows[i].frozen_from != 0) begin
                fail($sformatf("%s: row %0d not frozen", name, i));
            end
        end
        // A frame cut by fv falling is known to be short before its first flush row
        if (frozen_row >= 0 && frozen_row < rows.size()) begin
            if (resync_events.size() == 0 || resync_events[0] > rows[frozen_row].start + frozen_x
                || (!rows[frozen_row].flush && resync_events[0] != rows[frozen_row].start + frozen_x))
                fail($sformatf("%s: resync not with the first frozen pixel", name));
        end
        if (real_seen != real_rows || flush_seen != STAGES) fail($sformatf("%s: %0d real and %0d flush rows", name, real_seen, flush_seen));
        if (data_errors != 0) fail($sformatf("%s: %0d raw values wrong", name, data_errors));
    endtask

    task automatic check_events(input string name, input int geometry, input int frame_timing, input int resync);
        if (geometry_events.size() != geometry || timing_events.size() != frame_timing || resync_events.size() != resync)
            fail($sformatf("%s: %0d geometry, %0d frame timing, %0d resync events", name,
                           geometry_events.size(), timing_events.size(), resync_events.size()));
    endtask

    task automatic check_measured(input string name, input int period, input int width, input int height);
        if (measured.size() != 3 || measured[0] != period || measured[1] != width || measured[2] != height)
            fail($sformatf("%s: measured %p", name, measured));
    endtask

    // Vertical blanking long enough for every frame timing rule
    task automatic blank(input int period);
        pix_in_fv = 1'b0;
        repeat (8 * period) @(negedge clk);
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        // FIRST FRAME AFTER RESET
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        expect_data(HEIGHT, 4096);
        drive(10, (HEIGHT - 1) * PERIOD + WIDTH + 4, 5 * PERIOD);
        check_frame("first frame", HEIGHT, WIDTH, PERIOD, WIDTH, -1, 0);
        check_events("first frame", 0, 0, 0);
        check_measured("first frame", PERIOD, WIDTH, HEIGHT);
        blank(PERIOD);

        // FRAME ENDED BY AN EMPTY SLOT WHILE FV STAYS HIGH
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        expect_data(HEIGHT, 4096);
        drive(3, HEIGHT * PERIOD + 6 * PERIOD, 2 * PERIOD);
        check_frame("fv held", HEIGHT, WIDTH, PERIOD, WIDTH, -1, 0);
        check_events("fv held", 0, 0, 0);
        if (rows.size() == HEIGHT + STAGES && rows[HEIGHT].start - rows[HEIGHT-1].start != PERIOD) fail("first flush row not in the empty slot");
        blank(PERIOD);

        // SHORT LINE
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        line_widths[2] = WIDTH - 2;
        expect_data(HEIGHT, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 2, 5 * PERIOD);
        check_frame("short line", HEIGHT, WIDTH, PERIOD, WIDTH, 2, WIDTH - 3);
        check_events("short line", 1, 0, 1);
        blank(PERIOD);

        // LONG LINE
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        line_widths[1] = WIDTH + 3;
        expect_data(HEIGHT, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 2, 5 * PERIOD);
        check_frame("long line", HEIGHT, WIDTH, PERIOD, WIDTH, 1, WIDTH - 1);
        if (rows.size() > 1 && rows[1].width != WIDTH + 3) fail("long line not passed whole");
        check_events("long line", 1, 0, 1);
        blank(PERIOD);

        // TOO FEW LINES
        clear_capture();
        regular(HEIGHT - 1, WIDTH, PERIOD);
        expect_data(HEIGHT - 1, 4096);
        drive(3, (HEIGHT - 2) * PERIOD + WIDTH + 2, 5 * PERIOD);
        check_frame("too few lines", HEIGHT - 1, WIDTH, PERIOD, WIDTH, HEIGHT - 1, 0);
        check_events("too few lines", 1, 0, 1);
        check_measured("too few lines", PERIOD, WIDTH, HEIGHT - 1);
        blank(PERIOD);

        // TOO MANY LINES
        clear_capture();
        regular(HEIGHT + 1, WIDTH, PERIOD);
        expect_data(HEIGHT + 1, 4096);
        drive(3, HEIGHT * PERIOD + WIDTH + 2, 5 * PERIOD);
        check_frame("too many lines", HEIGHT + 1, WIDTH, PERIOD, WIDTH, HEIGHT, 0);
        check_events("too many lines", 1, 0, 1);
        blank(PERIOD);

        // EARLY LINE
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        for (int i = 3; i < HEIGHT; i++) line_starts[i] -= 2;
        expect_data(HEIGHT, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH, 5 * PERIOD);
        check_frame("early line", HEIGHT, WIDTH, PERIOD, WIDTH, 3, 0);
        check_events("early line", 1, 0, 1);
        blank(PERIOD);

        // LATE LINE: the frame ends in the empty slot and the late line is ignored
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        for (int i = 3; i < HEIGHT; i++) line_starts[i] += 2;
        expect_data(3, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 4, 5 * PERIOD);
        check_frame("late line", 3, WIDTH, PERIOD, WIDTH, 3, 0);
        check_events("late line", 1 + HEIGHT - 3, 0, 1);
        blank(PERIOD);

        // SHORT HORIZONTAL BLANKING
        clear_capture();
        regular(HEIGHT, PERIOD - 10, PERIOD);
        cfg_exp_width = 12'(PERIOD - 10);
        expect_data(HEIGHT, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + PERIOD - 8, 5 * PERIOD);
        check_frame("short blanking", HEIGHT, PERIOD - 10, PERIOD, PERIOD - 10, 1, 0);
        check_events("short blanking", HEIGHT - 1, 0, HEIGHT - 1);
        cfg_exp_width = 12'(WIDTH);
        blank(PERIOD);

        // FV FALLS INSIDE THE LAST LINE
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        expect_data(HEIGHT - 1, 4096);
        for (int x = 0; x < 10; x++) data_sent.push_back(14'((HEIGHT - 1) * 2048 + x));
        drive(3, (HEIGHT - 1) * PERIOD + 10, 5 * PERIOD);
        check_frame("fv falls in a line", HEIGHT, WIDTH, PERIOD, WIDTH, HEIGHT - 1, 9);
        if (rows.size() >= HEIGHT && rows[HEIGHT - 1].width != 10) fail("cut line width");
        check_events("fv falls in a line", 1, 0, 1);
        blank(PERIOD);

        // FRAME TOO SOON: ignored entirely, the next frame is processed
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        expect_data(HEIGHT, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 2, 0);
        repeat (4 * PERIOD) @(negedge clk);
        regular(HEIGHT, WIDTH, PERIOD);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 2, 0);
        check_frame("too soon", HEIGHT, WIDTH, PERIOD, WIDTH, -1, 0);
        check_events("too soon", 0, 1, 1);
        blank(PERIOD);
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        expect_data(HEIGHT, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 2, 5 * PERIOD);
        check_frame("after too soon", HEIGHT, WIDTH, PERIOD, WIDTH, -1, 0);
        check_events("after too soon", 0, 0, 0);
        blank(PERIOD);

        // LONGER LINE PERIOD: the first frame is cut after one line, the lines that fv still
        // covers set the period, and the next frame is processed
        clear_capture();
        cfg_exp_width = 12'd0;
        cfg_exp_height = 12'd3;
        regular(3, 2048, 2100);
        expect_data(1, PERIOD);
        drive(3, 2 * 2100 + 2050, 5 * PERIOD);
        check_frame("period grows", 1, 0, PERIOD, PERIOD, 0, PERIOD - 1);
        check_events("period grows", 4, 0, 2);
        check_measured("period grows", PERIOD, PERIOD, 1);
        blank(2100);

        // WIDTH OF 2048 EXACTLY, EXP_WIDTH 0
        clear_capture();
        regular(3, 2048, 2100);
        expect_data(3, 2048);
        drive(3, 2 * 2100 + 2050, 5 * 2100);
        check_frame("2048 wide", 3, 2048, 2100, 2048, -1, 0);
        check_events("2048 wide", 0, 0, 0);
        check_measured("2048 wide", 2100, 2048, 3);
        blank(2100);

        // LINE OVER 2048 PIXELS
        clear_capture();
        regular(3, 2060, 2100);
        expect_data(3, 2048);
        drive(3, 2 * 2100 + 2062, 5 * 2100);
        check_frame("long lines", 3, 2048, 2100, 2048, 0, 2047);
        check_events("long lines", 3, 0, 3);
        check_measured("long lines", 2100, 2048, 3);
        cfg_exp_width = 12'(WIDTH);
        cfg_exp_height = 12'(HEIGHT);
        blank(2100);

        // SHORTER LINE PERIOD: measured from the second line at once
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        expect_data(HEIGHT, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 2, 5 * PERIOD);
        check_frame("period shrinks", HEIGHT, WIDTH, PERIOD, WIDTH, -1, 0);
        check_events("period shrinks", 0, 0, 0);
        check_measured("period shrinks", PERIOD, WIDTH, HEIGHT);
        blank(PERIOD);

        // RESET IN MID-FRAME: the rest of that frame is ignored without an error
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        fork
            drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 2, 5 * PERIOD);
            begin
                repeat (2 * PERIOD + 10) @(negedge clk);
                rst_n = 1'b0;
                repeat (8) @(negedge clk);
                rst_n = 1'b1;
            end
        join
        data_sent.delete();
        clear_capture();
        blank(PERIOD);
        check_events("after reset", 0, 0, 0);
        if (rows.size() != 0) fail("rows after reset in mid-frame");
        clear_capture();
        regular(HEIGHT, WIDTH, PERIOD);
        expect_data(HEIGHT, 4096);
        drive(3, (HEIGHT - 1) * PERIOD + WIDTH + 2, 5 * PERIOD);
        check_frame("after reset", HEIGHT, WIDTH, PERIOD, WIDTH, -1, 0);
        check_events("after reset", 0, 0, 0);
        check_measured("after reset", PERIOD, WIDTH, HEIGHT);

        $display("nuc_pix_in: %0d checks failed", errors);
        if (errors == 0) $display("UNIT PASS nuc_pix_in");
        else $display("UNIT FAIL nuc_pix_in (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("UNIT FAIL nuc_pix_in watchdog");
        $finish;
    end

endmodule
