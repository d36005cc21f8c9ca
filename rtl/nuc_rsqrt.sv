// Reciprocal square root of the squared gradient: table seed and one Newton step.
module nuc_rsqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_square,
    output logic [15:0] out_root,
    output logic [15:0] out_root_copy,
    output logic [3:0]  out_shift_half
);

    localparam int LATENCY = 7;

    logic [LATENCY-1:1] valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[LATENCY-2:1], in_valid};
        end
    end

    // NORMALIZATION
    logic [3:0]  shift_half;
    logic [31:0] normalized;
    logic [5:0]  index;
    logic [15:0] seed;

    // The square is at least 256, so a pair among bits 31 to 8 is never zero
    always_comb begin
        shift_half = 4'd11;
        for (int pair = 4; pair <= 15; pair++) begin
            if (in_square[2*pair+:2] != 2'b00) begin
                shift_half = 4'(15 - pair);
            end
        end
    end

    assign normalized = in_square << {shift_half, 1'b0};
    assign index      = normalized[31] ? {1'b1, normalized[30:26]} : {1'b0, normalized[29:25]};

    nuc_rsqrt_rom u_rom (
        .index (index),
        .value (seed)
    );

    logic [15:0] seed_1;
    logic [15:0] mantissa_1;
    logic [3:0]  shift_half_1;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            seed_1       <= seed;
            mantissa_1   <= normalized[31:16];
            shift_half_1 <= shift_half;
        end
    end

    // SEED SQUARED
    logic [31:0] seed_square;
    logic [15:0] seed_2;
    logic [15:0] mantissa_2;
    logic [3:0]  shift_half_2;

    nuc_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_seed_square (
        .clk     (clk),
        .enable  (valid[1]),
        .a       (seed_1),
        .b       (seed_1),
        .product (seed_square)
    );

    always_ff @(posedge clk) begin
        if (valid[1]) begin
            seed_2       <= seed_1;
            mantissa_2   <= mantissa_1;
            shift_half_2 <= shift_half_1;
        end
    end

    // a = satu16(rne(y0 * y0, 15))
    logic        square_up;
    logic [17:0] square_rounded;
    logic [15:0] square_term_3;
    logic [15:0] seed_3;
    logic [15:0] mantissa_3;
    logic [3:0]  shift_half_3;

    assign square_up      = seed_square[14] & ((|seed_square[13:0]) | seed_square[15]);
    assign square_rounded = {1'b0, seed_square[31:15]} + {17'd0, square_up};

    always_ff @(posedge clk) begin
        if (valid[2]) begin
            square_term_3 <= (square_rounded > 18'hFFFF) ? 16'hFFFF : square_rounded[15:0];
            seed_3        <= seed_2;
            mantissa_3    <= mantissa_2;
            shift_half_3  <= shift_half_2;
        end
    end

    // MANTISSA TIMES SEED SQUARED
    logic [31:0] scaled;
    logic [15:0] seed_4;
    logic [3:0]  shift_half_4;

    nuc_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_scaled (
        .clk     (clk),
        .enable  (valid[3]),
        .a       (mantissa_3),
        .b       (square_term_3),
        .product (scaled)
    );

    always_ff @(posedge clk) begin
        if (valid[3]) begin
            seed_4       <= seed_3;
            shift_half_4 <= shift_half_3;
        end
    end

    // b = satu17(rne(m * a, 14)), t3 = sat(3 * 2**15 - b, 0, 2**17 - 1)
    logic        scaled_up;
    logic [18:0] scaled_rounded;
    logic [16:0] newton_term_5;
    logic [15:0] seed_5;
    logic [3:0]  shift_half_5;

    assign scaled_up      = scaled[13] & ((|scaled[12:0]) | scaled[14]);
    assign scaled_rounded = {1'b0, scaled[31:14]} + {18'd0, scaled_up};

    // Saturating b at 2**17 - 1 first would change nothing, as any b above 3 * 2**15 gives t3 = 0
    always_ff @(posedge clk) begin
        if (valid[4]) begin
            newton_term_5 <= (scaled_rounded > 19'd98304) ? 17'd0 : 17'(19'd98304 - scaled_rounded);
            seed_5        <= seed_4;
            shift_half_5  <= shift_half_4;
        end
    end

    // SEED TIMES NEWTON TERM
    logic [32:0] refined;
    logic [3:0]  shift_half_6;

    nuc_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (17)
    ) u_refined (
        .clk     (clk),
        .enable  (valid[5]),
        .a       (seed_5),
        .b       (newton_term_5),
        .product (refined)
    );

    always_ff @(posedge clk) begin
        if (valid[5]) begin
            shift_half_6 <= shift_half_5;
        end
    end

    // y1 = satu16(rne(y0 * t3, 16))
    logic        refined_up;
    logic [17:0] refined_rounded;

    assign refined_up      = refined[15] & ((|refined[14:0]) | refined[16]);
    assign refined_rounded = {1'b0, refined[32:16]} + {17'd0, refined_up};

    logic [15:0] root;

    assign root = (refined_rounded > 18'hFFFF) ? 16'hFFFF : refined_rounded[15:0];

    // The equal copy feeds the second normalization, so that no flop drives more than 32 loads
    always_ff @(posedge clk) begin
        if (valid[6]) begin
            out_root       <= root;
            out_root_copy  <= root;
            out_shift_half <= shift_half_6;
        end
    end

endmodule
