// Unit test of one iteration stage against vectors from the reference model.
`timescale 1ns / 1ps

module nuc_stage_unit_tb;

    localparam int MAX_CYCLES = 200000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;

    logic         in_valid;
    logic         in_sof;
    logic         in_sol;
    logic         in_eol;
    logic         in_flush;
    logic         in_lastrow;
    logic         in_frozen;
    logic [13:0]  in_raw;
    logic [15:0]  in_offset;
    logic [8:0]   in_side;
    logic [148:0] in_cfg_stage;
    logic [31:0]  stat_in_count;
    logic [31:0]  stat_in_sum;
    logic         stat_in_valid;

    logic [31:0]  stat_out_count;
    logic [31:0]  stat_out_sum;
    logic         stat_out_valid;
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
    logic [8:0]   out_side_live;
    logic [148:0] out_cfg_stage;

    logic [259:0] stimulus [MAX_CYCLES];
    logic [271:0] expected [MAX_CYCLES];

    nuc_stage u_stage (.*);

    always #4.5 clk = ~clk;

    // CHECKS
    int errors = 0;
    int pixels = 0;
    int statistics = 0;

    task automatic check(input int cycle);
        logic [271:0] want;
        logic [15:0]  have_flags;
        logic [15:0]  want_flags;

        want = expected[cycle];
        if (out_valid !== want[269]) begin
            errors++;
            if (errors < 20) $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, want[269]);
        end else if (out_valid) begin
            pixels++;
            have_flags = {10'd0, out_sof, out_sol, out_eol, out_flush, out_lastrow, out_frozen};
            want_flags = {10'd0, want[268:263]};
            if (have_flags !== want_flags || out_raw !== want[262:249] || out_offset !== want[248:233]
                || out_side !== want[232:224] || out_side_live !== want[223:215]) begin
                errors++;
                if (errors < 20) begin
                    $display("cycle %0d: flags %b raw %0d offset %0d side %h live %h", cycle,
                             have_flags[5:0], out_raw, $signed(out_offset), out_side, out_side_live);
                    $display("      expected flags %b raw %0d offset %0d side %h live %h",
                             want_flags[5:0], want[262:249], $signed(want[248:233]), want[232:224], want[223:215]);
                end
            end
        end
        if (stat_out_valid !== want[214]) begin
            errors++;
            if (errors < 20) $display("cycle %0d: stat_out_valid %b, expected %b", cycle, stat_out_valid, want[214]);
        end else if (stat_out_valid) begin
            statistics++;
            $display("cycle %0d: statistics count %0d sum %0d", cycle, stat_out_count, stat_out_sum);
            if (stat_out_count !== want[213:182] || stat_out_sum !== want[181:150]) begin
                errors++;
                $display("      expected count %0d sum %0d", want[213:182], want[181:150]);
            end
        end
        if (want[149] && out_cfg_stage !== want[148:0]) begin
            errors++;
            if (errors < 20) $display("cycle %0d: out_cfg_stage %h, expected %h", cycle, out_cfg_stage, want[148:0]);
        end
    endtask

    task automatic drive(input logic [259:0] word);
        {in_valid, in_sof, in_sol, in_eol, in_flush, in_lastrow, in_frozen} = word[259:253];
        in_raw        = word[252:239];
        in_offset     = word[238:223];
        in_side       = word[222:214];
        in_cfg_stage  = word[213:65];
        stat_in_valid = word[64];
        stat_in_count = word[63:32];
        stat_in_sum   = word[31:0];
    endtask

    // RUN
    int cycles;
    int frames;
    int file;
    string folder;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) folder = ".";
        file = $fopen({folder, "/cycles.txt"}, "r");
        if (file == 0 || $fscanf(file, "%d %d", cycles, frames) != 2) $fatal(1, "no vectors in %s", folder);
        $fclose(file);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);

        drive('0);
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #1;
            check(cycle);
            drive(stimulus[cycle]);
        end

        $display("%0d pixels and %0d statistics checked, %0d errors", pixels, statistics, errors);
        if (errors == 0 && statistics == frames) $display("UNIT PASS");
        else $display("UNIT FAIL");
        $finish;
    end

endmodule
