// Pixel input and read side, with the facts behind the width of a read-side line.
module read_width #(
    parameter bit MITER = 0            // 0 proves the facts, 1 assumes them and compares the mutant
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [13:0] pix_in_data,
    input  logic        pix_in_fv,
    input  logic        pix_in_lv,
    input  logic [11:0] cfg_exp_width,
    input  logic [11:0] cfg_exp_height,

    input  logic [35:0] fifo_head,     // the read FIFO is cut, its pins are free
    input  logic        fifo_head_valid,
    input  logic        fifo_ready
);

    // PIXEL INPUT
    logic        pix_valid;
    logic        pix_sof;
    logic        pix_sol;
    logic        pix_eol;
    logic        pix_flush;
    logic        pix_frozen;
    logic [13:0] pix_raw;
    logic        pix_fv;
    logic        pix_resync;

    nuc_pix_in u_pix_in (
        .clk              (clk),
        .rst_n            (rst_n),
        .pix_in_data      (pix_in_data),
        .pix_in_fv        (pix_in_fv),
        .pix_in_lv        (pix_in_lv),
        .cfg_exp_width    (cfg_exp_width),
        .cfg_exp_height   (cfg_exp_height),
        .out_valid        (pix_valid),
        .out_sof          (pix_sof),
        .out_sol          (pix_sol),
        .out_eol          (pix_eol),
        .out_flush        (pix_flush),
        .out_frozen       (pix_frozen),
        .out_raw          (pix_raw),
        .out_fv           (pix_fv),
        .out_resync       (pix_resync),
        .ev_geometry      (),
        .ev_frame_timing  (),
        .meas_line_period (),
        .meas_width       (),
        .meas_height      (),
        .meas_valid       ()
    );

    // READ SIDE AS IN THE RTL
    logic        gold_valid;
    logic        gold_sof;
    logic        gold_sol;
    logic        gold_eol;
    logic        gold_flush;
    logic        gold_frozen;
    logic [13:0] gold_raw;
    logic [15:0] gold_offset;
    logic [13:0] gold_prev_raw;
    logic [3:0]  gold_hist;
    logic        gold_nobeat;
    logic        gold_underrun;
    logic        gold_sync;

    nuc_rd_stream_cut u_gold (
        .clk              (clk),
        .rst_n            (rst_n),
        .s_axis_tdata     (64'd0),
        .s_axis_tvalid    (1'b0),
        .s_axis_tready    (),
        .s_axis_tlast     (1'b0),
        .s_axis_tuser     (1'b0),
        .in_valid         (pix_valid),
        .in_sof           (pix_sof),
        .in_sol           (pix_sol),
        .in_eol           (pix_eol),
        .in_flush         (pix_flush),
        .in_frozen        (pix_frozen),
        .in_raw           (pix_raw),
        .in_fv            (pix_fv),
        .in_resync        (pix_resync),
        .out_valid        (gold_valid),
        .out_sof          (gold_sof),
        .out_sol          (gold_sol),
        .out_eol          (gold_eol),
        .out_flush        (gold_flush),
        .out_frozen       (gold_frozen),
        .out_raw          (gold_raw),
        .out_offset       (gold_offset),
        .out_prev_raw     (gold_prev_raw),
        .out_hist         (gold_hist),
        .out_nobeat       (gold_nobeat),
        .ev_underrun      (gold_underrun),
        .ev_sync          (gold_sync),
        .proof_head       (fifo_head),
        .proof_head_valid (fifo_head_valid),
        .proof_ready      (fifo_ready)
    );

    // FIRST CYCLE IN RESET
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // INPUT LIMIT
    // Input timing limits of the specification, width W from 16 to 2048 pixels. Only two
    // pixels a line are assumed, so a line that starts while pix_in_fv is high still has
    // pix_in_fv and pix_in_lv high one clock later.
    logic pin_lv_before;
    logic pin_line_start;

    always_ff @(posedge clk) begin
        pin_lv_before  <= pix_in_lv;
        pin_line_start <= pix_in_fv & pix_in_lv & ~pin_lv_before;
    end

    always_comb begin
        if (pin_line_start) begin
            assume (pix_in_fv & pix_in_lv);
        end
    end

    // EVERY LINE END
    // The mutant's own first-row flag and line width, kept beside the RTL's read side.
    logic        any_first_row;
    logic [10:0] any_width_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            any_first_row  <= 1'b0;
            any_width_last <= '0;
        end else if (u_gold.real_pixel) begin
            any_first_row <= u_gold.in_sof | any_first_row;
            if (u_gold.in_eol && (u_gold.in_sof || any_first_row)) begin
                any_width_last <= u_gold.x_now;
            end
        end
    end

    // FACTS
    logic        stream_real;      // the pixel that the read side takes now is real
    logic        sof_next;         // the next real pixel of the read side starts a frame
    logic        width_differs;
    logic [11:0] width_expected;
    logic [26:0] facts;

    assign stream_real    = pix_valid & ~pix_flush;
    assign sof_next       = stream_real ? pix_sof : (~u_pix_in.active & ~u_pix_in.in_line);
    assign width_differs  = any_width_last != u_gold.width_last;
    assign width_expected = u_pix_in.exp_width_last;

    always_comb begin
        // Port registers against the pins, for the input limit
        facts[0] = ~(u_pix_in.port_fv & u_pix_in.port_lv & ~u_pix_in.lv) | pin_line_start;
        facts[1] = u_pix_in.port_lv | ~pin_lv_before;

        // Lines and frames of the pixel input
        facts[2]  = ~u_pix_in.in_line | (u_pix_in.fv & u_pix_in.lv & u_pix_in.lv_before & u_pix_in.active);
        facts[3]  = ~(u_pix_in.armed & u_pix_in.active);
        facts[4]  = ~u_pix_in.flushing | (~u_pix_in.active & ~u_pix_in.in_line);
        facts[5]  = ~u_pix_in.flush_run | u_pix_in.flushing;
        facts[6]  = (u_pix_in.period >= 16'd2) & (u_pix_in.period_learnt >= 16'd2);
        facts[7]  = ~u_pix_in.in_line | (u_pix_in.line_clock != u_pix_in.period);
        facts[8]  = ~u_pix_in.period_waiting | (~u_pix_in.active & ~u_pix_in.in_line);
        facts[9]  = (u_pix_in.line_clock != 16'd0) | (~u_pix_in.active & ~u_pix_in.flushing & ~u_pix_in.period_waiting);
        facts[10] = u_pix_in.since_line != 19'd0;
        facts[11] = ~u_pix_in.first_row | u_pix_in.in_line;

        // Width checks of the pixel input
        facts[12] = ~(u_pix_in.in_line & ~u_pix_in.aborted & (width_expected != 12'd0))
                  | ({1'b0, u_pix_in.x} < width_expected);
        facts[13] = ~(u_pix_in.active & ~u_pix_in.in_line & ~u_pix_in.aborted & (width_expected != 12'd0))
                  | ({1'b0, u_pix_in.x} == width_expected);
        facts[14] = ~(u_pix_in.active & ~u_pix_in.first_row & ~u_pix_in.aborted & (width_expected != 12'd0))
                  | ({1'b0, u_pix_in.first_last_x} == width_expected);
        facts[15] = ~(u_pix_in.in_line & ~u_pix_in.first_row & (width_expected == 12'd0)) | u_pix_in.aborted;

        // Read side against the pixel input
        facts[16] = pix_fv | (~u_pix_in.active & ~u_pix_in.in_line & ~stream_real);
        facts[17] = ~stream_real | u_pix_in.active;
        facts[18] = stream_real ? (u_gold.x_now == u_pix_in.x) : (u_gold.x == u_pix_in.x);
        facts[19] = stream_real ? (u_pix_in.first_row == ((pix_sof | u_gold.first_row) & ~pix_eol))
                                : (u_pix_in.first_row == u_gold.first_row);
        facts[20] = (stream_real & pix_eol & (pix_sof | u_gold.first_row)) ? (u_pix_in.first_last_x == u_gold.x_now)
                                                                          : (u_pix_in.first_last_x == u_gold.width_last);
        facts[21] = ~(u_pix_in.aborted & (u_pix_in.active | stream_real)) | u_gold.hunt | pix_resync;
        facts[22] = ~u_gold.first_row | (stream_real & ~pix_sof);

        // Read side
        facts[23] = ~u_gold.hunt | (~u_gold.owing_new & ~u_gold.owing_old);
        facts[24] = ~u_gold.first_row | any_first_row;
        facts[25] = u_gold.width_known == (any_first_row & ~u_gold.first_row);

        // A width of another line is never read
        facts[26] = ~width_differs
                  | u_gold.hunt
                  | (~u_gold.owing_new & ~u_gold.owing_old & sof_next)
                  | (u_gold.first_row & ~u_gold.width_known & ~u_gold.owing_old);
    end

    // The mutant proof takes the facts as proved by the same module with MITER at 0
    if (MITER) begin : g_miter
        always_comb begin
            assume (&facts);
        end
    end else begin : g_facts
        for (genvar i = 0; i < $bits(facts); i++) begin : g_fact
            always_comb begin
                assert (facts[i]);
            end
        end
    end

    // MUTANT BESIDE THE RTL
    if (MITER) begin : g_mutant
        logic        valid;
        logic        sof;
        logic        sol;
        logic        eol;
        logic        flush;
        logic        frozen;
        logic [13:0] raw;
        logic [15:0] offset;
        logic [13:0] prev_raw;
        logic [3:0]  hist;
        logic        nobeat;
        logic        underrun;
        logic        sync;

        nuc_rd_stream_mutant u_mutant (
            .clk              (clk),
            .rst_n            (rst_n),
            .s_axis_tdata     (64'd0),
            .s_axis_tvalid    (1'b0),
            .s_axis_tready    (),
            .s_axis_tlast     (1'b0),
            .s_axis_tuser     (1'b0),
            .in_valid         (pix_valid),
            .in_sof           (pix_sof),
            .in_sol           (pix_sol),
            .in_eol           (pix_eol),
            .in_flush         (pix_flush),
            .in_frozen        (pix_frozen),
            .in_raw           (pix_raw),
            .in_fv            (pix_fv),
            .in_resync        (pix_resync),
            .out_valid        (valid),
            .out_sof          (sof),
            .out_sol          (sol),
            .out_eol          (eol),
            .out_flush        (flush),
            .out_frozen       (frozen),
            .out_raw          (raw),
            .out_offset       (offset),
            .out_prev_raw     (prev_raw),
            .out_hist         (hist),
            .out_nobeat       (nobeat),
            .ev_underrun      (underrun),
            .ev_sync          (sync),
            .proof_head       (fifo_head),
            .proof_head_valid (fifo_head_valid),
            .proof_ready      (fifo_ready)
        );

        // COMPARISON
        // Equal pops keep one shared FIFO exact. The comparison starts after the reset clock,
        // because the data registers have no reset.
        logic outputs_equal;
        logic state_equal;

        assign outputs_equal = (u_mutant.pop == u_gold.pop)
                             & ({valid, sof, sol, eol, flush, frozen, nobeat, underrun, sync}
                                == {gold_valid, gold_sof, gold_sol, gold_eol, gold_flush, gold_frozen, gold_nobeat,
                                    gold_underrun, gold_sync})
                             & ({raw, offset, prev_raw, hist} == {gold_raw, gold_offset, gold_prev_raw, gold_hist});

        assign state_equal = ({u_mutant.hunt, u_mutant.aborted, u_mutant.owed, u_mutant.owed_old, u_mutant.owing_new,
                               u_mutant.owing_old, u_mutant.cursor_x, u_mutant.cursor_first, u_mutant.x,
                               u_mutant.width_known, u_mutant.old_width_last}
                              == {u_gold.hunt, u_gold.aborted, u_gold.owed, u_gold.owed_old, u_gold.owing_new,
                                  u_gold.owing_old, u_gold.cursor_x, u_gold.cursor_first, u_gold.x,
                                  u_gold.width_known, u_gold.old_width_last})
                           & (u_mutant.first_row == any_first_row)
                           & (u_mutant.width_last == any_width_last);

        always_comb begin
            if (started) begin
                assert (outputs_equal);
                assert (state_equal);
            end
        end
    end

endmodule
