// Last iteration stage and the output unit, connected as at the top.
module proof_last_stage (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    input  logic         in_sof,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic         in_flush,
    input  logic         in_lastrow,
    input  logic         in_frozen,
    input  logic [13:0]  in_raw,
    input  logic [15:0]  in_offset,
    input  logic [8:0]   in_side,
    input  logic [148:0] in_cfg_stage,

    input  logic [31:0]  stat_in_count,
    input  logic [31:0]  stat_in_sum,
    input  logic         stat_in_valid,
    output logic [31:0]  stat_out_count,
    output logic [31:0]  stat_out_sum,
    output logic         stat_out_valid,

    output logic [15:0]  pix_out_data,
    output logic         pix_out_fv,
    output logic         pix_out_lv,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    output logic [1:0]   m_axis_tuser,
    output logic         ev_overflow,
    output logic         frame_done,
    output logic         frame_committed
);

    logic         valid;
    logic         sof;
    logic         sol;
    logic         eol;
    logic         flush;
    logic         lastrow;
    logic         frozen;
    logic [13:0]  raw;
    logic [15:0]  offset;
    logic [8:0]   side_live;

    nuc_stage u_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_sof         (in_sof),
        .in_sol         (in_sol),
        .in_eol         (in_eol),
        .in_flush       (in_flush),
        .in_lastrow     (in_lastrow),
        .in_frozen      (in_frozen),
        .in_raw         (in_raw),
        .in_offset      (in_offset),
        .in_side        (in_side),
        .in_cfg_stage   (in_cfg_stage),
        .stat_in_count  (stat_in_count),
        .stat_in_sum    (stat_in_sum),
        .stat_in_valid  (stat_in_valid),
        .stat_out_count (stat_out_count),
        .stat_out_sum   (stat_out_sum),
        .stat_out_valid (stat_out_valid),
        .out_valid      (valid),
        .out_sof        (sof),
        .out_sol        (sol),
        .out_eol        (eol),
        .out_flush      (flush),
        .out_lastrow    (lastrow),
        .out_frozen     (frozen),
        .out_raw        (raw),
        .out_offset     (offset),
        .out_side       (),
        .out_side_live  (side_live),
        .out_cfg_stage  ()
    );

    nuc_out u_out (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (valid),
        .in_sof          (sof),
        .in_sol          (sol),
        .in_eol          (eol),
        .in_flush        (flush),
        .in_lastrow      (lastrow),
        .in_frozen       (frozen),
        .in_raw          (raw),
        .in_offset       (offset),
        .in_side_live    (side_live),
        .pix_out_data    (pix_out_data),
        .pix_out_fv      (pix_out_fv),
        .pix_out_lv      (pix_out_lv),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .ev_overflow     (ev_overflow),
        .frame_done      (frame_done),
        .frame_committed (frame_committed)
    );

endmodule
