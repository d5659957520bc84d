// ------------------------------------------------------------------
// trk_match_tb.sv    Unit testbench of the match logic
// ------------------------------------------------------------------

`timescale 1ns/1ps

module trk_match_tb;

    localparam int ARRIVAL [9] = '{4, 0, 1, 2, 3, 5, 6, 7, 8};

    logic        clk = 1'b0;
    logic        running = 1'b1;
    logic        rst_n = 1'b0;
    logic [10:0] frame_width = '0;
    logic [10:0] frame_height = '0;
    logic [10:0] initial_x = '0;
    logic [10:0] initial_y = '0;
    logic        position_init = 1'b0;
    logic        position_clamp = 1'b0;
    logic [10:0] position_x;
    logic [10:0] position_y;
    logic        sad_valid = 1'b0;
    logic [3:0]  sad_index = '0;
    logic [71:0] sad_partials = '0;
    logic        winner_valid;
    logic [3:0]  winner;
    logic        publish = 1'b0;
    logic        first = 1'b0;
    logic        step2 = 1'b0;
    logic [11:0] sad;
    logic        result_dropped;
    logic [33:0] res_data;
    logic        res_valid;
    logic        res_ready = 1'b0;
    int          width = 0;
    int          height = 0;

    // The clock stops at the end, so the run ends with an empty event queue
    // and the verdict stays the last line.
    initial begin
        while (running) begin
            #3.7035;
            clk = !clk;
        end
    end

    // Move limits of the applied sizes, which the sequencer registers when
    // it applies them: width - 36, height - 36 and both at least 40.
    logic [10:0] move_high_x;
    logic [10:0] move_high_y;
    logic        move_size_ok;

    assign move_high_x = 11'(width - 36);
    assign move_high_y = 11'(height - 36);
    assign move_size_ok = width >= 40 && height >= 40;

    trk_match dut (.*);

    // ------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------

    int          errors = 0;
    int          checks = 0;
    int unsigned seed = 32'h1234_5678;

    // Expected state
    int          x_expected = 0;
    int          y_expected = 0;
    int          sad_expected = 0;
    logic [33:0] data_expected = '0;
    logic        valid_expected = 1'b0;

    int          winner_pulses = 0;
    int          dropped_pulses = 0;

    always @(posedge clk) begin
        if (winner_valid) begin
            winner_pulses++;
        end
        if (result_dropped) begin
            dropped_pulses++;
        end
    end

    function automatic int unsigned random_next();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    function automatic int clamp(int value, int size);
        if (value < 4) begin
            return 4;
        end
        if (value > size - 36) begin
            return size - 36;
        end
        return value;
    endfunction

    task automatic check_state(input string where);
        check(position_x == 11'(x_expected) && position_y == 11'(y_expected),
              $sformatf("%s: position (%0d, %0d), expected (%0d, %0d)",
                        where, position_x, position_y, x_expected, y_expected));
        check(res_valid == valid_expected,
              $sformatf("%s: res_valid %b, expected %b", where, res_valid, valid_expected));
        check(res_data == data_expected,
              $sformatf("%s: res_data %h, expected %h", where, res_data, data_expected));
        check(sad == 12'(sad_expected),
              $sformatf("%s: sad %0d, expected %0d", where, sad, sad_expected));
    endtask

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    // Inputs change at the falling edge, the design samples at the rising.
    task automatic set_size(input int w, input int h);
        @(negedge clk);
        frame_width = 11'(w);
        frame_height = 11'(h);
        width = w;
        height = h;
    endtask

    task automatic init_position(input int x, input int y);
        @(negedge clk);
        initial_x = 11'(x);
        initial_y = 11'(y);
        position_init = 1'b1;
        @(negedge clk);
        position_init = 1'b0;
        initial_x = 11'(random_next());
        initial_y = 11'(random_next());
        x_expected = clamp(x, width);
        y_expected = clamp(y, height);
        check_state($sformatf("init (%0d, %0d) in %0d x %0d", x, y, width, height));
    endtask

    task automatic clamp_position(input int w, input int h);
        @(negedge clk);
        frame_width = 11'(w);
        frame_height = 11'(h);
        position_clamp = 1'b1;
        @(negedge clk);
        position_clamp = 1'b0;
        if (w >= 40 && h >= 40) begin
            x_expected = clamp(x_expected, w);
            y_expected = clamp(y_expected, h);
        end
        width = w;
        height = h;
        check_state($sformatf("clamp to %0d x %0d", w, h));
    endtask

    // Presents the nine candidates in arrival order with random gaps and
    // checks the winner. Returns the winner and its SAD.
    task automatic run_candidates(input int partial [9][8], output int best, output int best_sad);
        int totals [9];
        int pulses;

        for (int k = 0; k < 9; k++) begin
            totals[k] = 0;
            for (int p = 0; p < 8; p++) begin
                totals[k] += partial[k][p];
            end
        end
        best = ARRIVAL[0];
        for (int n = 1; n < 9; n++) begin
            if (totals[ARRIVAL[n]] < totals[best]) begin
                best = ARRIVAL[n];
            end
        end
        best_sad = totals[best];

        pulses = winner_pulses;
        for (int n = 0; n < 9; n++) begin
            @(negedge clk);
            sad_valid = 1'b1;
            sad_index = 4'(ARRIVAL[n]);
            for (int p = 0; p < 8; p++) begin
                sad_partials[9 * p +: 9] = 9'(partial[ARRIVAL[n]][p]);
            end
            if (random_range(0, 3) == 0) begin
                @(negedge clk);
                sad_valid = 1'b0;
                sad_index = 4'(random_next());
                sad_partials = {random_next(), random_next(), 8'(random_next())};
            end
        end
        @(negedge clk);
        sad_valid = 1'b0;
        sad_partials = '0;

        repeat (6) @(negedge clk);
        check(winner_pulses == pulses + 1,
              $sformatf("%0d winner_valid pulses for one set of candidates", winner_pulses - pulses));
        check(winner == 4'(best), $sformatf("winner %0d, expected %0d (SADs %p)", winner, best, totals));
    endtask

    // Publishes the last winner and updates the expected result port.
    task automatic publish_result(input int best, input int best_sad, input bit is_first,
                                  input bit is_step2, input bit ready);
        int step;
        int dropped;

        step = is_step2 ? 2 : 1;
        dropped = dropped_pulses;
        @(negedge clk);
        publish = 1'b1;
        first = is_first;
        step2 = is_step2;
        res_ready = ready;
        @(negedge clk);
        publish = 1'b0;
        first = 1'b0;
        step2 = 1'b0;
        res_ready = 1'b0;

        if (!is_first) begin
            x_expected = clamp(x_expected + step * (best % 3 - 1), width);
            y_expected = clamp(y_expected + step * (best / 3 - 1), height);
        end
        sad_expected = is_first ? 0 : best_sad;
        if (valid_expected) begin
            valid_expected = !ready;
            @(negedge clk);
            check(dropped_pulses == dropped + 1, "result_dropped did not pulse on a full port");
        end else begin
            valid_expected = 1'b1;
            data_expected = {12'(sad_expected), 11'(y_expected), 11'(x_expected)};
            @(negedge clk);
            check(dropped_pulses == dropped, "result_dropped pulsed on an empty port");
        end
        check_state($sformatf("publish winner %0d step %0d first %b", best, step, is_first));
    endtask

    task automatic take_result();
        @(negedge clk);
        res_ready = 1'b1;
        @(negedge clk);
        res_ready = 1'b0;
        valid_expected = 1'b0;
        check_state("transfer");
    endtask

    // Partial SADs in which candidate k wins with SAD total, others larger
    task automatic force_winner(input int k, input int total, output int partial [9][8]);
        for (int c = 0; c < 9; c++) begin
            for (int p = 0; p < 8; p++) begin
                partial[c][p] = (c == k) ? (total / 8 + (p < total % 8 ? 1 : 0)) : random_range(total / 8 + 1, 256);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    int partial [9][8];
    int best;
    int best_sad;

    initial begin
        repeat (3) @(negedge clk);
        check_state("reset");
        check(!winner_valid && !result_dropped, "pulses in reset");
        rst_n = 1'b1;

        // Initial position and its clamp
        set_size(64, 48);
        init_position(10, 7);
        init_position(0, 0);
        init_position(2047, 2047);
        init_position(28, 12);
        init_position(29, 13);
        init_position(3, 40);
        for (int n = 0; n < 20; n++) begin
            set_size(random_range(40, 2047), random_range(40, 2047));
            init_position(random_range(0, 2047), random_range(0, 2047));
        end

        // Clamp to a new size, and no change below 40
        set_size(200, 150);
        init_position(150, 100);
        clamp_position(180, 120);
        clamp_position(40, 40);
        set_size(200, 150);
        init_position(100, 80);
        clamp_position(39, 200);
        clamp_position(200, 0);
        clamp_position(60, 39);
        clamp_position(0, 0);
        clamp_position(64, 48);

        // First frame: no move, SAD 0
        set_size(64, 48);
        init_position(20, 10);
        force_winner(0, 100, partial);
        run_candidates(partial, best, best_sad);
        publish_result(best, best_sad, 1'b1, 1'b0, 1'b1);
        take_result();

        // Every winner at both steps from the middle
        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < 9; k++) begin
                init_position(16, 10);
                force_winner(k, random_range(0, 400), partial);
                run_candidates(partial, best, best_sad);
                publish_result(best, best_sad, 1'b0, s == 1, 1'b0);
                take_result();
            end
        end

        // Clamps at both ends at both steps
        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < 9; k++) begin
                init_position(k[0] ? 4 : 5, k[1] ? 4 : 5);
                force_winner(k, 50, partial);
                run_candidates(partial, best, best_sad);
                publish_result(best, best_sad, 1'b0, s == 1, 1'b0);
                take_result();

                init_position(k[0] ? 28 : 27, k[1] ? 12 : 11);
                force_winner(k, 50, partial);
                run_candidates(partial, best, best_sad);
                publish_result(best, best_sad, 1'b0, s == 1, 1'b1);
                take_result();
            end
        end

        // Ties: the centre against every other, then row-major among others
        init_position(20, 10);
        for (int k = 0; k < 9; k++) begin
            force_winner(4, 64, partial);
            partial[k] = partial[4];
            run_candidates(partial, best, best_sad);
            check(best == 4, "bench: centre tie expected");
            publish_result(best, best_sad, 1'b0, 1'b0, 1'b1);
        end
        for (int a = 0; a < 9; a++) begin
            for (int b = a + 1; b < 9; b++) begin
                if (a != 4 && b != 4) begin
                    force_winner(a, random_range(0, 2000), partial);
                    for (int p = 0; p < 8; p++) begin
                        partial[b][p] = partial[a][(p + 3) % 8];
                    end
                    run_candidates(partial, best, best_sad);
                    check(best == a, "bench: row-major tie expected");
                    publish_result(best, best_sad, 1'b0, 1'(a % 2), 1'b1);
                    init_position(20, 10);
                end
            end
        end

        // Largest sums and random partials
        for (int c = 0; c < 9; c++) begin
            for (int p = 0; p < 8; p++) begin
                partial[c][p] = 256;
            end
        end
        run_candidates(partial, best, best_sad);
        check(best == 4, "bench: all equal at 2048");
        publish_result(best, best_sad, 1'b0, 1'b0, 1'b1);
        check(sad == 12'd2048, "sad of 2048");
        for (int n = 0; n < 60; n++) begin
            for (int c = 0; c < 9; c++) begin
                for (int p = 0; p < 8; p++) begin
                    partial[c][p] = random_range(0, 256);
                end
            end
            if (n % 3 == 0) begin
                partial[random_range(0, 8)] = partial[random_range(0, 8)];
            end
            run_candidates(partial, best, best_sad);
            publish_result(best, best_sad, 1'b0, 1'(n % 2), 1'b1);
        end

        // Back-pressure: dropped results leave the port unchanged
        take_result();
        init_position(20, 10);
        force_winner(5, 30, partial);
        run_candidates(partial, best, best_sad);
        publish_result(best, best_sad, 1'b0, 1'b0, 1'b0);
        for (int n = 0; n < 4; n++) begin
            force_winner(random_range(0, 8), random_range(0, 2000), partial);
            run_candidates(partial, best, best_sad);
            publish_result(best, best_sad, 1'b0, 1'b1, 1'b0);
        end
        repeat (5) begin
            @(negedge clk);
            check_state("waiting result");
        end
        take_result();
        repeat (3) begin
            @(negedge clk);
            res_ready = 1'b1;
            check_state("held after transfer");
        end
        res_ready = 1'b0;
        force_winner(1, 10, partial);
        run_candidates(partial, best, best_sad);
        publish_result(best, best_sad, 1'b0, 1'b0, 1'b0);
        force_winner(7, 20, partial);
        run_candidates(partial, best, best_sad);
        publish_result(best, best_sad, 1'b0, 1'b0, 1'b1);
        check(!res_valid, "transfer in the cycle of a dropped result");

        // Reset clears the port
        @(negedge clk);
        publish = 1'b1;
        @(negedge clk);
        publish = 1'b0;
        rst_n = 1'b0;
        x_expected = 0;
        y_expected = 0;
        sad_expected = 0;
        valid_expected = 1'b0;
        data_expected = '0;
        @(negedge clk);
        check_state("after reset");
        rst_n = 1'b1;

        $display("%0d checks, %0d errors", checks, errors);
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
