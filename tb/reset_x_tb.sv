// Four-state check that every control output of nuc is known during and after reset.
`timescale 1ns/1ps
module reset_x_tb;

    localparam realtime CLK_PERIOD = 9.0ns;
    localparam realtime PCLK_PERIOD = 20.0ns;
    localparam realtime RESET_LENGTH = 80.0ns;  // four pclk periods, which hold eight clk periods
    localparam int RUN_CLOCKS = 600;
    localparam int REPORT_LIMIT = 20;

    logic        clk;
    logic        pclk;
    logic        rst_n;
    logic        presetn;
    logic [13:0] pix_in_data;
    logic        pix_in_fv;
    logic        pix_in_lv;
    logic [15:0] pix_out_data;
    logic        pix_out_fv;
    logic        pix_out_lv;
    logic [63:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic        s_axis_tlast;
    logic [0:0]  s_axis_tuser;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tuser;
    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] scan_in;
    logic        scan_en;
    logic        test_mode;
    logic [15:0] scan_out;

    nuc dut (.*);

    // CLOCKS
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    // IDLE INPUTS
    // Data inputs stay unknown on purpose, so that no X on an idle bus may reach a control output.
    initial begin
        pix_in_fv = 1'b0;
        pix_in_lv = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 1'b0;
        m_axis_tready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        scan_in = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
    end

    // CHECKS
    int unknowns = 0;
    bit judging = 1'b0;

    task automatic report(string name, string value);
        unknowns++;
        if (unknowns <= REPORT_LIMIT)
            $display("%0.1f ns: unknown %s = %s", $realtime, name, value);
    endtask

    always @(negedge clk) begin
        if (judging) begin
            if ($isunknown(s_axis_tready)) report("s_axis_tready", $sformatf("%b", s_axis_tready));
            if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
            if ($isunknown(m_axis_tlast)) report("m_axis_tlast", $sformatf("%b", m_axis_tlast));
            if ($isunknown(m_axis_tuser)) report("m_axis_tuser", $sformatf("%b", m_axis_tuser));
            if ($isunknown(pix_out_fv)) report("pix_out_fv", $sformatf("%b", pix_out_fv));
            if ($isunknown(pix_out_lv)) report("pix_out_lv", $sformatf("%b", pix_out_lv));
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report("m_axis_tdata", $sformatf("%h", m_axis_tdata));
            if (pix_out_lv === 1'b1 && $isunknown(pix_out_data)) report("pix_out_data", $sformatf("%h", pix_out_data));
        end
    end

    always @(negedge pclk) begin
        if (judging) begin
            if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready));
            if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
            if (apb_pready === 1'b1 && $isunknown(apb_prdata)) report("apb_prdata", $sformatf("%h", apb_prdata));
        end
    end

    // RESET AND RUN
    // Both resets fall from X shortly after time zero, and judging starts once two
    // edges of each clock have passed inside the reset.
    realtime asserted;

    initial begin
        #1ns;
        rst_n = 1'b0;
        presetn = 1'b0;
        asserted = $realtime;
        repeat (2) @(posedge pclk);
        judging = 1'b1;
        #(RESET_LENGTH - ($realtime - asserted));
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (RUN_CLOCKS) @(posedge clk);
        if (unknowns > 0)
            $fatal(1, "RESET X FAIL: %0d unknown samples of control outputs", unknowns);
        $display("RESET X PASS: no unknown control output in %0d clocks after both resets", RUN_CLOCKS);
        $finish;
    end

endmodule
