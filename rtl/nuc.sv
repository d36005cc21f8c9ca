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
    input  logic [15:0] scan_in,
    input  logic        scan_en,
    input  logic        test_mode,
    output logic [15:0] scan_out
);

    // Chains are stitched in the layout; the outputs are driven there
    assign scan_out = '0;

endmodule
