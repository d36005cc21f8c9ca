
    // ROW STATE AGAINST THE INPUT LIMITS
    // The monitor at the stage input sees a row start one clock before the capture registers
    // do, so its state is compared one clock late.
    logic past_first_before;
    logic flushed_before;
    logic top_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            past_first_before <= 1'b0;
            flushed_before    <= 1'b1;
        end else begin
            past_first_before <= proof_in_past_first;
            flushed_before    <= proof_in_flushed;
        end
    end

    assign top_pending = |(slot_top & slot_sol) | (out_valid & out_sof);

    // ROW STARTS IN FLIGHT
    // Bit n stands for slot n, bit LATENCY for the output registers and bit 1 for the row
    // being captured.
    logic [31:0] top_rows;
    logic [31:0] forward_rows;
    logic [31:0] plain_rows;

    assign top_rows     = (32'(slot_top & slot_sol) << 2) | (32'(out_valid & out_sof) << LATENCY);
    assign forward_rows = (32'(slot_forward & slot_sol) << 2) | (32'(out_valid & out_sol & out_flush) << LATENCY);
    assign plain_rows   = (32'(slot_compute & ~slot_top & slot_sol) << 2) | (32'(row_store & ~row_first & ~row_top) << 1);

    always_comb begin
        if (FLOW & rst_n) begin
            assert (row_store == ~flushed_before);
            assert (row_first == (~past_first_before & ~flushed_before));
            assert (!(row_compute | row_forward) || past_first_before);
            assert (!(row_compute & row_forward));
            assert (!(row_first & row_compute));
            assert (!row_top || row_compute);
            assert (!row_last || (row_compute & ~row_store));
            assert (!(row_compute & ~row_store) || row_last);
            assert (!(row_store & ~row_first) || row_compute);

            // A compute row that follows a forwarded flush row must be the top row of a new
            // frame, or have one between them.
            assert (!(proof_out_flushed & row_store & ~row_first) || top_pending);
            for (int young = 1; young < LATENCY; young++) begin
                assert (!(plain_rows[young] & proof_out_flushed) || (top_rows >> (young + 1)) != '0);
                for (int old = young + 1; old <= LATENCY; old++) begin
                    assert (!(plain_rows[young] & forward_rows[old])
                            || ((top_rows >> (young + 1)) & ((32'd1 << (old - young - 1)) - 32'd1)) != '0);
                end
            end
        end
    end
