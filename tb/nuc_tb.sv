`timescale 1ns / 1ps

module nuc_tb;
    import nuc_tb_pkg::*;

    // LATENCY CONSTANT
    // C of the specification's latency L = K*T + C. Every run checks that C
    // never varies; once the specification states it, set it here and the
    // measured C is also compared with it (a negative value skips that part).
    localparam int SPEC_LATENCY_CONSTANT = 113;

    localparam int WIDTH = 1280;
    localparam int LINE_PERIOD = WIDTH + 16;
    localparam int READ_LEAD = 300;
    localparam int ERROR_LIMIT = 200;

    // CLOCKS
    real clk_period = 9.0;
    real pclk_period = 20.0;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    longint cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // The APB clock starts 3.3 ns late so that its edges walk over those of clk
    initial begin
        #3.3;
        forever #(pclk_period / 2.0) pclk = ~pclk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // DEVICE UNDER TEST
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [13:0] pix_in_data = '0;
    logic        pix_in_fv = 1'b0;
    logic        pix_in_lv = 1'b0;
    logic [15:0] pix_out_data;
    logic        pix_out_fv;
    logic        pix_out_lv;
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic        s_axis_tlast = 1'b0;
    logic [0:0]  s_axis_tuser = '0;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tuser;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] scan_out;

    nuc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .pix_in_data   (pix_in_data),
        .pix_in_fv     (pix_in_fv),
        .pix_in_lv     (pix_in_lv),
        .pix_out_data  (pix_out_data),
        .pix_out_fv    (pix_out_fv),
        .pix_out_lv    (pix_out_lv),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .apb_paddr     (apb_paddr),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_in       (16'h0000),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_out      (scan_out)
    );

    // RESULTS
    int error_count = 0;
    longint watchdog_ns = 4_000_000;
    string test_name = "workload";
    int run_seed = 1;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 60)
            $display("[%0t] cycle %0d ERROR %s", $time, cycle, message);
        if (error_count == 60)
            $display("further errors are counted but not printed");
    endfunction

    function automatic void note(string message);
        $display("[%0t] cycle %0d %s", $time, cycle, message);
    endfunction

    task automatic finish_bench(string reason);
        if (error_count == 0 && reason == "") begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s (%0d errors)", reason, error_count);
            $error("test %s failed", test_name);
        end
        $finish;
    endtask

    initial begin
        #1;
        forever begin
            #10_000;
            if ($time > watchdog_ns)
                finish_bench("watchdog expired");
            if (error_count > ERROR_LIMIT)
                finish_bench("error limit reached");
        end
    end

    // STATE SHARED BY THE MODELS
    nuc_tb_random generator;
    nuc_tb_random junk;
    bit bench_ready = 0;
    nuc_tb_scene scene;
    nuc_tb_settings settings_now;
    bit checks_armed = 0;
    longint ignore_until = 0;

    nuc_tb_frame roic_queue[$];
    nuc_tb_read_plan read_queue[$];
    nuc_tb_frame expect_pix_queue[$];
    nuc_tb_frame expect_write_queue[$];
    nuc_tb_frame launched[$];
    bit framing_only[int];              // frame numbers held to the framing rules only

    // PIXEL SOURCE
    bit lv_noise = 0;
    longint last_fv_fall = 0;

    // Rows sent at a width other than their frame's, by frame number and row
    int row_width[longint];

    function automatic void set_row_width(nuc_tb_frame frame, int row, int width);
        row_width[longint'(frame.number) * 8192 + row] = width;
    endfunction

    function automatic int sent_width(nuc_tb_frame frame, int row);
        longint key = longint'(frame.number) * 8192 + row;
        return row_width.exists(key) ? row_width[key] : frame.width;
    endfunction

    function automatic longint frame_end(nuc_tb_frame frame);
        return frame.first_sample + longint'(frame.rows_sent - 1) * frame.send_period +
               sent_width(frame, frame.rows_sent - 1) - 1 + frame.fv_tail;
    endfunction

    function automatic void drive_pixels();
        longint sample = cycle + 1;
        logic fv = 1'b0;
        logic lv = 1'b0;
        logic [13:0] data = 14'(junk.next());

        while (roic_queue.size() > 0 && sample > frame_end(roic_queue[0])) begin
            last_fv_fall = frame_end(roic_queue[0]) + 1;
            void'(roic_queue.pop_front());
        end

        if (roic_queue.size() > 0) begin
            nuc_tb_frame frame = roic_queue[0];
            if (sample >= frame.first_sample - frame.fv_lead) begin
                fv = 1'b1;
                if (sample >= frame.first_sample) begin
                    longint offset_in_frame = sample - frame.first_sample;
                    int row = int'(offset_in_frame / frame.send_period);
                    int column = int'(offset_in_frame % frame.send_period);
                    if (row < frame.rows_sent && column < sent_width(frame, row)) begin
                        lv = 1'b1;
                        if (column < frame.width)
                            data = frame.raw[row * frame.width + column];
                    end
                end
            end
        end

        // Line valid pulses while frame valid is low must be ignored
        if (!fv && lv_noise && sample > last_fv_fall + 16) begin
            if (roic_queue.size() == 0 || sample < roic_queue[0].first_sample - roic_queue[0].fv_lead - 16)
                lv = junk.range(0, 9) < 3;
        end

        pix_in_fv = fv;
        pix_in_lv = lv;
        pix_in_data = data;
    endfunction

    // READ STREAM SOURCE
    longint read_accepted = 0;

    function automatic void drive_read_stream();
        longint sample = cycle + 1;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {junk.next()};
        s_axis_tlast = junk.chance(50);
        s_axis_tuser = junk.chance(50);

        if (read_queue.size() == 0)
            return;
        if (sample < read_queue[0].start)
            return;
        if (read_queue[0].stall_left > 0) begin
            read_queue[0].stall_left--;
            return;
        end

        begin
            nuc_tb_read_plan plan = read_queue[0];
            int index = plan.index;
            // Bits above 33 are not read, so they carry noise that stays put for the beat
            s_axis_tdata = {30'(longint'(index) * 2654435761 + plan.start), plan.data[index]};
            s_axis_tvalid = 1'b1;
            s_axis_tlast = plan.last[index];
            s_axis_tuser = plan.first[index];
        end
    endfunction

    function automatic void sample_read_stream();
        nuc_tb_read_plan plan;
        if (!(s_axis_tvalid && s_axis_tready))
            return;
        if (read_queue.size() == 0) begin
            fail("read stream: beat taken that the bench did not offer");
            return;
        end
        plan = read_queue[0];
        read_accepted++;
        plan.index++;
        if (plan.index >= plan.data.size())
            void'(read_queue.pop_front());
        else
            plan.stall_left = plan.stall_before(plan.index);
    endfunction

    // WRITE STREAM SINK AND DRAM
    bit write_hold_low = 0;
    int write_low_percent = 0;
    longint write_low_start[$];
    longint write_low_length[$];
    bit write_window_random = 0;
    int write_window_max = 0;
    longint write_window_next = 0;

    int dram_rows = 0;
    logic [15:0] dram_offset[];
    logic [13:0] dram_raw[];
    logic [3:0] dram_hist[];
    logic [63:0] pending_beat[];
    int pending_count = 0;
    bit pending_open = 0;
    int commit_count = 0;

    nuc_tb_capture write_record;
    bit write_open = 0;
    longint write_last_cycle = 0;
    bit axi_held = 0;
    logic [63:0] axi_held_data = '0;
    logic [2:0] axi_held_side = '0;

    function automatic void drive_write_ready();
        longint sample = cycle + 1;
        logic ready = 1'b1;
        if (write_hold_low)
            ready = 1'b0;
        foreach (write_low_start[i])
            if (sample >= write_low_start[i] && sample < write_low_start[i] + write_low_length[i])
                ready = 1'b0;
        if (write_low_percent > 0 && junk.range(0, 99) < write_low_percent)
            ready = 1'b0;
        // One short low window per line period at a random place
        if (write_window_random) begin
            if (sample >= write_window_next) begin
                int length = junk.range(1, write_window_max);
                write_low_start.push_back(sample);
                write_low_length.push_back(length);
                write_window_next = sample + LINE_PERIOD + junk.range(0, LINE_PERIOD / 2);
                ready = 1'b0;
            end
        end
        while (write_low_start.size() > 0 && write_low_start[0] + write_low_length[0] < sample - 10) begin
            void'(write_low_start.pop_front());
            void'(write_low_length.pop_front());
        end
        m_axis_tready = ready;
    endfunction

    function automatic void dram_allocate(int rows);
        dram_rows = rows;
        dram_offset = new[WIDTH * rows];
        dram_raw = new[WIDTH * rows];
        dram_hist = new[WIDTH * rows];
        pending_beat = new[WIDTH * rows];
        pending_open = 0;
    endfunction

    function automatic void dram_take_beat(logic [63:0] data, logic last, logic [1:0] user);
        if (user[0]) begin
            pending_open = 1;
            pending_count = 0;
        end
        if (!pending_open)
            return;
        if (pending_count < pending_beat.size())
            pending_beat[pending_count] = data;
        pending_count++;
        if (user[1]) begin
            pending_open = 0;
            if (pending_count != pending_beat.size() || !last) begin
                fail($sformatf("write stream: commit beat after %0d beats (tlast %0d), the buffer holds %0d",
                               pending_count, last, pending_beat.size()));
                return;
            end
            foreach (pending_beat[i]) begin
                dram_offset[i] = pending_beat[i][15:0];
                dram_raw[i] = pending_beat[i][29:16];
                dram_hist[i] = pending_beat[i][33:30];
            end
            commit_count++;
        end
    endfunction

    function automatic void sample_write_stream();
        // Beat held under backpressure must stay as it is
        if (axi_held && rst_n) begin
            if (!m_axis_tvalid)
                fail("write stream: tvalid dropped before the beat was taken");
            else if (m_axis_tdata !== axi_held_data || {m_axis_tlast, m_axis_tuser} !== axi_held_side)
                fail("write stream: beat changed before it was taken");
        end
        axi_held = checks_armed && rst_n && m_axis_tvalid && !m_axis_tready;
        axi_held_data = m_axis_tdata;
        axi_held_side = {m_axis_tlast, m_axis_tuser};

        if (!checks_armed)
            return;

        if (m_axis_tvalid && m_axis_tready) begin
            longint when = cycle + 1;
            dram_take_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);
            if (m_axis_tuser[0]) begin
                if (write_open)
                    close_write_record();
                write_record = new();
                write_open = 1;
                write_record.start = when;
                write_record.ignored = when < ignore_until;
                if (!write_record.ignored && expect_write_queue.size() > 0 &&
                    !framing_only.exists(expect_write_queue[0].number))
                    write_record.expected = expect_write_queue[0].pixels();
            end
            if (!write_open) begin
                if (when >= ignore_until)
                    fail($sformatf("write stream: beat %h outside a frame (no start beat before it)", m_axis_tdata));
                else if (m_axis_tuser[1])
                    fail("write stream: commit beat while the bench expects no commit");
            end else begin
                write_record.beat.push_back(m_axis_tdata);
                write_record.beat_last.push_back(m_axis_tlast);
                write_record.beat_user.push_back(m_axis_tuser);
                write_record.beat_cycle.push_back(when);
                write_last_cycle = when;
                if (write_record.expected > 0 && write_record.beat.size() >= write_record.expected)
                    close_write_record();
            end
        end

        if (write_open && cycle > write_last_cycle + 4 * LINE_PERIOD)
            close_write_record();
    endfunction

    function automatic void close_write_record();
        nuc_tb_capture record = write_record;
        write_record = null;
        write_open = 0;
        if (record.ignored) begin
            foreach (record.beat_user[i])
                if (record.beat_user[i][1])
                    fail("write stream: commit beat in a frame that must not commit (cut or never started)");
            return;
        end
        check_write_record(record);
    endfunction

    // PIXEL OUT MONITOR
    // Open records are flagged apart from their handles: the simulator folds
    // a comparison of a module-level class handle with null to a constant.
    nuc_tb_capture pix_record;
    bit pix_open = 0;
    logic last_pix_lv = '0;
    longint stream_clocks = 0;
    longint stream_pixels = 0;

    function automatic void sample_pixels();
        longint when = cycle + 1;
        if (!checks_armed)
            return;

        if (pix_out_lv && !pix_out_fv)
            fail("pixel out: line valid without frame valid");

        if (pix_out_fv && !pix_open) begin
            nuc_tb_capture record = new();
            record.start = when;
            record.ignored = when < ignore_until;
            if (!pix_out_lv && !record.ignored)
                fail("pixel out: frame valid rises before the first pixel");
            pix_record = record;
            pix_open = 1;
        end

        if (pix_open && pix_out_lv) begin
            pix_record.pixel.push_back(pix_out_data);
            pix_record.pixel_cycle.push_back(when);
        end

        if (pix_open && !pix_out_fv) begin
            if (!last_pix_lv && rst_n && !pix_record.ignored)
                fail("pixel out: frame valid stays high after the last pixel");
            close_pix_record();
        end
        last_pix_lv = pix_out_lv;
    endfunction

    function automatic void close_pix_record();
        nuc_tb_capture record = pix_record;
        pix_record = null;
        pix_open = 0;
        if (!record.ignored)
            check_pix_record(record);
    endfunction

    // RESET BEHAVIOUR AT THE PORTS
    bit rst_low_seen = 0;
    bit presetn_low_seen = 0;

    function automatic void check_reset_outputs();
        if (!rst_n && rst_low_seen && checks_armed) begin
            if (s_axis_tready !== 1'b0)
                fail("s_axis_tready high while rst_n is low");
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid high while rst_n is low");
            if (pix_out_fv !== 1'b0 || pix_out_lv !== 1'b0)
                fail("pixel out valid while rst_n is low");
        end
        rst_low_seen = !rst_n;
    endfunction

    // OUTPUTS BETWEEN VALID CYCLES
    // pix_out_data holds while pix_out_lv is low, and m_axis_tdata[63:34] is
    // zero in every cycle. Both are judged only once rst_n has acted.
    logic [15:0] pix_data_before = '0;
    bit pix_data_known = 0;

    function automatic void check_idle_outputs();
        if (checks_armed && rst_n && pix_data_known && !pix_out_lv && pix_out_data !== pix_data_before)
            fail($sformatf("pixel out: data changed from %h to %h while line valid is low",
                           pix_data_before, pix_out_data));
        if (checks_armed && m_axis_tdata[63:34] !== 30'd0)
            fail($sformatf("write stream: tdata[63:34] is %h, not zero (tvalid %b)",
                           m_axis_tdata[63:34], m_axis_tvalid));
        pix_data_before = pix_out_data;
        pix_data_known = checks_armed && rst_n;
    endfunction

    always @(negedge pclk) begin
        #2.0;
        if (!presetn && presetn_low_seen && checks_armed && apb_pready !== 1'b0)
            fail("apb_pready high while presetn is low");
        presetn_low_seen = !presetn;
    end

    // Port trace for a window of cycles, given by +trace_from and +trace_to
    longint trace_from = -1;
    longint trace_to = -1;

    // CYCLE PROCESS
    // Inputs change at the falling edge of clk and outputs are read a quarter
    // period later, so neither side races the rising edge.
    always @(negedge clk) begin
        if (bench_ready) begin
            drive_pixels();
            drive_read_stream();
            drive_write_ready();
            #(clk_period / 4.0);
            sample_read_stream();
            sample_write_stream();
            sample_pixels();
            if (!rst_n) begin
                if (pix_open)
                    close_pix_record();
                if (write_open)
                    close_write_record();
            end
            check_reset_outputs();
            check_idle_outputs();
            if (cycle >= trace_from && cycle < trace_to)
                $display("trace %0d in %b%b %h rd %b%b%b%b %h out %b%b %h wr %b%b%b%b %h",
                         cycle + 1, pix_in_fv, pix_in_lv, pix_in_data,
                         s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast, s_axis_tdata[33:0],
                         pix_out_fv, pix_out_lv, pix_out_data,
                         m_axis_tvalid, m_axis_tready, m_axis_tuser, m_axis_tlast, m_axis_tdata[33:0]);
        end
    end

    // CHECKERS
    localparam longint UNKNOWN = -(64'sd1 <<< 40);
    longint measured_constant = UNKNOWN;
    longint measured_period = 0;
    int latency_errors = 0;
    longint frames_out = 0;
    bit frame_count_known = 1;

    function automatic void check_latency(nuc_tb_frame frame, int index, longint out_cycle, string port);
        longint latency = out_cycle - frame.sample_cycle(index);
        longint constant = latency - longint'(STAGES) * frame.line_period;
        longint reference;
        if (measured_constant == UNKNOWN) begin
            measured_constant = constant;
            measured_period = frame.line_period;
            note($sformatf("latency %0d clocks at T = %0d, so C = %0d", latency, frame.line_period, constant));
        end
        // Without a stated C, the first pixel of the run sets it
        reference = SPEC_LATENCY_CONSTANT >= 0 ? longint'(SPEC_LATENCY_CONSTANT) : measured_constant;
        if (constant != reference) begin
            latency_errors++;
            if (latency_errors <= 5)
                fail($sformatf("%s latency of frame %0d (%s) pixel (%0d,%0d) is %0d = %0d*%0d + %0d, expected C = %0d",
                               port, frame.number, frame.label, index % frame.width, index / frame.width, latency,
                               STAGES, frame.line_period, constant, reference));
        end
    endfunction

    longint pixels_checked = 0;
    longint beats_checked = 0;

    function automatic bit pixels_match(nuc_tb_capture record, nuc_tb_frame frame);
        if (record.pixel.size() != frame.pixels())
            return 0;
        foreach (record.pixel[i])
            if (record.pixel[i] !== frame.pix_out[i])
                return 0;
        return 1;
    endfunction

    function automatic bit beats_match(nuc_tb_capture record, nuc_tb_frame frame);
        if (record.beat.size() != frame.pixels())
            return 0;
        foreach (record.beat[i])
            if (record.beat[i][33:0] !== frame.write_beat[i])
                return 0;
        return 1;
    endfunction

    function automatic nuc_tb_frame choose(nuc_tb_frame frame, nuc_tb_capture record, bit write_side);
        if (frame.chosen != null)
            return frame.chosen;
        frame.chosen = frame;
        if (frame.alternative != null) begin
            bit first_fits = write_side ? beats_match(record, frame) : pixels_match(record, frame);
            bit second_fits = write_side ? beats_match(record, frame.alternative) : pixels_match(record, frame.alternative);
            if (!first_fits && second_fits) begin
                frame.chosen = frame.alternative;
                note($sformatf("frame %0d (%s): the outputs show the second reading", frame.number, frame.label));
            end else begin
                note($sformatf("frame %0d (%s): the outputs show the first reading", frame.number, frame.label));
            end
        end
        return frame.chosen;
    endfunction

    function automatic string place(nuc_tb_frame frame, int index);
        return $sformatf("frame %0d (%s) pixel (%0d,%0d)", frame.number, frame.label,
                         index % frame.width, index / frame.width);
    endfunction

    function automatic void check_pix_record(nuc_tb_capture record);
        nuc_tb_frame frame;
        nuc_tb_frame expected;
        int count = record.pixel.size();
        int mismatches = 0;
        longint line_first;

        if (expect_pix_queue.size() == 0) begin
            fail($sformatf("pixel out: unexpected frame of %0d pixels from cycle %0d", count, record.start));
            return;
        end
        frame = expect_pix_queue.pop_front();
        if (framing_only.exists(frame.number)) begin
            check_framing_pixels(record, frame);
            return;
        end
        expected = choose(frame, record, 0);

        if (count > frame.pixels() || (count < frame.pixels() && !frame.cut))
            fail($sformatf("pixel out: frame %0d (%s) has %0d pixels, expected %0d",
                           frame.number, frame.label, count, frame.pixels()));

        for (int i = 0; i < count && i < frame.pixels(); i++) begin
            if (record.pixel[i] !== expected.pix_out[i]) begin
                mismatches++;
                if (mismatches <= 5)
                    fail($sformatf("pixel out: %s at cycle %0d is %h, expected %h",
                                   place(frame, i), record.pixel_cycle[i], record.pixel[i], expected.pix_out[i]));
            end
            check_latency(frame, i, record.pixel_cycle[i], "pixel out");
            if (i % frame.width == 0)
                line_first = record.pixel_cycle[i];
            if (i % frame.width == frame.width - 1) begin
                stream_clocks += record.pixel_cycle[i] - line_first + 1;
                stream_pixels += frame.width;
            end
        end
        if (mismatches > 5)
            fail($sformatf("pixel out: frame %0d has %0d mismatching pixels", frame.number, mismatches));

        pixels_checked += count;
        frame.pix_done = 1;
        if (!frame.cut) begin
            frames_out++;
            frame.frame_count = frames_out;
        end
    endfunction

    function automatic void check_write_record(nuc_tb_capture record);
        nuc_tb_frame frame;
        nuc_tb_frame expected;
        int count = record.beat.size();
        int mismatches = 0;
        int position = 0;
        int dropped = 0;

        if (expect_write_queue.size() == 0) begin
            fail($sformatf("write stream: unexpected frame of %0d beats from cycle %0d", count, record.start));
            return;
        end
        frame = expect_write_queue.pop_front();
        if (framing_only.exists(frame.number)) begin
            check_framing_beats(record, frame);
            return;
        end
        expected = choose(frame, record, 1);

        if (count > frame.pixels() || (count < frame.pixels() && !frame.cut && !frame.drops_allowed))
            fail($sformatf("write stream: frame %0d (%s) has %0d beats, expected %0d",
                           frame.number, frame.label, count, frame.pixels()));

        foreach (record.beat[i]) begin
            logic [63:0] beat = record.beat[i];
            // A beat lost in the full FIFO leaves a gap; later beats must follow in order
            if (frame.drops_allowed) begin
                while (position < frame.pixels() && beat[33:0] !== expected.write_beat[position]) begin
                    position++;
                    dropped++;
                end
                if (position >= frame.pixels()) begin
                    fail($sformatf("write stream: frame %0d beat %0d (%h) matches no expected beat",
                                   frame.number, i, beat));
                    break;
                end
            end
            if (position >= frame.pixels())
                break;
            if (beat[33:0] !== expected.write_beat[position] || beat[63:34] != 0) begin
                mismatches++;
                if (mismatches <= 5)
                    fail($sformatf("write stream: %s at cycle %0d is %h, expected %h",
                                   place(frame, position), record.beat_cycle[i], beat, {30'b0, expected.write_beat[position]}));
            end
            if (record.beat_last[i] !== (position % frame.width == frame.width - 1) ||
                record.beat_user[i][0] !== (position == 0) ||
                record.beat_user[i][1] !== (position == frame.pixels() - 1 && expected.commit && !frame.cut)) begin
                mismatches++;
                if (mismatches <= 5)
                    fail($sformatf("write stream: %s has tlast %0d tuser %b, expected tlast %0d tuser %b",
                                   place(frame, position), record.beat_last[i], record.beat_user[i],
                                   position % frame.width == frame.width - 1,
                                   {position == frame.pixels() - 1 && expected.commit, position == 0}));
            end
            if (frame.write_latency)
                check_latency(frame, position, record.beat_cycle[i], "write beat");
            position++;
        end
        if (mismatches > 5)
            fail($sformatf("write stream: frame %0d has %0d mismatching beats", frame.number, mismatches));
        if (frame.drops_allowed) begin
            dropped += frame.pixels() - position;
            note($sformatf("write stream: frame %0d lost %0d beats", frame.number, dropped));
            if ((expected.status & WR_OVERFLOW) != 0 && dropped == 0)
                fail($sformatf("write stream: frame %0d was to overflow but lost no beat", frame.number));
        end
        beats_checked += count;
        frame.write_done = 1;
    endfunction

    // FRAMES HELD TO THE FRAMING RULES
    // In a frame whose lines differ in width the row lengths and the data at
    // both outputs are free. Only the framing is checked, and the next frame
    // must start a record of its own.
    function automatic void check_framing_pixels(nuc_tb_capture record, nuc_tb_frame frame);
        int count = record.pixel.size();
        int rows = 0;
        for (int i = 0; i < count; i++)
            if (i == 0 || record.pixel_cycle[i] != record.pixel_cycle[i - 1] + 1)
                rows++;
        note($sformatf("pixel out: frame %0d (%s) gave %0d pixels in %0d runs of line valid, not compared",
                       frame.number, frame.label, count, rows));
        if (count == 0)
            fail($sformatf("pixel out: frame %0d (%s) left no pixel", frame.number, frame.label));
        else if (expect_pix_queue.size() > 0 && record.pixel_cycle[count - 1] >= output_cycle(expect_pix_queue[0], 0, 0))
            fail($sformatf("pixel out: frame valid of frame %0d (%s) stays high into frame %0d (%s)",
                           frame.number, frame.label, expect_pix_queue[0].number, expect_pix_queue[0].label));
        frame.pix_done = 1;
        if (!frame.cut) begin
            frames_out++;
            frame.frame_count = frames_out;
        end
    endfunction

    function automatic void check_framing_beats(nuc_tb_capture record, nuc_tb_frame frame);
        int count = record.beat.size();
        int rows = 0;
        int faults = 0;
        foreach (record.beat[i]) begin
            string fault = "";
            if (record.beat_user[i][0] !== (i == 0))
                fault = i == 0 ? "no tuser[0] on the first beat" : "tuser[0] after the first beat";
            else if (record.beat_user[i][1] !== 1'b0)
                fault = "commit bit set";
            if (fault != "") begin
                faults++;
                if (faults <= 5)
                    fail($sformatf("write stream: frame %0d (%s) beat %0d at cycle %0d is %h tlast %0d tuser %b, %s",
                                   frame.number, frame.label, i, record.beat_cycle[i], record.beat[i],
                                   record.beat_last[i], record.beat_user[i], fault));
            end
            rows += record.beat_last[i];
        end
        note($sformatf("write stream: frame %0d (%s) gave %0d beats in %0d rows, not compared",
                       frame.number, frame.label, count, rows));
        if (count == 0 || record.beat_last[count - 1] !== 1'b1)
            fail($sformatf("write stream: frame %0d (%s) does not end with tlast", frame.number, frame.label));
        if (rows != frame.height)
            fail($sformatf("write stream: frame %0d (%s) has %0d rows closed by tlast, expected %0d",
                           frame.number, frame.label, rows, frame.height));
        frame.write_done = 1;
    endfunction

    // APB MASTER
    // One process serves every transfer in order, so the transfer itself
    // exists once. A request with now set drives its setup phase at once (the
    // caller stands just after a falling edge of pclk), otherwise at the next
    // falling edge. A transfer that presetn cuts is dropped.
    real apb_sample_delay = 2.0;
    nuc_tb_apb_request apb_requests[$];
    event apb_request_event;
    event apb_done_event;

    task automatic apb_idle();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'(junk.next());
        apb_pwdata = 32'(junk.next());
    endtask

    task automatic apb_serve(nuc_tb_apb_request request);
        int waited = 0;
        if (!request.now)
            @(negedge pclk);
        if (!presetn)
            return;
        apb_paddr = request.address;
        apb_pwrite = request.write;
        apb_pwdata = request.wdata;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(negedge pclk);
        if (!presetn) begin
            apb_idle();
            return;
        end
        apb_penable = 1'b1;
        forever begin
            #(apb_sample_delay);
            if (!presetn) begin
                apb_idle();
                return;
            end
            if (apb_pready) begin
                request.rdata = apb_prdata;
                request.error = apb_pslverr;
                request.completed = 1;
                break;
            end
            waited++;
            if (waited > 300) begin
                fail($sformatf("APB transfer to %h never completed", request.address));
                apb_idle();
                return;
            end
            @(negedge pclk);
        end
        @(negedge pclk);
        apb_idle();
    endtask

    initial begin
        forever begin
            nuc_tb_apb_request request;
            if (apb_requests.size() == 0)
                @(apb_request_event);
            while (apb_requests.size() > 0) begin
                request = apb_requests.pop_front();
                apb_serve(request);
                request.done = 1;
                ->apb_done_event;
            end
        end
    end

    task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output bit completed,
                                input bit now = 0);
        nuc_tb_apb_request request = new();
        request.address = address;
        request.write = write;
        request.wdata = wdata;
        request.now = now;
        apb_requests.push_back(request);
        ->apb_request_event;
        while (!request.done)
            @(apb_done_event);
        rdata = request.rdata;
        error = request.error;
        completed = request.completed;
    endtask

    task automatic reg_access(input logic [11:0] address, input bit write, inout logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        bit completed;
        apb_transfer(address, write, data, rdata, error, completed);
        if (!completed || error)
            fail($sformatf("APB %s %h: completed %0d pslverr %0d", write ? "write to" : "read of", address, completed, error));
        if (write && settings_now.is_config_register(address))
            settings_now.write(address, data);
        if (!write)
            data = rdata;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
        reg_access(address, 1, data);
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
        logic [31:0] value = '0;
        reg_access(address, 0, value);
        data = value;
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("register %h (%s) reads %h, expected %h", address, what, data, expected));
    endtask

    function automatic logic [11:0] config_address(int index);
        return index < 8 ? REG_CTRL + 12'(4 * index) : REG_WEIGHT + 12'(4 * (index - 8));
    endfunction

    task automatic program_settings(nuc_tb_settings settings);
        for (int i = 0; i < 23; i++)
            reg_write(config_address(i), settings.read(config_address(i)));
    endtask

    // Every register against the bench's image of it
    task automatic check_all_registers(nuc_tb_settings settings, logic [31:0] status, logic [31:0] frame_count,
                                       logic [31:0] stat_count, logic [31:0] stat_sum, logic [31:0] line_period,
                                       logic [31:0] frame_size, logic [31:0] last_frame, string when);
        logic [11:0] address[8] = '{REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_STAT_COUNT, REG_STAT_SUM,
                                    REG_LINE_PERIOD, REG_FRAME_SIZE, REG_LAST_FRAME};
        logic [31:0] value[8];
        value = '{ID_VALUE, status, frame_count, stat_count, stat_sum, line_period, frame_size, last_frame};
        for (int i = 0; i < 23; i++)
            reg_expect(config_address(i), settings.read(config_address(i)), when);
        for (int i = 0; i < 8; i++)
            reg_expect(address[i], value[i], when);
    endtask

    // FRAME REGISTERS
    // Read back after each frame: statistics, counters, geometry and STATUS,
    // which is then cleared. One process takes the frames in order.
    nuc_tb_frame register_queue[$];
    int register_checks_open = 0;

    task automatic check_frame_registers(nuc_tb_frame frame);
        nuc_tb_frame expected;
        logic [11:0] address[7] = '{REG_STAT_COUNT, REG_STAT_SUM, REG_FRAME_COUNT, REG_LAST_FRAME,
                                    REG_LINE_PERIOD, REG_FRAME_SIZE, REG_STATUS};
        string name[7] = '{"STAT_COUNT", "STAT_SUM", "FRAME_COUNT", "LAST_FRAME", "LINE_PERIOD", "FRAME_SIZE", "STATUS"};
        logic [31:0] value[7];
        logic [31:0] care[7];
        logic [31:0] data;

        while (!(frame.pix_done && frame.write_done) && !frame.cut)
            @(negedge clk);
        if (frame.cut)
            return;
        repeat (40) @(negedge clk);
        expected = frame.chosen != null ? frame.chosen : frame;

        value = '{expected.stat_count[31:0], expected.stat_sum[31:0], frame.frame_count[31:0], 32'(expected.commit),
                  32'(frame.line_period), {4'b0, 12'(frame.height), 4'b0, 12'(frame.width)}, 32'(expected.status)};
        care = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                 {27'h7FF_FFFF, expected.status_care}};
        // Statistics follow the free data
        if (framing_only.exists(frame.number)) begin
            care[0] = '0;
            care[1] = '0;
        end
        for (int i = 0; i < 7; i++) begin
            reg_read(address[i], data);
            if (address[i] == REG_FRAME_COUNT && !frame_count_known) begin
                frames_out = longint'(data);
                frame_count_known = 1;
            end else if ((data & care[i]) !== (value[i] & care[i])) begin
                fail($sformatf("%s after frame %0d (%s) is %h, expected %h (bits checked %h)",
                               name[i], frame.number, frame.label, data, value[i], care[i]));
            end
            if (address[i] == REG_STATUS && data != 0)
                reg_write(REG_STATUS, 32'h1F);
        end
    endtask

    initial begin
        forever begin
            nuc_tb_frame frame;
            while (register_queue.size() == 0)
                @(negedge clk);
            frame = register_queue[0];
            check_frame_registers(frame);
            void'(register_queue.pop_front());
            register_checks_open = register_queue.size();
        end
    end

    // FRAMES
    longint last_line_start = -1;
    int last_line_period = LINE_PERIOD;
    int frame_number = 0;
    logic [4:0] status_carry = '0;

    // The block waits for a frame's second line for the period it knows,
    // 1296 after rst_n. A frame with a longer period is cut after its first
    // line, flushed with the known period and aborted; its later lines are
    // ignored and set the period for the frames after it.
    int known_period = LINE_PERIOD;

    function automatic nuc_tb_frame new_frame(int height, int blanking, string label, int line_period = LINE_PERIOD);
        bit cut_short = height > 1 && line_period > known_period;
        nuc_tb_frame frame = new(WIDTH, cut_short ? 1 : height, height);
        frame.number = frame_number++;
        frame.label = cut_short ? {label, ", cut after one line by a new line period"} : label;
        frame.send_period = line_period;
        frame.line_period = cut_short ? known_period : line_period;
        frame.settings = settings_now.copy();
        if (last_line_start < 0)
            frame.first_sample = cycle + READ_LEAD + 64;
        else
            frame.first_sample = last_line_start + longint'(blanking + 1) * last_line_period;
        scene.frame_raw(frame, frame.number, height);
        if (cut_short) begin
            frame.abort_pixel = frame.pixels();
            frame.status = GEOMETRY;
        end
        known_period = line_period;
        return frame;
    endfunction

    // Read beats from the DRAM's committed buffer; rows may exceed the frame's
    function automatic nuc_tb_read_plan read_plan(nuc_tb_frame frame, int rows);
        nuc_tb_read_plan plan = new(WIDTH * rows);
        plan.label = frame.label;
        plan.start = frame.first_sample - READ_LEAD;
        for (int i = 0; i < WIDTH * rows; i++) begin
            plan.data[i] = {dram_hist[i], dram_raw[i], dram_offset[i]};
            plan.first[i] = i == 0;
            plan.last[i] = i % WIDTH == WIDTH - 1;
            if (i < frame.pixels()) begin
                frame.offset[i] = dram_offset[i];
                frame.prev_raw[i] = dram_raw[i];
                frame.hist[i] = dram_hist[i];
            end
        end
        return plan;
    endfunction

    task automatic wait_cycle(longint target);
        while (cycle < target)
            @(negedge clk);
    endtask

    // Wait until the DMA would start reading the frame, then take its beats
    task automatic prepare(nuc_tb_frame frame, output nuc_tb_read_plan plan, input int rows = -1);
        wait_cycle(frame.first_sample - READ_LEAD - 8);
        plan = read_plan(frame, rows < 0 ? dram_rows : rows);
    endtask

    task automatic launch(nuc_tb_frame frame, nuc_tb_read_plan plan);
        if (frame.abort_pixel >= 0 || frame.drops_allowed)
            frame.commit = 0;
        nuc_tb_reference::predict(frame);
        if (frame.alternative != null)
            nuc_tb_reference::predict(frame.alternative);
        if (plan != null)
            read_queue.push_back(plan);
        roic_queue.push_back(frame);
        if (frame.expect_output) begin
            frame.status |= status_carry;
            if (frame.alternative != null)
                frame.alternative.status |= status_carry;
            status_carry = 0;
            expect_pix_queue.push_back(frame);
            expect_write_queue.push_back(frame);
            if (frame.check_registers) begin
                register_queue.push_back(frame);
                register_checks_open = register_queue.size();
            end
        end else begin
            status_carry |= frame.status;
        end
        launched.push_back(frame);
        note($sformatf("frame %0d (%s): %0d of %0d rows at a period of %0d from cycle %0d",
                       frame.number, frame.label, frame.height, frame.rows_sent, frame.send_period, frame.first_sample));
        last_line_start = frame.first_sample + longint'(frame.rows_sent - 1) * frame.send_period;
        last_line_period = frame.send_period;
    endtask

    task automatic clean_frame(int height, int blanking, string label, output nuc_tb_frame frame);
        nuc_tb_read_plan plan;
        frame = new_frame(height, blanking, label);
        prepare(frame, plan);
        launch(frame, plan);
    endtask

    task automatic wait_frame_done(nuc_tb_frame frame);
        longint limit = frame.first_sample + longint'(frame.height + 16) * frame.line_period + 20_000;
        while (!(frame.pix_done && frame.write_done) && !frame.cut && cycle < limit)
            @(negedge clk);
        if (cycle >= limit)
            fail($sformatf("frame %0d (%s) never left the block", frame.number, frame.label));
    endtask

    // Sample cycle at which the frame's pixel leaves, from the latency measured so far
    function automatic longint output_cycle(nuc_tb_frame frame, int row, int column);
        longint constant = measured_constant == UNKNOWN ? 160 : measured_constant;
        return frame.first_sample + longint'(row) * frame.line_period + column +
               longint'(STAGES) * frame.line_period + constant;
    endfunction

    // RESETS
    realtime reset_length = 0.0;

    task automatic reset_pulse(bit main, bit apb, realtime length);
        if (main)
            rst_n = 1'b0;
        if (apb)
            presetn = 1'b0;
        #(length);
        if (main)
            rst_n = 1'b1;
        if (apb)
            presetn = 1'b1;
    endtask

    // A main reset cuts whatever is in flight: partial outputs are checked as
    // far as they went, frames without output are dropped, and what follows
    // up to the given cycle is not compared.
    task automatic main_reset_in_flight(longint quiet_until, realtime length, bit apb = 0);
        foreach (expect_pix_queue[i])
            expect_pix_queue[i].cut = 1;
        foreach (expect_write_queue[i])
            expect_write_queue[i].cut = 1;
        reset_pulse(1, apb, length);
        @(negedge clk);
        @(negedge clk);
        expect_pix_queue.delete();
        expect_write_queue.delete();
        ignore_until = quiet_until;
    endtask

    // The APB side learns through a synchronizer that the main side is out
    // of reset, and refuses transfers until then.
    task automatic after_main_reset();
        known_period = LINE_PERIOD;
        frames_out = 0;
        status_carry = 0;
        settings_now.set_defaults();
        repeat (10) @(negedge pclk);
    endtask

    task automatic initial_reset();
        reset_length = 8.0 * clk_period > 4.0 * pclk_period ? 8.0 * clk_period : 4.0 * pclk_period;
        #2.0;
        fork
            reset_pulse(1, 0, reset_length);
            begin
                #(pclk_period * 0.37);
                reset_pulse(0, 1, reset_length);
            end
        join
        repeat (8) @(negedge clk);
        checks_armed = 1;
        repeat (10) @(negedge pclk);
    endtask

    // END OF A RUN
    task automatic end_run();
        longint limit = cycle + 40 * LINE_PERIOD;
        int commits_expected = 0;
        while ((expect_pix_queue.size() > 0 || expect_write_queue.size() > 0 || register_checks_open > 0) && cycle < limit)
            @(negedge clk);
        if (expect_pix_queue.size() > 0 || expect_write_queue.size() > 0)
            fail($sformatf("%0d frames never left the pixel port and %0d never left the write stream",
                           expect_pix_queue.size(), expect_write_queue.size()));
        if (register_checks_open > 0)
            fail("register checks did not finish");
        repeat (200) @(negedge clk);
        if (write_open)
            close_write_record();
        if (read_queue.size() > 0)
            note($sformatf("%0d read plans still open at the end", read_queue.size()));

        // The DMA model swaps its buffer on every commit beat; count them against the frames
        foreach (launched[i]) begin
            nuc_tb_frame frame = launched[i];
            nuc_tb_frame expected = frame.chosen != null ? frame.chosen : frame;
            if (frame.expect_output && !frame.cut && frame.write_done && expected.commit)
                commits_expected++;
        end
        if (commits_expected != commit_count)
            fail($sformatf("the DMA saw %0d commit beats, the frames call for %0d", commit_count, commits_expected));
        note($sformatf("checked %0d frames: %0d pixels, %0d write beats, %0d commits",
                       launched.size(), pixels_checked, beats_checked, commit_count));
        if (latency_errors > 5)
            fail($sformatf("%0d pixels or beats in all left at another latency", latency_errors));
        if (measured_constant != UNKNOWN && SPEC_LATENCY_CONSTANT < 0)
            note($sformatf("latency constant C = %0d over the run, not compared: the specification states no C", measured_constant));
    endtask

    // DRAM CONTENTS
    function automatic void dram_fill_random(int offset_spread, bit zero_history);
        nuc_tb_frame earlier = new(WIDTH, dram_rows);
        scene.frame_raw(earlier, -1, dram_rows);
        foreach (dram_offset[i]) begin
            dram_offset[i] = 16'(generator.range(-offset_spread, offset_spread));
            dram_raw[i] = earlier.raw[i];
            dram_hist[i] = zero_history ? 4'd0 : 4'(generator.range(0, 15));
        end
    endfunction

    // Common start of a run: resets, configuration and the DRAM image
    task automatic start_run(int rows, nuc_tb_settings settings, int offset_spread);
        settings.exp_height = rows;
        initial_reset();
        program_settings(settings);
        dram_allocate(rows);
        scene = new(WIDTH, rows, generator);
        dram_fill_random(offset_spread, 0);
    endtask

    function automatic nuc_tb_settings working_settings();
        nuc_tb_settings settings = new();
        settings.enable = 1;
        settings.motion_thr = 48;
        settings.hist_min = 2;
        settings.edge_thr = 3000;
        settings.mu = 600;
        settings.td_shift = 3;
        foreach (settings.weight[i])
            settings.weight[i] = 240 - 15 * i;
        return settings;
    endfunction

    `include "nuc_tb_runs.svh"

    // RUN SELECTION
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", run_seed));
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
        generator = new(longint'(run_seed));
        junk = new(longint'(run_seed) + 1000);
        settings_now = new();
        bench_ready = 1;
        note($sformatf("test %s seed %0d clk %0.3f ns", test_name, run_seed, clk_period));
        case (test_name)
            "workload":     run_workload();
            "model":        run_model();
            "lastrow":      run_lastrow();
            "underrun":     run_underrun();
            "resets":       run_resets();
            "apb_resets":   run_apb_resets();
            "dma_faults":   run_dma_faults();
            "backpressure": run_backpressure();
            "config":       run_config();
            "random":       run_random();
            "limits":       run_limits();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        end_run();
        finish_bench("");
    end

endmodule
