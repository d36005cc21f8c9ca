// Dugite-NUC top: shutterless offset estimator between the ROIC receiver, the DMA and the ISP.
module nuc #(
    parameter int STAGES = 4
) (
    // CLOCKS AND RESETS
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    // PIXEL IN
    input  logic [13:0] pix_in_data,
    input  logic        pix_in_fv,
    input  logic        pix_in_lv,

    // PIXEL OUT
    output logic [15:0] pix_out_data,
    output logic        pix_out_fv,
    output logic        pix_out_lv,

    // OFFSET READ STREAM
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,
    input  logic [0:0]  s_axis_tuser,

    // OFFSET WRITE STREAM
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tuser,

    // APB3
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // SCAN
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        test_mode,
    output logic [15:0] scan_out
);

    // RESETS
    logic clk_rst_n;
    logic pclk_rst_n;

    nuc_reset_sync u_rst_clk (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (clk_rst_n)
    );

    nuc_reset_sync u_rst_pclk (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (pclk_rst_n)
    );

    // CONFIGURATION
    logic [13:0]  cfg_motion_thr;
    logic [3:0]   cfg_td_shift;
    logic [3:0]   cfg_hist_min;
    logic [11:0]  cfg_exp_width;
    logic [11:0]  cfg_exp_height;
    logic [148:0] cfg_stage;

    // EVENTS AND MEASUREMENTS
    logic         ev_underrun;
    logic         ev_sync;
    logic         ev_overflow;
    logic         ev_geometry;
    logic         ev_frame_timing;
    logic [15:0]  meas_line_period;
    logic [11:0]  meas_width;
    logic [11:0]  meas_height;
    logic         meas_valid;
    logic         frame_done;
    logic         frame_committed;

    // PIXEL INPUT
    logic         pix_valid;
    logic         pix_sof;
    logic         pix_sol;
    logic         pix_eol;
    logic         pix_flush;
    logic         pix_frozen;
    logic [13:0]  pix_raw;
    logic         pix_fv;
    logic         pix_resync;

    nuc_pix_in #(
        .STAGES (STAGES)
    ) u_pix_in (
        .clk              (clk),
        .rst_n            (clk_rst_n),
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
        .ev_geometry      (ev_geometry),
        .ev_frame_timing  (ev_frame_timing),
        .meas_line_period (meas_line_period),
        .meas_width       (meas_width),
        .meas_height      (meas_height),
        .meas_valid       (meas_valid)
    );

    // READ STREAM
    logic         read_valid;
    logic         read_sof;
    logic         read_sol;
    logic         read_eol;
    logic         read_flush;
    logic         read_frozen;
    logic [13:0]  read_raw;
    logic [15:0]  read_offset;
    logic [13:0]  read_prev_raw;
    logic [3:0]   read_hist;
    logic         read_nobeat;

    nuc_rd_stream u_rd_stream (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .in_valid      (pix_valid),
        .in_sof        (pix_sof),
        .in_sol        (pix_sol),
        .in_eol        (pix_eol),
        .in_flush      (pix_flush),
        .in_frozen     (pix_frozen),
        .in_raw        (pix_raw),
        .in_fv         (pix_fv),
        .in_resync     (pix_resync),
        .out_valid     (read_valid),
        .out_sof       (read_sof),
        .out_sol       (read_sol),
        .out_eol       (read_eol),
        .out_flush     (read_flush),
        .out_frozen    (read_frozen),
        .out_raw       (read_raw),
        .out_offset    (read_offset),
        .out_prev_raw  (read_prev_raw),
        .out_hist      (read_hist),
        .out_nobeat    (read_nobeat),
        .ev_underrun   (ev_underrun),
        .ev_sync       (ev_sync)
    );

    // STAGE CHAIN
    // Index 0 is the front end's output and index k+1 is stage k's output.
    logic         chain_valid   [STAGES+1];
    logic         chain_sof     [STAGES+1];
    logic         chain_sol     [STAGES+1];
    logic         chain_eol     [STAGES+1];
    logic         chain_flush   [STAGES+1];
    logic         chain_lastrow [STAGES+1];
    logic         chain_frozen  [STAGES+1];
    logic [13:0]  chain_raw     [STAGES+1];
    logic [15:0]  chain_offset  [STAGES+1];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]   chain_side    [STAGES+1];   // the last stage's has no reader
    logic [148:0] chain_cfg     [STAGES+1];   // the last stage's has no reader
    logic [8:0]   side_live     [STAGES];     // only the last stage's is used
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0]  stat_count    [STAGES+1];
    logic [31:0]  stat_sum      [STAGES+1];
    logic         stat_valid    [STAGES+1];

    // FRONT END
    nuc_front u_front (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .cfg_motion_thr (cfg_motion_thr),
        .cfg_td_shift   (cfg_td_shift),
        .cfg_hist_min   (cfg_hist_min),
        .cfg_stage      (cfg_stage),
        .in_valid       (read_valid),
        .in_sof         (read_sof),
        .in_sol         (read_sol),
        .in_eol         (read_eol),
        .in_flush       (read_flush),
        .in_frozen      (read_frozen),
        .in_raw         (read_raw),
        .in_offset      (read_offset),
        .in_prev_raw    (read_prev_raw),
        .in_hist        (read_hist),
        .in_nobeat      (read_nobeat),
        .out_cfg_stage  (chain_cfg[0]),
        .out_valid      (chain_valid[0]),
        .out_sof        (chain_sof[0]),
        .out_sol        (chain_sol[0]),
        .out_eol        (chain_eol[0]),
        .out_flush      (chain_flush[0]),
        .out_lastrow    (chain_lastrow[0]),
        .out_frozen     (chain_frozen[0]),
        .out_raw        (chain_raw[0]),
        .out_offset     (chain_offset[0]),
        .out_side       (chain_side[0])
    );

    // ITERATION STAGES
    // Stage 0 starts the statistics sum from zero.
    assign stat_count[0] = '0;
    assign stat_sum[0]   = '0;
    assign stat_valid[0] = 1'b0;

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
        nuc_stage u_stage (
            .clk            (clk),
            .rst_n          (clk_rst_n),
            .in_valid       (chain_valid[k]),
            .in_sof         (chain_sof[k]),
            .in_sol         (chain_sol[k]),
            .in_eol         (chain_eol[k]),
            .in_flush       (chain_flush[k]),
            .in_lastrow     (chain_lastrow[k]),
            .in_frozen      (chain_frozen[k]),
            .in_raw         (chain_raw[k]),
            .in_offset      (chain_offset[k]),
            .in_side        (chain_side[k]),
            .in_cfg_stage   (chain_cfg[k]),
            .out_cfg_stage  (chain_cfg[k+1]),
            .stat_in_count  (stat_count[k]),
            .stat_in_sum    (stat_sum[k]),
            .stat_in_valid  (stat_valid[k]),
            .stat_out_count (stat_count[k+1]),
            .stat_out_sum   (stat_sum[k+1]),
            .stat_out_valid (stat_valid[k+1]),
            .out_valid      (chain_valid[k+1]),
            .out_sof        (chain_sof[k+1]),
            .out_sol        (chain_sol[k+1]),
            .out_eol        (chain_eol[k+1]),
            .out_flush      (chain_flush[k+1]),
            .out_lastrow    (chain_lastrow[k+1]),
            .out_frozen     (chain_frozen[k+1]),
            .out_raw        (chain_raw[k+1]),
            .out_offset     (chain_offset[k+1]),
            .out_side       (chain_side[k+1]),
            .out_side_live  (side_live[k])
        );
    end

    // OUTPUT
    nuc_out u_out (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .in_valid        (chain_valid[STAGES]),
        .in_sof          (chain_sof[STAGES]),
        .in_sol          (chain_sol[STAGES]),
        .in_eol          (chain_eol[STAGES]),
        .in_flush        (chain_flush[STAGES]),
        .in_lastrow      (chain_lastrow[STAGES]),
        .in_frozen       (chain_frozen[STAGES]),
        .in_raw          (chain_raw[STAGES]),
        .in_offset       (chain_offset[STAGES]),
        .in_side_live    (side_live[STAGES-1]),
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

    // REGISTER ACCESS
    logic         reg_valid;
    logic         reg_write;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic [31:0]  reg_rdata;
    logic         reg_error;

    nuc_apb u_apb (
        .pclk        (pclk),
        .presetn     (pclk_rst_n),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .reg_valid   (reg_valid),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .reg_error   (reg_error)
    );

    nuc_regs u_regs (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .cfg_motion_thr   (cfg_motion_thr),
        .cfg_td_shift     (cfg_td_shift),
        .cfg_hist_min     (cfg_hist_min),
        .cfg_exp_width    (cfg_exp_width),
        .cfg_exp_height   (cfg_exp_height),
        .cfg_stage        (cfg_stage),
        .ev_underrun      (ev_underrun),
        .ev_sync          (ev_sync),
        .ev_overflow      (ev_overflow),
        .ev_geometry      (ev_geometry),
        .ev_frame_timing  (ev_frame_timing),
        .meas_line_period (meas_line_period),
        .meas_width       (meas_width),
        .meas_height      (meas_height),
        .meas_valid       (meas_valid),
        .stat_count       (stat_count[STAGES]),
        .stat_sum         (stat_sum[STAGES]),
        .stat_valid       (stat_valid[STAGES]),
        .frame_done       (frame_done),
        .frame_committed  (frame_committed)
    );

    // SCAN
    // Chains are stitched in the layout, which also drives these outputs.
    assign scan_out = '0;

endmodule
