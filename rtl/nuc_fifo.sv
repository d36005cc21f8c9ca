// Shift-register FIFO whose head is always entry 0, so no read multiplexer follows a pointer.
module nuc_fifo #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             push_taken,
    input  logic             pop,
    output logic [WIDTH-1:0] head_data,
    output logic             head_valid,
    output logic             ready       // registered, low in reset and while full
);

    logic [WIDTH-1:0] entry [DEPTH];
    logic [WIDTH-1:0] entry_above [DEPTH];
    logic [DEPTH-1:0] occupied;
    logic [DEPTH:0]   occupied_padded;
    logic [DEPTH-1:0] occupied_shifted;
    logic [DEPTH-1:0] write_here;
    logic [DEPTH-1:0] occupied_next;

    // OCCUPANCY AFTER THE POP
    assign occupied_padded = {1'b0, occupied};

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            occupied_shifted[i] = pop ? occupied_padded[i+1] : occupied_padded[i];
        end
    end

    assign push_taken = push & ~occupied_shifted[DEPTH-1];

    // WRITE POSITION
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i == 0) begin
                write_here[i] = push_taken & ~occupied_shifted[i];
            end else begin
                write_here[i] = push_taken & ~occupied_shifted[i] & occupied_shifted[i-1];
            end
            occupied_next[i] = occupied_shifted[i] | write_here[i];
        end
    end

    // STORAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= '0;
            ready    <= 1'b0;
        end else begin
            occupied <= occupied_next;
            ready    <= ~occupied_next[DEPTH-1];
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        if (i == DEPTH - 1) begin : g_top
            assign entry_above[i] = '0;
        end else begin : g_inner
            assign entry_above[i] = entry[i+1];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry[i] <= '0;
            end else if (write_here[i]) begin
                entry[i] <= push_data;
            end else if (pop && occupied_padded[i+1]) begin
                entry[i] <= entry_above[i];
            end
        end
    end

    assign head_data  = entry[0];
    assign head_valid = occupied[0];

endmodule
