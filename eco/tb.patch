diff -ruN a/tb/nuc_tb.sv b/tb/nuc_tb.sv
--- a/tb/nuc_tb.sv
+++ b/tb/nuc_tb.sv
@@ -270,6 +270,7 @@
     int write_window_max = 0;
     longint write_window_next = 0;
 
+    int frame_width = WIDTH;            // width of new frames and of the DRAM image
     int dram_rows = 0;
     logic [15:0] dram_offset[];
     logic [13:0] dram_raw[];
@@ -315,10 +316,10 @@
 
     function automatic void dram_allocate(int rows);
         dram_rows = rows;
-        dram_offset = new[WIDTH * rows];
-        dram_raw = new[WIDTH * rows];
-        dram_hist = new[WIDTH * rows];
-        pending_beat = new[WIDTH * rows];
+        dram_offset = new[frame_width * rows];
+        dram_raw = new[frame_width * rows];
+        dram_hist = new[frame_width * rows];
+        pending_beat = new[frame_width * rows];
         pending_open = 0;
     endfunction
 
@@ -375,7 +376,7 @@
                 write_record.ignored = when < ignore_until;
                 if (!write_record.ignored && expect_write_queue.size() > 0 &&
                     !framing_only.exists(expect_write_queue[0].number))
-                    write_record.expected = expect_write_queue[0].pixels();
+                    write_record.expected = expect_write_queue[0].beats();
             end
             if (!write_open) begin
                 if (when >= ignore_until)
@@ -395,6 +396,15 @@
 
         if (write_open && cycle > write_last_cycle + 4 * LINE_PERIOD)
             close_write_record();
+
+        // A frame that offers no beat is done once its last pixel has left
+        while (!write_open && expect_write_queue.size() > 0 && expect_write_queue[0].beats() == 0 &&
+               cycle > output_cycle(expect_write_queue[0], expect_write_queue[0].height - 1,
+                                    expect_write_queue[0].width - 1) + 16) begin
+            nuc_tb_frame frame = expect_write_queue.pop_front();
+            note($sformatf("write stream: frame %0d (%s) offered no beat, as expected", frame.number, frame.label));
+            frame.write_done = 1;
+        end
     endfunction
 
     function automatic void close_write_record();
@@ -657,6 +667,8 @@
         int mismatches = 0;
         int position = 0;
         int dropped = 0;
+        int total;
+        int row_beats;
 
         if (expect_write_queue.size() == 0) begin
             fail($sformatf("write stream: unexpected frame of %0d beats from cycle %0d", count, record.start));
@@ -669,50 +681,57 @@
         end
         expected = choose(frame, record, 1);
 
-        if (count > frame.pixels() || (count < frame.pixels() && !frame.cut && !frame.drops_allowed))
-            fail($sformatf("write stream: frame %0d (%s) has %0d beats, expected %0d",
-                           frame.number, frame.label, count, frame.pixels()));
+        // Only pixels within the frame's bounds have beats, so position counts beats, not pixels
+        total = expected.beats();
+        row_beats = expected.row_beats();
+        if (count > total || (count < total && !frame.cut && !frame.drops_allowed))
+            fail($sformatf("write stream: frame %0d (%s) has %0d beats, expected %0d (%0d rows of %0d)",
+                           frame.number, frame.label, count, total, expected.beat_rows(), row_beats));
 
         foreach (record.beat[i]) begin
             logic [63:0] beat = record.beat[i];
+            int pixel;
+            bit last;
+            bit commit;
             // A beat lost in the full FIFO leaves a gap; later beats must follow in order
             if (frame.drops_allowed) begin
-                while (position < frame.pixels() && beat[33:0] !== expected.write_beat[position]) begin
+                while (position < total && beat[33:0] !== expected.write_beat[expected.beat_pixel(position)]) begin
                     position++;
                     dropped++;
                 end
-                if (position >= frame.pixels()) begin
+                if (position >= total) begin
                     fail($sformatf("write stream: frame %0d beat %0d (%h) matches no expected beat",
                                    frame.number, i, beat));
                     break;
                 end
             end
-            if (position >= frame.pixels())
+            if (position >= total)
                 break;
-            if (beat[33:0] !== expected.write_beat[position] || beat[63:34] != 0) begin
+            pixel = expected.beat_pixel(position);
+            last = position % row_beats == row_beats - 1;
+            commit = position == total - 1 && expected.commit && !frame.cut;
+            if (beat[33:0] !== expected.write_beat[pixel] || beat[63:34] != 0) begin
                 mismatches++;
                 if (mismatches <= 5)
                     fail($sformatf("write stream: %s at cycle %0d is %h, expected %h",
-                                   place(frame, position), record.beat_cycle[i], beat, {30'b0, expected.write_beat[position]}));
+                                   place(frame, pixel), record.beat_cycle[i], beat, {30'b0, expected.write_beat[pixel]}));
             end
-            if (record.beat_last[i] !== (position % frame.width == frame.width - 1) ||
-                record.beat_user[i][0] !== (position == 0) ||
-                record.beat_user[i][1] !== (position == frame.pixels() - 1 && expected.commit && !frame.cut)) begin
+            if (record.beat_last[i] !== last || record.beat_user[i][0] !== (position == 0) ||
+                record.beat_user[i][1] !== commit) begin
                 mismatches++;
                 if (mismatches <= 5)
                     fail($sformatf("write stream: %s has tlast %0d tuser %b, expected tlast %0d tuser %b",
-                                   place(frame, position), record.beat_last[i], record.beat_user[i],
-                                   position % frame.width == frame.width - 1,
-                                   {position == frame.pixels() - 1 && expected.commit, position == 0}));
+                                   place(frame, pixel), record.beat_last[i], record.beat_user[i],
+                                   last, {commit, position == 0}));
             end
             if (frame.write_latency)
-                check_latency(frame, position, record.beat_cycle[i], "write beat");
+                check_latency(frame, pixel, record.beat_cycle[i], "write beat");
             position++;
         end
         if (mismatches > 5)
             fail($sformatf("write stream: frame %0d has %0d mismatching beats", frame.number, mismatches));
         if (frame.drops_allowed) begin
-            dropped += frame.pixels() - position;
+            dropped += total - position;
             note($sformatf("write stream: frame %0d lost %0d beats", frame.number, dropped));
             if ((expected.status & WR_OVERFLOW) != 0 && dropped == 0)
                 fail($sformatf("write stream: frame %0d was to overflow but lost no beat", frame.number));
@@ -749,12 +768,18 @@
         int count = record.beat.size();
         int rows = 0;
         int faults = 0;
+        int in_row = 0;
         foreach (record.beat[i]) begin
             string fault = "";
+            in_row++;
             if (record.beat_user[i][0] !== (i == 0))
                 fault = i == 0 ? "no tuser[0] on the first beat" : "tuser[0] after the first beat";
             else if (record.beat_user[i][1] !== 1'b0)
                 fault = "commit bit set";
+            else if (in_row > frame.bound_width)
+                fault = $sformatf("beat %0d of its row, beyond EXP_WIDTH", in_row);
+            if (record.beat_last[i])
+                in_row = 0;
             if (fault != "") begin
                 faults++;
                 if (faults <= 5)
@@ -768,9 +793,9 @@
                        frame.number, frame.label, count, rows));
         if (count == 0 || record.beat_last[count - 1] !== 1'b1)
             fail($sformatf("write stream: frame %0d (%s) does not end with tlast", frame.number, frame.label));
-        if (rows != frame.height)
+        if (rows != frame.beat_rows())
             fail($sformatf("write stream: frame %0d (%s) has %0d rows closed by tlast, expected %0d",
-                           frame.number, frame.label, rows, frame.height));
+                           frame.number, frame.label, rows, frame.beat_rows()));
         frame.write_done = 1;
     endfunction
 
@@ -988,12 +1013,13 @@
 
     function automatic nuc_tb_frame new_frame(int height, int blanking, string label, int line_period = LINE_PERIOD);
         bit cut_short = height > 1 && line_period > known_period;
-        nuc_tb_frame frame = new(WIDTH, cut_short ? 1 : height, height);
+        nuc_tb_frame frame = new(frame_width, cut_short ? 1 : height, height);
         frame.number = frame_number++;
         frame.label = cut_short ? {label, ", cut after one line by a new line period"} : label;
         frame.send_period = line_period;
         frame.line_period = cut_short ? known_period : line_period;
         frame.settings = settings_now.copy();
+        frame.set_bounds(settings_now);
         if (last_line_start < 0)
             frame.first_sample = cycle + READ_LEAD + 64;
         else
@@ -1009,13 +1035,13 @@
 
     // Read beats from the DRAM's committed buffer; rows may exceed the frame's
     function automatic nuc_tb_read_plan read_plan(nuc_tb_frame frame, int rows);
-        nuc_tb_read_plan plan = new(WIDTH * rows);
+        nuc_tb_read_plan plan = new(frame_width * rows);
         plan.label = frame.label;
         plan.start = frame.first_sample - READ_LEAD;
-        for (int i = 0; i < WIDTH * rows; i++) begin
+        for (int i = 0; i < frame_width * rows; i++) begin
             plan.data[i] = {dram_hist[i], dram_raw[i], dram_offset[i]};
             plan.first[i] = i == 0;
-            plan.last[i] = i % WIDTH == WIDTH - 1;
+            plan.last[i] = i % frame_width == frame_width - 1;
             if (i < frame.pixels()) begin
                 frame.offset[i] = dram_offset[i];
                 frame.prev_raw[i] = dram_raw[i];
@@ -1037,7 +1063,7 @@
     endtask
 
     task automatic launch(nuc_tb_frame frame, nuc_tb_read_plan plan);
-        if (frame.abort_pixel >= 0 || frame.drops_allowed)
+        if (frame.abort_pixel >= 0 || frame.drops_allowed || frame.no_beats || frame.beyond_bounds())
             frame.commit = 0;
         nuc_tb_reference::predict(frame);
         if (frame.alternative != null)
@@ -1180,7 +1206,7 @@
 
     // DRAM CONTENTS
     function automatic void dram_fill_random(int offset_spread, bit zero_history);
-        nuc_tb_frame earlier = new(WIDTH, dram_rows);
+        nuc_tb_frame earlier = new(frame_width, dram_rows);
         scene.frame_raw(earlier, -1, dram_rows);
         foreach (dram_offset[i]) begin
             dram_offset[i] = 16'(generator.range(-offset_spread, offset_spread));
diff -ruN a/tb/nuc_tb_pkg.sv b/tb/nuc_tb_pkg.sv
--- a/tb/nuc_tb_pkg.sv
+++ b/tb/nuc_tb_pkg.sv
@@ -21,7 +21,7 @@
     localparam logic [11:0] REG_FRAME_SIZE  = 12'h094;
     localparam logic [11:0] REG_LAST_FRAME  = 12'h098;
 
-    localparam logic [31:0] ID_VALUE = 32'h4E55_4301;
+    localparam logic [31:0] ID_VALUE = 32'h4E55_4302;
 
     // STATUS BITS
     localparam logic [4:0] RD_UNDERRUN  = 5'b00001;
@@ -192,6 +192,11 @@
         bit check_registers = 1;
         bit expect_output = 1;
 
+        // Write stream bounds: EXP_WIDTH (0 counts as 2048) and EXP_HEIGHT as the frame starts
+        int bound_width = 2048;
+        int bound_height = 4095;
+        bit no_beats = 0;
+
         // Checking options
         bit cut = 0;
         bit drops_allowed = 0;
@@ -226,6 +231,34 @@
             return width * height;
         endfunction
 
+        function void set_bounds(nuc_tb_settings bounds);
+            bound_width = bounds.exp_width == 0 ? 2048 : bounds.exp_width;
+            bound_height = bounds.exp_height;
+        endfunction
+
+        // Beats a row and rows of the write stream, pixels beyond a bound left out
+        function int row_beats();
+            return width < bound_width ? width : bound_width;
+        endfunction
+
+        function int beat_rows();
+            if (no_beats)
+                return 0;
+            return height < bound_height ? height : bound_height;
+        endfunction
+
+        function int beats();
+            return row_beats() * beat_rows();
+        endfunction
+
+        function int beat_pixel(int beat);
+            return (beat / row_beats()) * width + beat % row_beats();
+        endfunction
+
+        function bit beyond_bounds();
+            return width > bound_width || height > bound_height;
+        endfunction
+
         function longint sample_cycle(int index);
             return first_sample + longint'(index / width) * line_period + index % width;
         endfunction
@@ -253,6 +286,9 @@
             twin.check_registers = check_registers;
             twin.write_latency = write_latency;
             twin.drops_allowed = drops_allowed;
+            twin.bound_width = bound_width;
+            twin.bound_height = bound_height;
+            twin.no_beats = no_beats;
             return twin;
         endfunction
 
diff -ruN a/tb/nuc_tb_runs.svh b/tb/nuc_tb_runs.svh
--- a/tb/nuc_tb_runs.svh
+++ b/tb/nuc_tb_runs.svh
@@ -388,6 +388,31 @@
         program_settings(settings);
         clean_frame(rows, 6, "first frame after both resets", frame);
         wait_frame_done(frame);
+        wait_registers_idle();
+
+        // Reset while a row cut at EXP_WIDTH leaves: its last beats, the one with tlast
+        // among them, wait in the write FIFO and are cleared
+        reg_write(REG_EXP_WIDTH, WIDTH - 4);
+        cut = new_frame(rows, 6, "rows cut at EXP_WIDTH, rst_n in a cut row");
+        prepare(cut, plan);
+        cut.set_nobeat(WIDTH - 5, cut.pixels() - 1);
+        cut.abort_pixel = WIDTH - 5;
+        cut.status = GEOMETRY;
+        cut.write_latency = 0;
+        launch(cut, plan);
+        window = output_cycle(cut, 2, WIDTH - 12);
+        write_low_start.push_back(window);
+        write_low_length.push_back(10);
+        wait_cycle(output_cycle(cut, 2, WIDTH - 2));
+        if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b0)
+            fail("resets: the cut row's last beats are not waiting when rst_n is asserted");
+        main_reset_in_flight(last_line_start + 7 * LINE_PERIOD + longint'(STAGES) * LINE_PERIOD, reset_length);
+        frame_count_known = 0;
+        after_main_reset();
+        check_reset_registers("after rst_n in a cut row");
+        program_settings(settings);
+        clean_frame(rows, 6, "first frame after rst_n in a cut row", frame);
+        wait_frame_done(frame);
     endtask
 
     // APB ACROSS RESETS
@@ -645,7 +670,7 @@
         nuc_tb_frame frame;
         nuc_tb_read_plan plan;
         int rows = 6;
-        watchdog_ns = 3_000_000;
+        watchdog_ns = 3_500_000;
         start_run(rows, settings, 300);
         lv_noise = 1;
 
@@ -674,6 +699,172 @@
         launch(frame, plan);
         clean_frame(rows, 6, "after a frame that came too early", frame);
         wait_frame_done(frame);
+        send_small_frames();
+    endtask
+
+    // SMALL FRAMES
+    // Frames of 16 x 4 pixels at a line period of 32. At six lines of blanking the next
+    // frame starts while the last rows of a frame are still in the pipeline. The DMA
+    // starts a frame's read four line periods ahead, so that its start beat comes while
+    // pix_in_fv is low even after a frame aborted in its last row.
+    localparam int SMALL_WIDTH = 16;
+    localparam int SMALL_ROWS = 4;
+    localparam int SMALL_PERIOD = 32;
+
+    task automatic small_frame(int rows, int blanking, string label, output nuc_tb_frame frame,
+                               output nuc_tb_read_plan plan);
+        frame = new_frame(rows, blanking, label, SMALL_PERIOD);
+        prepare(frame, plan);
+        plan.start = frame.first_sample - 4 * SMALL_PERIOD;
+    endtask
+
+    // At least the blanking given, and enough for the bench to prepare the frame from now
+    function automatic int small_blanking(int blanking);
+        int waited = int'((cycle - last_line_start + READ_LEAD + 100) / SMALL_PERIOD);
+        return waited > blanking ? waited : blanking;
+    endfunction
+
+    task automatic small_clean_frame(int blanking, string label, output nuc_tb_frame frame);
+        nuc_tb_read_plan plan;
+        small_frame(SMALL_ROWS, blanking, label, frame, plan);
+        launch(frame, plan);
+    endtask
+
+    // m_axis_tready is low from the clean frame's last held beats to the next frame's
+    // third beat
+    task automatic hold_across_frames(int held, string label, output nuc_tb_frame held_frame,
+                                      output nuc_tb_frame next_frame, output nuc_tb_read_plan plan);
+        longint window;
+        small_frame(SMALL_ROWS, 8, $sformatf("its last %0d beats held", held), held_frame, plan);
+        held_frame.write_latency = 0;
+        held_frame.check_registers = 0;
+        launch(held_frame, plan);
+        small_frame(SMALL_ROWS, 6, label, next_frame, plan);
+        next_frame.write_latency = 0;
+        next_frame.status = WR_OVERFLOW;
+        window = output_cycle(held_frame, SMALL_ROWS - 1, SMALL_WIDTH - held);
+        write_low_start.push_back(window);
+        write_low_length.push_back(output_cycle(next_frame, 0, 2) - window);
+    endtask
+
+    // One bounds register written so that the write lands lead clocks (about) before the
+    // next frame starts. The clean frame before it keeps its bounds, and the next frame
+    // shows the old bounds or the new ones.
+    task automatic bounds_trial(int lead, bit height, output nuc_tb_frame frame);
+        nuc_tb_frame clean;
+        nuc_tb_frame moved;
+        nuc_tb_read_plan plan;
+        string register_name = "EXP_WIDTH";
+        if (height)
+            register_name = "EXP_HEIGHT";
+        small_frame(SMALL_ROWS, small_blanking(8), "clean, bounds written while its last rows are in flight", clean, plan);
+        clean.check_registers = 0;
+        launch(clean, plan);
+
+        small_frame(SMALL_ROWS, 6, $sformatf("%s written %0d clocks before its start", register_name, lead), frame, plan);
+        frame.check_registers = 0;
+        moved = frame.variant();
+        if (height) begin
+            moved.bound_height = SMALL_ROWS - 1;
+            moved.abort_pixel = (SMALL_ROWS - 1) * SMALL_WIDTH;
+        end else begin
+            moved.bound_width = SMALL_WIDTH - 4;
+            moved.abort_pixel = SMALL_WIDTH - 5;
+        end
+        moved.set_nobeat(moved.abort_pixel, moved.pixels() - 1);
+        moved.status = GEOMETRY;
+        moved.commit = 0;
+        frame.alternative = moved;
+        launch(frame, plan);
+
+        wait_cycle(frame.first_sample - lead);
+        if (height) begin
+            reg_write(REG_EXP_HEIGHT, SMALL_ROWS - 1);
+            reg_write(REG_EXP_HEIGHT, SMALL_ROWS);
+        end else begin
+            reg_write(REG_EXP_WIDTH, SMALL_WIDTH - 4);
+            reg_write(REG_EXP_WIDTH, SMALL_WIDTH);
+        end
+    endtask
+
+    task automatic send_small_frames();
+        nuc_tb_frame frame;
+        nuc_tb_frame next_frame;
+        nuc_tb_frame trial[$];
+        nuc_tb_read_plan plan;
+        int moved = 0;
+        int kept = 0;
+        int near_moved = 0;
+        int near_kept = 0;
+        int leads[$] = '{190, 160, 130, 100, 70, 45};
+
+        wait_registers_idle();
+        reg_write(REG_EXP_WIDTH, SMALL_WIDTH);
+        reg_write(REG_EXP_HEIGHT, SMALL_ROWS);
+        frame_width = SMALL_WIDTH;
+        dram_allocate(SMALL_ROWS);
+        scene = new(SMALL_WIDTH, SMALL_ROWS, generator);
+        dram_fill_random(300, 0);
+        small_clean_frame(6, "first small frame", frame);
+        small_clean_frame(6, "small frame at six lines of blanking", frame);
+
+        // A start beat that finds the FIFO full closes its frame: no later beat is offered
+        hold_across_frames(16, "start beat lost to a full write FIFO", frame, next_frame, plan);
+        next_frame.no_beats = 1;
+        launch(next_frame, plan);
+        small_clean_frame(10, "after a lost start beat", frame);
+
+        // With one place left the start beat is taken and the next beats are lost. STATUS
+        // is read after the next frame, so it still holds the overflow.
+        hold_across_frames(15, "beats after the start beat lost to a full write FIFO", frame, next_frame, plan);
+        next_frame.drops_allowed = 1;
+        next_frame.check_registers = 0;
+        launch(next_frame, plan);
+        small_clean_frame(10, "after lost beats, STATUS holds the overflow", frame);
+        frame.status = WR_OVERFLOW;
+
+        // A frame of one line is flushed with the period it follows, so its first pixel
+        // reaches the output after the next frame starts seven line periods later. The
+        // next frame's input ends before the registers of this one could be read, so its
+        // GEOMETRY is checked in STATUS after the next frame.
+        small_frame(1, 20, "one line, its bounds lost to the next frame", frame, plan);
+        frame.abort_pixel = frame.pixels();
+        frame.status = GEOMETRY;
+        frame.no_beats = 1;
+        frame.check_registers = 0;
+        launch(frame, plan);
+        small_clean_frame(6, "seven line periods after a frame of one line, STATUS holds its GEOMETRY", frame);
+        frame.status = GEOMETRY;
+        small_clean_frame(8, "small frame after lost bounds", frame);
+        wait_frame_done(frame);
+        wait_registers_idle();
+
+        // Bounds written from the end of a clean frame's input to just after the next
+        // frame's start, each register in turn
+        for (int lead = 30; lead >= -4; lead--)
+            leads.push_back(lead);
+        foreach (leads[i]) begin
+            bounds_trial(leads[i], i % 2, frame);
+            trial.push_back(frame);
+        end
+        wait_frame_done(frame);
+        repeat (60) @(negedge clk);
+        foreach (trial[i]) begin
+            bit new_bounds = trial[i].chosen == trial[i].alternative;
+            moved += new_bounds;
+            kept += !new_bounds;
+            if (leads[i] <= 30) begin
+                near_moved += new_bounds;
+                near_kept += !new_bounds;
+            end
+        end
+        note($sformatf("bounds written at a frame start: %0d frames took the new bounds, %0d the old (near the start %0d and %0d)",
+                       moved, kept, near_moved, near_kept));
+        if (near_moved == 0 || near_kept == 0)
+            fail("small frames: the bounds writes do not reach the clock of the frame start");
+        reg_expect(REG_STATUS, moved > 0 ? 32'(GEOMETRY) : 32'h0, "STATUS after the bounds writes");
+        reg_write(REG_STATUS, 32'h1F);
+        small_clean_frame(small_blanking(12), "after the bounds writes", frame);
     endtask
 
     // WRITE BACKPRESSURE AND OVERFLOW
@@ -938,7 +1129,7 @@
         nuc_tb_read_plan plan;
         int rows = 6;
         int beat;
-        watchdog_ns = 5_500_000;
+        watchdog_ns = 9_000_000;
         settings.hist_min = 3;
         settings.motion_thr = 40;
         start_run(rows, settings, 400);
@@ -998,6 +1189,7 @@
         reg_write(REG_WEIGHT, 32'd30);
         clean_frame(rows, 6, "after a weight written at the frame start", frame);
         send_widths(rows, frame);
+        send_bounds(rows, frame);
         wait_frame_done(frame);
     endtask
 
@@ -1009,18 +1201,21 @@
     localparam int WIDTHS_PERIOD = WIDTH + 20;
 
     // Lines of one width, with the last scene column repeated beyond WIDTH
-    function automatic nuc_tb_frame frame_of_width(int width, int rows, string label);
-        nuc_tb_frame source = new_frame(rows, 6, label, WIDTHS_PERIOD);
+    function automatic nuc_tb_frame frame_of_width(int width, int rows, string label, int period = WIDTHS_PERIOD);
+        nuc_tb_frame source = new_frame(rows, 6, label, period);
         nuc_tb_frame frame = new(width, rows);
+        int scene_width = source.width;
         frame.number = source.number;
         frame.label = source.label;
         frame.send_period = source.send_period;
         frame.line_period = source.line_period;
         frame.first_sample = source.first_sample;
         frame.settings = source.settings;
+        frame.bound_width = source.bound_width;
+        frame.bound_height = source.bound_height;
         for (int i = 0; i < frame.pixels(); i++) begin
             int x = i % width;
-            frame.raw[i] = source.raw[(i / width) * WIDTH + (x < WIDTH ? x : WIDTH - 1)];
+            frame.raw[i] = source.raw[(i / width) * scene_width + (x < scene_width ? x : scene_width - 1)];
         end
         return frame;
     endfunction
@@ -1084,3 +1279,94 @@
         launch(frame, plan);
         widths_clean_frame(rows, "after a long line 3", frame);
     endtask
+
+    // ROWS BEYOND THE BOUNDS
+    // Only pixels with x < EXP_WIDTH and y < EXP_HEIGHT get a write beat, a row cut at
+    // EXP_WIDTH ends with tlast on its EXP_WIDTH-th beat, and the pixels left out are not
+    // lost beats. Lines of 2048 pixels need a line period of 2070.
+    localparam int LONG_PERIOD = 2048 + 22;
+
+    task automatic long_clean_frame(int rows, string label, output nuc_tb_frame frame);
+        nuc_tb_read_plan plan;
+        frame = new_frame(rows, 6, label, LONG_PERIOD);
+        prepare(frame, plan);
+        launch(frame, plan);
+    endtask
+
+    // Lines of one width beyond EXP_WIDTH, found at pixel (EXP_WIDTH - 1, 0)
+    task automatic long_lines(int width, int rows, int period, string label, output nuc_tb_frame frame,
+                              output nuc_tb_read_plan plan);
+        frame = frame_of_width(width, rows, label, period);
+        prepare(frame, plan);
+        frame.set_nobeat(WIDTH - 1, frame.pixels() - 1);
+        frame.abort_pixel = WIDTH - 1;
+        frame.status = GEOMETRY;
+    endtask
+
+    task automatic send_bounds(int rows, inout nuc_tb_frame frame);
+        nuc_tb_read_plan plan;
+        longint window;
+        scene = new(WIDTH, rows + 2, generator);
+
+        // Lines one pixel longer than an odd EXP_WIDTH
+        wait_frame_done(frame);
+        reg_write(REG_EXP_WIDTH, WIDTH - 1);
+        frame = new_frame(rows, 6, "every line one pixel longer than EXP_WIDTH", WIDTHS_PERIOD);
+        prepare(frame, plan);
+        frame.set_nobeat(WIDTH - 2, frame.pixels() - 1);
+        frame.abort_pixel = WIDTH - 2;
+        frame.status = GEOMETRY;
+        launch(frame, plan);
+        wait_cycle(frame.first_sample + 100);
+        reg_write(REG_EXP_WIDTH, WIDTH);
+        widths_clean_frame(rows, "after lines one pixel longer than EXP_WIDTH", frame);
+
+        // Backpressure across the cut of row 2. The FIFO holds the row's last 15 beats
+        // within the bound, so it would overflow if the two pixels beyond were offered.
+        long_lines(WIDTH + 2, rows, WIDTHS_PERIOD, "backpressure across a cut row", frame, plan);
+        frame.write_latency = 0;
+        launch(frame, plan);
+        window = output_cycle(frame, 2, WIDTH - 15);
+        write_low_start.push_back(window);
+        write_low_length.push_back(24);
+        widths_clean_frame(rows, "after backpressure across a cut row", frame);
+
+        // Lines beyond EXP_HEIGHT: the error is found as row EXP_HEIGHT starts
+        frame = new_frame(rows + 2, 6, "two lines more than EXP_HEIGHT", WIDTHS_PERIOD);
+        prepare(frame, plan);
+        frame.set_nobeat(rows * WIDTH, frame.pixels() - 1);
+        frame.abort_pixel = rows * WIDTH;
+        frame.status = GEOMETRY;
+        launch(frame, plan);
+        widths_clean_frame(rows, "after two lines more than EXP_HEIGHT", frame);
+
+        // The first frame at the longer period ends after one line. It has only two lines,
+        // so that the GEOMETRY of its ignored second line comes before STATUS is read.
+        long_clean_frame(2, "first at a period of 2070", frame);
+        long_clean_frame(rows, "clean at a period of 2070", frame);
+
+        long_lines(2048, rows, LONG_PERIOD, "every line 2048 pixels", frame, plan);
+        launch(frame, plan);
+        long_clean_frame(rows, "after lines of 2048 pixels", frame);
+
+        // The error in the last row; the rows are of two widths, so only the framing and
+        // the bounds are defined
+        frame = new_frame(rows, 6, "last line 2048 pixels", LONG_PERIOD);
+        prepare(frame, plan);
+        set_row_width(frame, rows - 1, 2048);
+        framing_only[frame.number] = 1;
+        frame.abort_pixel = rows * WIDTH - 1;
+        frame.status = GEOMETRY;
+        launch(frame, plan);
+        long_clean_frame(rows, "after a last line of 2048 pixels", frame);
+
+        // An EXP_WIDTH of 0 stands for 2048, so lines of 2048 pixels make clean frames
+        wait_frame_done(frame);
+        reg_write(REG_EXP_WIDTH, 32'd0);
+        frame_width = 2048;
+        dram_allocate(rows);
+        scene = new(frame_width, rows, generator);
+        dram_fill_random(400, 0);
+        long_clean_frame(rows, "2048 pixels at an EXP_WIDTH of 0", frame);
+        long_clean_frame(rows, "2048 pixels at an EXP_WIDTH of 0, map read again", frame);
+    endtask
