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
    logic [DEPTH:0]   first_free;
    logic [DEPTH-1:0] load;
    logic [DEPTH-1:0] take_above;
    logic [DEPTH-1:0] occupied_next;

    // WRITE POSITION
    // The first free entry comes from the occupancy alone. Push and pop, which arrive late,
    // then only gate the loads and pick the shifted form.
    assign occupied_padded = {1'b0, occupied};

    always_comb begin
        for (int i = 0; i <= DEPTH; i++) begin
            if (i == 0) begin
                first_free[i] = ~occupied_padded[i];
            end else begin
                first_free[i] = ~occupied_padded[i] & occupied_padded[i-1];
            end
        end
    end

    assign push_taken = push & (pop | ~occupied[DEPTH-1]);

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            load[i]          = pop ? (occupied_padded[i+1] | (push & first_free[i+1])) : (push & first_free[i]);
            take_above[i]    = pop & ~first_free[i+1];
            occupied_next[i] = pop ? (occupied_padded[i+1] | (push & first_free[i+1])) : (occupied[i] | (push & first_free[i]));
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
            end else if (load[i]) begin
                entry[i] <= take_above[i] ? entry_above[i] : push_data;
            end
        end
    end

    assign head_data  = entry[0];
    assign head_valid = occupied[0];

endmodule
