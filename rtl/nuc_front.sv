// Mask front end: temporal difference, dilated motion mask, history and weight code of each pixel.
module nuc_front (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [13:0]  cfg_motion_thr,
    input  logic [3:0]   cfg_td_shift,
    input  logic [3:0]   cfg_hist_min,
    input  logic [148:0] cfg_stage,

    input  logic         in_valid,
    input  logic         in_sof,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic         in_flush,
    input  logic         in_frozen,
    input  logic [13:0]  in_raw,
    input  logic [15:0]  in_offset,
    input  logic [13:0]  in_prev_raw,
    input  logic [3:0]   in_hist,
    input  logic         in_nobeat,

    output logic [148:0] out_cfg_stage,

    output logic         out_valid,
    output logic         out_sof,
    output logic         out_sol,
    output logic         out_eol,
    output logic         out_flush,
    output logic         out_lastrow,
    output logic         out_frozen,
    output logic [13:0]  out_raw,
    output logic [15:0]  out_offset,
    output logic [8:0]   out_side
);

    localparam int LATENCY = 8;

    // Record of one pixel in line memory 1
    localparam int RECORD = 10;
    localparam int MOTION = 9;

    // SHADOW CONFIGURATION
    // The shadow loads with the first pixel of a frame, one clock before that pixel's
    // threshold and shift are applied.
    logic [13:0] motion_thr;
    logic [3:0]  td_shift;
    logic [3:0]  hist_min;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            motion_thr    <= '0;
            td_shift      <= '0;
            hist_min      <= '0;
            out_cfg_stage <= '0;
        end else if (in_valid && in_sof) begin
            motion_thr    <= cfg_motion_thr;
            td_shift      <= cfg_td_shift;
            hist_min      <= cfg_hist_min;
            out_cfg_stage <= cfg_stage;
        end
    end

    // TEMPORAL DIFFERENCE
    logic [14:0] difference;
    logic [13:0] magnitude_now;

    assign difference    = {1'b0, in_raw} - {1'b0, in_prev_raw};
    assign magnitude_now = difference[14] ? 14'(-difference) : difference[13:0];

    // ROW POSITION
    // Row y-1 and row y-2 exist only from the second and third real row, and for the first flush row.
    logic [10:0] x;
    logic [10:0] x_now;
    logic [1:0]  rows;
    logic        flush_seen;
    logic [1:0]  rows_before;
    logic        above_now;
    logic        above2_now;
    logic        row_above;
    logic        row_above2;
    logic        above;
    logic        above2;

    assign x_now       = in_sol ? 11'd0 : x + 11'd1;
    assign rows_before = in_sof ? 2'd0 : rows;
    assign above_now   = in_flush ? (~flush_seen & (rows != 2'd0)) : (rows_before != 2'd0);
    assign above2_now  = in_flush ? (~flush_seen & (rows == 2'd2)) : (rows_before == 2'd2);
    assign above       = in_sol ? above_now : row_above;
    assign above2      = in_sol ? above2_now : row_above2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x          <= '0;
            rows       <= '0;
            flush_seen <= 1'b0;
            row_above  <= 1'b0;
            row_above2 <= 1'b0;
        end else if (in_valid) begin
            x <= x_now;

            if (in_sol) begin
                row_above  <= above_now;
                row_above2 <= above2_now;
            end

            if (in_sof) begin
                rows       <= 2'd1;
                flush_seen <= 1'b0;
            end else if (in_sol && in_flush) begin
                flush_seen <= 1'b1;
            end else if (in_sol && rows != 2'd2) begin
                rows <= rows + 2'd1;
            end
        end
    end

    // PIPELINE
    // Stage k holds the pixel that was on the inputs k clocks before.
    logic [8:1]  valid_pipe;
    logic [8:1]  sof_pipe;
    logic [8:1]  sol_pipe;
    logic [8:1]  eol_pipe;
    logic [8:1]  flush_pipe;
    logic [8:1]  frozen_pipe;
    logic [13:0] raw_pipe [1:8];
    logic [15:0] offset_pipe [1:8];
    logic [6:1]  even_pipe;
    logic [6:2]  motion_pipe;
    logic [7:1]  above_pipe;
    logic [6:1]  above2_pipe;
    logic [9:0]  address_pipe [1:4];
    logic [13:0] magnitude_1;
    logic [3:0]  hist_1;
    logic        nobeat_1;
    logic [RECORD-1:0] record_2;

    // CODE AND MOTION
    logic              real_1;
    logic [13:0]       magnitude_shifted;
    logic [3:0]        code;
    logic              motion;
    logic [RECORD-1:0] record;

    assign real_1            = valid_pipe[1] & ~flush_pipe[1];
    assign magnitude_shifted = magnitude_1 >> td_shift;
    assign code              = (magnitude_shifted > 14'd15) ? 4'd15 : magnitude_shifted[3:0];
    assign motion            = magnitude_1 > motion_thr;
    assign record            = real_1 ? {motion, hist_1, code, nobeat_1} : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe  <= '0;
            sof_pipe    <= '0;
            sol_pipe    <= '0;
            eol_pipe    <= '0;
            flush_pipe  <= '0;
            frozen_pipe <= '0;
            even_pipe   <= '0;
            motion_pipe <= '0;
            above_pipe  <= '0;
            above2_pipe <= '0;
        end else begin
            valid_pipe  <= {valid_pipe[7:1], in_valid};
            sof_pipe    <= {sof_pipe[7:1], in_valid & in_sof};
            sol_pipe    <= {sol_pipe[7:1], in_sol};
            eol_pipe    <= {eol_pipe[7:1], in_eol};
            flush_pipe  <= {flush_pipe[7:1], in_flush};
            frozen_pipe <= {frozen_pipe[7:1], in_frozen};
            even_pipe   <= {even_pipe[5:1], ~x_now[0]};
            motion_pipe <= {motion_pipe[5:2], record[MOTION]};
            above_pipe  <= {above_pipe[6:1], in_valid & above};
            above2_pipe <= {above2_pipe[5:1], in_valid & above2};
        end
    end

    always_ff @(posedge clk) begin
        raw_pipe[1]     <= in_raw;
        offset_pipe[1]  <= in_offset;
        address_pipe[1] <= x_now[10:1];
        magnitude_1     <= magnitude_now;
        hist_1          <= in_hist;
        nobeat_1        <= in_nobeat;
        record_2        <= record;
        for (int k = 2; k <= 8; k++) begin
            raw_pipe[k]    <= raw_pipe[k-1];
            offset_pipe[k] <= offset_pipe[k-1];
        end
        for (int k = 2; k <= 4; k++) begin
            address_pipe[k] <= address_pipe[k-1];
        end
    end

    // LINE MEMORY 1
    // Two pixels a word: the even pixel reads the word of row y, the odd pixel's clock writes
    // row y+1 into it. The odd record goes straight into the write data to meet that clock.
    logic              ram1_enable;
    logic              ram1_write;
    logic [9:0]        ram1_address;
    logic [31:0]       ram1_write_data;
    logic [31:0]       ram1_read_data;
    logic [RECORD-1:0] odd_record;
    logic              ram1_store;
    logic              ram1_fetch;

    assign odd_record = (valid_pipe[1] & ~sol_pipe[1]) ? record : '0;
    assign ram1_store = valid_pipe[2] & even_pipe[2] & ~flush_pipe[2];
    assign ram1_fetch = valid_pipe[1] & even_pipe[1] & above_pipe[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram1_enable  <= 1'b0;
            ram1_write   <= 1'b0;
            ram1_address <= '0;
        end else begin
            ram1_enable <= ram1_store | ram1_fetch;
            ram1_write  <= ram1_store;
            if (ram1_store) begin
                ram1_address <= address_pipe[2];
            end else if (ram1_fetch) begin
                ram1_address <= address_pipe[1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ram1_store) begin
            ram1_write_data <= {12'd0, odd_record, record_2};
        end
    end

    nuc_sram_1024x32 u_ram1 (
        .clk        (clk),
        .enable     (ram1_enable),
        .write      (ram1_write),
        .address    (ram1_address),
        .write_data (ram1_write_data),
        .read_data  (ram1_read_data)
    );

    // LINE MEMORY 2
    // Row y's motion bits move from memory 1 to memory 2 one word at a time, two clocks behind.
    logic        ram2_enable;
    logic        ram2_write;
    logic [9:0]  ram2_address;
    logic [31:0] ram2_write_data;
    logic [31:0] ram2_read_data;
    logic        ram2_store;
    logic        ram2_fetch;
    logic [31:0] row_word;           // memory 1 word of row y
    logic [31:0] above2_word;        // memory 2 word of row y-1

    assign ram2_store = valid_pipe[4] & even_pipe[4] & above_pipe[4];
    assign ram2_fetch = valid_pipe[3] & even_pipe[3] & above2_pipe[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram2_enable  <= 1'b0;
            ram2_write   <= 1'b0;
            ram2_address <= '0;
        end else begin
            ram2_enable <= ram2_store | ram2_fetch;
            ram2_write  <= ram2_store;
            if (ram2_store) begin
                ram2_address <= address_pipe[4];
            end else if (ram2_fetch) begin
                ram2_address <= address_pipe[3];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ram2_store) begin
            ram2_write_data <= {30'd0, row_word[RECORD+MOTION], row_word[MOTION]};
        end
    end

    nuc_sram_1024x32 u_ram2 (
        .clk        (clk),
        .enable     (ram2_enable),
        .write      (ram2_write),
        .address    (ram2_address),
        .write_data (ram2_write_data),
        .read_data  (ram2_read_data)
    );

    // READ DATA
    // Both memories hold their read data until the next read, so these registers load every clock.
    logic [2*RECORD-1:0] row_pair;

    always_ff @(posedge clk) begin
        row_word    <= ram1_read_data;
        above2_word <= ram2_read_data;
    end

    always_ff @(posedge clk) begin
        if (valid_pipe[5] && even_pipe[5]) begin
            row_pair <= row_word[2*RECORD-1:0];
        end
    end

    // VERTICAL OR
    logic [RECORD-1:0] row_record;
    logic              vertical_6;
    logic              vertical_7;
    logic              vertical_8;
    logic [8:0]        row_fields_7;
    logic              above2_motion;

    assign row_record    = even_pipe[6] ? row_pair[RECORD-1:0] : row_pair[2*RECORD-1:RECORD];
    assign above2_motion = even_pipe[6] ? above2_word[0] : above2_word[1];
    assign vertical_6    = motion_pipe[6]
                         | (above_pipe[6] & row_record[MOTION])
                         | (above2_pipe[6] & above2_motion);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vertical_7 <= 1'b0;
            vertical_8 <= 1'b0;
        end else begin
            vertical_7 <= vertical_6;
            vertical_8 <= vertical_7;
        end
    end

    always_ff @(posedge clk) begin
        row_fields_7 <= row_record[8:0];
    end

    // DILATION AND HISTORY
    logic       dilated;
    logic [3:0] history;
    logic [3:0] history_new;
    logic       row_nobeat;
    logic       masked;

    assign history     = row_fields_7[8:5];
    assign row_nobeat  = row_fields_7[0];
    assign dilated     = vertical_7 | (~sol_pipe[7] & vertical_8) | (~eol_pipe[7] & vertical_6);
    assign history_new = (row_nobeat | dilated) ? 4'd0 : (history == 4'd15) ? 4'd15 : history + 4'd1;
    assign masked      = dilated | row_nobeat | (history_new < hist_min);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_side <= '0;
        end else if (above_pipe[7]) begin
            out_side <= {masked, row_fields_7[4:1], history_new};
        end else begin
            out_side <= '0;
        end
    end

    // OUTPUT STREAM
    assign out_valid   = valid_pipe[8];
    assign out_sof     = sof_pipe[8];
    assign out_sol     = sol_pipe[8];
    assign out_eol     = eol_pipe[8];
    assign out_flush   = flush_pipe[8];
    assign out_lastrow = 1'b0;
    assign out_frozen  = frozen_pipe[8];
    assign out_raw     = raw_pipe[8];
    assign out_offset  = offset_pipe[8];

endmodule
