// ------------------------------------------------------------------
// trk_pe_array_tb.sv    Unit testbench of the array and code bus
// ------------------------------------------------------------------

`timescale 1ns/1ps

module trk_pe_array_tb;

    parameter int COLUMNS = 16;

    localparam int REGION = 40;
    localparam int AREA = 36;
    localparam int GROUPS = AREA / 4;

    logic        clk = 1'b0;
    logic        running = 1'b1;
    logic        rst_n;
    logic        array_enable = 1'b0;
    logic        bus_enable = 1'b0;
    logic        start = 1'b0;
    logic        busy;
    logic        bank_read;
    logic [7:0]  bank_address0;
    logic [7:0]  bank_address1;
    logic [31:0] bank_data0;
    logic [31:0] bank_data1;
    logic        frame_start;
    logic        region_done;
    logic        group_valid;
    logic [5:0]  group_row;
    logic [3:0]  group_column;
    logic [31:0] group_codes;
    logic        west_valid;
    logic [5:0]  west_row;
    logic [3:0]  west_column;
    logic [23:0] west_classes;
    logic        east_valid;
    logic [5:0]  east_row;
    logic [3:0]  east_column;
    logic [23:0] east_classes;

    // The clock stops at the end, so the verdict stays the last line
    initial begin
        while (running) begin
            #5;
            clk = !clk;
        end
    end

    // ------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------

    // The capture holds the banks and their read path, with its stream idle
    trk_capture u_capture (
        .clk             (clk),
        .rst_n           (rst_n),
        .pix_data        (32'h0),
        .pix_valid       (1'b0),
        .pix_frame_start (1'b0),
        .pix_line_start  (1'b0),
        .frame_start     (frame_start),
        .capture_go      (1'b0),
        .origin_x        (11'd0),
        .origin_y        (11'd0),
        .region_done     (region_done),
        .read_enable     (bank_read),
        .read_address0   (bank_address0),
        .read_address1   (bank_address1),
        .read_data0      (bank_data0),
        .read_data1      (bank_data1)
    );

    trk_pe_array #(
        .COLUMNS (COLUMNS)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .clock_enable  (array_enable),
        .scan_en       (1'b0),
        .start         (start),
        .busy          (busy),
        .read_enable   (bank_read),
        .read_address0 (bank_address0),
        .read_address1 (bank_address1),
        .read_data0    (bank_data0),
        .read_data1    (bank_data1),
        .group_valid   (group_valid),
        .group_row     (group_row),
        .group_column  (group_column),
        .group_codes   (group_codes)
    );

    trk_code_bus u_bus (
        .clk          (clk),
        .rst_n        (rst_n),
        .clock_enable (bus_enable),
        .scan_en      (1'b0),
        .in_valid     (group_valid),
        .in_row       (group_row),
        .in_column    (group_column),
        .in_codes     (group_codes),
        .west_valid   (west_valid),
        .west_row     (west_row),
        .west_column  (west_column),
        .west_classes (west_classes),
        .east_valid   (east_valid),
        .east_row     (east_row),
        .east_column  (east_column),
        .east_classes (east_classes)
    );

    // ------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------

    int          errors = 0;
    int          checks = 0;
    int unsigned seed = 32'h5EED_0A11;

    // Linear congruential generator, so that every simulator draws the
    // same sequence
    function automatic int unsigned random_word();
        seed = seed * 32'd1664525 + 32'd1013904223;
        return {seed[23:8], seed[31:16]};
    endfunction

    logic [7:0]  region [REGION][REGION];
    logic [7:0]  expected_code [AREA][AREA];
    logic [5:0]  class_of [256];

    // Neighbour offsets of bits 0 to 7, clockwise from the top left
    int          dx [8];
    int          dy [8];

    task automatic set_offsets();
        dx = '{-1, 0, 1, 1, 1, 0, -1, -1};
        dy = '{-1, -1, -1, 0, 1, 1, 1, 0};
    endtask

    // Uniform codes change at most twice around the circle and are
    // numbered in increasing code value; all others are class 58
    task automatic build_classes();
        int next_class = 0;
        for (int code = 0; code < 256; code++) begin
            int changes = 0;
            for (int b = 0; b < 8; b++) begin
                changes += int'(code[b] != code[(b + 1) % 8]);
            end
            if (changes <= 2) begin
                class_of[code] = 6'(next_class);
                next_class++;
            end else begin
                class_of[code] = 6'd58;
            end
        end
        checks++;
        if (next_class != 58 || class_of[0] != 0 || class_of[255] != 57) begin
            $display("ERROR bench class table: %0d uniform codes", next_class);
            errors++;
        end
    endtask

    task automatic build_codes();
        for (int j = 0; j < AREA; j++) begin
            for (int i = 0; i < AREA; i++) begin
                logic [7:0] centre = region[j + 2][i + 2];
                for (int b = 0; b < 8; b++) begin
                    expected_code[j][i][b] = region[j + 2 + dy[b]][i + 2 + dx[b]] >= centre;
                end
            end
        end
    endtask

    // Region row r, word w in bank r mod 2 at (r div 2) * 10 + w
    task automatic preset_banks();
        for (int address = 0; address < 256; address++) begin
            u_capture.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = random_word();
            u_capture.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = random_word();
        end
        for (int r = 0; r < REGION; r++) begin
            for (int w = 0; w < REGION / 4; w++) begin
                logic [31:0] word;
                for (int k = 0; k < 4; k++) begin
                    word[8*k +: 8] = region[r][4 * w + k];
                end
                if (r % 2 == 0) begin
                    u_capture.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(r / 2) * 10 + w] = word;
                end else begin
                    u_capture.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(r / 2) * 10 + w] = word;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------

    int          seen [AREA][GROUPS];
    int          groups = 0;
    int          cycles = 0;
    int          last_group_cycle = 0;

    // Array outputs
    always @(posedge clk) begin
        if (busy) begin
            cycles++;
        end
        if (group_valid) begin
            groups++;
            last_group_cycle = cycles;
            checks++;
            if (group_row >= AREA || group_column >= GROUPS) begin
                $display("ERROR group at row %0d column %0d is outside the code area", group_row, group_column);
                errors++;
            end else begin
                logic [31:0] expected;
                for (int k = 0; k < 4; k++) begin
                    expected[8*k +: 8] = expected_code[group_row][4 * group_column + k];
                end
                seen[group_row][group_column]++;
                if (group_codes !== expected) begin
                    $display("ERROR group row %0d column %0d codes %08h, expected %08h",
                             group_row, group_column, group_codes, expected);
                    errors++;
                end
            end
        end
    end

    // Code bus: both sides carry the array's group two cycles later, mapped
    logic        history_valid [2] = '{1'b0, 1'b0};
    logic [5:0]  history_row [2];
    logic [3:0]  history_column [2];
    logic [31:0] history_codes [2];

    function automatic logic [23:0] classes_of(logic [31:0] codes);
        logic [23:0] classes;
        for (int k = 0; k < 4; k++) begin
            classes[6*k +: 6] = class_of[codes[8*k +: 8]];
        end
        return classes;
    endfunction

    always @(posedge clk) begin
        if (bus_enable) begin
            checks++;
            if (west_valid !== history_valid[1] || east_valid !== history_valid[1]) begin
                $display("ERROR bus valid %b/%b, expected %b", west_valid, east_valid, history_valid[1]);
                errors++;
            end else if (west_valid) begin
                logic [23:0] expected;
                expected = classes_of(history_codes[1]);
                if (west_row !== history_row[1] || west_column !== history_column[1] || west_classes !== expected
                    || east_row !== history_row[1] || east_column !== history_column[1] || east_classes !== expected) begin
                    $display("ERROR bus group %0d/%0d classes %06h/%06h, expected %0d/%0d %06h",
                             west_row, west_column, west_classes, east_classes,
                             history_row[1], history_column[1], expected);
                    errors++;
                end
            end
            history_valid[1] <= history_valid[0];
            history_row[1] <= history_row[0];
            history_column[1] <= history_column[0];
            history_codes[1] <= history_codes[0];
            history_valid[0] <= group_valid;
            history_row[0] <= group_row;
            history_column[0] <= group_column;
            history_codes[0] <= group_codes;
        end
    end

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    // Sequencer stand-in: the clocks open a cycle ahead of start, the array
    // clock closes once busy has fallen and the bus clock 8 cycles later
    task automatic codes_phase(string name);
        build_codes();
        preset_banks();
        for (int j = 0; j < AREA; j++) begin
            for (int g = 0; g < GROUPS; g++) begin
                seen[j][g] = 0;
            end
        end
        groups = 0;
        cycles = 0;

        @(negedge clk);
        array_enable = 1'b1;
        bus_enable = 1'b1;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        checks++;
        if (!busy) begin
            $display("ERROR %s: busy did not rise with start", name);
            errors++;
        end
        for (int n = 0; n < 2000 && busy; n++) begin
            @(negedge clk);
        end
        array_enable = 1'b0;
        repeat (8) @(negedge clk);
        bus_enable = 1'b0;
        repeat (3) @(negedge clk);

        checks++;
        if (busy || groups != AREA * GROUPS) begin
            $display("ERROR %s: %0d groups, busy %b", name, groups, busy);
            errors++;
        end
        for (int j = 0; j < AREA; j++) begin
            for (int g = 0; g < GROUPS; g++) begin
                checks++;
                if (seen[j][g] != 1) begin
                    $display("ERROR %s: group row %0d column %0d arrived %0d times", name, j, g, seen[j][g]);
                    errors++;
                end
            end
        end
        checks++;
        if (last_group_cycle != cycles) begin
            $display("ERROR %s: busy fell %0d cycles after the last group", name, cycles - last_group_cycle);
            errors++;
        end
        $display("%-24s COLUMNS %0d: %0d cycles from start to busy low", name, COLUMNS, cycles);
    endtask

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

    // The reset falls at time 0, so that the gated flops see its edge
    initial begin
        rst_n = 1'b0;
        set_offsets();
        build_classes();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int r = 0; r < REGION; r++) begin
            for (int c = 0; c < REGION; c++) begin
                region[r][c] = 8'(random_word());
            end
        end
        codes_phase("random");

        // All equal: every code is 0xFF, class 57
        for (int r = 0; r < REGION; r++) begin
            for (int c = 0; c < REGION; c++) begin
                region[r][c] = 8'h5A;
            end
        end
        codes_phase("flat");

        // Equal neighbours, and borrows that run through all eight bits
        for (int r = 0; r < REGION; r++) begin
            for (int c = 0; c < REGION; c++) begin
                region[r][c] = random_word() % 2 == 0 ? 8'h7F : 8'h80;
            end
        end
        codes_phase("0x7F and 0x80");

        for (int r = 0; r < REGION; r++) begin
            for (int c = 0; c < REGION; c++) begin
                region[r][c] = 8'(random_word() % 3);
            end
        end
        codes_phase("levels 0 to 2");

        for (int r = 0; r < REGION; r++) begin
            for (int c = 0; c < REGION; c++) begin
                region[r][c] = random_word() % 2 == 0 ? 8'h00 : 8'hFF;
            end
        end
        codes_phase("0x00 and 0xFF");

        // Ramps give every position its own code pattern
        for (int r = 0; r < REGION; r++) begin
            for (int c = 0; c < REGION; c++) begin
                region[r][c] = 8'(c * 6 + r * 5 + (c * r) % 7);
            end
        end
        codes_phase("ramp");

        for (int r = 0; r < REGION; r++) begin
            for (int c = 0; c < REGION; c++) begin
                region[r][c] = 8'(random_word());
            end
        end
        codes_phase("random again");

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        running = 1'b0;
    end

endmodule
