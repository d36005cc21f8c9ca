// Normalized gradient: sat12(rne(g * y1, 20 - sh/2)).
module nuc_normalize (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_gradient,
    input  logic [15:0] in_root,
    input  logic [3:0]  in_shift_half,
    output logic [11:0] out_normal
);

    localparam int LATENCY = 3;

    logic [LATENCY-1:1] valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[LATENCY-2:1], in_valid};
        end
    end

    // PRODUCT
    logic [31:0] scaled;
    logic [11:0] shift_select;
    logic [3:0]  mask_shift_half;

    nuc_multiplier #(
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .A_SIGNED (1'b1),
        .B_SIGNED (1'b0)
    ) u_scaled (
        .clk     (clk),
        .enable  (in_valid),
        .a       (in_gradient),
        .b       (in_root),
        .product (scaled)
    );

    // The shift is held one-hot for the shifter and binary for the masks, so that no flop drives
    // more than 32 loads
    always_ff @(posedge clk) begin
        if (in_valid) begin
            for (int shift = 0; shift < 12; shift++) begin
                shift_select[shift] <= in_shift_half == 4'(shift);
            end
            mask_shift_half <= in_shift_half;
        end
    end

    // ROUNDING SHIFT
    // rne(v, 20 - h) is taken as rne(w, 20) with w = v << h. Only bits 31:19 of w are shifted,
    // while masks on v give the sticky bits and the overflow above bit 31.
    logic [12:0] shifted;
    logic [18:0] sticky_mask;
    logic [10:0] overflow_mask;
    logic [11:0] floor;
    logic        guard;
    logic        sticky;
    logic        overflow;
    logic        negative;

    always_comb begin
        shifted = '0;
        for (int shift = 0; shift < 12; shift++) begin
            if (shift_select[shift]) begin
                shifted = shifted | scaled[19-shift+:13];
            end
        end
        for (int i = 0; i < 19; i++) begin
            sticky_mask[i] = (5'(i) + {1'b0, mask_shift_half}) <= 5'd18;
        end
        for (int j = 0; j < 11; j++) begin
            overflow_mask[j] = (5'(j) + {1'b0, mask_shift_half}) >= 5'd11;
        end
    end

    always_ff @(posedge clk) begin
        if (valid[1]) begin
            floor    <= shifted[12:1];
            guard    <= shifted[0];
            sticky   <= |(scaled[18:0] & sticky_mask);
            overflow <= |((scaled[30:20] ^ {11{scaled[31]}}) & overflow_mask);
            negative <= scaled[31];
        end
    end

    // ROUND AND SATURATE
    logic               round_up;
    logic signed [12:0] rounded;

    assign round_up = guard & (sticky | floor[0]);
    assign rounded  = 13'(signed'(floor)) + signed'({12'd0, round_up});

    always_ff @(posedge clk) begin
        if (valid[2]) begin
            if (overflow) begin
                out_normal <= negative ? 12'h800 : 12'h7FF;
            end else if (rounded > 13'sd2047) begin
                out_normal <= 12'h7FF;
            end else begin
                out_normal <= rounded[11:0];
            end
        end
    end

endmodule
