// ------------------------------------------------------------------
// trk_regfile_tb.sv    Unit testbench of the register file
// ------------------------------------------------------------------

`timescale 1ns/1ps

module trk_regfile_tb;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         running = 1'b1;

    logic         rst_n_pin = 1'b0;
    logic         presetn_pin = 1'b0;
    logic         core_rst_n;
    logic         presetn;

    logic [11:0]  paddr = '0;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [31:0]  pwdata = '0;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;

    logic [46:0]  config_bundle;
    logic         config_request;
    logic         config_acknowledge;
    logic         core_ready;
    logic [115:0] status_bundle;
    logic         status_request;
    logic         status_acknowledge;

    // The clocks stop at the end, so the run ends with an empty event queue
    // and the verdict stays the last line. pclk starts at an odd phase.
    initial begin
        while (running) begin
            #3.7035;
            clk = !clk;
        end
    end

    initial begin
        #3.3;
        while (running) begin
            pclk = !pclk;
            #10;
        end
    end

    trk_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n_pin),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    trk_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn_pin),
        .test_mode (1'b0),
        .rst_n_out (presetn)
    );

    trk_regfile dut (.*);

    // ------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------

    int          errors = 0;
    int          checks = 0;
    int unsigned seed = 32'h2468_ace1;

    function automatic int unsigned random_next();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------
    // Core model, clk domain
    // ------------------------------------------------------------------

    // The core takes an open bundle at random cycles while accepting, holds
    // its ready level low for 80 cycles after a reset and sends its status
    // like the sequencer.
    logic         core_accepting = 1'b1;
    logic         request_seen;
    logic [46:0]  applied;
    int           applied_count = 0;
    int           ready_count;
    logic         status_acknowledge_seen;
    logic [115:0] status_value = '0;
    logic         status_fresh;

    trk_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (config_request),
        .q     (request_seen)
    );

    trk_sync u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_seen)
    );

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_acknowledge <= 1'b0;
            applied <= '1;
            core_ready <= 1'b0;
            ready_count <= 0;
            status_bundle <= '0;
            status_request <= 1'b0;
            status_fresh <= 1'b1;
        end else begin
            if (request_seen != config_acknowledge && core_accepting && random_next() % 4 == 0) begin
                applied <= config_bundle;
                applied_count <= applied_count + 1;
                config_acknowledge <= request_seen;
            end

            if (ready_count < 80) begin
                ready_count <= ready_count + 1;
            end else begin
                core_ready <= 1'b1;
            end

            if (core_ready && status_request == status_acknowledge_seen &&
                    (status_fresh || status_value != status_bundle)) begin
                status_bundle <= status_value;
                status_request <= !status_request;
                status_fresh <= 1'b0;
            end
        end
    end

    // The bundle must not move while the core sees an open request.
    logic        open_before = 1'b0;
    logic [46:0] bundle_before;

    always @(posedge clk) begin
        if (core_rst_n && open_before && request_seen != config_acknowledge) begin
            check(config_bundle === bundle_before,
                  $sformatf("bundle changed from %h to %h during an open request", bundle_before, config_bundle));
        end
        open_before <= core_rst_n && request_seen != config_acknowledge;
        bundle_before <= config_bundle;
    end

    // ------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------

    logic        enable;
    logic        step2;
    logic        acquire;
    logic [10:0] initial_x;
    logic [10:0] initial_y;
    logic [10:0] width;
    logic [10:0] height;

    // Bundles launched since the last presetn, taken at the request toggle
    logic [46:0] launched [$];
    logic        request_last = 1'b0;

    always @(negedge pclk) begin
        if (presetn && config_request != request_last) begin
            launched.push_back(config_bundle);
        end
        request_last = config_request;
    end

    always @(negedge presetn) begin
        launched.delete();
        enable = 1'b0;
        step2 = 1'b0;
        acquire = 1'b0;
        initial_x = '0;
        initial_y = '0;
        width = '0;
        height = '0;
    end

    function automatic logic [46:0] expected_bundle();
        return {acquire, enable, step2, initial_y, initial_x, height, width};
    endfunction

    function automatic bit index_error(input logic write, input logic [11:0] address);
        int index;
        index = int'(address[11:2]);
        return index > 11 || (write && !(index inside {1, 2, 3}));
    endfunction

    function automatic logic [31:0] expected_read(input logic [11:0] address);
        logic [115:0] status;
        status = status_bundle;
        case (int'(address[11:2]))
            0: return 32'h4C42_5054;
            1: return {29'd0, step2, 1'b0, enable};
            2: return {5'd0, initial_y, 5'd0, initial_x};
            3: return {5'd0, height, 5'd0, width};
            5: return {5'd0, status[21:11], 5'd0, status[10:0]};
            6: return {20'd0, status[33:22]};
            7: return {16'd0, status[49:34]};
            8: return {16'd0, status[65:50]};
            9: return {16'd0, status[81:66]};
            10: return {16'd0, status[97:82]};
            11: return {16'd0, status[113:98]};
            default: return 32'd0;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    // Checks at every falling pclk edge
    int pclk_edges = 0;

    // pready is 0 in reset and rises on the first pclk edge after the
    // release of the synchronized reset.
    logic ready_expected = 1'b0;

    always @(posedge pclk or negedge presetn) begin
        ready_expected <= presetn;
    end

    always @(negedge pclk) begin
        pclk_edges++;
        if (pclk_edges > 2) begin
            check(pready === ready_expected, "pready is not the synchronized reset delayed by one pclk edge");
            if (!(psel && penable)) begin
                check(prdata === 32'd0 && pslverr === 1'b0, "prdata or pslverr outside an access cycle");
            end else if (pwrite) begin
                check(prdata === 32'd0, "prdata in a write");
            end
        end
    end

    // One transfer. With immediate set, the setup cycle starts in the
    // current cycle, so the caller must be just after a rising edge. Returns
    // the number of access cycles.
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input bit immediate, output logic [31:0] read_data, output logic error,
                                output int access_cycles);
        if (!immediate) begin
            @(posedge pclk);
            #1;
        end
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        access_cycles = 0;
        forever begin
            @(negedge pclk);
            access_cycles++;
            if (pready) begin
                break;
            end
        end
        read_data = prdata;
        error = pslverr;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'(random_next());
        pwdata = random_next();

        if (write && !index_error(write, address)) begin
            case (int'(address[11:2]))
                1: begin
                    enable = data[0];
                    step2 = data[2];
                    acquire = acquire ^ data[1];
                end
                2: begin
                    initial_x = data[10:0];
                    initial_y = data[26:16];
                end
                default: begin
                    width = data[10:0];
                    height = data[26:16];
                end
            endcase
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic        error;
        int          cycles;
        apb_transfer(1'b1, address, data, 1'b0, read_data, error, cycles);
        check(error == index_error(1'b1, address),
              $sformatf("write %h: pslverr %b", address, error));
        check(cycles == 1, $sformatf("write %h took %0d access cycles", address, cycles));
    endtask

    task automatic read_register(input logic [11:0] address);
        logic [31:0] read_data;
        logic        error;
        int          cycles;
        apb_transfer(1'b0, address, 32'd0, 1'b0, read_data, error, cycles);
        check(error == index_error(1'b0, address),
              $sformatf("read %h: pslverr %b", address, error));
        if (address[11:2] != 10'd4) begin
            check(read_data == expected_read(address),
                  $sformatf("read %h: %h, expected %h", address, read_data, expected_read(address)));
        end
    endtask

    task automatic read_status(input logic [3:0] expected);
        logic [31:0] read_data;
        logic        error;
        int          cycles;
        apb_transfer(1'b0, 12'h010, 32'd0, 1'b0, read_data, error, cycles);
        check(read_data == {28'd0, expected} && !error,
              $sformatf("STATUS %h, expected %h", read_data, expected));
    endtask

    task automatic read_all();
        for (int index = 0; index < 12; index++) begin
            read_register(12'(4 * index + int'(random_next() % 4)));
        end
    endtask

    // ------------------------------------------------------------------
    // Scenario helpers
    // ------------------------------------------------------------------

    task automatic wait_pclk(input int cycles);
        repeat (cycles) @(posedge pclk);
        #1;
    endtask

    // Waits until the core holds the registers and checks the bundle.
    task automatic settle(input string where);
        wait_pclk(60);
        check(request_seen == config_acknowledge && dut.config_request == config_acknowledge,
              $sformatf("%s: request still open", where));
        check(applied == expected_bundle(),
              $sformatf("%s: core holds %h, expected %h", where, applied, expected_bundle()));
        read_status({status_bundle[115:114], 1'b0, core_ready});
    endtask

    task automatic core_reset();
        @(posedge clk);
        #1;
        rst_n_pin = 1'b0;
        status_value = '0;
        repeat (3) @(posedge clk);
        #1;
        rst_n_pin = 1'b1;
    endtask

    task automatic apb_reset(input int cycles);
        @(posedge pclk);
        #2;
        presetn_pin = 1'b0;
        repeat (cycles) @(posedge pclk);
        #2;
        presetn_pin = 1'b1;
    endtask

    // Makes the request toggle equal to the wanted value with the core
    // idle, by writing the same CTRL again.
    task automatic request_parity(input logic value);
        if (dut.config_request != value) begin
            write_register(12'h004, {29'd0, step2, 1'b0, enable});
            settle("parity");
        end
    endtask

    // The setup cycle is placed in the first pclk cycle after the release
    // of the presetn pin, so the access meets one wait state.
    task automatic write_through_release(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic        error;
        int          cycles;
        apb_reset(2);
        @(posedge pclk);
        #1;
        check(!presetn, "setup cycle after the synchronized release");
        apb_transfer(1'b1, address, data, 1'b1, read_data, error, cycles);
        check(!error && cycles == 2, $sformatf("write %h through the release: %0d access cycles", address, cycles));
    endtask

    // After presetn the reset values go out first, and written registers
    // follow in exactly one more transfer.
    task automatic check_resend(input string where, input bit written);
        settle(where);
        check(launched.size() == (written ? 2 : 1),
              $sformatf("%s: %0d transfers after presetn, expected %0d", where, launched.size(), written ? 2 : 1));
        if (launched.size() > 0) begin
            check(launched[0] == '0, $sformatf("%s: first transfer after presetn carries %h", where, launched[0]));
        end
        if (written && launched.size() > 1) begin
            check(launched[1] == expected_bundle(),
                  $sformatf("%s: second transfer carries %h, expected %h", where, launched[1], expected_bundle()));
        end
    endtask

    // A single write of CTRL = 0x3 after presetn, in the last transfer
    task automatic check_acquire(input string where);
        logic [1:0] bits;
        bits = launched.size() > 0 ? launched[$][46:45] : 2'bxx;
        check(bits === 2'b11, $sformatf("%s: acquire and enable %b in the transfer of CTRL = 0x3, expected 11",
                                        where, bits));
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    logic [31:0] read_data;
    logic        error;
    int          cycles;
    int          count;

    initial begin
        // Reset values, read while the core is still in reset
        wait_pclk(5);
        check(pready == 1'b0, "pready in reset");
        presetn_pin = 1'b1;
        @(posedge presetn);
        #1;
        read_all();
        read_status(4'b0000);
        read_register(12'h030);
        read_register(12'hFFC);
        check(applied_count == 0 && config_request == 1'b0, "transfer before the core was ready");

        // The ready rise sends the registers
        rst_n_pin = 1'b1;
        wait_pclk(10);
        check(config_request == 1'b0, "transfer while the core clears");
        settle("ready rise");
        check(applied_count == 1, $sformatf("%0d transfers after the ready rise", applied_count));

        // Field masks, address bits 1:0, errors
        write_register(12'h004, 32'hFFFF_FFFF);
        write_register(12'h009, 32'hFFFF_FFFF);
        write_register(12'h00E, 32'hFFFF_FFFF);
        read_all();
        settle("masks");
        write_register(12'h008, 32'h0123_0456);
        write_register(12'h00C, 32'h0030_0040);
        write_register(12'h004, 32'h0000_0001);
        read_all();
        settle("fields");
        count = applied_count;
        write_register(12'h000, 32'hFFFF_FFFF);
        write_register(12'h010, 32'hFFFF_FFFF);
        write_register(12'h014, 32'hFFFF_FFFF);
        write_register(12'h02C, 32'hFFFF_FFFF);
        write_register(12'h030, 32'hFFFF_FFFF);
        write_register(12'h800, 32'hFFFF_FFFF);
        read_register(12'h034);
        read_register(12'hFFF);
        read_all();
        settle("errors");
        check(applied_count == count, "a refused write started a transfer");

        // Back-to-back transfers without an idle cycle
        @(posedge pclk);
        #1;
        psel = 1'b1;
        pwrite = 1'b1;
        paddr = 12'h00C;
        pwdata = 32'h0111_0222;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        @(posedge pclk);
        #1;
        width = 11'h222;
        height = 11'h111;
        penable = 1'b0;
        pwrite = 1'b0;
        @(negedge pclk);
        check(prdata == 32'd0, "prdata in a setup cycle");
        @(posedge pclk);
        #1;
        penable = 1'b1;
        @(negedge pclk);
        check(prdata == 32'h0111_0222 && pready && !pslverr, $sformatf("back-to-back read %h", prdata));
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
        settle("back to back");

        // Odd and even numbers of acquire writes in one transfer
        for (int writes = 1; writes <= 4; writes++) begin
            core_accepting = 1'b0;
            write_register(12'h00C, 32'h0030_0040 + 32'(writes));
            wait_pclk(3);
            for (int n = 0; n < writes; n++) begin
                write_register(12'h004, 32'h0000_0003);
                read_status({status_bundle[115:114], 1'b1, core_ready});
            end
            core_accepting = 1'b1;
            settle($sformatf("%0d acquire writes", writes));
            check(applied[46] == acquire, "acquire toggle");
        end

        // Status transfers
        for (int n = 0; n < 12; n++) begin
            @(posedge clk);
            #1;
            status_value = 116'({random_next(), random_next(), random_next(), random_next()});
            wait_pclk(6 + int'(random_next() % 6));
            read_all();
            read_status({status_bundle[115:114], 1'b0, 1'b1});
        end

        // Core reset with the request closed, then open
        core_reset();
        settle("core reset");

        // Writes to a core that is not ready wait for its ready level
        core_reset();
        wait_pclk(3);
        write_register(12'h004, 32'h0000_0005);
        read_status({status_bundle[115:114], 1'b1, 1'b0});
        wait_pclk(10);
        read_status({status_bundle[115:114], 1'b1, 1'b0});
        settle("write to a clearing core");
        read_all();
        check(status_bundle == '0, "status after a core reset");
        for (int n = 0; n < 6; n++) begin
            core_accepting = 1'b0;
            write_register(12'h008, random_next());
            wait_pclk(int'(random_next() % 4));
            core_reset();
            wait_pclk(int'(random_next() % 30));
            core_accepting = 1'b1;
            settle("core reset during a request");
        end

        // presetn alone during an open request
        core_accepting = 1'b0;
        write_register(12'h00C, 32'h0050_0060);
        wait_pclk(3);
        apb_reset(3);
        @(posedge presetn);
        wait_pclk(10);
        core_accepting = 1'b1;
        settle("presetn during a request");
        read_all();

        // presetn alone at random times around the acknowledge
        for (int n = 0; n < 16; n++) begin
            write_register(12'h00C, random_next());
            write_register(12'h004, random_next());
            wait_pclk(int'(random_next() % 6));
            repeat (int'(random_next() % 20)) #1;
            apb_reset(1 + int'(random_next() % 3));
            @(posedge presetn);
            #1;
            if (n % 2 == 0) begin
                write_register(12'h008, random_next());
            end
            settle("presetn around the acknowledge");
        end

        // A write in the first cycle after the release, with its setup cycle
        // there or in reset, on a core that saw its last request closed
        for (int n = 0; n < 8; n++) begin
            request_parity(1'(n % 2));
            core_accepting = 1'b0;
            if (n < 4) begin
                apb_reset(2);
                @(posedge presetn);
                #1;
                apb_transfer(1'b1, 12'h004, 32'h0000_0007, 1'b1, read_data, error, cycles);
                check(!error && cycles == 1, "write in the first cycle after presetn");
            end else begin
                fork
                    apb_reset(3);
                    begin
                        wait_pclk(1);
                        apb_transfer(1'b1, 12'h008, random_next(), 1'b0, read_data, error, cycles);
                    end
                    begin
                        wait_pclk(4);
                        check(psel && penable && !pready, "access held in reset");
                    end
                join
                check(!error && cycles > 1, "write through the release");
            end
            wait_pclk(12);
            core_accepting = 1'b1;
            settle("write after presetn");
            read_all();
        end

        // A read whose access cycles begin in reset
        fork
            apb_reset(3);
            begin
                wait_pclk(1);
                apb_transfer(1'b0, 12'h000, 32'd0, 1'b0, read_data, error, cycles);
            end
        join
        check(!error && cycles > 1 && read_data == 32'h4C42_5054,
              $sformatf("read through the release: %h", read_data));
        settle("read through the release");

        // Writes that meet the wait state after presetn take effect once
        for (int n = 0; n < 6; n++) begin
            request_parity(1'(n / 3));
            case (n % 3)
                0: begin
                    write_through_release(12'h004, 32'h0000_0003);
                    check_resend("CTRL through the release", 1'b1);
                    check_acquire("CTRL through the release");
                end
                1: begin
                    write_through_release(12'h008, random_next());
                    check_resend("INIT_POS through the release", 1'b1);
                end
                default: begin
                    write_through_release(12'h00C, random_next());
                    check_resend("FRAME_SIZE through the release", 1'b1);
                end
            endcase
            read_all();
        end

        // No write after presetn, with the core ready throughout
        for (int n = 0; n < 2; n++) begin
            request_parity(1'(n));
            apb_reset(2);
            check_resend("no write after presetn", 1'b0);
        end

        // Writes held back by a core that is not ready, then by the stale
        // request that presetn leaves open
        for (int n = 0; n < 2; n++) begin
            request_parity(1'(n));
            if (n == 0) begin
                core_reset();
            end else begin
                core_accepting = 1'b0;
            end
            apb_reset(2);
            @(posedge presetn);
            #1;
            write_register(12'h004, 32'h0000_0003);
            write_register(12'h008, random_next());
            write_register(12'h00C, random_next());
            check(launched.size() == 0, "transfer before the writes");
            core_accepting = 1'b1;
            check_resend(n == 0 ? "writes before the ready rise" : "writes during the stale request", 1'b1);
            check_acquire(n == 0 ? "writes before the ready rise" : "writes during the stale request");
        end

        $display("%0d checks, %0d errors, %0d transfers", checks, errors, applied_count);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        running = 1'b0;
    end

    initial begin
        #2ms;
        if (running) begin
            $display("timeout");
            $display("FAIL");
            running = 1'b0;
        end
    end

endmodule
