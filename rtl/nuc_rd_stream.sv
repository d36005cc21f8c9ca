// Offset read stream: one beat for each passing pixel, with underrun and sync recovery.
module nuc_rd_stream (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,
    input  logic [0:0]  s_axis_tuser,

    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic        in_eol,
    input  logic        in_flush,
    input  logic        in_frozen,
    input  logic [13:0] in_raw,
    input  logic        in_fv,
    input  logic        in_resync,

    output logic        out_valid,
    output logic        out_sof,
    output logic        out_sol,
    output logic        out_eol,
    output logic        out_flush,
    output logic        out_frozen,
    output logic [13:0] out_raw,
    output logic [15:0] out_offset,
    output logic [13:0] out_prev_raw,
    output logic [3:0]  out_hist,
    output logic        out_nobeat,

    output logic        ev_underrun,
    output logic        ev_sync
);

    localparam int LATENCY = 1;

    // READ FIFO
    logic [35:0] head;
    logic        head_valid;
    logic        pop;

    nuc_fifo #(
        .WIDTH (36),
        .DEPTH (16)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (s_axis_tvalid & s_axis_tready),
        .push_data  ({s_axis_tuser[0], s_axis_tlast, s_axis_tdata[33:0]}),
        .push_taken (),
        .pop        (pop),
        .head_data  (head),
        .head_valid (head_valid),
        .ready      (s_axis_tready)
    );

    logic head_first;
    logic head_last;

    assign head_first = head[35];
    assign head_last  = head[34];

    // STATE
    logic        hunt;
    logic        aborted;
    logic [22:0] owed;             // beats owed to pixels of the current frame
    logic [22:0] owed_old;         // beats still owed to the frame before
    logic [10:0] cursor_x;         // position of the oldest owed beat
    logic        cursor_first;
    logic [10:0] x;
    logic        first_row;
    logic [10:0] width_last;
    logic        width_known;
    logic [10:0] old_width_last;

    // PIXEL POSITION
    logic        real_pixel;
    logic [10:0] x_now;
    logic        first_row_now;

    assign real_pixel    = in_valid & ~in_flush;
    assign x_now         = in_sol ? 11'd0 : x + 11'd1;
    assign first_row_now = in_sof | first_row;

    // OWED BEATS
    logic owing;
    logic owing_new;               // owed is not zero
    logic owing_old;               // owed_old is not zero
    logic cursor_last;
    logic start_at_head;

    assign owing         = owing_new | owing_old;
    assign cursor_last   = owing_old ? (cursor_x == old_width_last) : (width_known & (cursor_x == width_last));
    assign start_at_head = head_valid & head_first & ~in_fv;

    // BEAT DECISION
    logic use_beat;
    logic drop;
    logic late_drop;
    logic late_match;
    logic underrun;
    logic sync_fault;
    logic missed_frame;

    assign late_match = (head_first == cursor_first) & (head_last == cursor_last);

    always_comb begin
        use_beat     = 1'b0;
        drop         = 1'b0;
        late_drop    = 1'b0;
        underrun     = 1'b0;
        sync_fault   = 1'b0;
        missed_frame = 1'b0;

        // A resync leaves the beat at the head for the hunt that follows
        if (!in_resync) begin
            if (hunt) begin
                drop = head_valid & ~start_at_head;
            end else if (start_at_head && owing) begin
                missed_frame = 1'b1;
            end else if (owing) begin
                drop       = head_valid;
                late_drop  = head_valid & late_match;
                underrun   = real_pixel;
                sync_fault = head_valid & ~late_match;
            end else if (real_pixel) begin
                if (!head_valid) begin
                    underrun = 1'b1;
                end else if (head_first == in_sof && head_last == in_eol) begin
                    use_beat = 1'b1;
                end else begin
                    sync_fault = 1'b1;
                end
            end
        end
    end

    assign pop = use_beat | drop;

    // OWED COUNT
    // The count of the frame before runs down first, then the cursor enters the new frame.
    // The counts step by one at most, so both steps are formed from the registers alone
    // while the beat decision settles, and the decision only selects among them.
    logic        take_old;
    logic        take_new;
    logic [22:0] owed_up;
    logic [22:0] owed_down;
    logic [22:0] owed_old_down;
    logic        owed_one;
    logic        owed_old_one;
    logic        owed_after_any;       // owed is not zero after this clock's late beat
    logic        owed_old_after_any;
    logic        frame_ahead;
    logic        too_far_behind;
    logic        restart;

    assign owed_up            = owed + 23'd1;
    assign owed_down          = owed - 23'd1;
    assign owed_old_down      = owed_old - 23'd1;
    assign owed_one           = (owed == 23'd1);
    assign owed_old_one       = (owed_old == 23'd1);
    assign take_old           = late_drop & owing_old;
    assign take_new           = late_drop & ~owing_old;
    assign owed_after_any     = take_new ? ~owed_one : owing_new;
    assign owed_old_after_any = take_old ? ~owed_old_one : owing_old;
    assign frame_ahead        = owing & ~in_resync & ~hunt & ~missed_frame & real_pixel & in_sof;
    assign too_far_behind     = frame_ahead & owed_old_after_any;
    assign restart            = in_resync | sync_fault | too_far_behind | missed_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hunt      <= 1'b1;
            owed      <= '0;
            owed_old  <= '0;
            owing_new <= 1'b0;
            owing_old <= 1'b0;
        end else begin
            if (in_resync || sync_fault || too_far_behind) begin
                hunt <= 1'b1;
            end else if (hunt && start_at_head) begin
                hunt <= 1'b0;
            end

            if (restart) begin
                owed      <= '0;
                owed_old  <= '0;
                owing_new <= 1'b0;
                owing_old <= 1'b0;
            end else if (frame_ahead) begin
                owed      <= 23'd1;
                owed_old  <= take_new ? owed_down : owed;
                owing_new <= 1'b1;
                owing_old <= owed_after_any;
            end else if (owing) begin
                if (take_new && !real_pixel) begin
                    owed <= owed_down;
                end else if (real_pixel && !take_new) begin
                    owed <= owed_up;
                end
                if (take_old) begin
                    owed_old <= owed_old_down;
                end
                owing_new <= owed_after_any | real_pixel;
                owing_old <= owed_old_after_any;
            end else if (underrun) begin
                owed      <= 23'd1;
                owing_new <= 1'b1;
            end
        end
    end

    // CURSOR
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cursor_x       <= '0;
            cursor_first   <= 1'b0;
            old_width_last <= '0;
        end else begin
            if (underrun && !owing) begin
                cursor_x     <= x_now;
                cursor_first <= in_sof;
            end else if ((frame_ahead && !owed_after_any) || (take_old && owed_old_one)) begin
                cursor_x     <= '0;
                cursor_first <= 1'b1;
            end else if (late_drop) begin
                cursor_x     <= cursor_last ? 11'd0 : cursor_x + 11'd1;
                cursor_first <= 1'b0;
            end

            if (frame_ahead) begin
                old_width_last <= width_last;
            end
        end
    end

    // FRAME POSITION AND ABORT
    logic aborted_next;

    assign aborted_next = (real_pixel & in_sof) ? ~use_beat : (aborted | (real_pixel & ~use_beat) | sync_fault);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x           <= '0;
            first_row   <= 1'b0;
            width_last  <= '0;
            width_known <= 1'b0;
            aborted     <= 1'b1;
        end else begin
            aborted <= aborted_next;

            if (real_pixel) begin
                x         <= x_now;
                first_row <= first_row_now & ~in_eol;
            end

            if (real_pixel && in_eol && first_row_now) begin
                width_last  <= x_now;
                width_known <= 1'b1;
            end else if (real_pixel && in_sof) begin
                width_known <= 1'b0;
            end
        end
    end

    // OUTPUT STREAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_sof     <= 1'b0;
            out_sol     <= 1'b0;
            out_eol     <= 1'b0;
            out_flush   <= 1'b0;
            out_frozen  <= 1'b0;
            out_nobeat  <= 1'b0;
            ev_underrun <= 1'b0;
            ev_sync     <= 1'b0;
        end else begin
            out_valid   <= in_valid;
            out_sof     <= in_sof;
            out_sol     <= in_sol;
            out_eol     <= in_eol;
            out_flush   <= in_flush;
            out_frozen  <= in_frozen | aborted_next;
            out_nobeat  <= real_pixel & ~use_beat;
            ev_underrun <= underrun;
            ev_sync     <= sync_fault | too_far_behind;
        end
    end

    always_ff @(posedge clk) begin
        out_raw      <= in_raw;
        out_offset   <= use_beat ? head[15:0] : 16'd0;
        out_prev_raw <= use_beat ? head[29:16] : in_raw;
        out_hist     <= use_beat ? head[33:30] : 4'd0;
    end

endmodule
