// Registers that load only in a step with the clock high, for a model in which steps are finer than the clock.
(* techmap_celltype = "$dff" *)
module clock_steps_dff (CLK, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1'b1;

    input              CLK;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;

    wire _TECHMAP_FAIL_ = !CLK_POLARITY;

    \$dffe #(
        .WIDTH        (WIDTH),
        .CLK_POLARITY (1'b1),
        .EN_POLARITY  (1'b1)
    ) _TECHMAP_REPLACE_ (
        .CLK (CLK),
        .EN  (CLK),
        .D   (D),
        .Q   (Q)
    );
endmodule

(* techmap_celltype = "$adff" *)
module clock_steps_adff (CLK, ARST, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1'b1;
    parameter ARST_POLARITY = 1'b1;
    parameter ARST_VALUE = 0;

    input              CLK;
    input              ARST;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;

    wire _TECHMAP_FAIL_ = !CLK_POLARITY;

    \$adffe #(
        .WIDTH         (WIDTH),
        .CLK_POLARITY  (1'b1),
        .EN_POLARITY   (1'b1),
        .ARST_POLARITY (ARST_POLARITY),
        .ARST_VALUE    (ARST_VALUE)
    ) _TECHMAP_REPLACE_ (
        .CLK  (CLK),
        .EN   (CLK),
        .ARST (ARST),
        .D    (D),
        .Q    (Q)
    );
endmodule

(* techmap_celltype = "$aldff" *)
module clock_steps_aldff (CLK, ALOAD, AD, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1'b1;
    parameter ALOAD_POLARITY = 1'b1;

    input              CLK;
    input              ALOAD;
    input  [WIDTH-1:0] AD;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;

    wire _TECHMAP_FAIL_ = !CLK_POLARITY;

    \$aldffe #(
        .WIDTH          (WIDTH),
        .CLK_POLARITY   (1'b1),
        .EN_POLARITY    (1'b1),
        .ALOAD_POLARITY (ALOAD_POLARITY)
    ) _TECHMAP_REPLACE_ (
        .CLK   (CLK),
        .EN    (CLK),
        .ALOAD (ALOAD),
        .AD    (AD),
        .D     (D),
        .Q     (Q)
    );
endmodule
