// ------------------------------------------------------------------
// trk_patch_tb.sv    Unit testbench of the patch processor
// ------------------------------------------------------------------

`timescale 1ns/1ps

`define PATCH_MEMORY(p) g_patch[p].u_dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr

module trk_patch_tb;

    localparam int PROCESSORS = 8;
    localparam int CANDIDATES = 9;
    localparam int CLASSES    = 59;

    // ------------------------------------------------------------------
    // Stimulus and DUT
    // ------------------------------------------------------------------

    logic        clk;
    logic        rst_n = 1'b0;
    logic        clock_enable = 1'b1;
    logic        bus_valid = 1'b0;
    logic [5:0]  bus_row = '0;
    logic [3:0]  bus_column = '0;
    logic [23:0] bus_classes = '0;
    logic        clear_all = 1'b0;
    logic        adopt = 1'b0;
    logic [3:0]  winner = '0;
    logic        hist_start = 1'b0;
    logic        step2 = 1'b0;
    logic        sad_start = 1'b0;

    logic [PROCESSORS-1:0] busy;
    logic [PROCESSORS-1:0] sad_valid;
    logic [3:0]            sad_index [PROCESSORS];
    logic [8:0]            sad_partial [PROCESSORS];

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // Port A reads of each processor while recording: address, or -1
    bit recording = 1'b0;
    int stream [PROCESSORS][$];

    for (genvar p = 0; p < PROCESSORS; p++) begin : g_patch
        trk_patch u_dut (
            .clk          (clk),
            .rst_n        (rst_n),
            .index        (3'(p)),
            .clock_enable (clock_enable),
            .scan_en      (1'b0),
            .bus_valid    (bus_valid),
            .bus_row      (bus_row),
            .bus_column   (bus_column),
            .bus_classes  (bus_classes),
            .clear_all    (clear_all),
            .adopt        (adopt),
            .winner       (winner),
            .hist_start   (hist_start),
            .step2        (step2),
            .sad_start    (sad_start),
            .busy         (busy[p]),
            .sad_valid    (sad_valid[p]),
            .sad_index    (sad_index[p]),
            .sad_partial  (sad_partial[p])
        );

        always @(negedge clk) begin
            if (recording) begin
                if (u_dut.u_sram.a_enable && !u_dut.u_sram.a_write)
                    stream[p].push_back(int'(u_dut.u_sram.a_address));
                else
                    stream[p].push_back(-1);
            end
        end
    end

    // ------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0t: %s", $time, message);
    endtask

    // The eight processors must run in lockstep
    always @(negedge clk) begin
        if (rst_n) begin
            for (int p = 1; p < PROCESSORS; p++) begin
                if (busy[p] !== busy[0] || sad_valid[p] !== sad_valid[0])
                    fail($sformatf("processor %0d out of step with processor 0", p));
                if (sad_valid[0] && sad_index[p] !== sad_index[0])
                    fail($sformatf("processor %0d SAD index %0d, processor 0 has %0d",
                                   p, sad_index[p], sad_index[0]));
            end
        end
    end

    // ------------------------------------------------------------------
    // SRAM access
    // ------------------------------------------------------------------

    function automatic logic [31:0] peek(input int p, input int address);
        case (p)
            0:       return `PATCH_MEMORY(0)[address];
            1:       return `PATCH_MEMORY(1)[address];
            2:       return `PATCH_MEMORY(2)[address];
            3:       return `PATCH_MEMORY(3)[address];
            4:       return `PATCH_MEMORY(4)[address];
            5:       return `PATCH_MEMORY(5)[address];
            6:       return `PATCH_MEMORY(6)[address];
            default: return `PATCH_MEMORY(7)[address];
        endcase
    endfunction

    task automatic poke(input int p, input int address, input logic [31:0] value);
        case (p)
            0:       `PATCH_MEMORY(0)[address] = value;
            1:       `PATCH_MEMORY(1)[address] = value;
            2:       `PATCH_MEMORY(2)[address] = value;
            3:       `PATCH_MEMORY(3)[address] = value;
            4:       `PATCH_MEMORY(4)[address] = value;
            5:       `PATCH_MEMORY(5)[address] = value;
            6:       `PATCH_MEMORY(6)[address] = value;
            default: `PATCH_MEMORY(7)[address] = value;
        endcase
    endtask

    logic [31:0] snapshot [PROCESSORS][256];

    task automatic fill_random();
        for (int p = 0; p < PROCESSORS; p++)
            for (int address = 0; address < 256; address++)
                poke(p, address, $urandom());
    endtask

    task automatic take_snapshot();
        for (int p = 0; p < PROCESSORS; p++)
            for (int address = 0; address < 256; address++)
                snapshot[p][address] = peek(p, address);
    endtask

    // Words first to last must still hold the snapshot
    task automatic check_kept(input int first, input int last, input string what);
        for (int p = 0; p < PROCESSORS; p++)
            for (int address = first; address <= last; address++)
                if (peek(p, address) !== snapshot[p][address])
                    fail($sformatf("%s: processor %0d word %0d changed from %08h to %08h",
                                   what, p, address, snapshot[p][address], peek(p, address)));
    endtask

    task automatic check_zero(input int first, input int last, input string what);
        for (int p = 0; p < PROCESSORS; p++)
            for (int address = first; address <= last; address++)
                if (peek(p, address) !== 32'd0)
                    fail($sformatf("%s: processor %0d word %0d is %08h, not zero",
                                   what, p, address, peek(p, address)));
    endtask

    // ------------------------------------------------------------------
    // Slot model
    // ------------------------------------------------------------------

    int reference = 0;

    function automatic int slot_of(input int candidate, input int reference_slot);
        return candidate < reference_slot ? candidate : candidate + 1;
    endfunction

    function automatic int slot_word(input int slot, input int word);
        return 60 + 15 * slot + word;
    endfunction

    function automatic logic [31:0] histogram_word(input int counts [60], input int word);
        return {counts[4 * word + 3][7:0], counts[4 * word + 2][7:0],
                counts[4 * word + 1][7:0], counts[4 * word][7:0]};
    endfunction

    // ------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------

    typedef enum int {CLEAR, ADOPT, HIST, SAD} command_t;

    int cycles_clear = 0;
    int cycles_adopt = 0;
    int cycles_hist [2] = '{0, 0};
    int cycles_sad = 0;

    // SRAM access of processor 0 to be performed at the next edge
    function automatic bit access_pending();
        return g_patch[0].u_dut.u_sram.a_enable || g_patch[0].u_dut.u_sram.b_enable;
    endfunction

    int quiet_tail = 0;

    // Inputs change at the falling edge, away from the gated clock edge.
    // The last SRAM access must come in the last busy cycle; only the
    // step 1 histograms end with empty codes, counted in quiet_tail.
    task automatic run_command(input command_t command, input int value, output int cycles);
        int last_access;
        @(negedge clk);
        clear_all  = command == CLEAR;
        adopt      = command == ADOPT;
        hist_start = command == HIST;
        sad_start  = command == SAD;
        winner     = 4'(value);
        if (command == HIST)
            step2 = value == 2;
        @(negedge clk);
        clear_all  = 1'b0;
        adopt      = 1'b0;
        hist_start = 1'b0;
        sad_start  = 1'b0;
        cycles = 0;
        last_access = 0;
        while (busy[0] && cycles < 5000) begin
            cycles++;
            if (access_pending())
                last_access = cycles;
            @(negedge clk);
        end
        if (cycles == 0 || cycles >= 5000)
            fail($sformatf("command %s busy for %0d cycles", command.name(), cycles));
        if (access_pending())
            fail($sformatf("command %s accesses the SRAM after busy fell", command.name()));
        if (command == HIST && value == 1)
            quiet_tail = cycles - last_access;
        else if (last_access != cycles)
            fail($sformatf("command %s: last SRAM access in busy cycle %0d of %0d",
                           command.name(), last_access, cycles));
    endtask

    task automatic expect_cycles(input string what, input int cycles, input int expected);
        if (cycles != expected)
            fail($sformatf("%s took %0d cycles, expected %0d", what, cycles, expected));
    endtask

    task automatic clear_slots();
        int cycles;
        run_command(CLEAR, 0, cycles);
        expect_cycles("clear_all", cycles, 75);
        cycles_clear = cycles;
    endtask

    task automatic adopt_winner(input int candidate);
        int cycles;
        run_command(ADOPT, candidate, cycles);
        expect_cycles("adopt", cycles, 68);
        cycles_adopt = cycles;
        reference = slot_of(candidate, reference);
    endtask

    // Gate the unit clock for a while between commands
    task automatic idle_gated(input int cycles);
        @(negedge clk);
        clock_enable = 1'b0;
        repeat (cycles) @(negedge clk);
        clock_enable = 1'b1;
        @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // Code area and histograms
    // ------------------------------------------------------------------

    int classes [36][36];

    typedef enum int {RANDOM, FLAT, SHARED, NEIGHBOURS} pattern_t;

    // SHARED draws from classes 4 to 8, so neighbouring codes often hit
    // one word in the same byte, another byte or another word. NEIGHBOURS
    // repeats short runs such as X X, X Y X, X Y Z X and X Y Z W X.
    task automatic make_classes(input pattern_t pattern, input int flat_class);
        int run [5];
        for (int row = 0; row < 36; row++)
            for (int column = 0; column < 36; column++)
                case (pattern)
                    RANDOM:  classes[row][column] = $urandom_range(58);
                    FLAT:    classes[row][column] = flat_class;
                    SHARED:  classes[row][column] = 4 + $urandom_range(4);
                    default: begin
                        if (column % 5 == 0)
                            for (int k = 0; k < 5; k++)
                                run[k] = 4 * $urandom_range(2) + $urandom_range(3);
                        classes[row][column] = run[(column % 5) % (1 + row % 4)];
                    end
                endcase
    endtask

    function automatic logic [23:0] group_of(input int row, input int group);
        return {6'(classes[row][4 * group + 3]), 6'(classes[row][4 * group + 2]),
                6'(classes[row][4 * group + 1]), 6'(classes[row][4 * group])};
    endfunction

    // Groups in array order with an idle cycle of junk every few groups
    task automatic send_codes();
        for (int row = 0; row < 36; row++) begin
            for (int group = 0; group < 9; group++) begin
                @(negedge clk);
                bus_valid   = 1'b1;
                bus_row     = 6'(row);
                bus_column  = 4'(group);
                bus_classes = group_of(row, group);
                if ((row + group) % 7 == 0) begin
                    @(negedge clk);
                    bus_valid   = 1'b0;
                    bus_row     = 6'($urandom_range(35));
                    bus_column  = 4'($urandom_range(8));
                    bus_classes = 24'($urandom());
                end
            end
        end
        @(negedge clk);
        bus_valid = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    function automatic int local_class(input int p, input int lx, input int ly);
        return classes[16 * (p / 4) + ly][8 * (p % 4) + lx];
    endfunction

    task automatic check_code_words();
        for (int p = 0; p < PROCESSORS; p++)
            for (int ly = 0; ly < 20; ly++)
                for (int word = 0; word < 3; word++) begin
                    logic [31:0] expected;
                    for (int k = 0; k < 4; k++)
                        expected[8 * k +: 8] = 8'(local_class(p, 4 * word + k, ly));
                    if (peek(p, 3 * ly + word) !== expected)
                        fail($sformatf("processor %0d code word %0d is %08h, expected %08h",
                                       p, 3 * ly + word, peek(p, 3 * ly + word), expected));
                end
    endtask

    // Candidate containment
    function automatic bit contains(input int candidate, input int step, input int lx, input int ly);
        int dx;
        int dy;
        dx = candidate % 3 - 1;
        dy = candidate / 3 - 1;
        return lx >= 2 + step * dx && lx <= 9 + step * dx
            && ly >= 2 + step * dy && ly <= 17 + step * dy;
    endfunction

    task automatic expected_histogram(input int p, input int candidate, input int step,
                                      output int counts [60]);
        counts = '{default: 0};
        for (int ly = 0; ly < 20; ly++)
            for (int lx = 0; lx < 12; lx++)
                if (contains(candidate, step, lx, ly))
                    counts[local_class(p, lx, ly)]++;
    endtask

    task automatic check_histograms(input int step, input pattern_t pattern, input int flat_class);
        for (int p = 0; p < PROCESSORS; p++)
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                int counts [60];
                int total;
                expected_histogram(p, candidate, step, counts);
                total = 0;
                foreach (counts[b])
                    total += counts[b];
                if (total != 128)
                    fail($sformatf("bench: candidate %0d counts %0d codes", candidate, total));
                if (pattern == FLAT && counts[flat_class] != 128)
                    fail("bench: flat window without a full bin");
                for (int word = 0; word < 15; word++) begin
                    int address;
                    address = slot_word(slot_of(candidate, reference), word);
                    if (peek(p, address) !== histogram_word(counts, word))
                        fail($sformatf("step %0d processor %0d candidate %0d word %0d is %08h, expected %08h",
                                       step, p, candidate, word, peek(p, address),
                                       histogram_word(counts, word)));
                end
            end
    endtask

    // ------------------------------------------------------------------
    // Increment order
    // ------------------------------------------------------------------

    // Back-to-back increments of one word, by distance 1 to 4 and by
    // whether the same byte (same class) or another byte is incremented
    int distance_count [5][2];

    // Increments by which of the three writes in flight hit the same
    // word: bit 0 for distance 1, bit 1 for 2, bit 2 for 3. All three
    // at once would need four increments of one slot in a row, which no
    // schedule has, so that case is counted but not required.
    int overlap_count [8];

    // One entry a cycle: a code word read or an empty code is -1, an
    // increment is its word address, with its byte lane beside it
    task automatic expected_schedule(input int p, input int step, output int addresses [$],
                                     output int lanes [$]);
        addresses = {};
        lanes = {};
        for (int ly = 0; ly < 20; ly++)
            for (int word = 0; word < 3; word++) begin
                addresses.push_back(-1);
                lanes.push_back(-1);
                for (int k = 0; k < 4; k++) begin
                    int lx;
                    int hit_count;
                    lx = 4 * word + k;
                    hit_count = 0;
                    for (int candidate = 0; candidate < CANDIDATES; candidate++)
                        if (contains(candidate, step, lx, ly)) begin
                            addresses.push_back(slot_word(slot_of(candidate, reference),
                                                          local_class(p, lx, ly) / 4));
                            lanes.push_back(local_class(p, lx, ly) % 4);
                            hit_count++;
                        end
                    if (hit_count == 0) begin
                        addresses.push_back(-1);
                        lanes.push_back(-1);
                    end
                end
            end
    endtask

    task automatic check_schedule(input int step);
        for (int p = 0; p < PROCESSORS; p++) begin
            int addresses [$];
            int lanes [$];
            int observed [$];
            int first;
            int last;
            expected_schedule(p, step, addresses, lanes);

            // Compare from the first increment to the last
            first = 0;
            while (first < stream[p].size() && stream[p][first] < 60)
                first++;
            last = stream[p].size() - 1;
            while (last > first && stream[p][last] < 60)
                last--;
            for (int i = first; i <= last; i++)
                observed.push_back(stream[p][i] < 60 ? -1 : stream[p][i]);
            while (addresses.size() > 0 && addresses[0] < 0) begin
                void'(addresses.pop_front());
                void'(lanes.pop_front());
            end
            while (addresses.size() > 0 && addresses[$] < 0) begin
                void'(addresses.pop_back());
                void'(lanes.pop_back());
            end
            if (observed.size() != addresses.size())
                fail($sformatf("step %0d processor %0d: increments span %0d cycles, expected %0d",
                               step, p, observed.size(), addresses.size()));
            foreach (observed[i])
                if (i < addresses.size() && observed[i] != addresses[i]) begin
                    fail($sformatf("step %0d processor %0d: cycle %0d of the increments reads %0d, expected %0d",
                                   step, p, i, observed[i], addresses[i]));
                    break;
                end

            foreach (addresses[i]) begin
                int overlap;
                if (addresses[i] < 0)
                    continue;
                overlap = 0;
                for (int d = 1; d <= 3 && d <= i; d++)
                    if (addresses[i - d] == addresses[i])
                        overlap |= 1 << (d - 1);
                overlap_count[overlap]++;
                for (int d = 1; d <= 4 && d <= i; d++)
                    if (addresses[i - d] == addresses[i]) begin
                        distance_count[d][lanes[i - d] == lanes[i]]++;
                        break;
                    end
            end
        end
    endtask

    task automatic run_histograms(input pattern_t pattern, input int step, input int flat_class,
                                  input int adopt_first);
        int cycles;
        make_classes(pattern, flat_class);
        fill_random();
        clear_slots();
        if (adopt_first >= 0)
            adopt_winner(adopt_first);
        take_snapshot();
        send_codes();
        check_code_words();
        check_kept(60, 255, "codes phase");
        take_snapshot();

        foreach (stream[p])
            stream[p] = {};
        recording = 1'b1;
        run_command(HIST, step, cycles);
        recording = 1'b0;
        cycles_hist[step - 1] = cycles;
        check_histograms(step, pattern, flat_class);
        check_zero(slot_word(reference, 0), slot_word(reference, 14), "reference slot after histograms");
        check_kept(0, 59, "code words after histograms");
        check_kept(210, 255, "unused words after histograms");
        check_schedule(step);
        $display("histograms: %-10s step %0d reference slot %0d, %0d cycles",
                 pattern.name(), step, reference, cycles);
    endtask

    // ------------------------------------------------------------------
    // SAD
    // ------------------------------------------------------------------

    // 128 codes spread over bins 0 to 58, or all in one bin
    task automatic random_histogram(output int counts [60], input int full_bin);
        logic [5:0] bin;
        counts = '{default: 0};
        for (int code = 0; code < 128; code++) begin
            bin = full_bin >= 0 ? 6'(full_bin) : 6'($urandom_range(CLASSES - 1));
            counts[bin]++;
        end
    endtask

    task automatic run_sad(input string name);
        int expected [PROCESSORS][CANDIDATES];
        int order [CANDIDATES] = '{4, 0, 1, 2, 3, 5, 6, 7, 8};
        int cycles;
        int seen;
        int last_valid;

        for (int p = 0; p < PROCESSORS; p++) begin
            int reference_counts [60];
            random_histogram(reference_counts, p == 0 ? 0 : -1);
            for (int word = 0; word < 15; word++)
                poke(p, slot_word(reference, word), histogram_word(reference_counts, word));
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                int counts [60];
                int full_bin;

                // Processor 0 holds the extremes: equal, disjoint, random
                full_bin = -1;
                if (p == 0 && candidate == 4)
                    full_bin = 0;
                if (p == 0 && candidate == 8)
                    full_bin = 58;
                random_histogram(counts, full_bin);
                if (p == 1 && candidate == 2)
                    counts = reference_counts;
                expected[p][candidate] = 0;
                for (int b = 0; b < 60; b++)
                    expected[p][candidate] += counts[b] > reference_counts[b] ? counts[b] - reference_counts[b]
                                                                          : reference_counts[b] - counts[b];
                for (int word = 0; word < 15; word++)
                    poke(p, slot_word(slot_of(candidate, reference), word), histogram_word(counts, word));
            end
        end
        take_snapshot();

        fork
            run_command(SAD, 0, cycles);
            begin
                seen = 0;
                last_valid = 0;
                for (int cycle = 0; cycle < 400 && seen < CANDIDATES; cycle++) begin
                    @(negedge clk);
                    if (sad_valid[0]) begin
                        if (seen > 0 && cycle - last_valid != 15)
                            fail($sformatf("SAD results %0d cycles apart", cycle - last_valid));
                        if (sad_index[0] != 4'(order[seen]))
                            fail($sformatf("SAD result %0d for candidate %0d, expected %0d",
                                           seen, sad_index[0], order[seen]));
                        for (int p = 0; p < PROCESSORS; p++)
                            if (int'(sad_partial[p]) != expected[p][order[seen]])
                                fail($sformatf("processor %0d candidate %0d SAD %0d, expected %0d",
                                               p, order[seen], sad_partial[p], expected[p][order[seen]]));
                        last_valid = cycle;
                        seen++;
                    end
                end
                @(negedge clk);
                if (sad_valid[0])
                    fail("more than nine SAD results");
            end
        join
        if (seen != CANDIDATES)
            fail($sformatf("%0d SAD results, expected 9", seen));
        expect_cycles("sad_start", cycles, 135);
        cycles_sad = cycles;
        check_kept(0, 255, "SAD");
        $display("sad: %s, reference slot %0d, extremes %0d and %0d, %0d cycles",
                 name, reference, expected[0][4], expected[0][8], cycles);
    endtask

    // ------------------------------------------------------------------
    // Adoption
    // ------------------------------------------------------------------

    task automatic run_adopt(input int candidate);
        int old_reference;
        old_reference = reference;
        fill_random();
        take_snapshot();
        adopt_winner(candidate);
        check_kept(slot_word(reference, 0), slot_word(reference, 14), "adopted slot");
        for (int slot = 0; slot < 10; slot++)
            if (slot != reference)
                check_zero(slot_word(slot, 0), slot_word(slot, 14), $sformatf("adopt, slot %0d", slot));
        check_kept(0, 59, "code words after adopt");
        check_kept(210, 255, "unused words after adopt");
        $display("adopt: winner %0d, reference slot %0d -> %0d", candidate, old_reference, reference);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    localparam int ADOPTIONS [12] = '{8, 0, 4, 3, 5, 8, 8, 1, 7, 2, 6, 0};

    initial begin

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Clear of random contents
        fill_random();
        take_snapshot();
        clear_slots();
        check_zero(60, 209, "clear_all");
        check_kept(0, 59, "code words after clear_all");
        check_kept(210, 255, "unused words after clear_all");
        $display("clear_all: %0d cycles", cycles_clear);
        idle_gated(10);

        // Histograms
        run_histograms(RANDOM, 1, 0, -1);
        run_histograms(RANDOM, 2, 0, 8);
        run_histograms(FLAT, 1, 57, -1);
        run_histograms(FLAT, 2, 0, 4);
        run_histograms(SHARED, 1, 0, 0);
        run_histograms(SHARED, 2, 0, -1);
        run_histograms(NEIGHBOURS, 1, 0, 2);
        run_histograms(NEIGHBOURS, 2, 0, 6);
        for (int d = 1; d <= 4; d++) begin
            $display("same word again after %0d cycles: %0d times the same byte, %0d times another byte",
                     d, distance_count[d][1], distance_count[d][0]);
            if (distance_count[d][1] == 0 || distance_count[d][0] == 0)
                fail($sformatf("distance %0d not covered", d));
        end
        for (int overlap = 1; overlap < 8; overlap++) begin
            $display("writes in flight to the same word at distances %s%s%s: %0d increments",
                     overlap[0] ? "1 " : "", overlap[1] ? "2 " : "", overlap[2] ? "3 " : "",
                     overlap_count[overlap]);
            if (overlap_count[overlap] == 0 && overlap != 7)
                fail("forwarding case not covered");
        end
        idle_gated(5);

        // SAD
        run_sad("first");
        adopt_winner(3);
        run_sad("after adopt");

        // Adoption
        foreach (ADOPTIONS[i])
            run_adopt(ADOPTIONS[i]);
        run_sad("after the adoption series");

        // Reset returns the reference to slot 0
        @(negedge clk);
        rst_n = 1'b0;
        reference = 0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        run_adopt(0);
        if (reference != 1)
            fail("bench: reference slot model");

        $display("cycles: clear_all %0d, adopt %0d, hist step 1 %0d, hist step 2 %0d, sad_start %0d",
                 cycles_clear, cycles_adopt, cycles_hist[0], cycles_hist[1], cycles_sad);
        $display("step 1 histograms: %0d busy cycles after the last SRAM access", quiet_tail);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
