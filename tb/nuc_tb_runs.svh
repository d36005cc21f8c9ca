    // WORKLOAD
    // Frames with a moving block and noise at one pixel a clock, for the
    // throughput, latency and power figures.
    task automatic run_workload();
        nuc_tb_settings settings = working_settings();
        nuc_tb_frame frame;
        watchdog_ns = 3_000_000;
        start_run(8, settings, 300);
        scene.block_top = 2;
        scene.block_bottom = 6;
        scene.block_speed = 48;
        scene.noise = 4;
        for (int i = 0; i < 6; i++)
            clean_frame(8, 6, "workload", frame);
        wait_frame_done(frame);

        if (measured_constant == UNKNOWN || stream_pixels == 0) begin
            fail("workload: no pixel left the block, no figures");
        end else begin
            $display("FIGURE clocks_per_1000_pixels %0d", (1000 * stream_clocks + stream_pixels / 2) / stream_pixels);
            $display("FIGURE latency_clocks %0d", longint'(STAGES) * LINE_PERIOD + measured_constant);
            $display("FIGURE line_period_clocks %0d", LINE_PERIOD);
        end
    endtask

    // MODEL REPLAY
    // Vectors of the reference model: register writes, raw frames, read beats
    // and the expected write beats, pixel out and statistics.
    localparam string REPLAY = "tests/cases/model_replay/";
    localparam int REPLAY_DEPTH = 1 << 18;
    logic [31:0] replay_geometry [0:15];
    logic [31:0] replay_config [0:511];
    logic [15:0] replay_raw [0:REPLAY_DEPTH - 1];
    logic [35:0] replay_read [0:REPLAY_DEPTH - 1];
    logic [35:0] replay_write [0:REPLAY_DEPTH - 1];
    logic [15:0] replay_pix [0:REPLAY_DEPTH - 1];
    logic [31:0] replay_stats [0:255];

    function automatic bit replay_file_missing(string name);
        int handle = $fopen({REPLAY, name}, "r");
        if (handle == 0) begin
            fail($sformatf("model replay: cannot open %s%s", REPLAY, name));
            return 1;
        end
        $fclose(handle);
        return 0;
    endfunction

    task automatic run_model();
        string names[7] = '{"geometry.hex", "config.hex", "raw.hex", "rd_beat.hex", "wr_beat.hex", "pix_out.hex", "stats.hex"};
        bit missing = 0;
        int width;
        int height;
        int frames;
        int disagreements = 0;
        nuc_tb_frame frame;
        nuc_tb_read_plan plan;

        watchdog_ns = 2_000_000;
        foreach (names[i])
            missing |= replay_file_missing(names[i]);
        if (missing)
            return;
        foreach (replay_config[i])
            replay_config[i] = 32'hFFFF_FFFF;
        $readmemh({REPLAY, "geometry.hex"}, replay_geometry);
        $readmemh({REPLAY, "config.hex"}, replay_config);
        $readmemh({REPLAY, "raw.hex"}, replay_raw);
        $readmemh({REPLAY, "rd_beat.hex"}, replay_read);
        $readmemh({REPLAY, "wr_beat.hex"}, replay_write);
        $readmemh({REPLAY, "pix_out.hex"}, replay_pix);
        $readmemh({REPLAY, "stats.hex"}, replay_stats);
        width = int'(replay_geometry[0]);
        height = int'(replay_geometry[1]);
        frames = int'(replay_geometry[2]);
        note($sformatf("model replay: %0d frames of %0d x %0d", frames, width, height));
        if (width != WIDTH || height < 2 || height > 64 || frames < 1 || width * height * frames > REPLAY_DEPTH) begin
            fail("model replay: geometry outside what the bench runs");
            return;
        end

        initial_reset();
        for (int i = 0; i + 1 < 512 && replay_config[i] !== 32'hFFFF_FFFF; i += 2)
            reg_write(replay_config[i][11:0], replay_config[i + 1]);
        dram_allocate(height);
        scene = new(WIDTH, height, generator);

        for (int number = 0; number < frames; number++) begin
            int base = number * width * height;
            frame = new_frame(height, 6, "model replay");
            wait_cycle(frame.first_sample - READ_LEAD - 8);
            plan = new(width * height);
            plan.label = frame.label;
            plan.start = frame.first_sample - READ_LEAD;
            for (int i = 0; i < width * height; i++) begin
                logic [35:0] beat = replay_read[base + i];
                frame.raw[i] = replay_raw[base + i][13:0];
                frame.offset[i] = beat[15:0];
                frame.prev_raw[i] = beat[29:16];
                frame.hist[i] = beat[33:30];
                plan.data[i] = beat[33:0];
                plan.first[i] = i == 0;
                plan.last[i] = i % width == width - 1;
            end
            launch(frame, plan);

            // The block is held to the model's vectors; the bench's own model must agree
            for (int i = 0; i < width * height; i++) begin
                if (frame.pix_out[i] !== replay_pix[base + i] || frame.write_beat[i] !== replay_write[base + i][33:0]) begin
                    disagreements++;
                    if (disagreements <= 5)
                        fail($sformatf("model replay: the bench's model gives %h / %h at frame %0d pixel (%0d,%0d), the vectors %h / %h",
                                       frame.pix_out[i], frame.write_beat[i], number, i % width, i / width,
                                       replay_pix[base + i], replay_write[base + i][33:0]));
                end
                frame.pix_out[i] = replay_pix[base + i];
                frame.write_beat[i] = replay_write[base + i][33:0];
            end
            if (frame.stat_count != longint'(replay_stats[2 * number]) || frame.stat_sum != longint'(replay_stats[2 * number + 1]))
                fail($sformatf("model replay: the bench's model gives statistics %0d / %0d for frame %0d, the vectors %0d / %0d",
                               frame.stat_count, frame.stat_sum, number, replay_stats[2 * number], replay_stats[2 * number + 1]));
            frame.stat_count = longint'(replay_stats[2 * number]);
            frame.stat_sum = longint'(replay_stats[2 * number + 1]);
        end
        wait_frame_done(frame);
    endtask

    // LAST ROW
    // Motion and history changes in the last row, at six lines of blanking and
    // at more, and aborts in the last line with a DMA that commits only on the
    // commit beat.
    // A row must hold motion, a history under HIST_MIN and moved offsets
    function automatic void check_row_exercised(nuc_tb_frame frame, int row, string run);
        int moving = 0;
        int young = 0;
        int moved = 0;
        for (int i = row * frame.width; i < (row + 1) * frame.width; i++) begin
            int history = int'(frame.write_beat[i][33:30]);
            if (history == 0)
                moving++;
            else if (history < frame.settings.hist_min)
                young++;
            if (frame.write_beat[i][15:0] != frame.offset[i])
                moved++;
        end
        note($sformatf("frame %0d row %0d: %0d pixels masked by motion, %0d by history, %0d offsets moved",
                       frame.number, row, moving, young, moved));
        if (moving == 0 || young == 0 || moved == 0)
            fail($sformatf("%s: frame %0d does not exercise its row %0d", run, frame.number, row));
    endfunction

    function automatic void check_last_row(nuc_tb_frame frame);
        check_row_exercised(frame, frame.height - 1, "lastrow");
    endfunction

    task automatic run_lastrow();
        nuc_tb_settings settings = working_settings();
        nuc_tb_frame frame;
        nuc_tb_read_plan plan;
        int rows = 6;
        int beat;
        watchdog_ns = 3_000_000;
        settings.hist_min = 3;
        settings.motion_thr = 40;
        start_run(rows, settings, 400);
        scene.block_top = 3;
        scene.block_bottom = 5;
        scene.block_speed = 36;

        clean_frame(rows, 6, "first", frame);
        clean_frame(rows, 6, "last row moves, six lines of blanking", frame);
        check_last_row(frame);
        clean_frame(rows, 9, "last row moves, nine lines of blanking", frame);
        check_last_row(frame);
        clean_frame(rows, 6, "last row moves, six lines of blanking", frame);
        check_last_row(frame);

        frame = new_frame(rows, 6, "underrun in the last line");
        prepare(frame, plan);
        beat = (rows - 1) * WIDTH + 700;
        plan.add_stall(beat, 24);
        frame.set_nobeat(beat, frame.pixels() - 1);
        frame.abort_pixel = beat;
        frame.status = RD_UNDERRUN;
        launch(frame, plan);

        clean_frame(rows, 6, "after an abort in the last line", frame);

        frame = new_frame(rows, 6, "start beat in the last line");
        prepare(frame, plan);
        beat = (rows - 1) * WIDTH + 900;
        plan.first[beat] = 1;
        frame.set_nobeat(beat, frame.pixels() - 1);
        frame.abort_pixel = beat;
        frame.status = RD_SYNC;
        launch(frame, plan);

        clean_frame(rows, 6, "after a sync fault in the last line", frame);

        frame = new_frame(rows, 6, "underrun at the last pixel");
        prepare(frame, plan);
        beat = frame.pixels() - 1;
        plan.add_stall(beat, 24);
        frame.set_nobeat(beat, beat);
        frame.abort_pixel = beat;
        frame.status = RD_UNDERRUN;
        launch(frame, plan);

        clean_frame(rows, 6, "after an underrun at the last pixel", frame);
        wait_frame_done(frame);
    endtask

    // UNDERRUN, LATE START AND SYNC FAULTS
    // A case that the read FIFO may or may not ride out is checked against
    // both readings, and the outputs show which one the block took.
    task automatic underrun_frame(int rows, int beat, int cycles, bit certain, string label);
        nuc_tb_frame frame;
        nuc_tb_read_plan plan;
        frame = new_frame(rows, 6, label);
        prepare(frame, plan);
        if (beat == 0)
            plan.start = frame.first_sample + cycles;
        else
            plan.add_stall(beat, cycles);
        if (!certain)
            frame.alternative = frame.variant();
        frame.set_nobeat(beat, (beat / WIDTH + 1) * WIDTH - 1);
        frame.abort_pixel = beat;
        frame.status = RD_UNDERRUN;
        frame.commit = 0;
        launch(frame, plan);
    endtask

    // A start beat added at beat, or moved there from beat 0, or the tlast of beat removed
    localparam int EXTRA_START = 0;
    localparam int MOVED_START = 1;
    localparam int MISSING_LAST = 2;

    task automatic sync_frame(int rows, int beat, int fault, string label);
        nuc_tb_frame frame;
        nuc_tb_read_plan plan;
        int first_wrong = fault == MOVED_START ? 0 : beat;
        frame = new_frame(rows, 6, label);
        prepare(frame, plan);
        if (fault == MISSING_LAST)
            plan.last[beat] = 0;
        else
            plan.first[beat] = 1;
        if (fault == MOVED_START)
            plan.first[0] = 0;
        frame.abort_pixel = first_wrong;
        frame.set_nobeat(first_wrong, frame.pixels() - 1);
        frame.status = RD_SYNC;
        launch(frame, plan);
    endtask

    task automatic run_underrun();
        nuc_tb_settings settings = working_settings();
        nuc_tb_frame frame;
        int rows = 4;
        watchdog_ns = 3_000_000;
        start_run(rows, settings, 300);

        clean_frame(rows, 6, "first", frame);
        underrun_frame(rows, 2 * WIDTH + 300, 17, 0, "read stall of 17 clocks in row 2");
        clean_frame(rows, 6, "after a 17-clock stall", frame);
        underrun_frame(rows, 2 * WIDTH + 300, 24, 1, "read stall of 24 clocks in row 2");
        clean_frame(rows, 6, "after a 24-clock stall", frame);
        underrun_frame(rows, 0, 5, 0, "read stream 5 clocks late");
        clean_frame(rows, 6, "after a start 5 clocks late", frame);
        underrun_frame(rows, 0, 12, 1, "read stream 12 clocks late");
        clean_frame(rows, 6, "after a start 12 clocks late", frame);
        sync_frame(rows, 3, MOVED_START, "start beat moved to beat 3");
        clean_frame(rows, 6, "after a moved start beat", frame);
        sync_frame(rows, 2 * WIDTH + 100, EXTRA_START, "second start beat in row 2");
        clean_frame(rows, 6, "after a second start beat", frame);
        sync_frame(rows, 2 * WIDTH - 1, MISSING_LAST, "no tlast at the end of row 1");
        clean_frame(rows, 6, "after a missing tlast", frame);
        wait_frame_done(frame);
    endtask

    // MAIN RESET ALONE
    task automatic check_reset_registers(string when);
        nuc_tb_settings defaults = new();
        check_all_registers(defaults, 0, 0, 0, 0, 0, 0, 0, when);
    endtask

    task automatic wait_registers_idle();
        while (register_checks_open > 0)
            @(negedge clk);
    endtask

    task automatic run_resets();
        nuc_tb_settings settings = working_settings();
        nuc_tb_frame frame;
        nuc_tb_frame cut;
        nuc_tb_read_plan plan;
        nuc_tb_read_plan early;
        int rows = 6;
        longint window;
        watchdog_ns = 3_500_000;
        start_run(rows, settings, 300);

        clean_frame(rows, 6, "first", frame);
        clean_frame(rows, 6, "second", frame);
        wait_frame_done(frame);
        wait_registers_idle();

        // Reset in blanking after the FIFO took the next frame's first beats;
        // the DMA carries on, so that frame never sees its start beat.
        frame = new_frame(rows, 6, "after rst_n in blanking, DMA carries on");
        prepare(frame, plan);
        frame.set_nobeat(0, frame.pixels() - 1);
        frame.abort_pixel = 0;
        frame.status = 0;
        frame.status_care = ~GEOMETRY;
        launch(frame, plan);
        wait_cycle(frame.first_sample - READ_LEAD + 120);
        note($sformatf("rst_n in blanking with %0d beats of the next frame taken", plan.index));
        reset_pulse(1, 0, reset_length);
        after_main_reset();
        program_settings(settings);
        check_all_registers(settings, 0, 0, 0, 0, 0, 0, 0, "after rst_n in blanking");
        clean_frame(rows, 6, "first frame with a start beat after rst_n", frame);
        wait_frame_done(frame);
        wait_registers_idle();

        // Reset in blanking, then the DMA starts the frame's read again
        frame = new_frame(rows, 8, "DMA restarts its read after rst_n");
        wait_cycle(frame.first_sample - 2600);
        early = read_plan(frame, rows);
        early.start = cycle + 2;
        read_queue.push_back(early);
        wait_cycle(cycle + 150);
        reset_pulse(1, 0, reset_length);
        read_queue.delete();
        after_main_reset();
        check_reset_registers("after rst_n in blanking");
        program_settings(settings);
        prepare(frame, plan);
        launch(frame, plan);

        // Reset in mid-frame while the write stream is held back
        cut = new_frame(rows, 6, "cut by rst_n in mid-frame");
        prepare(cut, plan);
        launch(cut, plan);
        window = output_cycle(cut, 2, 300);
        write_low_start.push_back(window);
        write_low_length.push_back(12);
        wait_cycle(window + 8);
        if (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b0)
            fail("resets: the write stream is not held back when rst_n is asserted");
        main_reset_in_flight(last_line_start + 7 * LINE_PERIOD + longint'(STAGES) * LINE_PERIOD, reset_length);
        frame_count_known = 0;
        after_main_reset();
        check_reset_registers("after rst_n in mid-frame");
        program_settings(settings);
        clean_frame(rows, 6, "first frame after rst_n in mid-frame", frame);
        wait_frame_done(frame);
        wait_registers_idle();

        // Reset in blanking, and the DMA offers the start beat only after the
        // next frame began: that frame must not commit, the stored map survives
        frame = new_frame(rows, 8, "start beat only after the frame began");
        wait_cycle(frame.first_sample - 2000);
        reset_pulse(1, 0, reset_length);
        after_main_reset();
        program_settings(settings);
        prepare(frame, plan);
        plan.start = frame.first_sample + LINE_PERIOD;
        frame.set_nobeat(0, frame.pixels() - 1);
        frame.abort_pixel = 0;
        frame.status = 0;
        launch(frame, plan);
        clean_frame(rows, 6, "stored offsets read again", frame);
        wait_frame_done(frame);
        wait_registers_idle();

        // Both resets together in mid-frame
        cut = new_frame(rows, 6, "cut by rst_n and presetn together");
        prepare(cut, plan);
        launch(cut, plan);
        wait_cycle(output_cycle(cut, 1, 500));
        main_reset_in_flight(last_line_start + 7 * LINE_PERIOD + longint'(STAGES) * LINE_PERIOD, reset_length, 1);
        frame_count_known = 0;
        after_main_reset();
        check_reset_registers("after both resets in mid-frame");
        program_settings(settings);
        clean_frame(rows, 6, "first frame after both resets", frame);
        wait_frame_done(frame);
    endtask

    // APB ACROSS RESETS
    // Each reset alone and both together, asserted at every point of a read
    // and of a write, then every register checked; and an access in the
    // first cycle after each reset.
    logic [31:0] image_status = '0;
    logic [31:0] image_frame_count = '0;
    logic [31:0] image_stat_count = '0;
    logic [31:0] image_stat_sum = '0;
    logic [31:0] image_line_period = '0;
    logic [31:0] image_frame_size = '0;
    logic [31:0] image_last_frame = '0;

    task automatic check_image(string when);
        check_all_registers(settings_now, image_status, image_frame_count, image_stat_count, image_stat_sum,
                            image_line_period, image_frame_size, image_last_frame, when);
    endtask

    function automatic void clear_image();
        settings_now.set_defaults();
        image_status = 0;
        image_frame_count = 0;
        image_stat_count = 0;
        image_stat_sum = 0;
        image_line_period = 0;
        image_frame_size = 0;
        image_last_frame = 0;
    endfunction

    function automatic logic [11:0] trial_register(int trial);
        logic [11:0] choices[6] = '{REG_MU, REG_EDGE_THR, REG_MOTION_THR, REG_WEIGHT + 12'd20, REG_CTRL, REG_TD_SHIFT};
        return choices[trial % 6];
    endfunction

    int writes_landed = 0;
    int writes_lost = 0;
    int refused = 0;

    function automatic string reset_name(bit main, bit apb);
        if (main && apb)
            return "rst_n and presetn";
        return main ? "rst_n" : "presetn";
    endfunction

    // One transfer with a reset pulse starting delay after its setup phase
    task automatic reset_trial(bit main, bit apb, bit write, realtime delay, int trial);
        logic [11:0] address = trial_register(trial);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        bit error;
        bit completed;
        string when;
        nuc_tb_settings defaults = new();

        // Non-default values that a main reset must clear
        if (main) begin
            nuc_tb_settings values = new();
            values.randomize_fields(generator);
            reg_write(REG_CTRL, 32'h1);
            reg_write(address, values.read(address) ^ 32'h5);
        end
        old_value = settings_now.read(address);
        new_value = old_value ^ 32'h1;
        when = $sformatf("after %s at %0.1f ns into a %s of %h", reset_name(main, apb), delay,
                         write ? "write" : "read", address);

        @(negedge pclk);
        // A negative delay puts the reset ahead of the setup phase
        if (delay < 0.0) begin
            fork
                reset_pulse(main, apb, reset_length);
                begin
                    #(-delay);
                    apb_transfer(address, write, new_value, rdata, error, completed, 1);
                end
            join
        end else begin
            fork
                apb_transfer(address, write, new_value, rdata, error, completed, 1);
                begin
                    #(delay);
                    reset_pulse(main, apb, reset_length);
                end
            join
        end

        if (main && !apb && !completed)
            fail({"APB transfer dropped ", when});
        if (main && completed)
            refused += error;
        if (main) begin
            if (completed && !write && !error && rdata !== old_value && rdata !== defaults.read(address))
                fail($sformatf("APB read returned %h %s, expected %h or the reset value", rdata, when, old_value));
            clear_image();
        end else if (write) begin
            // The write either went through whole or had no effect
            logic [31:0] data;
            nuc_tb_settings written = settings_now.copy();
            written.write(address, new_value);
            repeat (6) @(negedge pclk);
            reg_read(address, data);
            if (data === written.read(address)) begin
                settings_now.write(address, new_value);
                writes_landed++;
            end else begin
                writes_lost++;
            end
        end
        repeat (6) @(negedge pclk);
        check_image(when);
    endtask

    // An access whose setup phase is in the first pclk cycle after a reset
    task automatic first_cycle_trial(bit main, bit apb, bit write, int trial);
        logic [11:0] address = trial_register(trial + 1);
        logic [31:0] new_value = settings_now.read(address) ^ 32'h1;
        logic [31:0] rdata;
        bit error;
        bit completed;
        string what = $sformatf("%s in the first cycle after %s", write ? "write" : "read", reset_name(main, apb));

        @(negedge pclk);
        #(pclk_period / 2.0 - 1.0);
        if (main)
            rst_n = 1'b0;
        if (apb)
            presetn = 1'b0;
        #(reset_length);
        @(negedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        if (main)
            clear_image();
        apb_transfer(address, write, new_value, rdata, error, completed, 1);

        if (!completed) begin
            fail({"APB ", what, " never completed"});
        end else if (write) begin
            // Behind a main reset still in its synchronizer the write may be refused, never half done
            if (!error)
                settings_now.write(address, new_value);
            else if (!main)
                fail({"APB ", what, " ended with pslverr"});
        end else if (!error && rdata !== settings_now.read(address)) begin
            fail($sformatf("APB %s returned %h, expected %h", what, rdata, settings_now.read(address)));
        end else if (error && !main) begin
            fail({"APB ", what, " ended with pslverr"});
        end
        repeat (6) @(negedge pclk);
        check_image({"after a ", what});
    endtask

    task automatic run_apb_resets();
        nuc_tb_settings settings = working_settings();
        nuc_tb_frame frame;
        nuc_tb_read_plan plan;
        realtime start;
        realtime write_time;
        realtime read_time;
        realtime step = 7.3;
        logic [31:0] data;
        bit error;
        bit completed;
        int trial = 0;
        logic [11:0] unlisted[6] = '{12'h024, 12'h03C, 12'h07C, 12'h09C, 12'h100, 12'hFFC};
        watchdog_ns = 6_000_000;
        start_run(2, settings, 300);

        // One frame with an underrun, so that every read-only register holds something
        frame = new_frame(2, 6, "underrun before the APB trials");
        prepare(frame, plan);
        plan.add_stall(WIDTH + 500, 24);
        frame.set_nobeat(WIDTH + 500, 2 * WIDTH - 1);
        frame.abort_pixel = WIDTH + 500;
        frame.status = RD_UNDERRUN;
        frame.check_registers = 0;
        launch(frame, plan);
        wait_frame_done(frame);
        repeat (40) @(negedge clk);
        image_status = 32'(RD_UNDERRUN);
        image_frame_count = 1;
        image_stat_count = frame.stat_count[31:0];
        image_stat_sum = frame.stat_sum[31:0];
        image_line_period = LINE_PERIOD;
        image_frame_size = {4'b0, 12'd2, 4'b0, 12'(WIDTH)};
        image_last_frame = 0;
        check_image("after the first frame");

        // Unlisted addresses
        foreach (unlisted[i]) begin
            apb_transfer(unlisted[i], 0, 0, data, error, completed);
            if (!completed || !error || data !== 0)
                fail($sformatf("read of unlisted address %h: completed %0d pslverr %0d data %h", unlisted[i], completed, error, data));
            apb_transfer(unlisted[i], 1, 32'hFFFF_FFFF, data, error, completed);
            if (!completed || !error)
                fail($sformatf("write to unlisted address %h: completed %0d pslverr %0d", unlisted[i], completed, error));
        end
        check_image("after accesses to unlisted addresses");

        // Length of a plain transfer
        start = $realtime;
        reg_write(REG_MU, 32'(settings_now.mu));
        write_time = $realtime - start;
        start = $realtime;
        reg_read(REG_MU, data);
        read_time = $realtime - start;
        note($sformatf("APB write takes %0.1f ns and read %0.1f ns", write_time, read_time));

        // APB reset alone, then the main reset alone, then both
        for (realtime delay = -pclk_period; delay < write_time + pclk_period; delay += step)
            reset_trial(0, 1, 1, delay, trial++);
        for (realtime delay = -pclk_period; delay < read_time + pclk_period; delay += step)
            reset_trial(0, 1, 0, delay, trial++);
        first_cycle_trial(0, 1, 1, trial++);
        first_cycle_trial(0, 1, 0, trial++);

        for (realtime delay = -pclk_period; delay < write_time + pclk_period; delay += step)
            reset_trial(1, 0, 1, delay, trial++);
        for (realtime delay = -pclk_period; delay < read_time + pclk_period; delay += step)
            reset_trial(1, 0, 0, delay, trial++);
        first_cycle_trial(1, 0, 1, trial++);
        first_cycle_trial(1, 0, 0, trial++);

        for (realtime delay = -pclk_period; delay < write_time + pclk_period; delay += 3.0 * step)
            reset_trial(1, 1, 1, delay, trial++);
        first_cycle_trial(1, 1, 1, trial++);
        first_cycle_trial(1, 1, 0, trial++);

        // Transfers while rst_n is held are refused and have no effect
        reg_write(REG_MU, 32'd321);
        fork
            reset_pulse(1, 0, 40.0 * pclk_period);
            begin
                #(2.0 * pclk_period);
                apb_transfer(REG_MU, 1, 32'd999, data, error, completed);
                if (!completed || !error)
                    fail($sformatf("APB write while rst_n is held: completed %0d pslverr %0d", completed, error));
                apb_transfer(REG_ID, 0, 0, data, error, completed);
                if (!completed || !error)
                    fail($sformatf("APB read while rst_n is held: completed %0d pslverr %0d", completed, error));
            end
        join
        clear_image();
        repeat (6) @(negedge pclk);
        check_image("after transfers during rst_n");
        note($sformatf("%0d reset trials: under presetn %0d writes landed and %0d had no effect, under rst_n %0d transfers ended with pslverr",
                       trial, writes_landed, writes_lost, refused));
    endtask

    // DMA FAULTS AND INPUT TIMING
    task automatic run_dma_faults();
        nuc_tb_settings settings = working_settings();
        nuc_tb_frame frame;
        nuc_tb_read_plan plan;
        int rows = 6;
        watchdog_ns = 3_000_000;
        start_run(rows, settings, 300);
        lv_noise = 1;

        clean_frame(rows, 6, "first", frame);
        clean_frame(rows, 6, "second", frame);

        frame = new_frame(rows, 6, "skipped by the DMA");
        wait_cycle(frame.first_sample - READ_LEAD - 8);
        frame.set_nobeat(0, frame.pixels() - 1);
        frame.abort_pixel = 0;
        frame.status = RD_UNDERRUN;
        launch(frame, null);
        clean_frame(rows, 6, "after a skipped frame", frame);

        frame = new_frame(rows - 2, 6, "truncated to four rows");
        prepare(frame, plan, rows);
        frame.abort_pixel = frame.pixels();
        frame.status = GEOMETRY;
        launch(frame, plan);
        clean_frame(rows, 6, "after a truncated frame", frame);

        frame = new_frame(rows, 5, "five lines of blanking");
        prepare(frame, plan);
        frame.expect_output = 0;
        frame.status = FRAME_TIMING;
        launch(frame, plan);
        clean_frame(rows, 6, "after a frame that came too early", frame);
        wait_frame_done(frame);
    endtask

    // WRITE BACKPRESSURE AND OVERFLOW
    task automatic run_backpressure();
        nuc_tb_settings settings = working_settings();
        nuc_tb_frame frame;
        nuc_tb_frame held[2];
        nuc_tb_read_plan plan;
        int rows = 6;
        longint window;
        watchdog_ns = 3_000_000;
        start_run(rows, settings, 300);

        clean_frame(rows, 6, "first", frame);

        // Short low windows, at most six clocks a line: nothing is lost
        for (int i = 0; i < 2; i++) begin
            held[i] = new_frame(rows, 6, "short write backpressure");
            prepare(held[i], plan);
            held[i].write_latency = 0;
            launch(held[i], plan);
        end
        fork
            begin
                wait_cycle(output_cycle(held[0], 0, 0) - 4);
                write_window_max = 6;
                write_window_next = cycle;
                write_window_random = 1;
                wait_cycle(output_cycle(held[1], rows, 0));
                write_window_random = 0;
            end
        join_none

        frame = new_frame(rows, 6, "write overflow");
        prepare(frame, plan);
        frame.write_latency = 0;
        frame.drops_allowed = 1;
        frame.status = WR_OVERFLOW;
        launch(frame, plan);
        window = output_cycle(frame, 2, 200);
        write_low_start.push_back(window);
        write_low_length.push_back(60);

        clean_frame(rows, 6, "after an overflow", frame);

        frame = new_frame(rows, 6, "backpressure on the last beats");
        prepare(frame, plan);
        frame.write_latency = 0;
        launch(frame, plan);
        window = output_cycle(frame, rows - 1, WIDTH - 10);
        write_low_start.push_back(window);
        write_low_length.push_back(14);

        clean_frame(rows, 6, "after backpressure on the last beats", frame);
        wait_frame_done(frame);
    endtask

    // CONFIGURATION
    task automatic count_limits(nuc_tb_frame frame, ref int high_offsets, ref int low_offsets,
                                ref int high_pixels, ref int low_pixels);
        for (int i = 0; i < frame.pixels(); i++) begin
            if (frame.write_beat[i][15:0] == 16'h7FFF)
                high_offsets++;
            if (frame.write_beat[i][15:0] == 16'h8000)
                low_offsets++;
            if (frame.pix_out[i] == 16'hFFFF)
                high_pixels++;
            if (frame.pix_out[i] == 16'h0000)
                low_pixels++;
        end
    endtask

    // Offsets at both limits with isolated dips and bumps, over raw values
    // that drive pixel out to both limits
    function automatic void saturating_scene(nuc_tb_frame frame, bit set_offsets);
        for (int i = 0; i < frame.pixels(); i++) begin
            int x = i % WIDTH;
            int y = i / WIDTH;
            if (x >= 100 && x < 400) begin
                frame.raw[i] = 14'(100 + generator.range(-3, 3));
                if (set_offsets)
                    dram_offset[i] = (x + 3 * y) % 7 == 0 ? 16'(32767 - 1500) : 16'h7FFF;
            end else if (x >= 500 && x < 800) begin
                frame.raw[i] = 14'(16383 - generator.range(0, 3));
                if (set_offsets)
                    dram_offset[i] = (x + 3 * y) % 7 == 0 ? 16'(-32768 + 1500) : 16'h8000;
            end
            dram_raw[i] = frame.raw[i];
            dram_hist[i] = 4'd15;
        end
    endfunction

    task automatic run_config();
        nuc_tb_settings settings = working_settings();
        nuc_tb_settings defaults = new();
        nuc_tb_frame frame;
        nuc_tb_frame previous;
        nuc_tb_read_plan plan;
        logic [31:0] data;
        bit error;
        bit completed;
        int rows = 6;
        int high_offsets = 0;
        int low_offsets = 0;
        int high_pixels = 0;
        int low_pixels = 0;
        logic [11:0] read_only[6] = '{REG_ID, REG_FRAME_COUNT, REG_STAT_COUNT, REG_STAT_SUM, REG_LINE_PERIOD, REG_FRAME_SIZE};
        watchdog_ns = 3_000_000;

        initial_reset();
        check_reset_registers("after reset");

        // Field widths: all ones reads back as the field
        for (int i = 0; i < 23; i++) begin
            reg_write(config_address(i), 32'hFFFF_FFFF);
            reg_expect(config_address(i), settings_now.read(config_address(i)), "all ones written");
        end
        // Address bits 1:0 are ignored
        reg_write(REG_MU | 12'h2, 32'd77);
        reg_expect(REG_MU | 12'h3, 32'd77, "MU at a byte address");
        // Read-only registers ignore writes without an error
        foreach (read_only[i]) begin
            apb_transfer(read_only[i], 1, 32'hFFFF_FFFF, data, error, completed);
            if (!completed || error)
                fail($sformatf("write to read-only %h: completed %0d pslverr %0d", read_only[i], completed, error));
        end
        reg_expect(REG_ID, ID_VALUE, "ID after a write");
        reg_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after a write");
        reg_expect(REG_STAT_COUNT, 0, "STAT_COUNT after a write");

        settings.enable = 0;
        settings.exp_height = rows;
        program_settings(settings);
        dram_allocate(rows);
        scene = new(WIDTH, rows, generator);
        dram_fill_random(600, 0);

        // Change in mid-frame takes effect with the next frame
        frame = new_frame(rows, 6, "steps disabled");
        prepare(frame, plan);
        launch(frame, plan);
        wait_cycle(frame.first_sample + 2 * LINE_PERIOD + 100);
        settings.enable = 1;
        settings.mu = 900;
        settings.td_shift = 2;
        settings.hist_min = 1;
        program_settings(settings);

        frame = new_frame(rows, 6, "settings written in the frame before");
        prepare(frame, plan);
        launch(frame, plan);
        wait_cycle(frame.first_sample + 2 * LINE_PERIOD + 100);
        settings.mu = 4095;
        settings.hist_min = 0;
        settings.motion_thr = 16383;
        settings.edge_thr = 65535;
        foreach (settings.weight[i])
            settings.weight[i] = 255;
        program_settings(settings);

        // Saturation at both offset limits and both pixel limits
        for (int i = 0; i < 2; i++) begin
            frame = new_frame(rows, 6, "offsets and pixels at their limits");
            wait_cycle(frame.first_sample - READ_LEAD - 8);
            saturating_scene(frame, i == 0);
            plan = read_plan(frame, rows);
            launch(frame, plan);
            count_limits(frame, high_offsets, low_offsets, high_pixels, low_pixels);
        end
        note($sformatf("limits reached: offsets %0d high %0d low, pixels %0d high %0d low",
                       high_offsets, low_offsets, high_pixels, low_pixels));
        if (high_offsets == 0 || low_offsets == 0 || high_pixels == 0 || low_pixels == 0)
            fail("config: the saturation frames do not reach every limit");

        wait_cycle(frame.first_sample + 2 * LINE_PERIOD + 100);
        settings.edge_thr = 0;
        settings.td_shift = 0;
        settings.mu = 2000;
        settings.motion_thr = 30;
        program_settings(settings);
        frame = new_frame(rows, 6, "edge gate everywhere");
        prepare(frame, plan);
        launch(frame, plan);

        // STATUS bits clear only where a one is written
        frame = new_frame(rows, 6, "underrun for STATUS");
        prepare(frame, plan);
        plan.add_stall(3 * WIDTH + 40, 24);
        frame.set_nobeat(3 * WIDTH + 40, 4 * WIDTH - 1);
        frame.abort_pixel = 3 * WIDTH + 40;
        frame.status = RD_UNDERRUN;
        frame.check_registers = 0;
        launch(frame, plan);
        wait_frame_done(frame);
        repeat (40) @(negedge clk);
        reg_expect(REG_STATUS, 32'(RD_UNDERRUN), "STATUS after an underrun");
        reg_write(REG_STATUS, 32'h0);
        reg_expect(REG_STATUS, 32'(RD_UNDERRUN), "STATUS after writing zero");
        reg_write(REG_STATUS, 32'h1E);
        reg_expect(REG_STATUS, 32'(RD_UNDERRUN), "STATUS after writing ones to other bits");
        reg_write(REG_STATUS, 32'h1);
        reg_expect(REG_STATUS, 32'h0, "STATUS after writing one to its bit");

        clean_frame(rows, 6, "last", frame);
        wait_frame_done(frame);
        if (defaults.read(REG_MU) != 64)
            fail("config: the bench's reset image is wrong");
    endtask

    // RANDOM FRAMES
    // Random line period (changed once in the run), height, blanking and
    // settings, short read stalls that the FIFO rides out, write backpressure
    // on some seeds, and line valid noise in blanking.
    task automatic run_random();
        nuc_tb_settings settings = new();
        nuc_tb_frame frame;
        nuc_tb_read_plan plan;
        int rows = generator.range(3, 8);
        int period = WIDTH + 16 + 2 * generator.range(0, 40);
        bit pressure = generator.chance(50);
        watchdog_ns = 4_000_000;
        void'($value$plusargs("line_period=%d", period));
        settings.randomize_fields(generator);
        start_run(rows, settings, 2000);
        lv_noise = 1;
        note($sformatf("random: %0d rows, line period %0d, write backpressure %0d", rows, period, pressure));
        last_line_period = period;
        if (pressure) begin
            write_window_max = 5;
            write_window_next = cycle;
            write_window_random = 1;
        end

        for (int number = 0; number < 6; number++) begin
            if (number == 3)
                period = run_seed % 2 ? period + 2 * generator.range(4, 20) : WIDTH + 16 + 2 * generator.range(0, (period - WIDTH - 18) / 2);
            frame = new_frame(rows, generator.range(6, 9), "random", period);
            prepare(frame, plan);
            for (int row = 0; row < rows; row++)
                if (generator.chance(60))
                    plan.add_stall(row * WIDTH + generator.range(20, WIDTH - 40), generator.range(1, 6));
            frame.write_latency = !pressure;
            launch(frame, plan);
            wait_cycle(frame.first_sample + LINE_PERIOD + 100);
            settings.randomize_fields(generator);
            settings.enable = generator.chance(85);
            settings.exp_height = rows;
            program_settings(settings);
        end
        wait_frame_done(frame);
    endtask

    // LIMITS
    // A frame of one line at an EXP_HEIGHT of one, a read lag that crosses one
    // frame boundary, a weight written at a frame start at six lines of
    // blanking, motion and history changes in row 0, and then lines of other
    // widths.
    task automatic run_limits();
        nuc_tb_settings settings = working_settings();
        nuc_tb_frame frame;
        nuc_tb_frame behind;
        nuc_tb_read_plan plan;
        int rows = 6;
        int beat;
        watchdog_ns = 5_500_000;
        settings.hist_min = 3;
        settings.motion_thr = 40;
        start_run(rows, settings, 400);
        scene.block_top = 0;
        scene.block_bottom = 1;
        scene.block_speed = 36;

        clean_frame(rows, 6, "first", frame);
        clean_frame(rows, 6, "row 0 moves", frame);
        check_row_exercised(frame, 0, "limits");

        // The specification sets GEOMETRY for every frame of a single line
        wait_cycle(frame.first_sample + 100);
        settings.exp_height = 1;
        reg_write(REG_EXP_HEIGHT, 32'd1);
        frame = new_frame(1, 6, "one line at an EXP_HEIGHT of one");
        prepare(frame, plan, 1);
        frame.abort_pixel = frame.pixels();
        frame.status = GEOMETRY;
        launch(frame, plan);
        wait_cycle(frame.first_sample + 100);
        settings.exp_height = rows;
        reg_write(REG_EXP_HEIGHT, 32'(rows));
        clean_frame(rows, 6, "after a frame of one line", frame);

        // The DMA stalls in the last row and resumes after the next frame began.
        // Its late beats cross that one frame boundary, so the start beat is
        // checked at (0,0) and no sync fault is raised.
        frame = new_frame(rows, 6, "read stall into the next frame");
        prepare(frame, plan);
        beat = frame.pixels() - 200;
        frame.set_nobeat(beat, frame.pixels() - 1);
        frame.abort_pixel = beat;
        frame.status = RD_UNDERRUN;
        launch(frame, plan);
        behind = new_frame(rows, 6, "beats still owed to the frame before");
        plan.add_stall(beat, int'(behind.first_sample + 100 - frame.sample_cycle(beat)));
        prepare(behind, plan);
        behind.set_nobeat(0, behind.pixels() - 1);
        behind.abort_pixel = 0;
        behind.status = RD_UNDERRUN;
        launch(behind, plan);
        clean_frame(rows, 9, "after a lag across one frame boundary", frame);

        // A weight written just after the frame's first pixel, at six lines of
        // blanking, while the front end takes its copy and before the stages
        // take theirs: every unit uses the old value for that frame, or every
        // unit the new one
        frame = new_frame(rows, 6, "weight written at the frame start");
        prepare(frame, plan);
        frame.alternative = frame.variant();
        frame.alternative.settings = settings_now.copy();
        frame.alternative.settings.weight[0] = 30;
        launch(frame, plan);
        wait_cycle(frame.first_sample + 4);
        settings.weight[0] = 30;
        reg_write(REG_WEIGHT, 32'd30);
        clean_frame(rows, 6, "after a weight written at the frame start", frame);
        send_widths(rows, frame);
        wait_frame_done(frame);
    endtask

    // LINES OF OTHER WIDTHS
    // Frames whose lines all differ from EXP_WIDTH, and frames in which one
    // line differs from the first, each followed by a clean frame. They use a
    // line period of 1300, so that a line two pixels wider than EXP_WIDTH
    // still has 16 clocks of horizontal blanking.
    localparam int WIDTHS_PERIOD = WIDTH + 20;

    // Lines of one width, with the last scene column repeated beyond WIDTH
    function automatic nuc_tb_frame frame_of_width(int width, int rows, string label);
        nuc_tb_frame source = new_frame(rows, 6, label, WIDTHS_PERIOD);
        nuc_tb_frame frame = new(width, rows);
        frame.number = source.number;
        frame.label = source.label;
        frame.send_period = source.send_period;
        frame.line_period = source.line_period;
        frame.first_sample = source.first_sample;
        frame.settings = source.settings;
        for (int i = 0; i < frame.pixels(); i++) begin
            int x = i % width;
            frame.raw[i] = source.raw[(i / width) * WIDTH + (x < WIDTH ? x : WIDTH - 1)];
        end
        return frame;
    endfunction

    task automatic widths_clean_frame(int rows, string label, output nuc_tb_frame frame);
        nuc_tb_read_plan plan;
        frame = new_frame(rows, 6, label, WIDTHS_PERIOD);
        prepare(frame, plan);
        launch(frame, plan);
    endtask

    task automatic send_widths(int rows, output nuc_tb_frame frame);
        nuc_tb_read_plan plan;

        // The block expects the second line 1296 clocks after the first, so the
        // first frame at the longer period ends after one line
        widths_clean_frame(rows, "first at a period of 1300", frame);
        widths_clean_frame(rows, "clean at a period of 1300", frame);

        // The DMA reads its buffer as configured, EXP_WIDTH beats a line with
        // tlast on every 1280th beat, whatever the sensor sends. The width
        // error is found at the last pixel of the short line, where that
        // beat's tlast cannot match either. A geometry error sends the read
        // side hunting for a start beat without RD_SYNC, and every pixel from
        // there is nobeat. The frame is aborted within line 0, so no stage
        // moves an offset.
        frame = frame_of_width(WIDTH - 2, rows, "every line two pixels short");
        prepare(frame, plan);
        frame.set_nobeat(WIDTH - 3, frame.pixels() - 1);
        frame.abort_pixel = WIDTH - 3;
        frame.status = GEOMETRY;
        launch(frame, plan);
        widths_clean_frame(rows, "after lines two pixels short", frame);

        // The width error is found at pixel (1279,0), which still continues
        frame = frame_of_width(WIDTH + 2, rows, "every line two pixels long");
        prepare(frame, plan);
        frame.set_nobeat(WIDTH - 1, frame.pixels() - 1);
        frame.abort_pixel = WIDTH - 1;
        frame.status = GEOMETRY;
        launch(frame, plan);
        widths_clean_frame(rows, "after lines two pixels long", frame);

        // Lines of different widths: only the framing, STATUS and FRAME_SIZE
        // are defined
        frame = new_frame(rows, 6, "line 1 six pixels short", WIDTHS_PERIOD);
        prepare(frame, plan);
        set_row_width(frame, 1, WIDTH - 6);
        framing_only[frame.number] = 1;
        frame.abort_pixel = 2 * WIDTH - 7;
        frame.status = GEOMETRY;
        launch(frame, plan);
        widths_clean_frame(rows, "after a short line 1", frame);

        frame = new_frame(rows, 6, "line 3 two pixels long", WIDTHS_PERIOD);
        prepare(frame, plan);
        set_row_width(frame, 3, WIDTH + 2);
        framing_only[frame.number] = 1;
        frame.abort_pixel = 4 * WIDTH - 1;
        frame.status = GEOMETRY;
        launch(frame, plan);
        widths_clean_frame(rows, "after a long line 3", frame);
    endtask
