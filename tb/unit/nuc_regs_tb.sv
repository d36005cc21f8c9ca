// Cycle-exact unit test of the register file on its own bus.
`timescale 1ns/1ps
module nuc_regs_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;

    logic         reg_valid = 1'b0;
    logic         reg_write = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic [31:0]  reg_rdata;
    logic         reg_error;

    logic [13:0]  cfg_motion_thr;
    logic [3:0]   cfg_td_shift;
    logic [3:0]   cfg_hist_min;
    logic [11:0]  cfg_exp_width;
    logic [11:0]  cfg_exp_height;
    logic [148:0] cfg_stage;

    logic [4:0]   events = '0;
    logic [15:0]  meas_line_period = '0;
    logic [11:0]  meas_width = '0;
    logic [11:0]  meas_height = '0;
    logic         meas_valid = 1'b0;
    logic [31:0]  stat_count = '0;
    logic [31:0]  stat_sum = '0;
    logic         stat_valid = 1'b0;
    logic         frame_done = 1'b0;
    logic         frame_committed = 1'b0;

    logic         shadow_load = 1'b0;
    logic [148:0] shadow;

    int           errors = 0;

    always #4.5 clk = ~clk;

    nuc_regs dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .cfg_motion_thr   (cfg_motion_thr),
        .cfg_td_shift     (cfg_td_shift),
        .cfg_hist_min     (cfg_hist_min),
        .cfg_exp_width    (cfg_exp_width),
        .cfg_exp_height   (cfg_exp_height),
        .cfg_stage        (cfg_stage),
        .ev_underrun      (events[0]),
        .ev_sync          (events[1]),
        .ev_overflow      (events[2]),
        .ev_geometry      (events[3]),
        .ev_frame_timing  (events[4]),
        .meas_line_period (meas_line_period),
        .meas_width       (meas_width),
        .meas_height      (meas_height),
        .meas_valid       (meas_valid),
        .stat_count       (stat_count),
        .stat_sum         (stat_sum),
        .stat_valid       (stat_valid),
        .frame_done       (frame_done),
        .frame_committed  (frame_committed)
    );

    // SHADOW COPY AS A UNIT KEEPS IT
    always_ff @(posedge clk) begin
        if (shadow_load) begin
            shadow <= cfg_stage;
        end
    end

    // HELPERS
    task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want) begin
            $display("FAIL %s: got %h want %h", what, got, want);
            errors++;
        end
    endtask

    // One bus cycle; rdata and error are sampled in the cycle of reg_valid.
    task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
        reg_valid = 1'b1;
        reg_write = write;
        reg_addr  = addr;
        reg_wdata = wdata;
        #1;
        rdata = reg_rdata;
        error = reg_error;
        @(posedge clk);
        #0.5;
        reg_valid = 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] want);
        logic [31:0] rdata;
        logic        error;
        access(1'b0, addr, '0, rdata, error);
        check($sformatf("read %h", addr), rdata, want);
        check($sformatf("read %h error", addr), {31'd0, error}, 32'd0);
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] wdata, input logic want_error);
        logic [31:0] rdata;
        logic        error;
        access(1'b1, addr, wdata, rdata, error);
        check($sformatf("write %h error", addr), {31'd0, error}, {31'd0, want_error});
    endtask

    function automatic logic [31:0] reset_value(input int word);
        if (word >= 16 && word <= 30) begin
            return 32'd128;
        end
        case (word)
            0:       return 32'h4E55_4301;
            2:       return 32'd64;
            3:       return 32'd2;
            4:       return 32'd4096;
            5:       return 32'd64;
            6:       return 32'd4;
            7:       return 32'd1280;
            8:       return 32'd1024;
            default: return 32'd0;
        endcase
    endfunction

    function automatic bit mapped(input int word);
        return (word <= 8) || (word >= 16 && word <= 30) || (word >= 32 && word <= 38);
    endfunction

    // TEST
    initial begin
        logic [31:0] rdata;
        logic        error;
        int          word;

        repeat (3) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        @(posedge clk);
        #0.5;

        // reset values and the address map
        for (word = 0; word < 1024; word++) begin
            access(1'b0, 12'(word * 4), '0, rdata, error);
            if (mapped(word)) begin
                check($sformatf("reset %0d", word), rdata, reset_value(word));
                check($sformatf("map %0d", word), {31'd0, error}, 32'd0);
            end else begin
                check($sformatf("unmapped %0d", word), {rdata[31:1], error}, 32'd1);
            end
        end

        // address bits 1:0 ignored
        expect_read(12'h003, 32'h4E55_4301);
        expect_read(12'h00A, 32'd64);

        // writes with masks
        write(12'h004, 32'hFFFF_FFFF, 1'b0);
        expect_read(12'h004, 32'd1);
        write(12'h008, 32'hFFFF_FFFF, 1'b0);
        expect_read(12'h008, 32'h3FFF);
        write(12'h00C, 32'hFFFF_FFF9, 1'b0);
        expect_read(12'h00C, 32'h9);
        write(12'h010, 32'h1234_ABCD, 1'b0);
        expect_read(12'h010, 32'hABCD);
        write(12'h014, 32'hFFFF_F123, 1'b0);
        expect_read(12'h014, 32'h123);
        write(12'h018, 32'h7, 1'b0);
        expect_read(12'h018, 32'h7);
        write(12'h01C, 32'd640, 1'b0);
        expect_read(12'h01C, 32'd640);
        write(12'h01C, 32'h0001_0000, 1'b0);
        expect_read(12'h01C, 32'd2048);
        write(12'h020, 32'd480, 1'b0);
        expect_read(12'h020, 32'd480);
        for (word = 0; word < 15; word++) begin
            write(12'(12'h040 + word * 4), 32'(word * 17 + 3), 1'b0);
        end
        for (word = 0; word < 15; word++) begin
            expect_read(12'(12'h040 + word * 4), 32'(word * 17 + 3));
        end

        // configuration outputs
        check("motion", {18'd0, cfg_motion_thr}, 32'h3FFF);
        check("hist", {28'd0, cfg_hist_min}, 32'h9);
        check("td", {28'd0, cfg_td_shift}, 32'h7);
        check("width", {20'd0, cfg_exp_width}, 32'd2048);
        check("height", {20'd0, cfg_exp_height}, 32'd480);
        check("enable", {31'd0, cfg_stage[148]}, 32'd1);
        check("edge", {16'd0, cfg_stage[147:132]}, 32'hABCD);
        check("mu", {20'd0, cfg_stage[131:120]}, 32'h123);
        for (word = 0; word < 15; word++) begin
            check($sformatf("weight %0d", word), {24'd0, cfg_stage[8*word +: 8]}, 32'(word * 17 + 3));
        end

        // writes to read-only and unmapped words
        write(12'h000, 32'd0, 1'b0);
        expect_read(12'h000, 32'h4E55_4301);
        write(12'h084, 32'd5, 1'b0);
        expect_read(12'h084, 32'd0);
        write(12'h07C, 32'd5, 1'b1);
        write(12'h024, 32'd5, 1'b1);
        expect_read(12'h010, 32'hABCD);

        // sticky errors: a set wins over a clear in the same cycle
        events = 5'b10101;
        @(posedge clk);
        #0.5;
        events = 5'b00000;
        expect_read(12'h080, 32'b10101);
        events = 5'b00001;
        write(12'h080, 32'b00101, 1'b0);
        events = 5'b00000;
        expect_read(12'h080, 32'b10001);
        events = 5'b01010;
        access(1'b0, 12'h080, '0, rdata, error);
        events = 5'b00000;
        check("status old in its update cycle", rdata, 32'b10001);
        expect_read(12'h080, 32'b11011);
        write(12'h080, 32'hFFFF_FFFF, 1'b0);
        expect_read(12'h080, 32'b00000);

        // statistics snapshot: a read in the update cycle returns the old value
        stat_count = 32'd1000;
        stat_sum   = 32'd77777;
        stat_valid = 1'b1;
        access(1'b0, 12'h088, '0, rdata, error);
        stat_valid = 1'b0;
        check("stat count old", rdata, 32'd0);
        expect_read(12'h088, 32'd1000);
        expect_read(12'h08C, 32'd77777);
        stat_count = 32'd5;
        stat_sum   = 32'd6;
        expect_read(12'h088, 32'd1000);

        // frame end, retimed by one clock
        frame_done      = 1'b1;
        frame_committed = 1'b1;
        access(1'b0, 12'h084, '0, rdata, error);
        frame_done      = 1'b0;
        frame_committed = 1'b0;
        check("frame count old", rdata, 32'd0);
        expect_read(12'h084, 32'd0);
        expect_read(12'h084, 32'd1);
        expect_read(12'h098, 32'd1);
        frame_done = 1'b1;
        access(1'b0, 12'h098, '0, rdata, error);
        frame_done = 1'b0;
        check("last frame old", rdata, 32'd1);
        expect_read(12'h098, 32'd1);
        expect_read(12'h098, 32'd0);
        expect_read(12'h084, 32'd2);

        // measured geometry
        meas_line_period = 16'd1296;
        meas_width       = 12'd1280;
        meas_height      = 12'd1024;
        meas_valid       = 1'b1;
        access(1'b0, 12'h090, '0, rdata, error);
        meas_valid = 1'b0;
        check("line period old", rdata, 32'd0);
        expect_read(12'h090, 32'd1296);
        expect_read(12'h094, {4'd0, 12'd1024, 4'd0, 12'd1280});

        // a write in the cycle of a shadow load reaches the next frame
        shadow_load = 1'b1;
        write(12'h014, 32'h0AA, 1'b0);
        shadow_load = 1'b0;
        check("shadow keeps old mu", {20'd0, shadow[131:120]}, 32'h123);
        shadow_load = 1'b1;
        @(posedge clk);
        #0.5;
        shadow_load = 1'b0;
        check("shadow takes new mu", {20'd0, shadow[131:120]}, 32'h0AA);

        // rst_n restores every value
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
        @(posedge clk);
        #0.5;
        for (word = 0; word < 64; word++) begin
            if (mapped(word)) begin
                expect_read(12'(word * 4), reset_value(word));
            end
        end

        if (errors == 0) begin
            $display("UNIT PASS nuc_regs");
        end else begin
            $display("UNIT FAIL nuc_regs: %0d errors", errors);
        end
        $finish;
    end

endmodule
