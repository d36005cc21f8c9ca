// Full-size frames through nuc against the reference model's vectors.
`timescale 1ns / 1ps

module nuc_long_tb;
    import nuc_tb_pkg::*;

    localparam string VECTORS = "build/longtest/";
    localparam int MAX_FRAMES = 4;
    localparam int MAX_PIXELS = MAX_FRAMES * 1280 * 1024;
    localparam int HORIZONTAL_BLANKING = 16;
    localparam int LATENCY_CONSTANT = 113;
    localparam int READ_LEAD = 300;
    localparam int FV_MARGIN = 8;  // pix_in_fv leads the first pixel and trails the last
    localparam int ERROR_LIMIT = 40;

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
        .m_axis_tready (1'b1),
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
    int errors = 0;
    int read_mismatches = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= ERROR_LIMIT)
            $display("cycle %0d ERROR %s", cycle, message);
        if (errors == ERROR_LIMIT)
            $display("further errors are counted but not printed");
    endfunction

    task automatic finish_test(string reason);
        if (errors == 0 && reason == "")
            $display("LONG TEST PASS");
        else
            $display("LONG TEST FAIL%s%s (%0d errors)", reason == "" ? "" : " ", reason, errors);
        $finish;
    endtask

    // VECTORS
    logic [31:0] geometry [0:15];
    logic [31:0] settings [0:127];
    logic [31:0] statistics [0:2 * MAX_FRAMES - 1];
    logic [15:0] raw [0:MAX_PIXELS - 1];
    logic [35:0] read_beat [0:MAX_PIXELS - 1];
    logic [35:0] write_beat [0:MAX_PIXELS - 1];
    logic [15:0] pixel [0:MAX_PIXELS - 1];

    int width = 0;
    int height = 0;
    int frames = 0;
    int pixels = 0;
    int blanking = 240;
    int line_period = 0;
    int latency = 0;

    function automatic bit missing(string name);
        int handle = $fopen({VECTORS, name}, "r");
        if (handle == 0) begin
            $display("cannot open %s%s", VECTORS, name);
            return 1;
        end
        $fclose(handle);
        return 0;
    endfunction

    task automatic load_vectors();
        string names[7] = '{"geometry.hex", "config.hex", "stats.hex", "raw.hex", "rd_beat.hex", "wr_beat.hex", "pix_out.hex"};
        bit absent = 0;
        foreach (names[i])
            absent |= missing(names[i]);
        if (absent)
            finish_test("vectors missing");
        foreach (settings[i])
            settings[i] = '1;
        $readmemh({VECTORS, "geometry.hex"}, geometry);
        $readmemh({VECTORS, "config.hex"}, settings);
        $readmemh({VECTORS, "stats.hex"}, statistics);
        $readmemh({VECTORS, "raw.hex"}, raw);
        $readmemh({VECTORS, "rd_beat.hex"}, read_beat);
        $readmemh({VECTORS, "wr_beat.hex"}, write_beat);
        $readmemh({VECTORS, "pix_out.hex"}, pixel);
        width = int'(geometry[0]);
        height = int'(geometry[1]);
        frames = int'(geometry[2]);
        pixels = width * height;
        if (width != 1280 || height != 1024 || frames < 2 || frames > MAX_FRAMES)
            finish_test($sformatf("vectors of %0d frames of %0d x %0d, the test runs 2 to %0d of 1280 x 1024",
                                  frames, width, height, MAX_FRAMES));
    endtask

    // FRAME TIMING
    // Every input and output is placed by cycle: frame f's first pixel is
    // sampled at first_sample + f * frame_period, and each pixel leaves
    // exactly latency clocks after it was sampled.
    longint first_sample = 0;
    longint frame_period = 0;
    bit frames_running = 0;

    function automatic bit locate(longint when, output int frame, output int index);
        longint since;
        longint row;
        longint column;
        frame = 0;
        index = 0;
        if (!frames_running || when < first_sample)
            return 0;
        frame = int'((when - first_sample) / frame_period);
        since = (when - first_sample) % frame_period;
        row = since / line_period;
        column = since % line_period;
        if (frame >= frames || row >= height || column >= width)
            return 0;
        index = int'(row) * width + int'(column);
        return 1;
    endfunction

    function automatic bit in_frame_window(longint when, int extra);
        longint since;
        int frame;
        if (!frames_running || when < first_sample - extra)
            return 0;
        frame = int'((when - first_sample + extra) / frame_period);
        since = (when - first_sample + extra) % frame_period;
        return frame < frames && since <= longint'(height - 1) * line_period + width - 1 + 2 * extra;
    endfunction

    // PIXEL SOURCE
    function automatic void drive_pixels();
        longint sample = cycle + 1;
        int frame;
        int index;
        pix_in_fv = in_frame_window(sample, FV_MARGIN);
        if (locate(sample, frame, index)) begin
            pix_in_lv = 1'b1;
            pix_in_data = raw[frame * pixels + index][13:0];
        end else begin
            pix_in_lv = 1'b0;
            pix_in_data = 14'(sample * 40503);
        end
    endfunction

    // DRAM
    // Two buffers: write beats fill the one not being read, and a commit
    // beat makes it the one that the next frame reads.
    logic [33:0] dram [2][0:1280 * 1024 - 1];
    int committed_buffer = 0;
    int commits = 0;

    // READ STREAM SOURCE
    // The DMA offers frame f's beats from READ_LEAD clocks before its first
    // pixel. Frame 0 reads the model's initial fields, and every later frame
    // reads the buffer that the frame before it committed.
    int read_frame = 0;
    int read_index = 0;
    int read_buffer = 0;
    logic [33:0] read_data = '0;

    function automatic logic [33:0] offered_beat();
        if (read_frame == 0)
            return read_beat[read_index][33:0];
        return dram[read_buffer][read_index];
    endfunction

    function automatic void drive_read_stream();
        longint sample = cycle + 1;
        if (frames_running && read_frame < frames &&
            sample >= first_sample + longint'(read_frame) * frame_period - READ_LEAD) begin
            if (read_index == 0 && read_frame > 0) begin
                if (commits < read_frame)
                    fail($sformatf("frame %0d starts reading before frame %0d committed", read_frame, read_frame - 1));
                read_buffer = committed_buffer;
            end
            read_data = offered_beat();
            if (read_data !== read_beat[read_frame * pixels + read_index][33:0] && read_mismatches < 10) begin
                read_mismatches++;
                fail($sformatf("read beat %0d of frame %0d from the DMA's buffer is %h, the model reads %h",
                               read_index, read_frame, read_data, read_beat[read_frame * pixels + read_index][33:0]));
            end
            s_axis_tvalid = 1'b1;
            s_axis_tdata = {30'(sample * 64'd2654435761), read_data};
            s_axis_tuser = read_index == 0;
            s_axis_tlast = read_index % width == width - 1;
        end else begin
            s_axis_tvalid = 1'b0;
            s_axis_tdata = {2{32'(sample * 69069)}};
            s_axis_tuser = sample[3];
            s_axis_tlast = sample[4];
        end
    endfunction

    // CYCLE PROCESS
    // Inputs change at the falling edge of clk and outputs are read a quarter
    // period later, so neither side races the rising edge. Both belong to the
    // rising edge after that falling edge.
    longint pixels_checked = 0;
    longint beats_checked = 0;
    int write_buffer = 1;
    bit checking = 0;

    always @(negedge clk) begin
        drive_pixels();
        drive_read_stream();
        #(clk_period / 4.0);
        if (s_axis_tvalid && s_axis_tready) begin
            read_index++;
            if (read_index == pixels) begin
                read_index = 0;
                read_frame++;
            end
        end
        if (checking)
            check_outputs(cycle + 1);
    end

    // OUTPUT CHECKS
    // The pixel port and the write stream must carry exactly the frames'
    // pixels, each latency clocks after its sample, and nothing else.
    task automatic check_outputs(longint when);
        int frame;
        int index;
        bit expected = locate(when - latency, frame, index);
        bit window = in_frame_window(when - latency, 0);
        int position = frame * pixels + index;

        if (pix_out_lv !== expected || pix_out_fv !== window || m_axis_tvalid !== expected) begin
            fail($sformatf("pix_out_fv %b pix_out_lv %b m_axis_tvalid %b, expected %b %b %b (frame %0d pixel (%0d,%0d) at L = %0d)",
                           pix_out_fv, pix_out_lv, m_axis_tvalid, window, expected, expected,
                           frame, index % width, index / width, latency));
        end
        if (!expected)
            return;

        if (pix_out_data !== pixel[position]) begin
            fail($sformatf("pixel out of frame %0d at (%0d,%0d) is %h, expected %h",
                           frame, index % width, index / width, pix_out_data, pixel[position]));
        end
        pixels_checked++;

        if (m_axis_tvalid === 1'b1) begin
            bit last = index % width == width - 1;
            bit commit = index == pixels - 1;
            if (m_axis_tdata !== {30'b0, write_beat[position][33:0]} ||
                m_axis_tlast !== last || m_axis_tuser !== {commit, index == 0})
                fail($sformatf("write beat of frame %0d at (%0d,%0d) is %h tlast %b tuser %b, expected %h %b %b",
                               frame, index % width, index / width, m_axis_tdata, m_axis_tlast, m_axis_tuser,
                               {30'b0, write_beat[position][33:0]}, last, {commit, index == 0}));
            dram[write_buffer][index] = m_axis_tdata[33:0];
            if (m_axis_tuser[1]) begin
                committed_buffer = write_buffer;
                write_buffer = 1 - write_buffer;
                commits++;
            end
            beats_checked++;
        end
    endtask

    // APB MASTER
    task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                                output logic [31:0] rdata);
        int waited = 0;
        @(negedge pclk);
        apb_paddr = address;
        apb_pwrite = write;
        apb_pwdata = wdata;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
            #2.0;
            if (apb_pready)
                break;
            waited++;
            if (waited > 300) begin
                fail($sformatf("APB transfer to %h never completed", address));
                break;
            end
            @(negedge pclk);
        end
        rdata = apb_prdata;
        if (apb_pslverr)
            fail($sformatf("APB %s %h ended with pslverr", write ? "write to" : "read of", address));
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] unused;
        apb_transfer(address, 1, data, unused);
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name, int frame);
        logic [31:0] data;
        apb_transfer(address, 0, 32'h0, data);
        if (data !== expected)
            fail($sformatf("%s after frame %0d is %h, expected %h", name, frame, data, expected));
    endtask

    // Registers a frame leaves behind, read once its last beat has left
    task automatic check_registers(int frame);
        reg_expect(REG_STAT_COUNT, statistics[2 * frame], "STAT_COUNT", frame);
        reg_expect(REG_STAT_SUM, statistics[2 * frame + 1], "STAT_SUM", frame);
        reg_expect(REG_FRAME_COUNT, 32'(frame + 1), "FRAME_COUNT", frame);
        reg_expect(REG_LAST_FRAME, 32'h1, "LAST_FRAME", frame);
        reg_expect(REG_LINE_PERIOD, 32'(line_period), "LINE_PERIOD", frame);
        reg_expect(REG_FRAME_SIZE, {4'b0, 12'(height), 4'b0, 12'(width)}, "FRAME_SIZE", frame);
        reg_expect(REG_STATUS, 32'h0, "STATUS", frame);
    endtask

    // SEQUENCE
    initial begin
        realtime reset_length;
        longint last_output;
        longint limit;

        void'($value$plusargs("blanking=%d", blanking));
        load_vectors();
        line_period = width + HORIZONTAL_BLANKING;
        latency = STAGES * line_period + LATENCY_CONSTANT;
        frame_period = longint'(height + blanking) * line_period;
        if (blanking < 6)
            finish_test($sformatf("vertical blanking of %0d lines is below the specification's six", blanking));
        $display("long test: %0d frames of %0d x %0d, T = %0d, %0d blank lines, L = %0d clocks",
                 frames, width, height, line_period, blanking, latency);

        // Reset of both domains, as long as four pclk periods
        reset_length = 8.0 * clk_period > 4.0 * pclk_period ? 8.0 * clk_period : 4.0 * pclk_period;
        #2.0;
        rst_n = 1'b0;
        presetn = 1'b0;
        #(reset_length);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (10) @(negedge pclk);

        for (int i = 0; i + 1 < 128 && settings[i] !== '1; i += 2)
            reg_write(settings[i][11:0], settings[i + 1]);

        @(negedge clk);
        first_sample = cycle + READ_LEAD + 64;
        frames_running = 1;
        checking = 1;

        for (int frame = 0; frame < frames; frame++) begin
            last_output = first_sample + longint'(frame) * frame_period +
                          longint'(height - 1) * line_period + width - 1 + latency;
            while (cycle < last_output + 40)
                @(negedge clk);
            $display("cycle %0d frame %0d out: %0d pixels and %0d write beats checked so far, %0d errors",
                     cycle, frame, pixels_checked, beats_checked, errors);
            check_registers(frame);
        end

        limit = cycle + 2 * line_period;
        while (cycle < limit)
            @(negedge clk);
        if (pixels_checked != longint'(frames) * pixels || beats_checked != longint'(frames) * pixels)
            fail($sformatf("%0d pixels and %0d write beats checked, expected %0d of each",
                           pixels_checked, beats_checked, longint'(frames) * pixels));
        if (commits != frames)
            fail($sformatf("%0d commit beats for %0d frames", commits, frames));
        $display("checked %0d frames: %0d pixels, %0d write beats, %0d commits, latency %0d = %0d*%0d + %0d for every pixel and beat",
                 frames, pixels_checked, beats_checked, commits, latency, STAGES, line_period, LATENCY_CONSTANT);
        finish_test("");
    end

    // WATCHDOG
    initial begin
        forever begin
            #100_000;
            if (errors > 4 * ERROR_LIMIT)
                finish_test("error limit reached");
            if (frames_running && cycle > first_sample + longint'(frames + 1) * frame_period + 100_000)
                finish_test("watchdog expired");
        end
    end

endmodule
