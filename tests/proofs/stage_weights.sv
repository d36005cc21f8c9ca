// Stream checks and proof tops for stage 1's low weights, the mutant that follows stage 0's copy.

// STREAM LIMITS AT A UNIT BOUNDARY
// A live pixel is a valid, unfrozen pixel after the first row of its frame. quiet counts the
// clocks since the last live pixel. weights is the low half of the shadow that the boundary
// carries in the RTL, weights_mutant the same copy in the mutant.
module stage_weights_stream #(
    parameter int GAP_START  = 51,
    parameter int GAP_CHANGE = 29,
    parameter bit CHANGES    = 1'b1,    // check the weight changes, which only stage 1 follows
    parameter bit FIRST_ROWS = 1'b0     // count first rows as live, for a control only
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        valid,
    input  logic        sof,
    input  logic        sol,
    input  logic        flush,
    input  logic        frozen,
    input  logic [59:0] weights,
    input  logic [59:0] weights_mutant,
    output logic        past_first,
    output logic        live,
    output logic [7:0]  quiet,
    output logic [63:0] recent,     // live pixels of the last 64 clocks, the latest in bit 0
    output logic        flushed,    // no frame is open: after reset, or a flush row since the frame start
    output logic        stale,      // the weights changed since the last frame start
    output logic        frame_bad,  // the next unit loaded differing weights for this frame
    output logic        settled,    // no weight change or differing load is pending
    output logic        ok
);

    logic        start;
    logic        later;
    logic [59:0] weights_before;
    logic        changed;
    logic [1:0]  start_delay;
    logic        load;           // the next unit loads its low weights
    logic        differ;
    logic        seen_live;

    assign start   = valid & sof;
    assign later   = valid & (FIRST_ROWS | (sol ? ~sof : past_first));
    assign live    = later & ~frozen;
    assign changed = weights != weights_before;
    assign load    = start_delay[1];
    assign differ  = weights_mutant != weights;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            past_first     <= 1'b0;
            quiet          <= 8'd255;
            recent         <= '0;
            weights_before <= '0;
            stale          <= 1'b0;
            flushed        <= 1'b1;
            start_delay    <= '0;
            seen_live      <= 1'b0;
            frame_bad      <= 1'b0;
        end else begin
            if (valid & sol) begin
                past_first <= ~sof;
            end
            quiet          <= live ? 8'd1 : (quiet == 8'd255) ? quiet : quiet + 8'd1;
            recent         <= {recent[62:0], live};
            weights_before <= weights;
            stale          <= changed | (stale & ~start);
            flushed        <= ~start & (flushed | (valid & sol & flush));
            start_delay    <= {start_delay[0], start};
            seen_live      <= ~start & (seen_live | live);
            frame_bad      <= start ? 1'b0 : load ? differ : frame_bad;
        end
    end

    assign settled = ~changed & ~stale & ~frame_bad;

    // FORM, GAPS AND WEIGHTS
    assign ok = (~sof | (valid & sol & ~flush))
              & (~sol | valid)
              & ~(valid & sol & ~flush & ~sof & flushed)
              & (~start | recent[GAP_START-2:0] == '0)
              & ~(CHANGES & changed & recent[GAP_CHANGE-2:0] != '0)
              & ~(CHANGES & live & (stale | changed))
              & ~(load & differ & (seen_live | live))
              & ~(frame_bad & live);

endmodule

// READ SIDE, FRONT END AND STAGE 0
// The pixel input's stream is free within the limits that the gap proof shows, and the
// stream leaving stage 0 must keep the limits with stage 0's low weights.
module stage_weights_link #(
    parameter int INPUT_GAP = 51,
    parameter bit FLOW      = 1'b0      // assert the invariants that make the proof inductive
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic         in_flush,
    input  logic         in_frozen,
    input  logic         read_frozen,
    input  logic [148:0] cfg_stage
);

    localparam int FRONT   = 9;         // read side and front end
    localparam int LATENCY = FRONT + 25;
    localparam int HISTORY = 96;

    logic proof_started = 1'b0;

    always_ff @(posedge clk) begin
        proof_started <= 1'b1;
    end

    // READ SIDE
    logic read_valid;
    logic read_sof;
    logic read_sol;
    logic read_eol;
    logic read_flush;
    logic read_frozen_out;

    nuc_rd_stream_cut u_rd_stream (
        .clk           (clk),
        .rst_n         (rst_n),
        .proof_frozen  (read_frozen),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (1'b0),
        .in_valid      (in_valid),
        .in_sof        (in_sof),
        .in_sol        (in_sol),
        .in_eol        (in_eol),
        .in_flush      (in_flush),
        .in_frozen     (in_frozen),
        .in_raw        (14'd0),
        .in_fv         (1'b0),
        .in_resync     (1'b0),
        .out_valid     (read_valid),
        .out_sof       (read_sof),
        .out_sol       (read_sol),
        .out_eol       (read_eol),
        .out_flush     (read_flush),
        .out_frozen    (read_frozen_out),
        .out_raw       (),
        .out_offset    (),
        .out_prev_raw  (),
        .out_hist      (),
        .out_nobeat    (),
        .ev_underrun   (),
        .ev_sync       ()
    );

    // FRONT END
    logic         front_valid;
    logic         front_sof;
    logic         front_sol;
    logic         front_eol;
    logic         front_flush;
    logic         front_lastrow;
    logic         front_frozen;
    logic [13:0]  front_raw;
    logic [15:0]  front_offset;
    logic [8:0]   front_side;
    logic [148:0] front_cfg;

    nuc_front u_front (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_motion_thr (14'd0),
        .cfg_td_shift   (4'd0),
        .cfg_hist_min   (4'd0),
        .cfg_stage      (cfg_stage),
        .in_valid       (read_valid),
        .in_sof         (read_sof),
        .in_sol         (read_sol),
        .in_eol         (read_eol),
        .in_flush       (read_flush),
        .in_frozen      (read_frozen_out),
        .in_raw         (14'd0),
        .in_offset      (16'd0),
        .in_prev_raw    (14'd0),
        .in_hist        (4'd0),
        .in_nobeat      (1'b0),
        .out_cfg_stage  (front_cfg),
        .out_valid      (front_valid),
        .out_sof        (front_sof),
        .out_sol        (front_sol),
        .out_eol        (front_eol),
        .out_flush      (front_flush),
        .out_lastrow    (front_lastrow),
        .out_frozen     (front_frozen),
        .out_raw        (front_raw),
        .out_offset     (front_offset),
        .out_side       (front_side)
    );

    // STAGE 0
    // The copy carries the row state invariants, which compare against the input monitor's
    // state as it was when the pixel now leaving the front end entered.
    logic         stage_valid;
    logic         stage_sof;
    logic         stage_sol;
    logic         stage_flush;
    logic         stage_frozen;
    logic [148:0] stage_cfg;
    logic [FRONT:1] past_first_late;
    logic [FRONT:1] flushed_late;
    logic         out_flushed;

    nuc_stage_low #(
        .FOLLOW (1'b0),
        .FLOW   (FLOW)
    ) u_stage (
        .clk                 (clk),
        .rst_n               (rst_n),
        .in_valid            (front_valid),
        .in_sof              (front_sof),
        .in_sol              (front_sol),
        .in_eol              (front_eol),
        .in_flush            (front_flush),
        .in_lastrow          (front_lastrow),
        .in_frozen           (front_frozen),
        .in_raw              (front_raw),
        .in_offset           (front_offset),
        .in_side             (front_side),
        .in_cfg_stage        (front_cfg),
        .stat_in_count       (32'd0),
        .stat_in_sum         (32'd0),
        .stat_in_valid       (1'b0),
        .stat_out_count      (),
        .stat_out_sum        (),
        .stat_out_valid      (),
        .out_valid           (stage_valid),
        .out_sof             (stage_sof),
        .out_sol             (stage_sol),
        .out_eol             (),
        .out_flush           (stage_flush),
        .out_lastrow         (),
        .out_frozen          (stage_frozen),
        .out_raw             (),
        .out_offset          (),
        .out_side            (),
        .out_side_live       (),
        .out_cfg_stage       (stage_cfg),
        .proof_mutant_in     (60'd0),
        .proof_mutant_low    (),
        .proof_differ        (),
        .proof_in_past_first (past_first_late[FRONT]),
        .proof_in_flushed    (flushed_late[FRONT]),
        .proof_out_flushed   (out_flushed)
    );

    // LIMITS
    logic        in_ok;
    logic        in_past_first;
    logic        in_live;
    logic [63:0] in_recent;
    logic        in_flushed;
    logic        out_ok;
    logic [63:0] out_recent;
    logic        out_stale;
    logic        out_frame_bad;

    stage_weights_stream #(
        .GAP_START  (INPUT_GAP),
        .GAP_CHANGE (64)
    ) u_in (
        .clk            (clk),
        .rst_n          (rst_n),
        .valid          (in_valid),
        .sof            (in_sof),
        .sol            (in_sol),
        .flush          (in_flush),
        .frozen         (in_frozen),
        .weights        (60'd0),
        .weights_mutant (60'd0),
        .past_first     (in_past_first),
        .live           (in_live),
        .quiet          (),
        .recent         (in_recent),
        .flushed        (in_flushed),
        .stale          (),
        .frame_bad      (),
        .settled        (),
        .ok             (in_ok)
    );

    stage_weights_stream u_out (
        .clk            (clk),
        .rst_n          (rst_n),
        .valid          (stage_valid),
        .sof            (stage_sof),
        .sol            (stage_sol),
        .flush          (stage_flush),
        .frozen         (stage_frozen),
        .weights        (stage_cfg[59:0]),
        .weights_mutant (stage_cfg[59:0]),
        .past_first     (),
        .live           (),
        .quiet          (),
        .recent         (out_recent),
        .flushed        (out_flushed),
        .stale          (out_stale),
        .frame_bad      (out_frame_bad),
        .settled        (),
        .ok             (out_ok)
    );

    // INPUT HISTORY
    // top marks the start of a frame's second row, which becomes the frame start at stage 0.
    logic               in_top;
    logic [HISTORY-1:0] live_history;
    logic [HISTORY-1:0] top_history;

    assign in_top = in_valid & in_sol & ~in_sof & ~in_past_first & ~in_flushed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_history    <= '0;
            top_history     <= '0;
            past_first_late <= '0;
            flushed_late    <= '1;
        end else begin
            live_history    <= {live_history[HISTORY-2:0], in_live};
            top_history     <= {top_history[HISTORY-2:0], in_top};
            past_first_late <= {past_first_late[FRONT-1:1], in_past_first};
            flushed_late    <= {flushed_late[FRONT-1:1], in_flushed};
        end
    end

    always_comb begin
        if (!proof_started) begin
            assume (!rst_n);
        end
        if (rst_n) begin
            assume (in_ok);
            assert (out_ok);
            if (FLOW) begin
                // history and first rows
                assert (live_history[63:0] == in_recent);
                assert (in_past_first || in_recent[INPUT_GAP-2:0] == '0);
                assert (!out_frame_bad);

                // live pixels leave LATENCY clocks after they entered
                for (int age = 0; age < HISTORY - LATENCY; age++) begin
                    assert (!out_recent[age] || live_history[age+LATENCY]);
                end

                // Stage 0 loads new weights 12 clocks after a frame start, and they stay stale
                // until the frame's second row leaves. Until then every live pixel that entered
                // follows the start of that row.
                for (int age = 0; age < LATENCY; age++) begin
                    assert (!(out_stale & live_history[age]) || (top_history[LATENCY-1:0] >> age) != '0);
                end
                assert (!out_stale || top_history[LATENCY-1:0] != '0 || (!in_past_first & !in_flushed));
            end
        end
    end

endmodule

// ONE STAGE FROM STAGE 1 ON
// Stage 1 carries the mutant's low weights beside its own, and a later stage loads the
// mutant's copy of the stage before as the mutant would. The stream that enters keeps the
// limits that the stage before was shown to keep, and the stage must read equal low
// weights in every slot whose step is not frozen, and keep the limits on its own stream.
module stage_weights_one #(
    parameter bit FOLLOW      = 1'b0,
    parameter int IN_START    = 30,
    parameter int IN_CHANGE   = 29,
    parameter bit CHECK_READS = 1'b1,
    parameter bit FLOW        = 1'b0    // assert the invariants that make the stream proof inductive
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic         in_flush,
    input  logic         in_frozen,
    input  logic [148:0] in_cfg_stage,
    input  logic [59:0]  in_mutant
);

    logic proof_started = 1'b0;

    always_ff @(posedge clk) begin
        proof_started <= 1'b1;
    end

    logic         out_valid;
    logic         out_sof;
    logic         out_sol;
    logic         out_flush;
    logic         out_frozen;
    logic [148:0] out_cfg_stage;
    logic [59:0]  out_mutant;
    logic [59:0]  mutant_entering;
    logic         differ;
    logic         in_past_first;
    logic         in_flushed;
    logic [63:0]  in_recent;
    logic         in_stale;
    logic         in_frame_bad;
    logic         out_flushed;
    logic [63:0]  out_recent;
    logic         out_frame_bad;

    assign mutant_entering = FOLLOW ? in_cfg_stage[59:0] : in_mutant;

    nuc_stage_low #(
        .FOLLOW (FOLLOW),
        .FLOW   (FLOW)
    ) u_stage (
        .clk                 (clk),
        .rst_n               (rst_n),
        .in_valid            (in_valid),
        .in_sof              (in_sof),
        .in_sol              (in_sol),
        .in_eol              (in_eol),
        .in_flush            (in_flush),
        .in_lastrow          (1'b0),
        .in_frozen           (in_frozen),
        .in_raw              (14'd0),
        .in_offset           (16'd0),
        .in_side             (9'd0),
        .in_cfg_stage        (in_cfg_stage),
        .stat_in_count       (32'd0),
        .stat_in_sum         (32'd0),
        .stat_in_valid       (1'b0),
        .stat_out_count      (),
        .stat_out_sum        (),
        .stat_out_valid      (),
        .out_valid           (out_valid),
        .out_sof             (out_sof),
        .out_sol             (out_sol),
        .out_eol             (),
        .out_flush           (out_flush),
        .out_lastrow         (),
        .out_frozen          (out_frozen),
        .out_raw             (),
        .out_offset          (),
        .out_side            (),
        .out_side_live       (),
        .out_cfg_stage       (out_cfg_stage),
        .proof_mutant_in     (mutant_entering),
        .proof_mutant_low    (out_mutant),
        .proof_differ        (differ),
        .proof_in_past_first (in_past_first),
        .proof_in_flushed    (in_flushed),
        .proof_out_flushed   (out_flushed)
    );

    // LIMITS
    logic in_ok;
    logic out_ok;

    stage_weights_stream #(
        .GAP_START  (IN_START),
        .GAP_CHANGE (IN_CHANGE),
        .CHANGES    (FOLLOW)
    ) u_in (
        .clk            (clk),
        .rst_n          (rst_n),
        .valid          (in_valid),
        .sof            (in_sof),
        .sol            (in_sol),
        .flush          (in_flush),
        .frozen         (in_frozen),
        .weights        (in_cfg_stage[59:0]),
        .weights_mutant (mutant_entering),
        .past_first     (in_past_first),
        .live           (),
        .quiet          (),
        .recent         (in_recent),
        .flushed        (in_flushed),
        .stale          (in_stale),
        .frame_bad      (in_frame_bad),
        .settled        (),
        .ok             (in_ok)
    );

    stage_weights_stream #(
        .GAP_START  (30),
        .CHANGES    (1'b0)
    ) u_out (
        .clk            (clk),
        .rst_n          (rst_n),
        .valid          (out_valid),
        .sof            (out_sof),
        .sol            (out_sol),
        .flush          (out_flush),
        .frozen         (out_frozen),
        .weights        (out_cfg_stage[59:0]),
        .weights_mutant (out_mutant),
        .past_first     (),
        .live           (),
        .quiet          (),
        .recent         (out_recent),
        .flushed        (out_flushed),
        .stale          (),
        .frame_bad      (out_frame_bad),
        .settled        (),
        .ok             (out_ok)
    );

    // INPUT HISTORY
    // top marks the start of a frame's second row, which becomes the frame start at the output.
    // A frame is blocked once its low weights may differ, and then carries no live pixel.
    logic        in_top;
    logic [24:0] top_history;
    logic [2:0]  start_history;
    logic        blocked;
    logic        weights_differ;

    assign in_top         = in_valid & in_sol & ~in_sof & ~in_past_first & ~in_flushed;
    assign blocked        = FOLLOW ? in_stale : in_frame_bad;
    assign weights_differ = out_mutant != out_cfg_stage[59:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_history   <= '0;
            start_history <= '0;
        end else begin
            top_history   <= {top_history[23:0], in_top};
            start_history <= {start_history[1:0], in_valid & in_sof};
        end
    end

    always_comb begin
        if (!proof_started) begin
            assume (!rst_n);
        end
        if (rst_n) begin
            assume (in_ok);
            if (CHECK_READS) begin
                assert (!differ);
            end else begin
                assert (out_ok);
            end

            if (FLOW) begin
                // first rows
                assert (in_past_first || in_recent[IN_START-2:0] == '0);

                // live pixels leave 25 clocks after they entered
                for (int age = 0; age < 64 - 25; age++) begin
                    assert (!out_recent[age] || in_recent[age+25]);
                end

                // Differing copies block the frame at the input, and an output frame that loads
                // them holds no live pixel until the next frame's second row leaves.
                assert (!(start_history == '0 & weights_differ) || blocked);
                for (int age = 0; age < 25; age++) begin
                    assert (!(out_frame_bad & in_recent[age]) || (top_history >> age) != '0);
                end
                assert (!out_frame_bad || top_history != '0 || blocked || (!in_past_first & !in_flushed));
            end
        end
    end

endmodule
