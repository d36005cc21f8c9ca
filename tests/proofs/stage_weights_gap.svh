
    // GAP BEFORE A FRAME START
    logic        proof_started = 1'b0;
    logic [15:0] period_before;
    logic        past_first;
    logic        live;
    logic [7:0]  quiet;
    logic [63:0] recent;
    logic        flushed;
    logic        settled;
    logic        limits_ok;
    logic [18:0] seven;
    logic [18:0] flush_span;

    always_ff @(posedge clk) begin
        proof_started <= 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_before <= RESET_PERIOD;
        end else begin
            period_before <= period;
        end
    end

    stage_weights_stream #(
        .GAP_START  (GAP),
        .GAP_CHANGE (64),
        .FIRST_ROWS (FIRST_ROWS)
    ) u_limits (
        .clk            (clk),
        .rst_n          (rst_n),
        .valid          (out_valid),
        .sof            (out_sof),
        .sol            (out_sol),
        .flush          (out_flush),
        .frozen         (out_frozen),
        .weights        (60'd0),
        .weights_mutant (60'd0),
        .past_first     (past_first),
        .live           (live),
        .quiet          (quiet),
        .recent         (recent),
        .flushed        (flushed),
        .stale          (),
        .frame_bad      (),
        .settled        (settled),
        .ok             (limits_ok)
    );

    assign seven      = {period, 3'b000} - 19'(period);
    assign flush_span = 19'(line_clock) + 19'(flush_count) * 19'(period);

    // INVARIANTS
    // A live pixel exists only in a frame whose line period exceeds its first line by 16 or more,
    // and it comes no later than the fourth flush row, 4*T + W - 1 after the last line start.
    // The next frame waits for 7*T, which leaves at least 2*T + 17 clocks, and 51 at T = 17.
    always_comb begin
        if (!proof_started) begin
            assume (!rst_n);
        end
        if (rst_n) begin
            assert (limits_ok);
            if (INVARIANTS) begin
                assert (seven_period == {period_before, 3'b000} - 19'(period_before));
                assert (period >= 16'd2 & period_learnt >= 16'd2);
                assert (!flushing || period == period_before);
                assert (!(active & flushing));
                assert (!active || (flush_count == '0 & rows != 12'd0));
                assert (flush_count <= FLUSH_BITS'(STAGES));
                assert (!(active | flushing) || (line_clock != 16'd0 & line_clock <= period & since_line == flush_span));
                assert (!flush_run || (flushing & flush_count != '0 & line_clock == 16'(flush_x) + 16'd1 & flush_x < first_last_x));
                assert (!(flushing & flush_count == FLUSH_BITS'(STAGES)) || flush_run);
                assert (!flushing || (rows != 12'd0 & (rows != 12'd1 | aborted)));
                assert (first_row == (in_line & rows == 12'd1));
                assert (!in_line || (line_clock == 16'(x) + 16'd1 & (active | (flushing & flush_count == '0 & !flush_run))));
                assert (!(active & rows == 12'd1 & !in_line) || 17'(line_clock) >= 17'(first_last_x) + 17'd1 + 17'(blank));
                assert (since_line != 19'd1 || lv_before);
                assert (!single_pending || aborted);
                assert (!(period_waiting & flushing) || aborted);
                assert (!period_waiting || !active);
                assert (!((flushing | (active & rows >= 12'd2)) & (quiet < 8'(GAP) | !aborted)) || 17'(period) >= 17'(first_last_x) + 17'd17);
                assert (!(quiet < 8'(GAP)) || (rows >= 12'd2 & period == period_before & !period_waiting & !single_pending));
                assert (!(quiet < 8'(GAP)) || 20'(since_line) + 20'(GAP) <= 20'(seven) + 20'(quiet) + 20'd1);
                assert (!live || 20'(since_line) + 20'(GAP) <= 20'(seven) + 20'd1);
                assert (!(rows == 12'd1 & (active | (flushing & flush_count == '0)) & !(out_valid & out_sof)) || !past_first);
                assert (!flushed || !active || (out_valid & out_sof));
                assert (settled);
                for (int age = 0; age < 64; age++) begin
                    assert (!recent[age] || 9'(quiet) <= 9'(age + 1));
                end
            end
        end
    end
