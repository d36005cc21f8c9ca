// Two-clock multiplier: two half products registered, their sum left to the next clock.
module nuc_multiplier #(
    parameter int A_WIDTH  = 16,
    parameter int B_WIDTH  = 16,
    parameter bit A_SIGNED = 1'b0,
    parameter bit B_SIGNED = 1'b0
) (
    input  logic                       clk,
    input  logic                       enable,
    input  logic [A_WIDTH-1:0]         a,
    input  logic [B_WIDTH-1:0]         b,
    output logic [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int LOW_WIDTH     = B_WIDTH / 2;
    localparam int HIGH_WIDTH    = B_WIDTH - LOW_WIDTH;
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    logic signed [A_WIDTH:0]            a_extended;
    logic signed [LOW_WIDTH:0]          b_low;
    logic signed [HIGH_WIDTH:0]         b_high;
    logic signed [A_WIDTH+LOW_WIDTH:0]  partial_low;
    logic signed [A_WIDTH+HIGH_WIDTH:0] partial_high;

    // HALF PRODUCTS
    assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};
    assign b_low      = {1'b0, b[LOW_WIDTH-1:0]};
    assign b_high     = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]};

    always_ff @(posedge clk) begin
        if (enable) begin
            partial_low  <= a_extended * b_low;
            partial_high <= a_extended * b_high;
        end
    end

    // FINAL SUM
    assign product = PRODUCT_WIDTH'(partial_low) + (PRODUCT_WIDTH'(partial_high) << LOW_WIDTH);

endmodule
