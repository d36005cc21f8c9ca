// Pixel input: frame and line timing, geometry checks and the flush rows after each frame.
module nuc_pix_in #(
    parameter int STAGES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [13:0] pix_in_data,
    input  logic        pix_in_fv,
    input  logic        pix_in_lv,
    input  logic [11:0] cfg_exp_width,
    input  logic [11:0] cfg_exp_height,

    output logic        out_valid,
    output logic        out_sof,
    output logic        out_sol,
    output logic        out_eol,
    output logic        out_flush,
    output logic        out_frozen,
    output logic [13:0] out_raw,
    output logic        out_fv,
    output logic        out_resync,

    output logic        ev_geometry,
    output logic        ev_frame_timing,
    output logic [15:0] meas_line_period,
    output logic [11:0] meas_width,
    output logic [11:0] meas_height,
    output logic        meas_valid
);

    localparam int LATENCY = 3;
    localparam int FLUSH_BITS = $clog2(STAGES + 1);
    localparam logic [15:0] RESET_PERIOD = 16'd1296;
    localparam logic [4:0] MIN_BLANK = 5'd16;

    // PORT REGISTERS
    // These and the decision stage reset as if inside a line, so that a frame already
    // running when the reset ends is never taken for a new one.
    logic [13:0] port_data;
    logic        port_fv;
    logic        port_lv;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_data <= '0;
            port_fv   <= 1'b1;
            port_lv   <= 1'b1;
        end else begin
            port_data <= pix_in_data;
            port_fv   <= pix_in_fv;
            port_lv   <= pix_in_lv;
        end
    end

    // DECISION STAGE
    // The port registers act as one pixel of look-ahead for the end of a line.
    logic [13:0] data;
    logic        fv;
    logic        lv;
    logic        lv_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data      <= '0;
            fv        <= 1'b1;
            lv        <= 1'b1;
            lv_before <= 1'b1;
        end else begin
            data      <= port_data;
            fv        <= port_fv;
            lv        <= port_lv;
            lv_before <= lv;
        end
    end

    // STATE
    logic                  armed;          // fv was low since the last frame start
    logic                  ignoring;       // lines of a frame that is not processed
    logic                  active;
    logic                  flushing;
    logic                  aborted;
    logic                  single_pending; // a frame of one line ended, its period is still open
    logic                  in_line;
    logic                  first_row;
    logic                  flush_run;
    logic [FLUSH_BITS-1:0] flush_count;
    logic [15:0]           line_clock;
    logic [18:0]           since_line;
    logic [4:0]            blank;
    logic [10:0]           x;
    logic [10:0]           flush_x;
    logic [11:0]           rows;
    logic [15:0]           period;
    logic [18:0]           seven_period;
    logic [10:0]           first_last_x;
    logic [11:0]           exp_width_last;
    logic [11:0]           exp_height;

    // LINE AND FRAME EVENTS
    logic        line_start;
    logic        continues;
    logic        slot;
    logic        frame_candidate;
    logic        too_soon;
    logic        frame_start;
    logic        frame_ignore;
    logic        next_row;
    logic        stray;
    logic        end_now;
    logic        row_start;
    logic [11:0] row_index;

    assign line_start      = fv & lv & ~lv_before;
    assign continues       = port_fv & port_lv;
    assign slot            = (line_clock == period);
    assign frame_candidate = line_start & armed;
    assign too_soon        = (since_line < seven_period) | flushing;
    assign frame_start     = frame_candidate & ~too_soon;
    assign frame_ignore    = frame_candidate & too_soon;
    assign next_row        = line_start & active;
    assign stray           = line_start & ~armed & ~active & ~ignoring;
    assign end_now         = active & (~fv | (slot & ~line_start));
    assign row_start       = frame_start | next_row;
    assign row_index       = frame_start ? 12'd0 : rows;

    // FLUSH ROWS
    logic        flush_start;
    logic        flush_pixel;
    logic [10:0] flush_x_now;
    logic        flush_eol;
    logic        slot_next;
    logic [15:0] line_clock_inc;

    assign line_clock_inc = (line_clock == 16'hFFFF) ? line_clock : line_clock + 16'd1;
    assign flush_start    = (flushing | end_now) & slot & (flush_count < FLUSH_BITS'(STAGES));
    assign slot_next      = ~row_start & ~flush_start & (line_clock_inc == period);
    assign flush_pixel    = flush_start | flush_run;
    assign flush_x_now    = flush_start ? 11'd0 : flush_x + 11'd1;
    assign flush_eol      = flush_pixel & ((flush_x_now == first_last_x) | slot_next);

    // REAL PIXELS
    // A line ends early at x = 2047 or one clock before the next slot, so rows never overlap.
    logic        real_pixel;
    logic [10:0] x_now;
    logic        eol_now;

    assign real_pixel = row_start | in_line;
    assign x_now      = row_start ? 11'd0 : x + 11'd1;
    assign eol_now    = real_pixel & (~continues | (x_now == 11'd2047) | slot_next);

    // GEOMETRY
    logic width_error;
    logic height_long;
    logic early_line;
    logic short_blank;
    logic height_short;
    logic geometry_now;

    assign width_error  = real_pixel & ((({1'b0, x_now} == exp_width_last) & continues)
                                      | (eol_now & ({1'b0, x_now} < exp_width_last)));
    assign height_long  = row_start & (row_index == exp_height);
    assign early_line   = next_row & (rows >= 12'd2) & ~slot;
    assign short_blank  = next_row & (blank < MIN_BLANK);
    assign height_short = end_now & ((rows < exp_height) | (rows == 12'd1));
    assign geometry_now = width_error | height_long | early_line | short_blank | height_short;

    logic aborted_next;

    assign aborted_next = frame_start ? geometry_now : (aborted | geometry_now);

    // FRAME STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed          <= 1'b0;
            ignoring       <= 1'b1;
            active         <= 1'b0;
            flushing       <= 1'b0;
            aborted        <= 1'b0;
            single_pending <= 1'b0;
        end else begin
            if (!fv) begin
                armed <= 1'b1;
            end else if (frame_candidate) begin
                armed <= 1'b0;
            end

            if (frame_ignore) begin
                ignoring <= 1'b1;
            end else if (!fv) begin
                ignoring <= 1'b0;
            end

            active   <= frame_start | (active & ~end_now);
            flushing <= (flushing | end_now) & ~(flush_eol & (flush_count + FLUSH_BITS'(flush_start) == FLUSH_BITS'(STAGES)));
            aborted  <= aborted_next;

            if (end_now) begin
                single_pending <= (rows == 12'd1);
            end else if (stray || !fv || frame_start) begin
                single_pending <= 1'b0;
            end
        end
    end

    // ROW AND PIXEL COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_line     <= 1'b0;
            first_row   <= 1'b0;
            flush_run   <= 1'b0;
            flush_count <= '0;
            x           <= '0;
            flush_x     <= '0;
            rows        <= '0;
        end else begin
            in_line   <= real_pixel & ~eol_now;
            flush_run <= flush_pixel & ~flush_eol;

            first_row <= (frame_start | first_row) & ~eol_now;

            if (frame_start) begin
                flush_count <= '0;
            end else if (flush_start) begin
                flush_count <= flush_count + 1'b1;
            end

            if (real_pixel) begin
                x <= x_now;
            end

            if (flush_pixel) begin
                flush_x <= flush_x_now;
            end

            if (frame_start) begin
                rows <= 12'd1;
            end else if (next_row && rows != 12'hFFF) begin
                rows <= rows + 12'd1;
            end
        end
    end

    // TIMING COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_clock <= '0;
            since_line <= '1;
            blank      <= '0;
        end else begin
            if (row_start || flush_start) begin
                line_clock <= 16'd1;
            end else begin
                line_clock <= line_clock_inc;
            end

            if (row_start) begin
                since_line <= 19'd1;
            end else if (since_line != '1) begin
                since_line <= since_line + 19'd1;
            end

            if (lv) begin
                blank <= '0;
            end else if (blank != '1) begin
                blank <= blank + 5'd1;
            end
        end
    end

    // MEASURED GEOMETRY
    // A frame cut after its first line takes its period from the next line start that fv
    // still covers, so that a longer line period is learnt after one lost frame. The
    // learnt period waits for the end of the flush, whose rows keep the old spacing.
    logic [15:0] period_learnt;
    logic        period_waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period         <= RESET_PERIOD;
            period_learnt  <= RESET_PERIOD;
            period_waiting <= 1'b0;
            seven_period   <= 19'(RESET_PERIOD) * 19'd7;
            first_last_x   <= '0;
        end else begin
            if (next_row && rows == 12'd1) begin
                period <= line_clock;
            end else if (stray && single_pending) begin
                period_learnt  <= (since_line[18:16] != 3'd0) ? 16'hFFFF : since_line[15:0];
                period_waiting <= 1'b1;
            end else if (period_waiting && !flushing) begin
                period         <= period_learnt;
                period_waiting <= 1'b0;
            end

            seven_period <= {period, 3'b000} - 19'(period);

            if (eol_now && (frame_start || first_row)) begin
                first_last_x <= x_now;
            end
        end
    end

    // SHADOW CONFIGURATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exp_width_last <= 12'd1279;
            exp_height     <= 12'd1024;
        end else if (!active) begin
            exp_width_last <= (cfg_exp_width == 12'd0) ? 12'd2047 : cfg_exp_width - 12'd1;
            exp_height     <= cfg_exp_height;
        end
    end

    // OUTPUT STREAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid       <= 1'b0;
            out_sof         <= 1'b0;
            out_sol         <= 1'b0;
            out_eol         <= 1'b0;
            out_flush       <= 1'b0;
            out_frozen      <= 1'b0;
            out_raw         <= '0;
            out_fv          <= 1'b0;
            out_resync      <= 1'b0;
            ev_geometry     <= 1'b0;
            ev_frame_timing <= 1'b0;
            meas_valid      <= 1'b0;
        end else begin
            out_valid       <= real_pixel | flush_pixel;
            out_sof         <= frame_start;
            out_sol         <= row_start | flush_start;
            out_eol         <= eol_now | flush_eol;
            out_flush       <= flush_pixel;
            out_frozen      <= aborted_next;
            out_raw         <= real_pixel ? data : 14'd0;
            out_fv          <= fv;
            out_resync      <= geometry_now | frame_ignore;
            ev_geometry     <= geometry_now | stray;
            ev_frame_timing <= frame_ignore;
            meas_valid      <= end_now;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meas_line_period <= '0;
            meas_width       <= '0;
            meas_height      <= '0;
        end else if (end_now) begin
            meas_line_period <= period;
            meas_width       <= {1'b0, first_last_x} + 12'd1;
            meas_height      <= rows;
        end
    end

endmodule
