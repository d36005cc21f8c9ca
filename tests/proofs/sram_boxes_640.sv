// The derivative's 512-word line memories as empty boxes, whose pins the proofs turn into ports.
(* blackbox *)
module nuc_sram_512x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);
endmodule

(* blackbox *)
module nuc_sram_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
endmodule
