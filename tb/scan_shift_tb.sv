// Shift test of every scan chain of the nuc netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 8192;
    localparam int CHECKED_BITS = 256;  // compared bits past the longest chain at least
    localparam realtime PERIOD = 40.0ns;

    // CLOCKS
    // Both clocks share one waveform, as in the shift mode
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        forever begin
            #(PERIOD / 2);
            clk = ~clk;
            pclk = clk;
        end
    end

    // DEVICE UNDER TEST
    logic [15:0] pix_out_data;
    logic        pix_out_fv;
    logic        pix_out_lv;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tuser;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    nuc dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .pclk          (pclk),
        .presetn       (1'b1),
        .pix_in_data   (14'd0),
        .pix_in_fv     (1'b0),
        .pix_in_lv     (1'b0),
        .pix_out_data  (pix_out_data),
        .pix_out_fv    (pix_out_fv),
        .pix_out_lv    (pix_out_lv),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .apb_paddr     (12'd0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_in       (scan_in),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_out      (scan_out)
    );

    // PATTERN
    // Each chain gets its own sequence, so a scan output that carries another
    // chain's input can be told apart from a broken one.
    logic [31:0] expected_length [0:CHAINS - 1];
    bit          pattern [CHAINS][MAX_CYCLES];
    bit          response [CHAINS][MAX_CYCLES];
    bit          unknown [CHAINS][MAX_CYCLES];
    longint unsigned state [CHAINS];
    string length_file = "build/scan/chain_lengths.hex";
    int cycles = 0;
    int errors = 0;

    function automatic bit next_bit(int chain);
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 7;
        state[chain] ^= state[chain] << 17;
        return state[chain][40];
    endfunction

    // First cycle t at which scan_out shows what scan_in had at cycle 0, so
    // a chain of n flops gives n - 1.
    function automatic int find_delay(int output_chain, int input_chain, int first, int last);
        for (int delay = first; delay <= last; delay++) begin
            bit fits = 1;
            for (int t = delay; t < cycles && fits; t++)
                fits = !unknown[output_chain][t] && response[output_chain][t] == pattern[input_chain][t - delay];
            if (fits)
                return delay;
        end
        return -1;
    endfunction

    // SHIFT
    // At each falling edge scan_out is read for the rising edge before it,
    // and scan_in gets the bit for the rising edge after it.
    initial begin
        int longest;
        int handle;

        void'($value$plusargs("lengths=%s", length_file));
        longest = 0;
        foreach (expected_length[c])
            expected_length[c] = '1;
        handle = $fopen(length_file, "r");
        if (handle == 0) begin
            $display("SCAN SHIFT FAIL cannot open %s", length_file);
            $finish;
        end
        $fclose(handle);
        $readmemh(length_file, expected_length);
        foreach (expected_length[c]) begin
            if (expected_length[c] == '1 || expected_length[c] == 0) begin
                $display("SCAN SHIFT FAIL %s gives no length for chain %0d", length_file, c);
                $finish;
            end
            if (int'(expected_length[c]) > longest)
                longest = int'(expected_length[c]);
        end
        cycles = 2 * longest + CHECKED_BITS;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL chains of %0d flops are longer than the bench takes", longest);
            $finish;
        end
        foreach (state[c])
            state[c] = 64'h9E37_79B9_7F4A_7C15 * longint'(c + 1) + 64'h2545_F491_4F6C_DD1D;
        $display("scan shift: %0d chains, longest %0d flops in the report, %0d shift cycles", CHAINS, longest, cycles);

        for (int t = 0; t <= cycles; t++) begin
            @(negedge clk);
            if (t > 0) begin
                for (int c = 0; c < CHAINS; c++) begin
                    response[c][t - 1] = scan_out[c] === 1'b1;
                    unknown[c][t - 1] = $isunknown(scan_out[c]);
                end
            end
            if (t < cycles) begin
                for (int c = 0; c < CHAINS; c++) begin
                    pattern[c][t] = next_bit(c);
                    scan_in[c] = pattern[c][t];
                end
            end
        end

        report();
        $finish;
    end

    // RESULTS
    // A chain must show its own input delayed by its length and nothing
    // else; the search runs to twice the longest chain.
    task automatic report();
        int measured [CHAINS];
        for (int c = 0; c < CHAINS; c++) begin
            int delay = find_delay(c, c, 0, cycles - CHECKED_BITS);
            measured[c] = delay < 0 ? -1 : delay + 1;
            if (delay < 0) begin
                int first_unknown = -1;
                errors++;
                for (int t = int'(expected_length[c]) - 1; t < cycles && first_unknown < 0; t++)
                    if (unknown[c][t])
                        first_unknown = t;
                if (first_unknown >= 0)
                    $display("chain %2d: scan_out is unknown at shift cycle %0d, after the chain should have filled",
                             c, first_unknown);
                for (int other = 0; other < CHAINS; other++) begin
                    int foreign;
                    if (other == c)
                        continue;
                    foreign = find_delay(c, other, 0, cycles - CHECKED_BITS);
                    if (foreign >= 0)
                        $display("chain %2d: scan_out carries scan_in[%0d] after %0d flops", c, other, foreign + 1);
                end
                $display("chain %2d: BROKEN, scan_out never follows scan_in (report %0d flops)", c, expected_length[c]);
            end else if (measured[c] != int'(expected_length[c])) begin
                errors++;
                $display("chain %2d: WRONG LENGTH, %0d flops measured, %0d in the report", c, measured[c], expected_length[c]);
            end else begin
                $display("chain %2d: %0d flops measured, %0d in the report", c, measured[c], expected_length[c]);
            end
        end
        if (errors == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL %0d of %0d chains", errors, CHAINS);
    endtask

endmodule
