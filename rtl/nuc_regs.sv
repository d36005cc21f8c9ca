// Control, status and statistics registers on the main clock.
module nuc_regs (
    input  logic         clk,
    input  logic         rst_n,

    // REGISTER BUS
    input  logic         reg_valid,
    input  logic         reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  reg_addr,          // bits 1:0 ignored
    input  logic [31:0]  reg_wdata,         // no register is wider than 16 bits
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]  reg_rdata,
    output logic         reg_error,

    // CONFIGURATION
    output logic [13:0]  cfg_motion_thr,
    output logic [3:0]   cfg_td_shift,
    output logic [3:0]   cfg_hist_min,
    output logic [11:0]  cfg_exp_width,
    output logic [11:0]  cfg_exp_height,
    output logic [148:0] cfg_stage,

    // EVENTS
    input  logic         ev_underrun,
    input  logic         ev_sync,
    input  logic         ev_overflow,
    input  logic         ev_geometry,
    input  logic         ev_frame_timing,

    // MEASUREMENTS AND STATISTICS
    input  logic [15:0]  meas_line_period,
    input  logic [11:0]  meas_width,
    input  logic [11:0]  meas_height,
    input  logic         meas_valid,
    input  logic [31:0]  stat_count,
    input  logic [31:0]  stat_sum,
    input  logic         stat_valid,
    input  logic         frame_done,
    input  logic         frame_committed
);

    localparam logic [31:0] BLOCK_ID = 32'h4E55_4301;

    // WORD ADDRESSES
    localparam logic [9:0] ADDR_ID          = 10'h000;
    localparam logic [9:0] ADDR_CTRL        = 10'h001;
    localparam logic [9:0] ADDR_MOTION_THR  = 10'h002;
    localparam logic [9:0] ADDR_HIST_MIN    = 10'h003;
    localparam logic [9:0] ADDR_EDGE_THR    = 10'h004;
    localparam logic [9:0] ADDR_MU          = 10'h005;
    localparam logic [9:0] ADDR_TD_SHIFT    = 10'h006;
    localparam logic [9:0] ADDR_EXP_WIDTH   = 10'h007;
    localparam logic [9:0] ADDR_EXP_HEIGHT  = 10'h008;
    localparam logic [9:0] ADDR_STATUS      = 10'h020;
    localparam logic [9:0] ADDR_FRAME_COUNT = 10'h021;
    localparam logic [9:0] ADDR_STAT_COUNT  = 10'h022;
    localparam logic [9:0] ADDR_STAT_SUM    = 10'h023;
    localparam logic [9:0] ADDR_LINE_PERIOD = 10'h024;
    localparam logic [9:0] ADDR_FRAME_SIZE  = 10'h025;
    localparam logic [9:0] ADDR_LAST_FRAME  = 10'h026;

    logic [9:0]       word;
    logic             weight_hit;
    logic             write_access;

    logic             ctrl_enable;
    logic [13:0]      motion_thr;
    logic [3:0]       hist_min;
    logic [15:0]      edge_thr;
    logic [11:0]      mu;
    logic [3:0]       td_shift;
    logic [11:0]      exp_width;
    logic [11:0]      exp_height;
    logic [14:0][7:0] weights;
    logic [7:0]       weight_read;

    logic [4:0]       status;
    logic [4:0]       status_set;
    logic [4:0]       status_clear;
    logic             frame_end;
    logic             frame_end_committed;
    logic [31:0]      frame_count;
    logic             last_frame;
    logic [31:0]      stat_count_last;
    logic [31:0]      stat_sum_last;
    logic [15:0]      line_period;
    logic [11:0]      frame_width;
    logic [11:0]      frame_height;

    // DECODE
    assign word         = reg_addr[11:2];
    assign weight_hit   = (word[9:4] == 6'h01) && (word[3:0] != 4'hF);
    assign write_access = reg_valid && reg_write;

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            motion_thr  <= 14'd64;
            hist_min    <= 4'd2;
            edge_thr    <= 16'd4096;
            mu          <= 12'd64;
            td_shift    <= 4'd4;
            exp_width   <= 12'd1280;
            exp_height  <= 12'd1024;
        end else if (write_access) begin
            // A written width of zero is stored as 2048
            case (word)
                ADDR_CTRL:       ctrl_enable <= reg_wdata[0];
                ADDR_MOTION_THR: motion_thr  <= reg_wdata[13:0];
                ADDR_HIST_MIN:   hist_min    <= reg_wdata[3:0];
                ADDR_EDGE_THR:   edge_thr    <= reg_wdata[15:0];
                ADDR_MU:         mu          <= reg_wdata[11:0];
                ADDR_TD_SHIFT:   td_shift    <= reg_wdata[3:0];
                ADDR_EXP_WIDTH:  exp_width   <= (reg_wdata[11:0] == 12'd0) ? 12'd2048 : reg_wdata[11:0];
                ADDR_EXP_HEIGHT: exp_height  <= reg_wdata[11:0];
                default:         ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weights <= {15{8'd128}};
        end else if (write_access && weight_hit) begin
            weights[word[3:0]] <= reg_wdata[7:0];
        end
    end

    assign cfg_motion_thr = motion_thr;
    assign cfg_td_shift   = td_shift;
    assign cfg_hist_min   = hist_min;
    assign cfg_exp_width  = exp_width;
    assign cfg_exp_height = exp_height;
    assign cfg_stage      = {ctrl_enable, edge_thr, mu, weights};

    // STICKY ERRORS
    // An event in the cycle of a clearing write stays set.
    assign status_set   = {ev_frame_timing, ev_geometry, ev_overflow, ev_sync, ev_underrun};
    assign status_clear = (write_access && word == ADDR_STATUS) ? reg_wdata[4:0] : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // FRAME RESULTS
    // Retime frame_done, which crosses the whole strip from u_out, before it
    // enables the 32-bit increment.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end           <= 1'b0;
            frame_end_committed <= 1'b0;
        end else begin
            frame_end           <= frame_done;
            frame_end_committed <= frame_committed;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= '0;
            last_frame  <= 1'b0;
        end else if (frame_end) begin
            frame_count <= frame_count + 32'd1;
            last_frame  <= frame_end_committed;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_count_last <= '0;
            stat_sum_last   <= '0;
        end else if (stat_valid) begin
            stat_count_last <= stat_count;
            stat_sum_last   <= stat_sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_period  <= '0;
            frame_width  <= '0;
            frame_height <= '0;
        end else if (meas_valid) begin
            line_period  <= meas_line_period;
            frame_width  <= meas_width;
            frame_height <= meas_height;
        end
    end

    // READ DATA
    always_comb begin
        weight_read = '0;
        for (int i = 0; i < 15; i++) begin
            if (word[3:0] == 4'(i)) begin
                weight_read = weights[i];
            end
        end
    end

    always_comb begin
        reg_rdata = '0;
        reg_error = 1'b0;

        case (word)
            ADDR_ID:          reg_rdata = BLOCK_ID;
            ADDR_CTRL:        reg_rdata[0] = ctrl_enable;
            ADDR_MOTION_THR:  reg_rdata[13:0] = motion_thr;
            ADDR_HIST_MIN:    reg_rdata[3:0] = hist_min;
            ADDR_EDGE_THR:    reg_rdata[15:0] = edge_thr;
            ADDR_MU:          reg_rdata[11:0] = mu;
            ADDR_TD_SHIFT:    reg_rdata[3:0] = td_shift;
            ADDR_EXP_WIDTH:   reg_rdata[11:0] = exp_width;
            ADDR_EXP_HEIGHT:  reg_rdata[11:0] = exp_height;
            ADDR_STATUS:      reg_rdata[4:0] = status;
            ADDR_FRAME_COUNT: reg_rdata = frame_count;
            ADDR_STAT_COUNT:  reg_rdata = stat_count_last;
            ADDR_STAT_SUM:    reg_rdata = stat_sum_last;
            ADDR_LINE_PERIOD: reg_rdata[15:0] = line_period;
            ADDR_FRAME_SIZE:  reg_rdata = {4'd0, frame_height, 4'd0, frame_width};
            ADDR_LAST_FRAME:  reg_rdata[0] = last_frame;
            default: begin
                if (weight_hit) begin
                    reg_rdata[7:0] = weight_read;
                end else begin
                    reg_error = 1'b1;
                end
            end
        endcase
    end

endmodule
