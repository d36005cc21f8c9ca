// Output: corrected pixel towards the ISP and the offset write stream with its commit beat.
module nuc_out (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic        in_eol,
    input  logic        in_flush,
    input  logic        in_lastrow,
    input  logic        in_frozen,
    input  logic [13:0] in_raw,
    input  logic [15:0] in_offset,
    input  logic [8:0]  in_side_live,

    output logic [15:0] pix_out_data,
    output logic        pix_out_fv,
    output logic        pix_out_lv,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tuser,

    output logic        ev_overflow,
    output logic        frame_done,
    output logic        frame_committed
);

    localparam int LATENCY = 1;

    logic real_pixel;
    logic frame_last;

    assign real_pixel = in_valid & ~in_flush;
    assign frame_last = real_pixel & in_lastrow & in_eol;

    // CORRECTED PIXEL
    logic signed [19:0] corrected;
    logic signed [19:0] biased;
    logic signed [19:0] rounded;
    logic        [15:0] pixel;

    assign corrected = $signed({2'b00, in_raw, 4'b0000}) - $signed({{4{in_offset[15]}}, in_offset});
    assign biased    = corrected + 20'sd1 + $signed({19'd0, corrected[2]});
    assign rounded   = biased >>> 2;
    assign pixel     = rounded[19] ? 16'd0 : (rounded[18:16] != 3'd0) ? 16'hFFFF : rounded[15:0];

    // FRAME WINDOW
    logic open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open         <= 1'b0;
            pix_out_fv   <= 1'b0;
            pix_out_lv   <= 1'b0;
            pix_out_data <= '0;
        end else begin
            pix_out_fv <= real_pixel | open;
            pix_out_lv <= real_pixel;
            if (real_pixel) begin
                open         <= ~frame_last;
                pix_out_data <= pixel;
            end
        end
    end

    // WRITE BEAT
    // The commit bit rides on the frame's last beat only if no beat of the frame was lost.
    logic        dropped;
    logic        dropped_before;
    logic        commit;
    logic [36:0] beat;
    logic [36:0] head;
    logic        push_taken;
    logic        head_valid;

    assign dropped_before = ~in_sof & dropped;
    assign commit         = frame_last & ~in_frozen & ~dropped_before;
    assign beat           = {commit, in_sof, in_eol, in_side_live[3:0], in_raw, in_offset};

    nuc_fifo #(
        .WIDTH (37),
        .DEPTH (16)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (real_pixel),
        .push_data  (beat),
        .push_taken (push_taken),
        .pop        (head_valid & m_axis_tready),
        .head_data  (head),
        .head_valid (head_valid),
        .ready      ()
    );

    assign m_axis_tvalid = head_valid;
    assign m_axis_tdata  = {30'd0, head[33:0]};
    assign m_axis_tlast  = head[34];
    assign m_axis_tuser  = head[36:35];

    // FRAME STATUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped         <= 1'b0;
            ev_overflow     <= 1'b0;
            frame_done      <= 1'b0;
            frame_committed <= 1'b0;
        end else begin
            ev_overflow <= real_pixel & ~push_taken;
            frame_done  <= frame_last;

            if (real_pixel) begin
                dropped <= dropped_before | ~push_taken;
            end

            if (frame_last) begin
                frame_committed <= commit & push_taken;
            end
        end
    end

endmodule
