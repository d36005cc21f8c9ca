
    // MUTANT LOW WEIGHTS
    // Stage 1 of the mutant loads its low weights in every clock but its own load clock, and
    // a later stage loads the mutant copy of the stage before at its own load clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proof_mutant_low <= '0;
        end else if (FOLLOW ? !weights_low_load : weights_low_load) begin
            proof_mutant_low <= FOLLOW ? in_cfg_stage[59:0] : proof_mutant_in;
        end
    end

    assign proof_differ = slot_compute[STEP_NORMAL] & ~slot_frozen[STEP_NORMAL] & (proof_mutant_low != config_shadow[59:0]);
