// APB3 slave on pclk and its four-phase request bridge into the clk domain.
module nuc_apb (
    // APB SIDE
    input  logic        pclk,
    input  logic        presetn,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,     // bits 1:0 ignored
    input  logic        apb_penable,   // pready is registered, so it rises only in the access phase
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_psel,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // REGISTER BUS
    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_valid,
    output logic        reg_write,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error
);

    typedef enum logic [2:0] {
        APB_SETTLE_0,
        APB_SETTLE_1,
        APB_WAIT_LOW,
        APB_IDLE,
        APB_REQUEST
    } apb_state_t;

    typedef enum logic [2:0] {
        MAIN_SETTLE_0,
        MAIN_SETTLE_1,
        MAIN_WAIT_LOW,
        MAIN_IDLE,
        MAIN_ACCESS
    } main_state_t;

    apb_state_t  apb_state;
    main_state_t main_state;

    logic        request;
    logic        request_seen;
    logic        acknowledge;
    logic        acknowledge_seen;
    logic        main_ready;
    logic        main_ready_seen;

    logic [11:2] hold_addr;
    logic        hold_write;
    logic [31:0] hold_wdata;
    logic [31:0] hold_rdata;
    logic        hold_error;
    logic [11:2] bus_addr;

    logic        apb_start;
    logic        take_up;

    // CROSSINGS
    nuc_sync u_sync_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_seen)
    );

    nuc_sync u_sync_acknowledge (
        .clk      (pclk),
        .rst_n    (presetn),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    nuc_sync u_sync_main_ready (
        .clk      (pclk),
        .rst_n    (presetn),
        .async_in (main_ready),
        .sync_out (main_ready_seen)
    );

    // APB SIDE CONTROL
    // The settle states let the synchronizers refill after presetn before
    // their outputs are trusted. A request still open when main_ready is seen
    // low completes with an error, since the clk side will not take it up
    // before it has seen the request low.
    assign apb_start = (apb_state == APB_IDLE) && apb_psel && main_ready_seen;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_state   <= APB_SETTLE_0;
            request     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else begin
            apb_pready <= 1'b0;

            unique case (apb_state)
                APB_SETTLE_0: begin
                    apb_state <= APB_SETTLE_1;
                end

                APB_SETTLE_1: begin
                    apb_state <= APB_WAIT_LOW;
                end

                APB_WAIT_LOW: begin
                    if (!acknowledge_seen) begin
                        apb_state <= APB_IDLE;
                    end
                end

                APB_IDLE: begin
                    if (apb_start) begin
                        request   <= 1'b1;
                        apb_state <= APB_REQUEST;
                    end else if (apb_psel) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= '0;
                        apb_state   <= APB_WAIT_LOW;
                    end
                end

                APB_REQUEST: begin
                    if (acknowledge_seen) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= hold_error;
                        apb_prdata  <= hold_rdata;
                        request     <= 1'b0;
                        apb_state   <= APB_WAIT_LOW;
                    end else if (!main_ready_seen) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= '0;
                        request     <= 1'b0;
                        apb_state   <= APB_WAIT_LOW;
                    end
                end
            endcase
        end
    end

    // REQUEST HOLDING REGISTERS
    // No reset, so a presetn that races the take-up cannot change what the
    // clk side samples.
    always_ff @(posedge pclk) begin
        if (apb_start) begin
            hold_addr  <= apb_paddr[11:2];
            hold_write <= apb_pwrite;
            hold_wdata <= apb_pwdata;
        end
    end

    // MAIN SIDE CONTROL
    // A request is taken up only after it has been seen low since rst_n, so a
    // request raised before or during the reset never acts late. main_ready
    // rises at that point and falls only with rst_n.
    assign take_up = (main_state == MAIN_IDLE) && request_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_state  <= MAIN_SETTLE_0;
            main_ready  <= 1'b0;
            acknowledge <= 1'b0;
            reg_valid   <= 1'b0;
        end else begin
            reg_valid <= take_up;

            unique case (main_state)
                MAIN_SETTLE_0: begin
                    main_state <= MAIN_SETTLE_1;
                end

                MAIN_SETTLE_1: begin
                    main_state <= MAIN_WAIT_LOW;
                end

                MAIN_WAIT_LOW: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        main_ready  <= 1'b1;
                        main_state  <= MAIN_IDLE;
                    end
                end

                MAIN_IDLE: begin
                    if (take_up) begin
                        main_state <= MAIN_ACCESS;
                    end
                end

                MAIN_ACCESS: begin
                    acknowledge <= 1'b1;
                    main_state  <= MAIN_WAIT_LOW;
                end
            endcase
        end
    end

    // REGISTER BUS
    // The held request is copied under take_up, so the pclk registers reach
    // only flops enabled from the request synchronizer.
    always_ff @(posedge clk) begin
        if (take_up) begin
            reg_write <= hold_write;
            bus_addr  <= hold_addr;
            reg_wdata <= hold_wdata;
        end
    end

    assign reg_addr = {bus_addr, 2'b00};

    // RESPONSE HOLDING REGISTERS
    always_ff @(posedge clk) begin
        if (reg_valid) begin
            hold_rdata <= reg_rdata;
            hold_error <= reg_error;
        end
    end

endmodule
