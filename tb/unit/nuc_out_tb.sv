// Unit bench of nuc_out: corrected pixel, write beats, commit beat and overflow.
`timescale 1ns / 1ps
module nuc_out_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_sof = 1'b0;
    logic        in_sol = 1'b0;
    logic        in_eol = 1'b0;
    logic        in_flush = 1'b0;
    logic        in_lastrow = 1'b0;
    logic        in_frozen = 1'b0;
    logic [13:0] in_raw = '0;
    logic [15:0] in_offset = '0;
    logic [8:0]  in_side_live = '0;
    logic [15:0] pix_out_data;
    logic        pix_out_fv;
    logic        pix_out_lv;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tuser;
    logic        ev_overflow;
    logic        frame_done;
    logic        frame_committed;

    nuc_out dut (.*);

    always #4.5 clk = ~clk;

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        $display("FAIL %0t: %s", $time, text);
    endtask

    function automatic logic [15:0] reference_pixel(input logic [13:0] raw, input logic [15:0] offset);
        int c;
        int r;
        c = 16 * int'(raw) - int'($signed(offset));
        r = (c + 1 + ((c >>> 2) & 1)) >>> 2;
        if (r < 0) r = 0;
        if (r > 65535) r = 65535;
        return 16'(r);
    endfunction

    // EXPECTED OUTPUTS
    logic [15:0] expected_pixels [$];
    int          expected_pixel_cycles [$];
    logic [36:0] expected_beats [$];
    int          overflow_count = 0;
    int          done_count = 0;
    int          commit_count = 0;
    int          beats_seen = 0;
    int          latency_checked = 0;

    // PIXEL OUT CHECK
    always @(posedge clk) begin
        if (rst_n && pix_out_lv) begin
            if (expected_pixels.size() == 0) begin
                fail("unexpected pixel");
            end else begin
                automatic logic [15:0] want = expected_pixels.pop_front();
                automatic int at = expected_pixel_cycles.pop_front();
                if (pix_out_data !== want) fail($sformatf("pixel %h, expected %h", pix_out_data, want));
                if (cycle != at + 1) fail($sformatf("pixel latency %0d", cycle - at));
                if (!pix_out_fv) fail("pix_out_fv low on a pixel");
            end
        end
    end

    // WRITE STREAM CHECK
    bit drop_expected_on_full = 1'b0;

    always @(posedge clk) begin
        if (rst_n && m_axis_tvalid && m_axis_tready) begin
            beats_seen++;
            if (expected_beats.size() == 0) begin
                fail("unexpected beat");
            end else begin
                automatic logic [36:0] want = expected_beats.pop_front();
                if (m_axis_tdata !== {30'd0, want[33:0]}) fail($sformatf("beat data %h, expected %h", m_axis_tdata, want[33:0]));
                if (m_axis_tlast !== want[34]) fail("tlast");
                if (m_axis_tuser !== want[36:35]) fail($sformatf("tuser %b, expected %b", m_axis_tuser, want[36:35]));
            end
        end
        if (rst_n && ev_overflow) overflow_count++;
        if (rst_n && frame_done) begin
            done_count++;
            if (frame_committed) commit_count++;
        end
    end

    // EQUAL LATENCY
    // After twenty clocks of ready the FIFO is empty, so each beat must leave with its pixel.
    int ready_run = 0;

    always @(posedge clk) begin
        ready_run <= m_axis_tready ? ready_run + 1 : 0;
        if (rst_n && ready_run > 20) begin
            if (m_axis_tvalid !== pix_out_lv) fail("write beat and pixel out not aligned");
            if (pix_out_lv) latency_checked++;
        end
    end

    // FRAME VALID WINDOW
    bit window = 1'b0;
    int fv_checked = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            window <= 1'b0;
        end else begin
            if (pix_out_fv !== (pix_out_lv | window)) fail("pix_out_fv outside the frame window");
            if (pix_out_fv && !pix_out_lv) fv_checked++;
            if (pix_out_lv) window <= !frame_done;
        end
    end

    // RESET STATE
    always @(posedge clk) begin
        if (!rst_n && (m_axis_tvalid || pix_out_fv || pix_out_lv)) fail("outputs active in reset");
    end

    // FIFO MODEL
    // Beats are pushed only while the bench knows the FIFO has room, so the model tracks occupancy.
    int occupancy = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            occupancy <= occupancy + ((in_valid && !in_flush && !(occupancy == 16 && !(m_axis_tvalid && m_axis_tready))) ? 1 : 0)
                                   - ((m_axis_tvalid && m_axis_tready) ? 1 : 0);
        end
    end

    // DRIVER
    task automatic send_frame(input int width, input int height, input int gap, input int frozen_from, input bit ready_pattern);
        bit dropped = 1'b0;
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
                automatic logic [13:0] raw = 14'($urandom);
                automatic logic [15:0] offset = 16'($urandom);
                automatic logic [8:0] side = 9'($urandom);
                automatic bit last = (y == height - 1) && (x == width - 1);
                automatic bit frozen = (frozen_from >= 0) && (y * width + x >= frozen_from);
                automatic bit full;
                automatic bit commit;
                if (x % 5 == 0) raw = 14'h3FFF;
                if (x % 7 == 0) offset = 16'h8000;
                if (x % 11 == 0) offset = 16'h7FFF;
                if (x % 13 == 0) raw = 14'd0;
                @(negedge clk);
                if (ready_pattern) m_axis_tready = ($urandom % 4) != 0;
                in_valid = 1'b1;
                in_sof = (x == 0) && (y == 0);
                in_sol = (x == 0);
                in_eol = (x == width - 1);
                in_lastrow = (y == height - 1);
                in_frozen = frozen;
                in_raw = raw;
                in_offset = offset;
                in_side_live = side;
                expected_pixels.push_back(reference_pixel(raw, offset));
                expected_pixel_cycles.push_back(cycle);
                @(posedge clk);
                full = (occupancy == 16) && !(m_axis_tvalid && m_axis_tready);
                #0;
                commit = last && !frozen && !dropped && !full;
                if (full) begin
                    dropped = 1'b1;
                end else begin
                    expected_beats.push_back({commit, (x == 0) && (y == 0), x == width - 1, side[3:0], raw, offset});
                end
            end
            @(negedge clk);
            in_valid = 1'b0;
            in_sof = 1'b0;
            in_eol = 1'b0;
            repeat (gap) begin
                @(negedge clk);
                if (ready_pattern) m_axis_tready = ($urandom % 4) != 0;
            end
        end
    endtask

    task automatic send_flush_row(input int width);
        for (int x = 0; x < width; x++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_flush = 1'b1;
            in_sol = (x == 0);
            in_eol = (x == width - 1);
            in_lastrow = 1'b0;
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_flush = 1'b0;
    endtask

    task automatic drain();
        @(negedge clk);
        m_axis_tready = 1'b1;
        repeat (40) @(negedge clk);
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // clean frame, ready high: commit
        send_frame(32, 4, 20, -1, 1'b0);
        send_flush_row(32);
        drain();
        if (commit_count != 1 || done_count != 1) fail("clean frame did not commit");

        // frozen last row: no commit
        send_frame(32, 4, 20, 100, 1'b0);
        drain();
        if (commit_count != 1 || done_count != 2) fail("frozen frame committed");

        // random backpressure without overflow
        send_frame(16, 3, 40, -1, 1'b1);
        drain();
        if (overflow_count != 0) fail("overflow under mild backpressure");

        // ready low for a whole line: overflow, no commit
        m_axis_tready = 1'b0;
        send_frame(32, 2, 20, -1, 1'b0);
        if (overflow_count == 0) fail("no overflow with ready low");
        drain();
        if (commit_count != 2 || done_count != 4) fail($sformatf("overflow frame: %0d commits, %0d done", commit_count, done_count));

        // next frame is clean again
        send_frame(16, 2, 20, -1, 1'b0);
        drain();
        if (commit_count != 3 || done_count != 5) fail("frame after overflow did not commit");

        // reset in mid-frame with backpressure
        m_axis_tready = 1'b0;
        fork
            send_frame(16, 2, 20, -1, 1'b0);
            begin
                repeat (10) @(negedge clk);
                rst_n = 1'b0;
                repeat (3) @(negedge clk);
                expected_beats.delete();
                rst_n = 1'b1;
            end
        join_any
        disable fork;
        in_valid = 1'b0;
        expected_pixels.delete();
        expected_pixel_cycles.delete();
        expected_beats.delete();
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        occupancy = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        m_axis_tready = 1'b1;
        repeat (3) @(negedge clk);
        send_frame(16, 2, 20, -1, 1'b0);
        drain();

        if (expected_pixels.size() != 0 || expected_beats.size() != 0) fail("outputs missing at the end");
        if (latency_checked == 0) fail("write latency never measured");
        if (fv_checked == 0) fail("no blanking inside a frame seen");
        $display("nuc_out: %0d beats, %0d frames done, %0d committed, %0d overflow pulses, %0d latency checks",
                 beats_seen, done_count, commit_count, overflow_count, latency_checked);
        if (errors == 0) $display("UNIT PASS nuc_out");
        else $display("UNIT FAIL nuc_out (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("UNIT FAIL nuc_out watchdog");
        $finish;
    end

endmodule
