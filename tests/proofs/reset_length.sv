// Miter of two pixel inputs that differ in fv, with a monitor of the reset length.
module reset_length #(
    parameter EDGES = 1                // clock edges that every assertion of rst_n must contain, 0 for none
) (
    input  logic        clk,           // high in a step that ends with a clock edge
    input  logic        rst_n,

    input  logic [13:0] pix_in_data,
    input  logic        pix_in_fv,
    input  logic        pix_in_lv,
    input  logic [11:0] cfg_exp_width,
    input  logic [11:0] cfg_exp_height,

    output logic        proof_differ,  // an output of the unit differs
    output logic        proof_fact     // fv differs while rst_n is high, after legal resets only
);

    // UNITS
    logic rtl_fv;
    logic mutant_fv;

    proof_miter miter (
        .in_clk            (clk),
        .in_rst_n          (rst_n),
        .in_pix_in_data    (pix_in_data),
        .in_pix_in_fv      (pix_in_fv),
        .in_pix_in_lv      (pix_in_lv),
        .in_cfg_exp_width  (cfg_exp_width),
        .in_cfg_exp_height (cfg_exp_height),
        .rtl_fv            (rtl_fv),
        .mutant_fv         (mutant_fv),
        .trigger           (proof_differ)
    );

    // RESET LENGTH
    // The monitor steps with the model, not with clk, to see a reset that holds no edge.
    // An edge in the step that asserts rst_n counts, as the port registers are already reset.
    localparam logic [3:0] LIMIT = EDGES;

    logic       in_reset;
    logic [3:0] edges;
    logic [3:0] edges_now;
    logic       short_reset;
    logic       short_now;

    assign edges_now = rst_n ? 4'd0 : (in_reset ? edges : 4'd0) + {3'd0, clk};
    assign short_now = short_reset | (rst_n & in_reset & (edges < LIMIT));

    always @($global_clock) begin
        in_reset    <= ~rst_n;
        edges       <= (edges_now > LIMIT) ? LIMIT : edges_now;
        short_reset <= short_now;
    end

    assign proof_fact = rst_n & (rtl_fv != mutant_fv) & ~short_now;

endmodule
