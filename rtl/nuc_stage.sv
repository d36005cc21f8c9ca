// Iteration stage: one total-variation descent step on the offsets, one pixel a clock.
module nuc_stage (
    input  logic         clk,
    input  logic         rst_n,

    // INPUT STREAM
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic         in_flush,
    input  logic         in_lastrow,     // unused, the first flush row marks the last row
    input  logic         in_frozen,
    input  logic [13:0]  in_raw,
    input  logic [15:0]  in_offset,
    input  logic [8:0]   in_side,
    input  logic [148:0] in_cfg_stage,

    // STATISTICS
    input  logic [31:0]  stat_in_count,
    input  logic [31:0]  stat_in_sum,
    input  logic         stat_in_valid,
    output logic [31:0]  stat_out_count,
    output logic [31:0]  stat_out_sum,
    output logic         stat_out_valid,

    // OUTPUT STREAM
    output logic         out_valid,
    output logic         out_sof,
    output logic         out_sol,
    output logic         out_eol,
    output logic         out_flush,
    output logic         out_lastrow,
    output logic         out_frozen,
    output logic [13:0]  out_raw,
    output logic [15:0]  out_offset,
    output logic [8:0]   out_side,
    output logic [8:0]   out_side_live,
    output logic [148:0] out_cfg_stage
);

    // SATURATION
    function automatic logic signed [15:0] saturate_16(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            return 16'sh7FFF;
        end
        if (value < -21'sd32768) begin
            return -16'sd32768;
        end
        return 16'(value);
    endfunction

    function automatic logic signed [13:0] saturate_14(input logic signed [14:0] value);
        if (value > 15'sd8191) begin
            return 14'sh1FFF;
        end
        if (value < -15'sd8192) begin
            return -14'sd8192;
        end
        return 14'(value);
    endfunction

    function automatic logic signed [11:0] saturate_12(input logic signed [23:0] value);
        if (value > 24'sd2047) begin
            return 12'sh7FF;
        end
        if (value < -24'sd2048) begin
            return -12'sd2048;
        end
        return 12'(value);
    endfunction

    localparam int LATENCY = 25;

    // Steps count the clocks after a pixel of row y+1 shows on in_*
    localparam int STEP_UPPER      = 5;
    localparam int STEP_GRADIENT   = 7;
    localparam int STEP_SQUARE     = 9;
    localparam int STEP_EDGE       = STEP_SQUARE + 1;
    localparam int STEP_ROOT       = STEP_SQUARE + 7;
    localparam int STEP_NORMAL     = STEP_ROOT + 3;
    localparam int STEP_DIVERGENCE = STEP_NORMAL + 1;
    localparam int STEP_TERM       = STEP_DIVERGENCE + 2;
    localparam int STEP_STEP       = STEP_TERM + 2;
    localparam int STEP_B_READ     = STEP_NORMAL - 3;
    localparam int STEP_B_WRITE    = STEP_NORMAL + 1;

    // INPUT CAPTURE
    logic        capture_valid;
    logic        capture_sof;
    logic        capture_sol;
    logic        capture_eol;
    logic        capture_flush;
    logic        capture_frozen;
    logic [13:0] capture_raw;
    logic [15:0] capture_offset;
    logic [8:0]  capture_side;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid  <= 1'b0;
            capture_sof    <= 1'b0;
            capture_sol    <= 1'b0;
            capture_eol    <= 1'b0;
            capture_flush  <= 1'b0;
            capture_frozen <= 1'b0;
        end else begin
            capture_valid  <= in_valid;
            capture_sof    <= in_valid & in_sof;
            capture_sol    <= in_valid & in_sol;
            capture_eol    <= in_valid & in_eol;
            capture_flush  <= in_valid & in_flush;
            capture_frozen <= in_valid & in_frozen;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            capture_raw    <= in_raw;
            capture_offset <= in_offset;
            capture_side   <= in_side;
        end
    end

    // SHADOW CONFIGURATION
    // Loaded one to three clocks after in_sof, which is safe as the west copy holds still for the
    // whole frame. The weights load in two later halves to keep each load enable under 32 loads.
    logic [148:0] config_shadow;
    logic         config_enable;
    logic [15:0]  config_edge_thr;
    logic [11:0]  config_mu;
    logic [119:0] config_weights;
    logic         weights_low_load;
    logic         weights_high_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_shadow     <= '0;
            weights_low_load  <= 1'b0;
            weights_high_load <= 1'b0;
        end else begin
            weights_low_load  <= capture_sof;
            weights_high_load <= weights_low_load;
            if (capture_sof) begin
                config_shadow[148:120] <= in_cfg_stage[148:120];
            end
            if (weights_low_load) begin
                config_shadow[59:0] <= in_cfg_stage[59:0];
            end
            if (weights_high_load) begin
                config_shadow[119:60] <= in_cfg_stage[119:60];
            end
        end
    end

    assign out_cfg_stage   = config_shadow;
    assign config_enable   = config_shadow[148];
    assign config_edge_thr = config_shadow[147:132];
    assign config_mu       = config_shadow[131:120];
    assign config_weights  = config_shadow[119:0];

    // ROW STATE
    logic row_store;
    logic row_first;
    logic row_compute;
    logic row_forward;
    logic row_last;
    logic row_top;
    logic row_start;
    logic start_first;
    logic start_compute;
    logic start_forward;
    logic start_last;
    logic kind_store;
    logic kind_compute;
    logic kind_forward;
    logic kind_last;
    logic kind_top;

    assign row_start     = capture_valid & capture_sol;
    assign start_first   = ~capture_flush & (capture_sof | ~row_store);
    assign start_compute = row_store & (capture_flush | ~capture_sof);
    assign start_forward = capture_flush & ~row_store;
    assign start_last    = row_store & capture_flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_store   <= 1'b0;
            row_first   <= 1'b0;
            row_compute <= 1'b0;
            row_forward <= 1'b0;
            row_last    <= 1'b0;
            row_top     <= 1'b0;
        end else if (row_start) begin
            row_store   <= ~capture_flush;
            row_first   <= start_first;
            row_compute <= start_compute;
            row_forward <= start_forward;
            row_last    <= start_last;
            row_top     <= start_compute & row_first;
        end
    end

    assign kind_store   = row_start ? ~capture_flush : row_store;
    assign kind_compute = row_start ? start_compute : row_compute;
    assign kind_forward = row_start ? start_forward : row_forward;
    assign kind_last    = row_start ? start_last : row_last;
    assign kind_top     = row_start ? (start_compute & row_first) : row_top;

    // COLUMN
    logic [10:0] column;
    logic [10:0] column_previous;

    assign column = capture_sol ? 11'd0 : column_previous + 11'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_previous <= '0;
        end else if (capture_valid) begin
            column_previous <= column;
        end
    end

    // SLOT CONTROL
    // valid marks slots that leave the stage: computed rows and forwarded flush rows
    logic                   entry_valid;
    logic                   entry_compute;
    logic [LATENCY-1:2]     slot_valid;
    logic [LATENCY-1:2]     slot_compute;
    logic [LATENCY-1:2]     slot_forward;
    logic [LATENCY-1:2]     slot_last;
    logic [LATENCY-1:2]     slot_top;
    logic [LATENCY-1:2]     slot_sol;
    logic [LATENCY-1:2]     slot_eol;
    logic [LATENCY-1:2]     slot_odd;
    logic [LATENCY-1:2]     slot_frozen;

    assign entry_valid   = capture_valid & (kind_compute | kind_forward);
    assign entry_compute = capture_valid & kind_compute;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid   <= '0;
            slot_compute <= '0;
            slot_forward <= '0;
            slot_last    <= '0;
            slot_top     <= '0;
            slot_sol     <= '0;
            slot_eol     <= '0;
            slot_odd     <= '0;
            slot_frozen  <= '0;
        end else begin
            slot_valid   <= {slot_valid[LATENCY-2:2], entry_valid};
            slot_compute <= {slot_compute[LATENCY-2:2], entry_compute};
            slot_forward <= {slot_forward[LATENCY-2:2], capture_valid & kind_forward};
            slot_last    <= {slot_last[LATENCY-2:2], entry_compute & kind_last};
            slot_top     <= {slot_top[LATENCY-2:2], entry_compute & kind_top};
            slot_sol     <= {slot_sol[LATENCY-2:2], entry_valid & capture_sol};
            slot_eol     <= {slot_eol[LATENCY-2:2], entry_valid & capture_eol};
            slot_odd     <= {slot_odd[LATENCY-2:2], entry_valid & column[0]};
            slot_frozen  <= {slot_frozen[LATENCY-2:2], entry_valid & capture_frozen};
        end
    end

    // LIVE SIDE INFORMATION
    logic [8:0] side_live [2:LATENCY-1];

    always_ff @(posedge clk) begin
        if (entry_valid) begin
            side_live[2] <= capture_side;
        end
        for (int step = 3; step < LATENCY; step++) begin
            if (slot_valid[step-1]) begin
                side_live[step] <= side_live[step-1];
            end
        end
    end

    // RAM A
    // An even pixel reads its pair of row y, the odd pixel then writes the pair of row y+1
    logic        a_enable;
    logic        a_write;
    logic [9:0]  a_address;
    logic [63:0] a_write_data;
    logic [63:0] a_read_data;
    logic [59:0] a_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_enable <= 1'b0;
            a_write  <= 1'b0;
        end else begin
            a_enable <= capture_valid & (column[0] ? kind_store : kind_compute);
            a_write  <= column[0];
        end
    end

    always_ff @(posedge clk) begin
        if (capture_valid) begin
            a_address <= column[10:1];
        end
        if (capture_valid & ~column[0]) begin
            a_write_data[29:0] <= {capture_raw, capture_offset};
        end
        if (capture_valid & column[0]) begin
            a_write_data[59:30] <= {capture_raw, capture_offset};
        end
    end

    assign a_write_data[63:60] = 4'd0;

    nuc_sram_1024x64 u_ram_a (
        .clk        (clk),
        .enable     (a_enable),
        .write      (a_write),
        .address    (a_address),
        .write_data (a_write_data),
        .read_data  (a_read_data)
    );

    always_ff @(posedge clk) begin
        a_word <= a_read_data[59:0];
    end

    // CORRECTED IMAGE, ROW Y+1
    logic signed [19:0] below_corrected [2:6];

    always_ff @(posedge clk) begin
        if (entry_compute) begin
            below_corrected[2] <= $signed({2'b00, capture_raw, 4'd0}) - 20'(signed'(capture_offset));
        end
        for (int step = 3; step <= 6; step++) begin
            if (slot_compute[step-1]) begin
                below_corrected[step] <= below_corrected[step-1];
            end
        end
    end

    // CORRECTED IMAGE, ROW Y
    // Forwarded flush rows carry zero raw and offset
    logic [29:0]        a_pixel;
    logic [13:0]        upper_raw_read;
    logic [15:0]        upper_offset_read;
    logic [13:0]        upper_raw [STEP_UPPER:LATENCY-1];
    logic [15:0]        upper_offset [STEP_UPPER:LATENCY-1];
    logic signed [19:0] upper_corrected [STEP_UPPER:STEP_UPPER+1];

    assign a_pixel           = slot_odd[STEP_UPPER-1] ? a_word[59:30] : a_word[29:0];
    assign upper_raw_read    = slot_compute[STEP_UPPER-1] ? a_pixel[29:16] : 14'd0;
    assign upper_offset_read = slot_compute[STEP_UPPER-1] ? a_pixel[15:0] : 16'd0;

    always_ff @(posedge clk) begin
        if (slot_valid[STEP_UPPER-1]) begin
            upper_raw[STEP_UPPER]    <= upper_raw_read;
            upper_offset[STEP_UPPER] <= upper_offset_read;
        end
        if (slot_compute[STEP_UPPER-1]) begin
            upper_corrected[STEP_UPPER] <= $signed({2'b00, upper_raw_read, 4'd0}) - 20'(signed'(upper_offset_read));
        end
        if (slot_compute[STEP_UPPER]) begin
            upper_corrected[STEP_UPPER+1] <= upper_corrected[STEP_UPPER];
        end
        for (int step = STEP_UPPER + 1; step < LATENCY; step++) begin
            if (slot_valid[step-1]) begin
                upper_raw[step]    <= upper_raw[step-1];
                upper_offset[step] <= upper_offset[step-1];
            end
        end
    end

    // FORWARD DIFFERENCES
    // Pixel x+1 of row y is one step behind pixel x
    logic signed [20:0] difference_x;
    logic signed [20:0] difference_y;
    logic signed [15:0] gradient_x [STEP_GRADIENT:STEP_ROOT];
    logic signed [15:0] gradient_y [STEP_GRADIENT:STEP_ROOT];

    assign difference_x = 21'(upper_corrected[STEP_UPPER]) - 21'(upper_corrected[STEP_UPPER+1]);
    assign difference_y = 21'(below_corrected[STEP_GRADIENT-1]) - 21'(upper_corrected[STEP_UPPER+1]);

    always_ff @(posedge clk) begin
        if (slot_compute[STEP_GRADIENT-1]) begin
            gradient_x[STEP_GRADIENT] <= slot_eol[STEP_GRADIENT-1] ? 16'sd0 : saturate_16(difference_x);
            gradient_y[STEP_GRADIENT] <= slot_last[STEP_GRADIENT-1] ? 16'sd0 : saturate_16(difference_y);
        end
        for (int step = STEP_GRADIENT + 1; step <= STEP_ROOT; step++) begin
            if (slot_compute[step-1]) begin
                gradient_x[step] <= gradient_x[step-1];
                gradient_y[step] <= gradient_y[step-1];
            end
        end
    end

    // SQUARED GRADIENT
    logic [31:0] square_x;
    logic [31:0] square_y;
    logic [31:0] square;

    nuc_multiplier #(
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .A_SIGNED (1'b1),
        .B_SIGNED (1'b1)
    ) u_square_x (
        .clk     (clk),
        .enable  (slot_compute[STEP_GRADIENT]),
        .a       (gradient_x[STEP_GRADIENT]),
        .b       (gradient_x[STEP_GRADIENT]),
        .product (square_x)
    );

    nuc_multiplier #(
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .A_SIGNED (1'b1),
        .B_SIGNED (1'b1)
    ) u_square_y (
        .clk     (clk),
        .enable  (slot_compute[STEP_GRADIENT]),
        .a       (gradient_y[STEP_GRADIENT]),
        .b       (gradient_y[STEP_GRADIENT]),
        .product (square_y)
    );

    always_ff @(posedge clk) begin
        if (slot_compute[STEP_SQUARE-1]) begin
            square <= square_x + square_y + 32'd256;
        end
    end

    // EDGE GATE
    logic [STEP_STEP-1:STEP_EDGE] edge_flag;

    always_ff @(posedge clk) begin
        if (slot_compute[STEP_SQUARE]) begin
            edge_flag[STEP_EDGE] <= square[31:10] > {6'd0, config_edge_thr};
        end
        for (int step = STEP_EDGE + 1; step < STEP_STEP; step++) begin
            if (slot_compute[step-1]) begin
                edge_flag[step] <= edge_flag[step-1];
            end
        end
    end

    // RECIPROCAL SQUARE ROOT
    logic [15:0] root;
    logic [15:0] root_copy;
    logic [3:0]  root_shift_half;

    nuc_rsqrt u_rsqrt (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (slot_compute[STEP_SQUARE]),
        .in_square      (square),
        .out_root       (root),
        .out_root_copy  (root_copy),
        .out_shift_half (root_shift_half)
    );

    // NORMALIZED GRADIENT
    logic signed [11:0] normal_x;
    logic signed [11:0] normal_y;
    logic signed [11:0] normal_x_late;
    logic signed [11:0] normal_y_late;

    nuc_normalize u_normal_x (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (slot_compute[STEP_ROOT]),
        .in_gradient   (gradient_x[STEP_ROOT]),
        .in_root       (root),
        .in_shift_half (root_shift_half),
        .out_normal    (normal_x)
    );

    nuc_normalize u_normal_y (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (slot_compute[STEP_ROOT]),
        .in_gradient   (gradient_y[STEP_ROOT]),
        .in_root       (root_copy),
        .in_shift_half (root_shift_half),
        .out_normal    (normal_y)
    );

    always_ff @(posedge clk) begin
        if (slot_compute[STEP_NORMAL]) begin
            normal_x_late <= normal_x;
            normal_y_late <= normal_y;
        end
    end

    // RAM B
    // Pair a of row y-1 is read five clocks before pair a of row y is written, late enough for ny(x, y)
    logic        b_read_request;
    logic        b_write_request;
    logic [9:0]  b_read_address;
    logic [9:0]  b_read_next;
    logic [9:0]  b_write_address;
    logic [9:0]  b_write_next;
    logic        b_enable;
    logic        b_write;
    logic [9:0]  b_address;
    logic [63:0] b_write_data;
    logic [63:0] b_read_data;
    logic [41:0] b_word;

    assign b_read_request  = slot_valid[STEP_B_READ] & ~slot_odd[STEP_B_READ] & ~slot_top[STEP_B_READ];
    assign b_write_request = slot_compute[STEP_B_WRITE] & slot_odd[STEP_B_WRITE];
    assign b_read_address  = slot_sol[STEP_B_READ] ? 10'd0 : b_read_next;
    assign b_write_address = slot_sol[STEP_B_WRITE+1] ? 10'd0 : b_write_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_enable     <= 1'b0;
            b_write      <= 1'b0;
            b_read_next  <= '0;
            b_write_next <= '0;
        end else begin
            b_enable <= b_read_request | b_write_request;
            b_write  <= b_write_request;
            if (b_read_request) begin
                b_read_next <= b_read_address + 10'd1;
            end
            if (b_write_request) begin
                b_write_next <= b_write_address + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (b_write_request) begin
            b_address <= b_write_address;
        end else if (b_read_request) begin
            b_address <= b_read_address;
        end
        if (slot_compute[STEP_B_WRITE] & ~slot_odd[STEP_B_WRITE]) begin
            b_write_data[20:0] <= {side_live[STEP_B_WRITE], normal_y_late};
        end
        if (b_write_request) begin
            b_write_data[41:21] <= {side_live[STEP_B_WRITE], normal_y_late};
        end
    end

    assign b_write_data[63:42] = 22'd0;

    nuc_sram_1024x64 u_ram_b (
        .clk        (clk),
        .enable     (b_enable),
        .write      (b_write),
        .address    (b_address),
        .write_data (b_write_data),
        .read_data  (b_read_data)
    );

    always_ff @(posedge clk) begin
        b_word <= b_read_data[41:0];
    end

    // ROW ABOVE
    // ny(x, -1) and the side information above row 0 are zero
    logic [20:0]        b_pixel;
    logic signed [11:0] above_normal_y;
    logic [8:0]         above_side_read;
    logic [8:0]         above_side [STEP_NORMAL+1:LATENCY-1];

    assign b_pixel         = slot_odd[STEP_NORMAL] ? b_word[41:21] : b_word[20:0];
    assign above_normal_y  = slot_top[STEP_NORMAL] ? 12'sd0 : signed'(b_pixel[11:0]);
    assign above_side_read = slot_top[STEP_NORMAL] ? 9'd0 : b_pixel[20:12];

    always_ff @(posedge clk) begin
        if (slot_valid[STEP_NORMAL]) begin
            above_side[STEP_NORMAL+1] <= above_side_read;
        end
        for (int step = STEP_NORMAL + 2; step < LATENCY; step++) begin
            if (slot_valid[step-1]) begin
                above_side[step] <= above_side[step-1];
            end
        end
    end

    // DIVERGENCE AND WEIGHT
    logic signed [13:0] left_normal_x;
    logic signed [13:0] divergence;
    logic [3:0]         code;
    logic [127:0]       weight_table;
    logic [7:0]         weight;

    assign left_normal_x = slot_sol[STEP_NORMAL] ? 14'sd0 : 14'(normal_x_late);
    assign code          = side_live[STEP_NORMAL][7:4];
    assign weight_table  = {8'd0, config_weights};

    always_ff @(posedge clk) begin
        if (slot_compute[STEP_NORMAL]) begin
            divergence <= 14'(normal_x) - left_normal_x + 14'(normal_y) - 14'(above_normal_y);
            weight     <= weight_table[8*code+:8];
        end
    end

    // WEIGHTED DIVERGENCE
    logic [21:0]        weighted;
    logic               weighted_up;
    logic signed [14:0] weighted_rounded;
    logic signed [13:0] term;

    nuc_multiplier #(
        .A_WIDTH  (14),
        .B_WIDTH  (8),
        .A_SIGNED (1'b1),
        .B_SIGNED (1'b0)
    ) u_weighted (
        .clk     (clk),
        .enable  (slot_compute[STEP_DIVERGENCE]),
        .a       (divergence),
        .b       (weight),
        .product (weighted)
    );

    assign weighted_up      = weighted[7] & ((|weighted[6:0]) | weighted[8]);
    assign weighted_rounded = 15'(signed'(weighted[21:8])) + signed'({14'd0, weighted_up});

    always_ff @(posedge clk) begin
        if (slot_compute[STEP_TERM-1]) begin
            term <= saturate_14(weighted_rounded);
        end
    end

    // STEP
    logic [25:0]        stepped;
    logic               step_up;
    logic signed [16:0] step_negated;
    logic               step_hold;
    logic signed [11:0] step;

    nuc_multiplier #(
        .A_WIDTH  (14),
        .B_WIDTH  (12),
        .A_SIGNED (1'b1),
        .B_SIGNED (1'b0)
    ) u_stepped (
        .clk     (clk),
        .enable  (slot_compute[STEP_TERM]),
        .a       (term),
        .b       (config_mu),
        .product (stepped)
    );

    // -rne(v, 10) is ~floor(v / 1024) + 1 - up
    assign step_up      = stepped[9] & ((|stepped[8:0]) | stepped[10]);
    assign step_negated = ~17'(signed'(stepped[25:10])) + signed'({16'd0, ~step_up});
    assign step_hold    = ~slot_compute[STEP_STEP-1] | slot_frozen[STEP_STEP-1] | side_live[STEP_STEP-1][8] | edge_flag[STEP_STEP-1] | ~config_enable;

    always_ff @(posedge clk) begin
        if (slot_valid[STEP_STEP-1]) begin
            step <= step_hold ? 12'sd0 : saturate_12(24'(step_negated));
        end
    end

    // OFFSET UPDATE AND OUTPUT
    logic signed [16:0] offset_sum;

    assign offset_sum = 17'(signed'(upper_offset[STEP_STEP])) + 17'(step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_sof     <= 1'b0;
            out_sol     <= 1'b0;
            out_eol     <= 1'b0;
            out_flush   <= 1'b0;
            out_lastrow <= 1'b0;
            out_frozen  <= 1'b0;
        end else begin
            out_valid   <= slot_valid[LATENCY-1];
            out_sof     <= slot_top[LATENCY-1] & slot_sol[LATENCY-1];
            out_sol     <= slot_sol[LATENCY-1];
            out_eol     <= slot_eol[LATENCY-1];
            out_flush   <= slot_forward[LATENCY-1];
            out_lastrow <= slot_last[LATENCY-1];
            out_frozen  <= slot_frozen[LATENCY-1];
        end
    end

    always_ff @(posedge clk) begin
        if (slot_valid[LATENCY-1]) begin
            out_raw       <= upper_raw[LATENCY-1];
            out_offset    <= saturate_16(21'(offset_sum));
            out_side      <= above_side[LATENCY-1];
            out_side_live <= side_live[LATENCY-1];
        end
    end

    // STATISTICS
    logic        frame_end;
    logic [11:0] step_magnitude;
    logic [31:0] frame_count;
    logic [31:0] frame_sum;
    logic [31:0] west_count;
    logic [31:0] west_sum;
    logic [32:0] frame_sum_next;
    logic [32:0] total_count;
    logic [32:0] total_sum;

    assign frame_end      = out_valid & out_lastrow & out_eol;
    assign step_magnitude = step[11] ? 12'(-step) : 12'(step);
    assign frame_sum_next = {1'b0, frame_sum} + 33'(step_magnitude);
    assign total_count    = {1'b0, west_count} + {1'b0, frame_count};
    assign total_sum      = {1'b0, west_sum} + {1'b0, frame_sum};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_count     <= '0;
            west_sum       <= '0;
            frame_count    <= '0;
            frame_sum      <= '0;
            stat_out_count <= '0;
            stat_out_sum   <= '0;
            stat_out_valid <= 1'b0;
        end else begin
            if (stat_in_valid) begin
                west_count <= stat_in_count;
                west_sum   <= stat_in_sum;
            end
            stat_out_valid <= frame_end;
            if (frame_end) begin
                stat_out_count <= total_count[32] ? 32'hFFFF_FFFF : total_count[31:0];
                stat_out_sum   <= total_sum[32] ? 32'hFFFF_FFFF : total_sum[31:0];
                frame_count    <= '0;
                frame_sum      <= '0;
            end else if (slot_valid[LATENCY-1] && step != 12'sd0) begin
                if (frame_count != 32'hFFFF_FFFF) begin
                    frame_count <= frame_count + 32'd1;
                end
                frame_sum <= frame_sum_next[32] ? 32'hFFFF_FFFF : frame_sum_next[31:0];
            end
        end
    end

endmodule
