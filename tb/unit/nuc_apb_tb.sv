// Unit test of the APB bridge and register file across both clocks and their resets.
`timescale 1ns/1ps
module nuc_apb_tb;

    localparam int WORDS = 40;

    // CLOCKS
    real          clk_period = 9.0;
    real          pclk_period = 20.0;
    real          main_reset_ns = 80.0;
    real          apb_reset_ns = 80.0;
    logic         clk;
    logic         pclk;

    // PINS
    logic         rst_pin_n;
    logic         presetn_pin;
    logic         clk_rst_n;
    logic         pclk_rst_n;

    logic [11:0]  apb_paddr;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    logic         reg_valid;
    logic         reg_write;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic [31:0]  reg_rdata;
    logic         reg_error;

    logic [4:0]   events;
    logic [15:0]  meas_line_period;
    logic [11:0]  meas_width;
    logic [11:0]  meas_height;
    logic         meas_valid;
    logic [31:0]  stat_count;
    logic [31:0]  stat_sum;
    logic         stat_valid;
    logic         frame_done;
    logic         frame_committed;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0]  cfg_motion_thr;
    logic [3:0]   cfg_td_shift;
    logic [3:0]   cfg_hist_min;
    logic [11:0]  cfg_exp_width;
    logic [11:0]  cfg_exp_height;
    logic [148:0] cfg_stage;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [31:0]  model [WORDS];
    int           errors = 0;
    int           apb_done [2][32];
    int           apb_taken [2][32];
    int           apb_dropped [2][32];
    int           main_ok [2][32];
    int           main_error [2][32];
    real          ready_window = 0.0;
    bit           apb_reset_seen = 1'b0;
    int           wait_least = 1000;
    int           wait_most = 0;

    // CLOCK GENERATION
    initial begin
        clk = 1'b0;
        #($urandom_range(0, 8999) / 1000.0);
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #($urandom_range(0, 19999) / 1000.0);
        forever #(pclk_period / 2.0) pclk = ~pclk;
    end

    // DESIGN
    nuc_reset_sync u_rst_clk (
        .clk       (clk),
        .rst_in_n  (rst_pin_n),
        .test_mode (1'b0),
        .rst_out_n (clk_rst_n)
    );

    nuc_reset_sync u_rst_pclk (
        .clk       (pclk),
        .rst_in_n  (presetn_pin),
        .test_mode (1'b0),
        .rst_out_n (pclk_rst_n)
    );

    nuc_apb u_apb (
        .pclk        (pclk),
        .presetn     (pclk_rst_n),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .reg_valid   (reg_valid),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .reg_error   (reg_error)
    );

    nuc_regs u_regs (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .cfg_motion_thr   (cfg_motion_thr),
        .cfg_td_shift     (cfg_td_shift),
        .cfg_hist_min     (cfg_hist_min),
        .cfg_exp_width    (cfg_exp_width),
        .cfg_exp_height   (cfg_exp_height),
        .cfg_stage        (cfg_stage),
        .ev_underrun      (events[0]),
        .ev_sync          (events[1]),
        .ev_overflow      (events[2]),
        .ev_geometry      (events[3]),
        .ev_frame_timing  (events[4]),
        .meas_line_period (meas_line_period),
        .meas_width       (meas_width),
        .meas_height      (meas_height),
        .meas_valid       (meas_valid),
        .stat_count       (stat_count),
        .stat_sum         (stat_sum),
        .stat_valid       (stat_valid),
        .frame_done       (frame_done),
        .frame_committed  (frame_committed)
    );

    // BUS MONITOR
    // Skipped at time zero, where the random start state has not met a reset yet.
    always @(negedge pclk) begin
        if ($time > 0) begin
            if (apb_pready && !(apb_psel && apb_penable)) begin
                $display("FAIL %0t: pready outside an access phase", $time);
                errors++;
            end
            if (apb_pready && !presetn_pin) begin
                $display("FAIL %0t: pready while presetn is low", $time);
                errors++;
            end
        end
    end

    // The master drops its transfer on any presetn pulse, however short.
    always @(negedge presetn_pin) begin
        apb_reset_seen = 1'b1;
    end

    // REGISTER MODEL
    function automatic bit mapped(input int word);
        return (word <= 8) || (word >= 16 && word <= 30) || (word >= 32 && word <= 38);
    endfunction

    function automatic bit writable(input int word);
        return (word >= 1 && word <= 8) || (word >= 16 && word <= 30);
    endfunction

    function automatic logic [31:0] reset_value(input int word);
        if (word >= 16 && word <= 30) begin
            return 32'd128;
        end
        case (word)
            0:       return 32'h4E55_4301;
            2:       return 32'd64;
            3:       return 32'd2;
            4:       return 32'd4096;
            5:       return 32'd64;
            6:       return 32'd4;
            7:       return 32'd1280;
            8:       return 32'd1024;
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [31:0] written_value(input int word, input logic [31:0] data);
        if (word >= 16 && word <= 30) begin
            return {24'd0, data[7:0]};
        end
        case (word)
            1:       return {31'd0, data[0]};
            2:       return {18'd0, data[13:0]};
            3:       return {28'd0, data[3:0]};
            4:       return {16'd0, data[15:0]};
            5:       return {20'd0, data[11:0]};
            6:       return {28'd0, data[3:0]};
            7:       return (data[11:0] == 12'd0) ? 32'd2048 : {20'd0, data[11:0]};
            8:       return {20'd0, data[11:0]};
            default: return model[word];
        endcase
    endfunction

    task automatic model_reset();
        for (int word = 0; word < WORDS; word++) begin
            model[word] = reset_value(word);
        end
    endtask

    // APB MASTER
    task automatic bus_idle();
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic next_cycle(input int count);
        repeat (count) @(posedge pclk);
        #0.2;
    endtask

    // Starts just after a pclk edge; drops the transfer when presetn asserts, as the master would.
    task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit aborted);
        int waits;
        waits   = 0;
        aborted = 1'b0;
        rdata   = '0;
        error   = 1'b0;
        if (!presetn_pin) begin
            aborted = 1'b1;
            return;
        end
        apb_reset_seen = 1'b0;
        apb_paddr      = addr;
        apb_pwrite     = write;
        apb_pwdata     = wdata;
        apb_psel       = 1'b1;
        apb_penable    = 1'b0;
        next_cycle(1);
        if (apb_reset_seen) begin
            bus_idle();
            aborted = 1'b1;
            return;
        end
        apb_penable = 1'b1;
        forever begin
            @(negedge pclk);
            if (apb_reset_seen) begin
                bus_idle();
                aborted = 1'b1;
                return;
            end
            if (apb_pready) begin
                break;
            end
            waits++;
            if (waits > 2000) begin
                $display("FAIL %0t: transfer to %h never completes", $time, addr);
                $display("UNIT FAIL nuc_apb");
                $finish;
            end
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        if (!error && rst_pin_n) begin
            wait_least = (waits < wait_least) ? waits : wait_least;
            wait_most  = (waits > wait_most) ? waits : wait_most;
        end
        next_cycle(1);
        if (apb_reset_seen) begin
            aborted = 1'b1;
        end
        bus_idle();
    endtask

    task automatic wait_presetn_high();
        while (!presetn_pin) begin
            next_cycle(1);
        end
    endtask

    task automatic read_expect(input int word, input logic [31:0] want, input logic want_error);
        logic [31:0] rdata;
        logic        error;
        bit          aborted;
        transfer(1'b0, 12'(word * 4), '0, rdata, error, aborted);
        if (aborted || rdata !== want || error !== want_error) begin
            $display("FAIL %0t: read word %0d got %h/%0b want %h/%0b", $time, word, rdata, error, want, want_error);
            errors++;
        end
    endtask

    task automatic write_expect(input int word, input logic [31:0] data, input logic want_error);
        logic [31:0] rdata;
        logic        error;
        bit          aborted;
        transfer(1'b1, 12'(word * 4), data, rdata, error, aborted);
        if (aborted || error !== want_error) begin
            $display("FAIL %0t: write word %0d error %0b want %0b", $time, word, error, want_error);
            errors++;
        end
        if (!want_error) begin
            model[word] = written_value(word, data);
        end
    endtask

    task automatic check_all(input string when);
        int errors_before;
        errors_before = errors;
        for (int word = 0; word < WORDS; word++) begin
            if (mapped(word)) begin
                read_expect(word, model[word], 1'b0);
            end else begin
                read_expect(word, '0, 1'b1);
            end
        end
        if (errors != errors_before) begin
            $display("FAIL %0t: register dump after %s", $time, when);
        end
    endtask

    // CLK-SIDE STIMULUS
    task automatic clk_pulse(input logic [4:0] event_bits, input logic stat, input logic meas,
                             input logic done, input logic committed);
        @(posedge clk);
        #0.2;
        events          = event_bits;
        stat_valid      = stat;
        meas_valid      = meas;
        frame_done      = done;
        frame_committed = committed;
        @(posedge clk);
        #0.2;
        events          = '0;
        stat_valid      = 1'b0;
        meas_valid      = 1'b0;
        frame_done      = 1'b0;
    endtask

    // TEST STEPS
    function automatic int random_writable();
        int word;
        do begin
            word = $urandom_range(2, 30);
        end while (!writable(word));
        return word;
    endfunction

    // A value for the word that differs from both its reset value and avoid.
    function automatic logic [31:0] fresh_value(input int word, input logic [31:0] avoid);
        logic [31:0] data;
        do begin
            data = $urandom;
        end while (written_value(word, data) == reset_value(word) || written_value(word, data) == avoid);
        return data;
    endfunction

    task automatic random_traffic(input int count);
        int          word;
        logic [31:0] data;
        for (int i = 0; i < count; i++) begin
            word = $urandom_range(0, WORDS - 1);
            if ($urandom_range(0, 1) == 1) begin
                data = $urandom;
                if (writable(word)) begin
                    write_expect(word, data, 1'b0);
                end else begin
                    write_expect(word, data, !mapped(word));
                end
            end else begin
                read_expect(word, mapped(word) ? model[word] : 32'd0, !mapped(word));
            end
            next_cycle($urandom_range(0, 3));
        end
    endtask

    // One reset pulse hits a read or a write at pclk cycle offset of its start.
    task automatic reset_in_transfer(input bit main, input bit apb, input logic write, input int offset);
        int          word;
        logic [31:0] old_value;
        logic [31:0] data;
        logic [31:0] want;
        logic [31:0] rdata;
        logic        error;
        bit          aborted;

        word = random_writable();
        write_expect(word, fresh_value(word, model[word]), 1'b0);
        old_value = model[word];
        data      = fresh_value(word, old_value);
        want      = written_value(word, data);
        next_cycle(10 + $urandom_range(0, 2));

        fork
            transfer(write, 12'(word * 4), data, rdata, error, aborted);
            begin
                next_cycle(offset);
                #($urandom_range(0, int'(pclk_period * 1000.0) - 1) / 1000.0);
                if (main) begin
                    rst_pin_n = 1'b0;
                end
                if (apb) begin
                    presetn_pin = 1'b0;
                end
                fork
                    if (main) begin
                        #(main_reset_ns) rst_pin_n = 1'b1;
                    end
                    if (apb) begin
                        #(apb_reset_ns) presetn_pin = 1'b1;
                    end
                join
            end
        join

        wait_presetn_high();
        next_cycle(20);

        if (main) begin
            // the main reset clears everything and no access may act after it
            if (!aborted) begin
                if (error && rdata !== '0) begin
                    $display("FAIL %0t: error completion with data %h", $time, rdata);
                    errors++;
                end
                if (!error && !write && rdata !== old_value) begin
                    $display("FAIL %0t: read across rst_n got %h want %h", $time, rdata, old_value);
                    errors++;
                end
                if (error) begin
                    main_error[write][offset]++;
                end else begin
                    main_ok[write][offset]++;
                end
            end
            model_reset();
        end else if (write) begin
            // a completed write has acted, a dropped one acted fully or not at all
            logic [31:0] now;
            logic        now_error;
            bit          now_aborted;
            if (!aborted && error) begin
                $display("FAIL %0t: write completed with an error across presetn", $time);
                errors++;
            end
            transfer(1'b0, 12'(word * 4), '0, now, now_error, now_aborted);
            if (!aborted) begin
                apb_done[1][offset]++;
            end else if (now === want) begin
                apb_taken[1][offset]++;
            end else begin
                apb_dropped[1][offset]++;
            end
            if (now === want) begin
                model[word] = want;
            end
            if (!aborted && now !== want) begin
                $display("FAIL %0t: completed write to word %0d lost across presetn", $time, word);
                errors++;
            end
            if (now !== want && now !== old_value) begin
                $display("FAIL %0t: word %0d holds %h after presetn, neither %h nor %h",
                         $time, word, now, old_value, want);
                errors++;
            end
        end else begin
            if (!aborted && (error || rdata !== old_value)) begin
                $display("FAIL %0t: read across presetn got %h/%0b", $time, rdata, error);
                errors++;
            end
            if (aborted) begin
                apb_dropped[0][offset]++;
            end else begin
                apb_done[0][offset]++;
            end
        end

        check_all($sformatf("reset %0b%0b write %0b offset %0d", main, apb, write, offset));
    endtask

    // An access in the first pclk cycle after a reset pin rises.
    task automatic access_after_reset(input bit main, input bit apb);
        int          word;
        logic [31:0] data;
        logic [31:0] rdata;
        logic        error;
        bit          aborted;
        real         released;

        word = random_writable();
        data = fresh_value(word, model[word]);
        next_cycle($urandom_range(0, 5));
        #($urandom_range(0, int'(pclk_period * 1000.0) - 1) / 1000.0);
        if (main) begin
            rst_pin_n = 1'b0;
        end
        if (apb) begin
            presetn_pin = 1'b0;
        end
        #(main ? main_reset_ns : apb_reset_ns);
        rst_pin_n   = 1'b1;
        presetn_pin = 1'b1;
        released    = $realtime;
        if (main) begin
            model_reset();
        end

        next_cycle(1);
        transfer(1'b1, 12'(word * 4), data, rdata, error, aborted);
        if (aborted) begin
            $display("FAIL %0t: first access after reset aborted", $time);
            errors++;
        end
        if (error) begin
            if (!main) begin
                $display("FAIL %0t: first access after presetn alone failed", $time);
                errors++;
            end
            if (rdata !== '0) begin
                $display("FAIL %0t: error completion with data %h", $time, rdata);
                errors++;
            end
        end else begin
            model[word] = written_value(word, data);
        end
        next_cycle(20);
        read_expect(word, model[word], 1'b0);

        // the main side is ready again within a bounded window
        if (main) begin
            rst_pin_n = 1'b0;
            #(main_reset_ns);
            rst_pin_n = 1'b1;
            released  = $realtime;
            model_reset();
            next_cycle(1);
            forever begin
                real started;
                started = $realtime;
                transfer(1'b0, 12'h000, '0, rdata, error, aborted);
                if (!error) begin
                    if (started - released > ready_window) begin
                        ready_window = started - released;
                    end
                    break;
                end
            end
        end

        check_all($sformatf("first access after reset %0b%0b", main, apb));
    endtask

    // MAIN SEQUENCE
    initial begin
        int seed_value;
        if ($value$plusargs("main_reset_ns=%f", main_reset_ns)) begin
            $display("main reset pulse %0.1f ns", main_reset_ns);
        end
        if ($value$plusargs("apb_reset_ns=%f", apb_reset_ns)) begin
            $display("apb reset pulse %0.1f ns", apb_reset_ns);
        end
        if ($value$plusargs("seed=%d", seed_value)) begin
            void'($urandom(seed_value));
        end
        pclk_period = 20.0 + $urandom_range(1, 150) / 1000.0;
        $display("pclk period %0.3f ns", pclk_period);

        rst_pin_n        = 1'b0;
        presetn_pin      = 1'b0;
        apb_paddr        = '0;
        apb_pwrite       = 1'b0;
        apb_pwdata       = '0;
        bus_idle();
        events           = '0;
        meas_line_period = '0;
        meas_width       = '0;
        meas_height      = '0;
        meas_valid       = 1'b0;
        stat_count       = '0;
        stat_sum         = '0;
        stat_valid       = 1'b0;
        frame_done       = 1'b0;
        frame_committed  = 1'b0;
        for (int i = 0; i < 2; i++) begin
            for (int j = 0; j < 32; j++) begin
                apb_done[i][j]    = 0;
                apb_taken[i][j]   = 0;
                apb_dropped[i][j] = 0;
                main_ok[i][j]     = 0;
                main_error[i][j]  = 0;
            end
        end
        model_reset();

        // a long first reset, so that both reset synchronizers see clock edges
        #200;
        rst_pin_n   = 1'b1;
        presetn_pin = 1'b1;
        next_cycle(12);

        // map, reset values and ordinary traffic
        for (int word = 0; word < 1024; word++) begin
            if (word < WORDS && mapped(word)) begin
                read_expect(word, model[word], 1'b0);
            end else begin
                read_expect(word, '0, 1'b1);
            end
        end
        write_expect(0, 32'hFFFF_FFFF, 1'b0);
        write_expect(36, 32'hFFFF_FFFF, 1'b0);
        write_expect(9, 32'hFFFF_FFFF, 1'b1);
        write_expect(31, 32'hFFFF_FFFF, 1'b1);
        random_traffic(300);
        check_all("traffic");

        // sticky errors and frame results
        clk_pulse(5'b10110, 1'b0, 1'b0, 1'b0, 1'b0);
        model[32] = 32'b10110;
        read_expect(32, model[32], 1'b0);
        write_expect(32, 32'b00110, 1'b0);
        model[32] = 32'b10000;
        read_expect(32, model[32], 1'b0);
        stat_count       = 32'd123456;
        stat_sum         = 32'hDEAD_BEEF;
        meas_line_period = 16'd1296;
        meas_width       = 12'd1280;
        meas_height      = 12'd1024;
        clk_pulse(5'b00001, 1'b1, 1'b1, 1'b1, 1'b1);
        model[32] = 32'b10001;
        model[33] = 32'd1;
        model[34] = 32'd123456;
        model[35] = 32'hDEAD_BEEF;
        model[36] = 32'd1296;
        model[37] = {4'd0, 12'd1024, 4'd0, 12'd1280};
        model[38] = 32'd1;
        check_all("frame results");

        // main side held in reset: every access fails with no effect
        rst_pin_n = 1'b0;
        model_reset();
        next_cycle(4);
        for (int i = 0; i < 20; i++) begin
            logic [31:0] rdata;
            logic        error;
            bit          aborted;
            transfer(i[0], 12'($urandom_range(1, 8) * 4), $urandom, rdata, error, aborted);
            if (!error || rdata !== '0) begin
                $display("FAIL %0t: access during rst_n got %h/%0b", $time, rdata, error);
                errors++;
            end
            next_cycle($urandom_range(0, 2));
        end
        rst_pin_n = 1'b1;
        next_cycle(20);
        check_all("accesses during rst_n");

        // each reset alone and both in each cycle of a transfer
        for (int offset = 0; offset < 20; offset++) begin
            for (int write = 0; write < 2; write++) begin
                reset_in_transfer(1'b0, 1'b1, write[0], offset);
                reset_in_transfer(1'b1, 1'b0, write[0], offset);
                reset_in_transfer(1'b1, 1'b1, write[0], offset);
            end
        end

        // an access in the first cycle after each reset
        for (int i = 0; i < 8; i++) begin
            access_after_reset(1'b0, 1'b1);
            access_after_reset(1'b1, 1'b0);
            access_after_reset(1'b1, 1'b1);
        end

        random_traffic(100);
        check_all("end");

        // OUTCOMES BY RESET OFFSET
        for (int offset = 0; offset < 20; offset++) begin
            $display("offset %2d  presetn write: done %0d taken %0d dropped %0d  read: done %0d aborted %0d  rst_n write: ok %0d error %0d  read: ok %0d error %0d",
                     offset, apb_done[1][offset], apb_taken[1][offset], apb_dropped[1][offset],
                     apb_done[0][offset], apb_dropped[0][offset],
                     main_ok[1][offset], main_error[1][offset], main_ok[0][offset], main_error[0][offset]);
        end
        $display("main side ready %0.1f ns after rst_n rose (longest seen)", ready_window);
        $display("wait states of a completed access: %0d to %0d", wait_least, wait_most);

        if (errors == 0) begin
            $display("UNIT PASS nuc_apb");
        end else begin
            $display("UNIT FAIL nuc_apb: %0d errors", errors);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #50ms;
        $display("UNIT FAIL nuc_apb: watchdog");
        $finish;
    end

endmodule
