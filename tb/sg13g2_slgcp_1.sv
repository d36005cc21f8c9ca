// Clock gate with test enable, written from the state table of its Liberty view.
module sg13g2_slgcp_1 (
    input  GATE,
    input  SCE,
    input  CLK,
    output GCLK
);

    logic enable;

    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
