// ------------------------------------------------------------------
// trk_capture_tb.sv    Unit testbench of the region capture
// ------------------------------------------------------------------

`timescale 1ns/1ps

module trk_capture_tb;

    localparam int WIDTH = 64;
    localparam int HEIGHT = 48;
    localparam int BEATS = WIDTH / 4;
    localparam int REGION = 40;
    localparam int FRAMES = 20;
    localparam int KEY_ROW = 128;

    logic        clk = 1'b0;
    logic        running = 1'b1;
    logic        rst_n;
    logic [31:0] pix_data = '0;
    logic        pix_valid = 1'b0;
    logic        pix_frame_start = 1'b0;
    logic        pix_line_start = 1'b0;
    logic        frame_start;
    logic        capture_go = 1'b0;
    logic [10:0] origin_x = '0;
    logic [10:0] origin_y = '0;
    logic        region_last;
    logic        region_done;
    logic        read_enable = 1'b0;
    logic [7:0]  read_address0 = '0;
    logic [7:0]  read_address1 = '0;
    logic [31:0] read_data0;
    logic [31:0] read_data1;

    // The clock stops at the end, so the verdict stays the last line
    initial begin
        while (running) begin
            #5;
            clk = !clk;
        end
    end

    trk_capture dut (.*);

    // ------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------

    int          errors = 0;
    int          checks = 0;
    int unsigned seed = 32'h0C0F_FEE5;

    // Linear congruential generator, so that every simulator draws the
    // same sequence
    function automatic int unsigned random_word();
        seed = seed * 32'd1664525 + 32'd1013904223;
        return {seed[23:8], seed[31:16]};
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random_word() % limit;
    endfunction

    function automatic logic [7:0] pixel_of(int frame, int x, int y);
        return 8'(((x * 31 + y * 17 + frame * 53) ^ (x * y)) + frame);
    endfunction

    // Pixels as the stream placed them, by frame, row and column
    logic [7:0]  placed [FRAMES * 64 * KEY_ROW];

    function automatic int key(int frame, int row, int column);
        return (frame * 64 + row) * KEY_ROW + column;
    endfunction

    // Sequencer stand-in: answers a frame start one cycle later, with
    // the origin valid only in that cycle
    logic        go_enable = 1'b0;
    logic [10:0] go_x = '0;
    logic [10:0] go_y = '0;

    always @(posedge clk) begin
        capture_go <= frame_start && go_enable;
        if (frame_start && go_enable) begin
            origin_x <= go_x;
            origin_y <= go_y;
        end else begin
            origin_x <= 11'(random_word());
            origin_y <= 11'(random_word());
        end
    end

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    function automatic logic [31:0] bank_word(int bank, int address);
        if (bank == 0) begin
            return dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        end
        return dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    task automatic scramble_banks();
        for (int address = 0; address < 256; address++) begin
            dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = random_word();
            dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = random_word();
        end
    endtask

    function automatic logic [31:0] expected_word(int frame, int ox, int oy, int r, int w);
        logic [31:0] word;
        for (int k = 0; k < 4; k++) begin
            word[8*k +: 8] = placed[key(frame, oy + r, ox + 4 * w + k)];
        end
        return word;
    endfunction

    task automatic check_region(string name, int frame, int ox, int oy);
        int wrong = 0;
        for (int r = 0; r < REGION; r++) begin
            for (int w = 0; w < REGION / 4; w++) begin
                logic [31:0] expected = expected_word(frame, ox, oy, r, w);
                logic [31:0] actual = bank_word(r % 2, (r / 2) * 10 + w);
                checks++;
                if (actual !== expected) begin
                    if (wrong < 4) begin
                        $display("ERROR %s: row %0d word %0d is %08h, expected %08h", name, r, w, actual, expected);
                    end
                    wrong++;
                end
            end
        end
        errors += wrong;
    endtask

    // Every region_done is checked against the next expected region at
    // the edge that sees it, which also shows that the last word was
    // already written.
    string       expected_name [$];
    int          expected_frame [$];
    int          expected_x [$];
    int          expected_y [$];
    int          done_count = 0;

    task automatic expect_region(string name, int frame, int ox, int oy);
        expected_name.push_back(name);
        expected_frame.push_back(frame);
        expected_x.push_back(ox);
        expected_y.push_back(oy);
    endtask

    // The last beat is flagged three cycles ahead of the last write
    logic [2:0] last_delayed = '0;

    always @(posedge clk) begin
        last_delayed <= {last_delayed[1:0], region_last === 1'b1};
        if ((region_done === 1'b1) != last_delayed[2]) begin
            $display("ERROR region_done %b, region_last three cycles earlier %b", region_done, last_delayed[2]);
            errors++;
        end
    end

    always @(posedge clk) begin
        if (region_done) begin
            done_count++;
            checks++;
            if (expected_frame.size() == 0) begin
                $display("ERROR region_done without a complete region");
                errors++;
            end else begin
                check_region(expected_name.pop_front(), expected_frame.pop_front(),
                             expected_x.pop_front(), expected_y.pop_front());
            end
        end
    end

    task automatic check_all_done(string name);
        checks++;
        if (expected_frame.size() != 0) begin
            $display("ERROR %s: %0d regions never signalled", name, expected_frame.size());
            errors++;
            expected_name.delete();
            expected_frame.delete();
            expected_x.delete();
            expected_y.delete();
        end
    endtask

    // ------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------

    task automatic idle_cycle();
        @(negedge clk);
        pix_valid = 1'b0;
        pix_data = random_word();
        pix_frame_start = 1'(random_below(2));
        pix_line_start = 1'(random_below(2));
    endtask

    task automatic blank(int cycles);
        repeat (cycles) begin
            idle_cycle();
        end
    endtask

    // Sends rows 0 to rows - 1 of a frame with random gaps, leaving out the
    // line start of row missing_row. A frame start begins row 0 and a line
    // start the next row, and the bench records where each pixel lands.
    task automatic send_frame(int frame, int rows, int missing_row);
        int row = 0;
        int beat = 0;
        for (int y = 0; y < rows; y++) begin
            for (int b = 0; b < BEATS; b++) begin
                while (random_below(4) == 0) begin
                    idle_cycle();
                end
                @(negedge clk);
                pix_valid = 1'b1;
                pix_frame_start = y == 0 && b == 0;
                pix_line_start = b == 0 && y != missing_row && (y != 0 || random_below(2) == 1);
                for (int k = 0; k < 4; k++) begin
                    pix_data[8*k +: 8] = pixel_of(frame, 4 * b + k, y);
                end
                if (pix_frame_start) begin
                    row = 0;
                    beat = 0;
                end else if (pix_line_start) begin
                    row++;
                    beat = 0;
                end else begin
                    beat++;
                end
                for (int k = 0; k < 4; k++) begin
                    placed[key(frame, row, 4 * beat + k)] = pix_data[8*k +: 8];
                end
            end
        end
    endtask

    // One frame with capture_go, blanking after it
    task automatic tracked_frame(string name, int frame, int ox, int oy, int missing_row, bit complete);
        scramble_banks();
        go_enable = 1'b1;
        go_x = 11'(ox);
        go_y = 11'(oy);
        if (complete) begin
            expect_region(name, frame, ox, oy);
        end
        send_frame(frame, HEIGHT, missing_row);
        blank(8);
        check_all_done(name);
    endtask

    // ------------------------------------------------------------------
    // Array-side reads
    // ------------------------------------------------------------------

    // A read presented in cycle c must show its word in cycle c + 2
    int         reads_wanted = 0;
    logic [7:0] read_queue0 [$];
    logic [7:0] read_queue1 [$];
    logic       read_queue_valid [$];

    always @(negedge clk) begin
        if (read_queue_valid.size() == 2) begin
            if (read_queue_valid[0]) begin
                checks++;
                if (read_data0 !== bank_word(0, read_queue0[0]) || read_data1 !== bank_word(1, read_queue1[0])) begin
                    $display("ERROR read of %0d/%0d gave %08h/%08h", read_queue0[0], read_queue1[0], read_data0, read_data1);
                    errors++;
                end
            end
            void'(read_queue_valid.pop_front());
            void'(read_queue0.pop_front());
            void'(read_queue1.pop_front());
        end
        read_enable = reads_wanted > 0 && random_below(3) != 0;
        read_address0 = 8'(random_below(200));
        read_address1 = 8'(random_below(200));
        if (read_enable) begin
            reads_wanted--;
        end
        read_queue_valid.push_back(read_enable);
        read_queue0.push_back(read_address0);
        read_queue1.push_back(read_address1);
    end

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    // Watchdog
    initial begin
        for (int n = 0; n < 100000 && running; n++) begin
            #20;
        end
        if (running) begin
            $display("ERROR timeout");
            $display("FAIL");
            running = 1'b0;
        end
    end

    initial begin
        logic [31:0] snapshot [2][200];

        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        blank(4);

        // Every misalignment of the origin, window positions 4 to 28 and 4 to 12
        tracked_frame("origin 0,0", 1, 0, 0, -1, 1);
        tracked_frame("origin 1,8", 2, 1, 8, -1, 1);
        tracked_frame("origin 2,5", 3, 2, 5, -1, 1);
        tracked_frame("origin 3,1", 4, 3, 1, -1, 1);
        tracked_frame("origin 6,2", 5, 6, 2, -1, 1);
        tracked_frame("origin 9,7", 6, 9, 7, -1, 1);
        tracked_frame("origin 23,4", 7, 23, 4, -1, 1);
        tracked_frame("origin 24,8", 8, 24, 8, -1, 1);

        // Reads from the array side after a capture
        reads_wanted = 300;
        while (reads_wanted != 0) begin
            @(negedge clk);
        end
        blank(4);

        // A missing line start merges two lines and shifts the rows below
        tracked_frame("missing line start", 9, 5, 3, 10, 1);

        // Shifted by one row, row 39 of the region never arrives
        tracked_frame("missing line, incomplete", 10, 7, 8, 20, 0);
        tracked_frame("after incomplete", 11, 14, 6, -1, 1);

        // A frame start without capture_go ends the capture, and that
        // frame writes nothing
        scramble_banks();
        go_x = 11'd10;
        go_y = 11'd2;
        send_frame(12, 20, -1);
        blank(6);
        for (int a = 0; a < 200; a++) begin
            snapshot[0][a] = bank_word(0, a);
            snapshot[1][a] = bank_word(1, a);
        end
        go_enable = 1'b0;
        send_frame(13, HEIGHT, -1);
        blank(6);
        for (int a = 0; a < 200; a++) begin
            checks++;
            if (bank_word(0, a) !== snapshot[0][a] || bank_word(1, a) !== snapshot[1][a]) begin
                $display("ERROR word %0d written by a frame without capture_go", a);
                errors++;
            end
        end

        // A frame start with capture_go restarts the capture from its own origin
        go_enable = 1'b1;
        go_x = 11'd17;
        go_y = 11'd5;
        send_frame(14, 30, -1);
        tracked_frame("restarted", 15, 4, 1, -1, 1);

        // Back-to-back frames without blanking. The first region is checked
        // at its region_done, before the second frame reaches its region.
        go_x = 11'd22;
        go_y = 11'd0;
        expect_region("back to back 1", 16, 22, 0);
        send_frame(16, HEIGHT, -1);
        go_x = 11'd11;
        go_y = 11'd8;
        expect_region("back to back 2", 17, 11, 8);
        send_frame(17, HEIGHT, -1);
        blank(8);
        check_all_done("back to back");

        // Reads while an ignored frame streams past
        go_enable = 1'b0;
        reads_wanted = 200;
        send_frame(18, 12, -1);
        while (reads_wanted != 0) begin
            @(negedge clk);
        end
        blank(4);

        checks++;
        if (done_count != 13) begin
            $display("ERROR %0d region_done pulses in all, expected 13", done_count);
            errors++;
        end

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        running = 1'b0;
    end

endmodule
