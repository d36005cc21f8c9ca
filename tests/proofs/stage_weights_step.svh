
    // MUTANT COPY OF THE WEIGHT TO STEP PIPELINE
    // Where both operands of a product match the RTL's, the copy takes the RTL's product, which
    // is the same function of the same values. Elsewhere the product is free.
    logic [127:0]       mutant_table;
    logic [7:0]         mutant_weight;
    logic               weighted_same;
    logic [21:0]        mutant_weighted;
    logic               mutant_weighted_up;
    logic signed [14:0] mutant_weighted_rounded;
    logic signed [13:0] mutant_term;
    logic               stepped_same;
    logic [25:0]        mutant_stepped;
    logic               mutant_step_up;
    logic signed [16:0] mutant_step_negated;
    logic signed [11:0] mutant_step;

    assign mutant_table = {8'd0, config_weights[119:60], proof_mutant_low};

    always_ff @(posedge clk) begin
        if (slot_compute[STEP_NORMAL]) begin
            mutant_weight <= mutant_table[8*code+:8];
        end
        if (slot_compute[STEP_DIVERGENCE]) begin
            weighted_same <= mutant_weight == weight;
        end
        if (slot_compute[STEP_TERM-1]) begin
            mutant_term <= saturate_14(mutant_weighted_rounded);
        end
        if (slot_compute[STEP_TERM]) begin
            stepped_same <= mutant_term == term;
        end
        if (slot_valid[STEP_STEP-1]) begin
            mutant_step <= step_hold ? 12'sd0 : saturate_12(24'(mutant_step_negated));
        end
    end

    assign mutant_weighted         = weighted_same ? weighted : proof_weighted;
    assign mutant_weighted_up      = mutant_weighted[7] & ((|mutant_weighted[6:0]) | mutant_weighted[8]);
    assign mutant_weighted_rounded = 15'(signed'(mutant_weighted[21:8])) + signed'({14'd0, mutant_weighted_up});
    assign mutant_stepped          = stepped_same ? stepped : proof_stepped;
    assign mutant_step_up          = mutant_stepped[9] & ((|mutant_stepped[8:0]) | mutant_stepped[10]);
    assign mutant_step_negated     = ~17'(signed'(mutant_stepped[25:10])) + signed'({16'd0, ~mutant_step_up});

    // EQUAL STEPS FROM EQUAL LIVE WEIGHTS
    logic proof_started = 1'b0;
    logic weights_read;

    assign weights_read = slot_compute[STEP_NORMAL] & ~slot_frozen[STEP_NORMAL] & ~(SKIP_ROW_START & slot_sol[STEP_NORMAL]);

    always_ff @(posedge clk) begin
        proof_started <= 1'b1;
    end

    always_comb begin
        if (!proof_started) begin
            assume (!rst_n);
        end
        if (rst_n) begin
            assume (!weights_read || proof_mutant_low == config_shadow[59:0]);
            assert (!slot_valid[LATENCY-1] || mutant_step == step);
        end
    end
