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
    output logic        settled,    // no weight change or differing load is pending
    output logic        ok
);

    logic        start;
    logic        later;
    logic [59:0] weights_before;
    logic        changed;
    logic        stale;          // the weights changed since the last frame start
    logic [1:0]  start_delay;
    logic        load;           // the next unit loads its low weights
    logic        differ;
    logic        seen_live;
    logic        frame_bad;      // the next unit loaded differing weights for this frame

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
    parameter int INPUT_GAP = 51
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
    logic         stage_valid;
    logic         stage_sof;
    logic         stage_sol;
    logic         stage_flush;
    logic         stage_frozen;
    logic [148:0] stage_cfg;

    nuc_stage u_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (front_valid),
        .in_sof         (front_sof),
        .in_sol         (front_sol),
        .in_eol         (front_eol),
        .in_flush       (front_flush),
        .in_lastrow     (front_lastrow),
        .in_frozen      (front_frozen),
        .in_raw         (front_raw),
        .in_offset      (front_offset),
        .in_side        (front_side),
        .in_cfg_stage   (front_cfg),
        .stat_in_count  (32'd0),
        .stat_in_sum    (32'd0),
        .stat_in_valid  (1'b0),
        .stat_out_count (),
        .stat_out_sum   (),
        .stat_out_valid (),
        .out_valid      (stage_valid),
        .out_sof        (stage_sof),
        .out_sol        (stage_sol),
        .out_eol        (),
        .out_flush      (stage_flush),
        .out_lastrow    (),
        .out_frozen     (stage_frozen),
        .out_raw        (),
        .out_offset     (),
        .out_side       (),
        .out_side_live  (),
        .out_cfg_stage  (stage_cfg)
    );

    // LIMITS
    logic in_ok;
    logic out_ok;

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
        .past_first     (),
        .live           (),
        .quiet          (),
        .recent         (),
        .flushed        (),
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
        .recent         (),
        .flushed        (),
        .settled        (),
        .ok             (out_ok)
    );

    always_comb begin
        if (!proof_started) begin
            assume (!rst_n);
        end
        if (rst_n) begin
            assume (in_ok);
            assert (out_ok);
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
    parameter bit CHECK_READS = 1'b1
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

    assign mutant_entering = FOLLOW ? in_cfg_stage[59:0] : in_mutant;

    nuc_stage_low #(
        .FOLLOW (FOLLOW)
    ) u_stage (
        .clk              (clk),
        .rst_n            (rst_n),
        .in_valid         (in_valid),
        .in_sof           (in_sof),
        .in_sol           (in_sol),
        .in_eol           (in_eol),
        .in_flush         (in_flush),
        .in_lastrow       (1'b0),
        .in_frozen        (in_frozen),
        .in_raw           (14'd0),
        .in_offset        (16'd0),
        .in_side          (9'd0),
        .in_cfg_stage     (in_cfg_stage),
        .stat_in_count    (32'd0),
        .stat_in_sum      (32'd0),
        .stat_in_valid    (1'b0),
        .stat_out_count   (),
        .stat_out_sum     (),
        .stat_out_valid   (),
        .out_valid        (out_valid),
        .out_sof          (out_sof),
        .out_sol          (out_sol),
        .out_eol          (),
        .out_flush        (out_flush),
        .out_lastrow      (),
        .out_frozen       (out_frozen),
        .out_raw          (),
        .out_offset       (),
        .out_side         (),
        .out_side_live    (),
        .out_cfg_stage    (out_cfg_stage),
        .proof_mutant_in  (mutant_entering),
        .proof_mutant_low (out_mutant),
        .proof_differ     (differ)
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
        .past_first     (),
        .live           (),
        .quiet          (),
        .recent         (),
        .flushed        (),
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
        .recent         (),
        .flushed        (),
        .settled        (),
        .ok             (out_ok)
    );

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
        end
    end

endmodule
