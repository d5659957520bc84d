// ------------------------------------------------------------------
// trk_sequencer_tb.sv    Unit testbench of the sequencer
// ------------------------------------------------------------------

`timescale 1ns/1ps

module trk_sequencer_tb;

    // Unit durations at COLUMNS 16
    localparam int CODES_CYCLES      = 560;
    localparam int HISTOGRAM_CYCLES  = 1280;
    localparam int SAD_CYCLES        = 135;
    localparam int ADOPT_CYCLES      = 68;
    localparam int CLEAR_CYCLES      = 75;
    localparam int ARRIVAL [9]       = '{4, 0, 1, 2, 3, 5, 6, 7, 8};

    // Shortened for the counter limits, which need 65536 updates
    int codes_cycles     = CODES_CYCLES;
    int histogram_cycles = HISTOGRAM_CYCLES;
    int sad_cycles       = SAD_CYCLES;
    int adopt_cycles     = ADOPT_CYCLES;
    int sad_spacing      = 15;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic running = 1'b1;

    // The clocks stop at the end, so the run ends with an empty event queue
    // and the verdict stays the last line.
    initial begin
        while (running) begin
            #3.7035;
            clk = !clk;
        end
    end

    initial begin
        #6.1;
        while (running) begin
            pclk = !pclk;
            #10;
        end
    end

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------

    logic         rst_n_pin = 1'b0;
    logic         presetn_pin = 1'b0;
    logic         core_rst_n;
    logic         apb_rst_n;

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

    logic         frame_start = 1'b0;
    logic         capture_go;
    logic         region_last = 1'b0;
    logic [2:0]   region_written = '0;
    logic         region_done;
    logic         array_start;
    logic         array_busy = 1'b0;
    logic         array_clock_enable;
    logic         bus_clock_enable;
    logic         patch_clock_enable;
    logic         patch_clear_all;
    logic         patch_adopt;
    logic [3:0]   patch_winner;
    logic         patch_hist_start;
    logic         patch_sad_start;
    logic         patch_step2;
    logic         patch_busy_bit = 1'b0;
    logic [10:0]  frame_width;
    logic [10:0]  move_high_x;
    logic [10:0]  move_high_y;
    logic         move_size_ok;
    logic [10:0]  frame_height;
    logic [10:0]  initial_x;
    logic [10:0]  initial_y;
    logic         position_init;
    logic         position_clamp;
    logic [10:0]  position_x;
    logic [10:0]  position_y;
    logic         sad_valid = 1'b0;
    logic [3:0]   sad_index = '0;
    logic [71:0]  sad_partials = '0;
    logic         winner_valid;
    logic [3:0]   winner;
    logic         publish;
    logic         first;
    logic         step2;
    logic [11:0]  sad;
    logic         result_dropped;
    logic [33:0]  res_data;
    logic         res_valid;
    logic         res_ready = 1'b1;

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
        .rst_n_out (apb_rst_n)
    );

    trk_regfile u_regfile (
        .pclk               (pclk),
        .presetn            (apb_rst_n),
        .paddr              (paddr),
        .psel               (psel),
        .penable            (penable),
        .pwrite             (pwrite),
        .pwdata             (pwdata),
        .prdata             (prdata),
        .pready             (pready),
        .pslverr            (pslverr),
        .config_bundle      (config_bundle),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .core_ready         (core_ready),
        .status_bundle      (status_bundle),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge)
    );

    trk_sequencer dut (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .config_bundle      (config_bundle),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .core_ready         (core_ready),
        .status_bundle      (status_bundle),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .frame_start        (frame_start),
        .capture_go         (capture_go),
        .region_last        (region_last),
        .region_done        (region_done),
        .array_start        (array_start),
        .array_busy         (array_busy),
        .array_clock_enable (array_clock_enable),
        .bus_clock_enable   (bus_clock_enable),
        .patch_clock_enable (patch_clock_enable),
        .patch_clear_all    (patch_clear_all),
        .patch_adopt        (patch_adopt),
        .patch_winner       (patch_winner),
        .patch_hist_start   (patch_hist_start),
        .patch_sad_start    (patch_sad_start),
        .patch_step2        (patch_step2),
        .patch_busy         ({8{patch_busy_bit}}),
        .frame_width        (frame_width),
        .frame_height       (frame_height),
        .move_high_x        (move_high_x),
        .move_high_y        (move_high_y),
        .move_size_ok       (move_size_ok),
        .initial_x          (initial_x),
        .initial_y          (initial_y),
        .position_init      (position_init),
        .position_clamp     (position_clamp),
        .position_x         (position_x),
        .position_y         (position_y),
        .winner_valid       (winner_valid),
        .winner             (winner),
        .publish            (publish),
        .first              (first),
        .step2              (step2),
        .sad                (sad),
        .result_dropped     (result_dropped)
    );

    trk_match u_match (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .frame_width    (frame_width),
        .frame_height   (frame_height),
        .move_high_x    (move_high_x),
        .move_high_y    (move_high_y),
        .move_size_ok   (move_size_ok),
        .initial_x      (initial_x),
        .initial_y      (initial_y),
        .position_init  (position_init),
        .position_clamp (position_clamp),
        .position_x     (position_x),
        .position_y     (position_y),
        .sad_valid      (sad_valid),
        .sad_index      (sad_index),
        .sad_partials   (sad_partials),
        .winner_valid   (winner_valid),
        .winner         (winner),
        .publish        (publish),
        .first          (first),
        .step2          (step2),
        .sad            (sad),
        .result_dropped (result_dropped),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready)
    );

    // ------------------------------------------------------------------
    // Bench utilities
    // ------------------------------------------------------------------

    int          errors = 0;
    int          checks = 0;
    int unsigned seed = 32'h0bad_cafe;
    longint      cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic int unsigned random_next();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    // A counter fault repeats in every later check, so the run stops at
    // the twentieth error.
    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, what);
            if (errors == 20) begin
                $display("FAIL");
                $finish;
            end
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

    // ------------------------------------------------------------------
    // Capture model
    // ------------------------------------------------------------------

    // A capture runs from capture_go for region_length cycles. A frame
    // start without capture_go in the next cycle ends it. The count stands
    // still in a frame-start cycle, so a region is never done in the cycle
    // after a frame start, which the sequencer takes as the contract of the
    // capture (the done of a region whose last beat came before the frame
    // start beat arrives no later than frame_start).
    int   region_length = 400;
    int   capture_left = 0;
    logic capture_live = 1'b0;
    logic frame_start_last = 1'b0;

    // The capture writes the region's last words three cycles after its
    // last beat.
    assign region_done = region_written[2];

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_live <= 1'b0;
            region_last <= 1'b0;
            region_written <= '0;
            frame_start_last <= 1'b0;
        end else begin
            frame_start_last <= frame_start;
            region_last <= 1'b0;
            region_written <= {region_written[1:0], region_last};
            check(!capture_go || frame_start_last, "capture_go without a frame start");
            if (capture_go) begin
                capture_live <= 1'b1;
                capture_left <= region_length;
            end else if (frame_start_last) begin
                capture_live <= 1'b0;
            end else if (capture_live && !frame_start) begin
                capture_left <= capture_left - 1;
                if (capture_left == 1) begin
                    region_last <= 1'b1;
                    capture_live <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Array model
    // ------------------------------------------------------------------

    int     array_left = 0;
    logic   array_late = 1'b0;
    longint array_fall = -100;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            array_busy <= 1'b0;
            array_late <= 1'b0;
        end else begin
            if (array_busy) begin
                check(array_clock_enable && bus_clock_enable && patch_clock_enable, "gate closed in the codes phase");
            end
            if (!array_busy && cycle < array_fall + 9) begin
                check(bus_clock_enable && patch_clock_enable, "gate closed in the bus flush");
            end
            if (array_start) begin
                check(!array_busy && !array_late, "array_start while busy");
                check(array_clock_enable, "array_start with the gate closed");
                if (random_next() % 2 == 0) begin
                    array_late <= 1'b1;
                end else begin
                    array_busy <= 1'b1;
                end
                array_left <= codes_cycles;
            end else if (array_late) begin
                array_late <= 1'b0;
                array_busy <= 1'b1;
                array_left <= array_left - 1;
            end else if (array_busy) begin
                array_left <= array_left - 1;
                if (array_left == 1) begin
                    array_busy <= 1'b0;
                    array_fall <= cycle + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Patch processor model, all eight in step
    // ------------------------------------------------------------------

    int     patch_left = 0;
    logic   patch_late = 1'b0;
    logic   patch_enable_last = 1'b0;
    logic   clear_command = 1'b0;
    longint clear_begin = 0;
    longint clear_fall = 0;
    int     sad_timer = -1;
    int     partial [9][8];
    int     winner_expected = 4;
    int     winner_sad = 0;
    logic   tie_next = 1'b0;
    logic   first_expected;
    logic   step2_expected;

    task automatic choose_partials();
        int totals [9];
        for (int k = 0; k < 9; k++) begin
            totals[k] = 0;
            for (int p = 0; p < 8; p++) begin
                partial[k][p] = int'(random_next() % 257);
                totals[k] += partial[k][p];
            end
        end
        if (tie_next) begin
            partial[ARRIVAL[1 + random_next() % 8]] = partial[ARRIVAL[random_next() % 9]];
            for (int k = 0; k < 9; k++) begin
                totals[k] = 0;
                for (int p = 0; p < 8; p++) begin
                    totals[k] += partial[k][p];
                end
            end
        end
        winner_expected = 4;
        for (int n = 1; n < 9; n++) begin
            if (totals[ARRIVAL[n]] < totals[winner_expected]) begin
                winner_expected = ARRIVAL[n];
            end
        end
        winner_sad = totals[winner_expected];
    endtask

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            patch_busy_bit <= 1'b0;
            patch_late <= 1'b0;
            patch_enable_last <= 1'b0;
            clear_command <= 1'b0;
            sad_timer <= -1;
            sad_valid <= 1'b0;
        end else begin
            patch_enable_last <= patch_clock_enable;
            if (patch_busy_bit) begin
                check(patch_clock_enable, "processor gate closed while busy");
            end

            if (patch_clear_all || patch_hist_start || patch_sad_start || patch_adopt) begin
                check($onehot({patch_clear_all, patch_hist_start, patch_sad_start, patch_adopt}), "two commands");
                check(patch_clock_enable && patch_enable_last, "command without an open gate");
                check(!patch_busy_bit && !patch_late, "command while busy");
                // Busy may rise one edge late, which the sequencer must
                // tolerate because it samples busy from the second cycle.
                if (random_next() % 2 == 0) begin
                    patch_late <= 1'b1;
                end else begin
                    patch_busy_bit <= 1'b1;
                end
                patch_left <= patch_clear_all ? CLEAR_CYCLES : patch_hist_start ? histogram_cycles :
                              patch_sad_start ? sad_cycles : adopt_cycles;
            end else if (patch_late) begin
                patch_late <= 1'b0;
                patch_busy_bit <= 1'b1;
                patch_left <= patch_left - 1;
            end else if (patch_busy_bit) begin
                patch_left <= patch_left - 1;
                if (patch_left == 1) begin
                    patch_busy_bit <= 1'b0;
                    if (clear_command) begin
                        clear_fall <= cycle + 1;
                        clear_command <= 1'b0;
                    end
                end
            end
            if (patch_clear_all) begin
                clear_command <= 1'b1;
                clear_begin <= cycle;
            end

            if (patch_hist_start) begin
                check(!array_busy && cycle >= array_fall + 8, "histograms before the bus flush");
                check(patch_step2 == step2_expected, "step of the update");
            end
            if (patch_sad_start) begin
                check(!first_expected, "SAD phase in a first frame");
                choose_partials();
                sad_timer <= 0;
            end
            if (patch_adopt) begin
                check(patch_winner == (first_expected ? 4'd4 : 4'(winner_expected)),
                      $sformatf("adopt winner %0d, expected %0d", patch_winner, first_expected ? 4 : winner_expected));
            end

            // Partial SADs, the last one after busy has fallen
            sad_valid <= 1'b0;
            if (sad_timer >= 0) begin
                sad_timer <= sad_timer + 1;
                if (sad_timer > 2 && (sad_timer - 2) % sad_spacing == 0 && (sad_timer - 2) / sad_spacing < 9) begin
                    sad_valid <= 1'b1;
                    sad_index <= 4'(ARRIVAL[(sad_timer - 2) / sad_spacing - 1]);
                    for (int p = 0; p < 8; p++) begin
                        sad_partials[9 * p +: 9] <= 9'(partial[ARRIVAL[(sad_timer - 2) / sad_spacing - 1]][p]);
                    end
                end
                if (sad_timer == 9 * sad_spacing + 2) begin
                    sad_valid <= 1'b1;
                    sad_index <= 4'd8;
                    for (int p = 0; p < 8; p++) begin
                        sad_partials[9 * p +: 9] <= 9'(partial[8][p]);
                    end
                    sad_timer <= -1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Core model and scoreboard
    // ------------------------------------------------------------------

    // The model follows section 2.7 at frame level. It takes the start and
    // end of updates from the unit outputs. A frame start within a few
    // cycles of a request toggle or of the end of a clear may go either
    // way, and the model then follows the design.
    logic         enabled = 1'b0;
    int           width = 0;
    int           height = 0;
    logic         acquire = 1'b0;
    logic         refused = 1'b0;
    int           x_model = 0;
    int           y_model = 0;
    int           sad_model = 0;
    logic         result_waiting = 1'b0;
    logic [33:0]  result_model = '0;
    logic         update_running = 1'b0;
    logic         clear_running = 1'b1;
    longint       clear_cause = 0;
    logic         capture_model = 1'b0;
    logic         capture_expected = 1'b0;
    longint       request_change = 0;
    logic         request_last = 1'b0;
    longint       update_start = 0;
    longint       update_longest = 0;
    int           ready_cycles = 0;
    int           clears = 0;
    int           coincident = 0;

    // Decision and publish wait one cycle for their effects
    logic         decision_pending = 1'b0;
    logic         counters_due = 1'b0;
    logic         decision_visible;
    logic         decision_ambiguous;
    logic         decision_running;
    logic         decision_clearing;
    logic         decision_acknowledge;
    logic [46:0]  decision_bundle;
    logic         publish_pending = 1'b0;
    logic         drop_expected = 1'b0;
    logic         dropped_due = 1'b0;

    int           tracked_count = 0;
    int           skipped_count = 0;
    int           abandoned_count = 0;
    int           dropped_count = 0;
    int           refused_count = 0;
    int           ignored_count = 0;
    int           decided_count = 0;
    int           totals [5] = '{0, 0, 0, 0, 0};

    // FRAMES_TRACKED wraps and the other counters stop at 0xFFFF
    function automatic logic [15:0] saturated(int count);
        return count > 32'hFFFF ? 16'hFFFF : 16'(count);
    endfunction

    task automatic model_reset();
        totals[0] += tracked_count;
        totals[1] += skipped_count;
        totals[2] += abandoned_count;
        totals[3] += dropped_count;
        totals[4] += refused_count;
        enabled = 1'b0;
        width = 0;
        height = 0;
        acquire = 1'b0;
        refused = 1'b0;
        x_model = 0;
        y_model = 0;
        sad_model = 0;
        result_waiting = 1'b0;
        result_model = '0;
        update_running = 1'b0;
        clear_running = 1'b1;
        clear_cause = cycle;
        capture_model = 1'b0;
        capture_expected = 1'b0;
        first_expected = 1'b0;
        step2_expected = 1'b0;
        decision_pending = 1'b0;
        counters_due = 1'b0;
        publish_pending = 1'b0;
        dropped_due = 1'b0;
        tracked_count = 0;
        skipped_count = 0;
        abandoned_count = 0;
        dropped_count = 0;
        refused_count = 0;
    endtask

    task automatic complete_decision();
        logic [10:0] bundle_width;
        logic [10:0] bundle_height;
        logic [10:0] bundle_x;
        logic [10:0] bundle_y;
        logic        bundle_step2;
        logic        bundle_enable;
        logic        bundle_acquire;
        bit          decided;
        bit          acquisition;

        {bundle_acquire, bundle_enable, bundle_step2, bundle_y, bundle_x, bundle_height, bundle_width} = decision_bundle;
        decided = config_acknowledge != decision_acknowledge;
        if (decision_running || (decision_clearing && !decision_ambiguous)) begin
            check(!decided, "bundle decided during an update or clear");
        end else if (decision_visible && !decision_ambiguous) begin
            check(decided, "open request not decided at an idle frame start");
        end

        if (decided) begin
            decided_count++;
            if (bundle_enable && (bundle_width < 40 || bundle_height < 40)) begin
                refused = 1'b1;
                refused_count++;
            end else begin
                acquisition = bundle_enable && (!enabled || bundle_acquire != acquire);
                enabled = bundle_enable;
                width = int'(bundle_width);
                height = int'(bundle_height);
                step2_expected = bundle_step2;
                acquire = bundle_acquire;
                refused = 1'b0;
                if (acquisition) begin
                    x_model = clamp(int'(bundle_x), width);
                    y_model = clamp(int'(bundle_y), height);
                    first_expected = 1'b1;
                    clear_running = 1'b1;
                    clear_cause = cycle;
                end else if (width >= 40 && height >= 40) begin
                    x_model = clamp(x_model, width);
                    y_model = clamp(y_model, height);
                end
            end
        end

        if (!enabled) begin
            ignored_count++;
            capture_model = 1'b0;
        end else if (decision_running) begin
            skipped_count++;
        end else begin
            if (capture_model) begin
                abandoned_count++;
            end
            capture_model = 1'b1;
        end
        capture_expected = enabled && !decision_running;

        check(position_x == 11'(x_model) && position_y == 11'(y_model),
              $sformatf("position (%0d, %0d) after the decision, expected (%0d, %0d)",
                        position_x, position_y, x_model, y_model));
        check(dut.refused == refused && dut.enabled == enabled, "refused flag or enable");
        check(dut.config_refused == saturated(refused_count),
              $sformatf("refused counter %0d, expected %0d", dut.config_refused, saturated(refused_count)));
        // Skipped and abandoned frames are counted one cycle after the decision
        counters_due = 1'b1;
    endtask

    task automatic start_publish();
        int step;
        int move;
        check(update_running, "publish without an update");
        step = step2_expected ? 2 : 1;
        move = first_expected ? 4 : winner_expected;
        sad_model = first_expected ? 0 : winner_sad;
        x_model = clamp(x_model + step * (move % 3 - 1), width);
        y_model = clamp(y_model + step * (move / 3 - 1), height);
        drop_expected = result_waiting;
        if (!result_waiting) begin
            result_waiting = 1'b1;
            result_model = {12'(sad_model), 11'(y_model), 11'(x_model)};
        end
        tracked_count++;
        first_expected = 1'b0;
        update_running = 1'b0;
        if (cycle - update_start > update_longest) begin
            update_longest = cycle - update_start;
        end
        publish_pending = 1'b1;
    endtask

    // Checks at the falling edge, on the values of the current cycle
    always @(negedge clk) begin
        if (!core_rst_n) begin
            model_reset();
        end else begin
            // Post-reset clear and ready level
            if (!core_ready) begin
                ready_cycles++;
            end else if (ready_cycles > 0) begin
                check(ready_cycles > CLEAR_CYCLES, $sformatf("ready after %0d cycles", ready_cycles));
                ready_cycles = 0;
            end
            if (patch_clear_all) begin
                clears++;
            end
            if (cycle > clear_fall + 1 && clear_fall > clear_begin && clear_begin > clear_cause) begin
                clear_running = 1'b0;
            end

            // Effects of the last cycle
            if (counters_due) begin
                check(dut.frames_skipped == saturated(skipped_count),
                      $sformatf("skipped counter %0d, expected %0d", dut.frames_skipped, saturated(skipped_count)));
                check(dut.frames_abandoned == saturated(abandoned_count),
                      $sformatf("abandoned counter %0d, expected %0d", dut.frames_abandoned, saturated(abandoned_count)));
                counters_due = 1'b0;
            end
            if (decision_pending) begin
                complete_decision();
                decision_pending = 1'b0;
            end
            check(capture_go == capture_expected, $sformatf("capture_go %b, expected %b", capture_go, capture_expected));
            if (capture_go) begin
                check(position_x == 11'(x_model) && position_y == 11'(y_model),
                      $sformatf("origin from (%0d, %0d), expected (%0d, %0d)", position_x, position_y, x_model, y_model));
            end
            capture_expected = 1'b0;
            if (publish_pending) begin
                check(res_valid == result_waiting && res_data == result_model && sad == 12'(sad_model),
                      $sformatf("result %b %h sad %0d, expected %b %h sad %0d",
                                res_valid, res_data, sad, result_waiting, result_model, sad_model));
                check(position_x == 11'(x_model) && position_y == 11'(y_model), "position after publish");
                check(result_dropped == drop_expected, "result_dropped");
                check(dut.frames_tracked == 16'(tracked_count),
                      $sformatf("tracked counter %0d, expected %0d", dut.frames_tracked, 16'(tracked_count)));
                publish_pending = 1'b0;
            end
            if (dropped_due) begin
                check(dut.results_dropped == saturated(dropped_count),
                      $sformatf("dropped counter %0d, expected %0d", dut.results_dropped, saturated(dropped_count)));
                dropped_due = 1'b0;
            end
            if (result_dropped) begin
                dropped_count++;
                dropped_due = 1'b1;
            end

            if (config_request != request_last) begin
                request_change = cycle;
            end
            request_last = config_request;

            // Update start
            if (region_last && capture_model) begin
                update_running = 1'b1;
                capture_model = 1'b0;
                update_start = cycle;
                if (frame_start) begin
                    coincident++;
                end
            end

            // A request is seen two or three cycles after it toggles.
            if (frame_start) begin
                decision_pending = 1'b1;
                decision_visible = config_request != config_acknowledge && cycle > request_change + 3;
                decision_ambiguous = config_request != config_acknowledge && !decision_visible ||
                                     (cycle <= clear_fall + 3 && cycle + 3 >= clear_fall);
                decision_running = update_running;
                decision_clearing = clear_running;
                decision_acknowledge = config_acknowledge;
                decision_bundle = config_bundle;
            end

            if (publish) begin
                start_publish();
            end

            if (res_valid && res_ready) begin
                result_waiting = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Status crossing
    // ------------------------------------------------------------------

    // A request stays open until the register file's synchronizer and
    // acknowledge hold the request bit and the sequencer has seen the
    // acknowledge. A core reset inside that window returns the request bit
    // to 0, and the register file may then capture the bundle once more,
    // so the window closes only when nothing is left in flight.
    logic         status_open = 1'b0;
    logic [115:0] status_sent;
    logic [115:0] status_held;
    logic [115:0] status_captured;
    logic         status_request_last = 1'b0;
    logic         status_acknowledge_last = 1'b0;
    logic         status_reset_seen = 1'b0;
    int           status_launches = 0;
    int           status_captures = 0;
    longint       status_launch_cycle = -10;
    int           status_doubles = 0;

    function automatic logic [115:0] regfile_status();
        return {u_regfile.refused, u_regfile.tracking, u_regfile.config_refused, u_regfile.results_dropped,
                u_regfile.frames_abandoned, u_regfile.frames_skipped, u_regfile.frames_tracked, u_regfile.sad,
                u_regfile.position_y, u_regfile.position_x};
    endfunction

    always @(negedge clk) begin
        if (status_open) begin
            check(status_bundle === status_held,
                  $sformatf("status bundle changed from %h to %h while a request is open", status_held, status_bundle));
            status_held = status_bundle;
        end
        if (!core_rst_n) begin
            status_reset_seen = 1'b1;
        end else if (status_request != status_request_last) begin
            status_launches++;
            if (cycle == status_launch_cycle + 1) begin
                status_doubles++;
            end
            status_launch_cycle = cycle;
            status_open = 1'b1;
            status_sent = status_bundle;
            status_held = status_bundle;
            if (status_reset_seen) begin
                check(status_bundle == '0,
                      $sformatf("first status transfer after a core reset carries %h", status_bundle));
            end
            status_reset_seen = 1'b0;
        end
        if (status_request == dut.status_acknowledge_sync && status_request == status_acknowledge &&
                status_request == u_regfile.status_request_sync &&
                status_request == u_regfile.u_status_request_sync.stage1) begin
            status_open = 1'b0;
        end
        status_request_last = status_request;
    end

    always @(negedge pclk) begin
        if (apb_rst_n && status_acknowledge != status_acknowledge_last) begin
            status_captures++;
            status_captured = regfile_status();
            check(status_captured === status_sent,
                  $sformatf("register file captured status %h, sent %h", status_captured, status_sent));
        end
        status_acknowledge_last = status_acknowledge;
    end

    // ------------------------------------------------------------------
    // APB master and stimulus
    // ------------------------------------------------------------------

    task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                       output logic [31:0] read_data);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        forever begin
            @(negedge pclk);
            if (pready) begin
                break;
            end
        end
        read_data = prdata;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        apb(1'b1, address, data, unused);
    endtask

    task automatic configure(input int w, input int h, input int x, input int y, input bit step_two,
                             input bit enable, input bit acquire_write);
        write(12'h00C, {5'd0, 11'(h), 5'd0, 11'(w)});
        write(12'h008, {5'd0, 11'(y), 5'd0, 11'(x)});
        write(12'h004, {29'd0, step_two, acquire_write, enable});
    endtask

    // Drives a frame start after the given number of cycles, with the
    // region taking length cycles if the frame is captured. Bench inputs
    // change just after the rising edge, and the scoreboard looks at the
    // falling edge in the middle of the cycle. The task returns once the
    // scoreboard has taken the decision.
    task automatic frame(input int gap, input int length);
        repeat (gap) @(posedge clk);
        #1;
        region_length = length;
        frame_start = 1'b1;
        @(posedge clk);
        #1;
        frame_start = 1'b0;
        @(negedge clk);
        #1;
    endtask

    task automatic hold_frame_start(input logic level);
        @(posedge clk);
        #1;
        frame_start = level;
    endtask

    task automatic wait_result();
        wait (publish);
        @(negedge clk);
    endtask

    // Every frame start decides at most one bundle, so a configuration
    // written as several registers needs a frame start for each transfer.
    // The regions of these frames are too long to complete.
    task automatic settle_configuration();
        repeat (40) @(negedge clk);
        while (u_regfile.changed || config_request != config_acknowledge) begin
            frame(5, 100000);
            repeat (40) @(negedge clk);
        end
    endtask

    task automatic core_reset_pulse();
        @(negedge clk);
        rst_n_pin = 1'b0;
        repeat (2) @(negedge clk);
        rst_n_pin = 1'b1;
    endtask

    task automatic check_status_registers(input string where);
        logic [31:0] value;
        repeat (20) @(posedge pclk);
        apb(1'b0, 12'h01C, 0, value);
        check(value == 32'(tracked_count % 65536), $sformatf("%s: FRAMES_TRACKED %0d, expected %0d", where, value, tracked_count));
        apb(1'b0, 12'h020, 0, value);
        check(value == 32'(saturated(skipped_count)), $sformatf("%s: FRAMES_SKIPPED %0d, expected %0d", where, value, skipped_count));
        apb(1'b0, 12'h024, 0, value);
        check(value == 32'(saturated(abandoned_count)), $sformatf("%s: FRAMES_ABANDONED %0d", where, value));
        apb(1'b0, 12'h028, 0, value);
        check(value == 32'(saturated(dropped_count)), $sformatf("%s: RESULTS_DROPPED %0d", where, value));
        apb(1'b0, 12'h02C, 0, value);
        check(value == 32'(saturated(refused_count)), $sformatf("%s: CONFIG_REFUSED %0d", where, value));
        apb(1'b0, 12'h014, 0, value);
        check(value == {5'd0, 11'(y_model), 5'd0, 11'(x_model)}, $sformatf("%s: POSITION %h", where, value));
        apb(1'b0, 12'h018, 0, value);
        check(value == 32'(sad_model), $sformatf("%s: SAD %0d, expected %0d", where, value, sad_model));
        apb(1'b0, 12'h010, 0, value);
        check(value[3:2] == {refused, enabled} && value[0] == core_ready,
              $sformatf("%s: STATUS %h", where, value));
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    initial begin
        repeat (4) @(negedge clk);
        presetn_pin = 1'b1;
        rst_n_pin = 1'b1;

        // Frames during the post-reset clear are ignored
        frame(5, 400);
        frame(30, 400);
        wait (core_ready);
        check(clears == 1, "one clear after reset");
        check_status_registers("after reset");

        // Acquisition and tracked frames
        configure(64, 48, 10, 7, 1'b0, 1'b1, 1'b1);
        settle_configuration();
        check(enabled && first_expected, "acquisition");
        frame(10, 400);
        wait_result();
        for (int n = 0; n < 6; n++) begin
            tie_next = n % 2 == 1;
            frame(20 + n, 300 + 50 * n);
            wait_result();
        end

        // Frame start during an update, and while a region is captured
        frame(20, 300);
        frame(700, 300);
        frame(1000, 300);
        wait_result();
        frame(5, 400);
        frame(200, 400);
        frame(100, 400);
        wait_result();

        // Region done in the cycle of the next frame start
        for (int gap = 99; gap <= 103; gap++) begin
            frame(5, 100);
            frame(gap, 300);
            wait_result();
        end
        check(coincident > 0, "no region done met a frame start");

        // Back-pressure
        res_ready = 1'b0;
        for (int n = 0; n < 3; n++) begin
            frame(5, 200);
            wait_result();
        end
        res_ready = 1'b1;
        frame(5, 200);
        wait_result();

        // Bundles during an update wait for the next idle frame start, and
        // the update publishes with the applied size
        frame(5, 200);
        wait (array_busy);
        write(12'h00C, {5'd0, 11'd44, 5'd0, 11'd44});
        frame(50, 200);
        check(width == 64, "bundle applied during an update");
        wait_result();
        frame(20, 200);
        check(width == 44, "bundle not applied after the update");
        wait_result();
        frame(5, 200);
        wait (array_busy);
        write(12'h004, 32'h5);
        frame(50, 200);
        check(!step2_expected, "bundle applied during an update");
        wait_result();
        frame(20, 200);
        check(step2_expected, "bundle not applied after the update");
        wait_result();
        configure(80, 60, 30, 30, 1'b1, 1'b1, 1'b0);
        settle_configuration();
        for (int n = 0; n < 4; n++) begin
            frame(20, 200);
            wait_result();
        end

        // Refused bundle, then a size change without acquisition
        configure(30, 60, 0, 0, 1'b1, 1'b1, 1'b0);
        settle_configuration();
        check(refused, "refusal");
        frame(5, 200);
        wait_result();
        configure(40, 39, 0, 0, 1'b1, 1'b1, 1'b0);
        settle_configuration();
        check(refused, "refusal at a height of 39");
        configure(40, 40, 0, 0, 1'b0, 1'b1, 1'b0);
        settle_configuration();
        check(!refused && !first_expected, "size of 40");
        frame(5, 200);
        wait_result();
        configure(45, 41, 0, 0, 1'b0, 1'b1, 1'b0);
        settle_configuration();
        check(!refused && !first_expected, "size change");
        frame(5, 200);
        wait_result();

        // Disable during a capture, disabled bundle below 40, enable again
        frame(20, 400);
        write(12'h004, 32'h0);
        repeat (60) @(negedge clk);
        frame(5, 400);
        check(!enabled, "disable");
        configure(20, 10, 0, 0, 1'b0, 1'b0, 1'b0);
        settle_configuration();
        frame(300, 400);
        configure(100, 100, 90, 2, 1'b0, 1'b1, 1'b0);
        settle_configuration();
        check(first_expected, "acquisition on enable");
        frame(5, 400);
        wait_result();

        // One acquire write, then two in one transfer
        write(12'h004, 32'h3);
        settle_configuration();
        check(first_expected, "acquisition on an acquire write");
        frame(5, 300);
        wait_result();
        write(12'h00C, {5'd0, 11'd100, 5'd0, 11'd100});
        write(12'h004, 32'h3);
        write(12'h004, 32'h3);
        settle_configuration();
        check(!first_expected, "acquisition after two acquire writes in one transfer");
        frame(5, 300);
        wait_result();

        // A frame start that meets an acquisition clear
        write(12'h004, 32'h3);
        repeat (60) @(negedge clk);
        frame(5, 500);
        check(first_expected, "acquisition");
        frame(40, 500);
        wait_result();
        frame(5, 300);
        wait_result();

        // Core reset with the status request at 0, so that only the first
        // transfer after the reset refreshes the status registers
        while (status_request) begin
            frame(5, 100000);
            repeat (100) @(negedge clk);
        end
        core_reset_pulse();
        wait (core_ready);
        check_status_registers("at the ready rise, request at 0");
        settle_configuration();

        // Core reset during an update, then the registers are resent
        frame(5, 200);
        wait (patch_hist_start);
        core_reset_pulse();
        frame(20, 300);
        wait (core_ready);
        check_status_registers("at the ready rise");
        settle_configuration();
        check(enabled && first_expected, "registers resent after a core reset");
        frame(5, 300);
        wait_result();
        check_status_registers("after a core reset");

        // Core reset while a status request is open, 1 to 6 cycles after
        // the launch of an abandon count
        for (int delay = 1; delay <= 6; delay++) begin
            int           launches;
            logic [115:0] held;
            frame(5, 100000);
            repeat (40) @(negedge clk);
            wait (!status_open);
            launches = status_launches;
            frame(5, 100000);
            wait (status_launches > launches);
            repeat (delay) @(posedge clk);
            #1;
            check(status_open && status_request != dut.status_acknowledge_sync,
                  $sformatf("core reset %0d cycles after the status launch is outside the request", delay));
            held = status_bundle;
            rst_n_pin = 1'b0;
            repeat (2) @(negedge clk);
            rst_n_pin = 1'b1;
            check(status_bundle === held && held == status_sent && held[81:66] != 16'd0,
                  $sformatf("status bundle %h after a core reset in its request, held %h", status_bundle, held));
            wait (core_ready);
            check_status_registers($sformatf("ready rise after a core reset %0d cycles into a status request", delay));
            settle_configuration();
        end
        check(status_captures > 0, "no status capture");
        frame(5, 300);
        wait_result();
        check_status_registers("after the core resets in status requests");

        // presetn in the cycle after a status change. With the request bit
        // at 1 the reset drops the acknowledge under the launch that the
        // change causes, so the core launches again in the next cycle.
        begin
            int cases [2] = '{0, 0};
            int doubles [2] = '{0, 0};
            int kept = 0;

            for (int n = 0; n < 48; n++) begin
                logic        level;
                int          length;
                bit          by_frame;
                int          steps;
                string       change;
                logic        request;
                int          doubles_before;
                int          captures_before;
                logic [31:0] value;
                string       where;

                level = 1'(n % 2);
                length = 1 + (n / 2) % 6;
                by_frame = (n / 12) % 2 == 1;
                steps = (7 * n) % 48;

                // Request bit set by counted frame starts, one launch each
                if (by_frame) begin
                    change = "counted frame start";
                    frame(5, 100000);
                    repeat (100) @(negedge clk);
                    while (status_request != level) begin
                        frame(5, 100000);
                        repeat (100) @(negedge clk);
                    end
                    frame(5, 100000);
                end else begin
                    change = "published result";
                    frame(5, 300);
                    wait (array_busy);
                    repeat (100) @(negedge clk);
                    while (status_request != level) begin
                        frame(5, 300);
                        repeat (100) @(negedge clk);
                    end
                    wait (publish);
                end
                @(posedge clk);
                #0.3;
                repeat (steps) #0.14;

                // Reset before the comparison registers the change
                request = status_request;
                where = $sformatf("presetn of %0d pclk cycles %.2f ns after a %s, request %b", length,
                                  0.3 + 0.14 * steps, change, request);
                if (!status_open && request == dut.status_acknowledge_sync && !dut.status_differs &&
                        dut.status_now != dut.status_bundle) begin
                    cases[request]++;
                end
                doubles_before = status_doubles;
                captures_before = status_captures;
                presetn_pin = 1'b0;
                repeat (length) #20;
                presetn_pin = 1'b1;
                wait (apb_rst_n);
                wait (!status_open);
                if (status_doubles > doubles_before) begin
                    doubles[request]++;
                end

                // Status registers once the transfer has completed
                if (request || status_captures > captures_before) begin
                    check(status_captures > captures_before, $sformatf("%s: no status capture", where));
                    check_status_registers(where);
                end else begin
                    check(regfile_status() == '0,
                          $sformatf("%s: status registers %h without a capture", where, regfile_status()));
                    kept++;
                end
                apb(1'b0, 12'h010, 0, value);
                check(value[1:0] == 2'b11, $sformatf("%s: STATUS %h before the resend", where, value));

                // Resent registers, then tracking again
                settle_configuration();
                check(!enabled, $sformatf("%s: still tracking after the resend", where));
                configure(64, 48, 8 + n % 16, 7, n % 3 == 0, 1'b1, 1'b0);
                settle_configuration();
                check(enabled && first_expected, $sformatf("%s: no acquisition", where));
                frame(5, 300);
                wait_result();
                check_status_registers($sformatf("%s, next result", where));
            end

            $display("presetn after a status change: %0d and %0d cases at request 0 and 1", cases[0], cases[1]);
            $display("presetn after a status change: %0d and %0d with launches in successive cycles, %0d left at reset",
                     doubles[0], doubles[1], kept);
            check(cases[0] >= 4 && cases[1] >= 4, "too few presetn cases after a status change");
            check(doubles[1] > 0, "no successive launches after presetn at request 1");
        end

        // presetn alone stops tracking
        presetn_pin = 1'b0;
        repeat (3) @(posedge pclk);
        presetn_pin = 1'b1;
        settle_configuration();
        check(!enabled, "disabled bundle after presetn");
        frame(500, 300);
        check_status_registers("after presetn");

        // Counter limits, from a core reset
        core_reset_pulse();
        wait (core_ready);
        settle_configuration();

        // Refused bundles with the frame start held high. Every write
        // makes the register file send one more bundle.
        write(12'h00C, {5'd0, 11'd48, 5'd0, 11'd30});
        write(12'h004, 32'h1);
        hold_frame_start(1'b1);
        while (refused_count <= 32'hFFFF) begin
            write(12'h008, 32'h0);
        end
        hold_frame_start(1'b0);
        settle_configuration();
        check(refused && dut.config_refused == 16'hFFFF, "refused counter at its limit");
        check_status_registers("refused bundles past the limit");

        // Abandoned captures, one in each cycle of a held frame start
        configure(64, 48, 10, 7, 1'b0, 1'b1, 1'b1);
        settle_configuration();
        check(enabled, "enabled for the abandoned captures");
        hold_frame_start(1'b1);
        while (abandoned_count <= 32'hFFFF) begin
            @(negedge clk);
        end
        hold_frame_start(1'b0);
        repeat (3) @(negedge clk);
        check(dut.frames_abandoned == 16'hFFFF, "abandoned counter at its limit");
        check_status_registers("abandoned captures past the limit");

        // Skipped frames, one in each cycle of a frame start held through
        // a long codes phase
        codes_cycles = 70000;
        frame(5, 100);
        wait (array_busy);
        codes_cycles = CODES_CYCLES;
        hold_frame_start(1'b1);
        while (skipped_count <= 32'hFFFF) begin
            @(negedge clk);
        end
        hold_frame_start(1'b0);
        wait_result();
        check(dut.frames_skipped == 16'hFFFF, "skipped counter at its limit");
        check_status_registers("skipped frames past the limit");

        // Dropped results, and FRAMES_TRACKED through 0xFFFF to 0, with
        // short unit durations
        codes_cycles = 2;
        histogram_cycles = 2;
        sad_spacing = 1;
        sad_cycles = 9;
        adopt_cycles = 2;
        res_ready = 1'b0;
        while (dropped_count <= 32'hFFFF) begin
            frame(2, 1);
            wait_result();
        end
        res_ready = 1'b1;
        codes_cycles = CODES_CYCLES;
        histogram_cycles = HISTOGRAM_CYCLES;
        sad_spacing = 15;
        sad_cycles = SAD_CYCLES;
        adopt_cycles = ADOPT_CYCLES;
        repeat (3) @(negedge clk);
        check(tracked_count > 32'hFFFF && dut.results_dropped == 16'hFFFF, "dropped counter at its limit");
        check_status_registers("dropped results past the limit");

        // A core reset clears the counters
        core_reset_pulse();
        wait (core_ready);
        check_status_registers("counters after a core reset");
        settle_configuration();
        frame(5, 300);
        frame(5, 300);
        check(abandoned_count > 0, "abandoned capture after the core reset");
        check_status_registers("first counts after a core reset");

        $display("%0d checks, %0d errors, %0d tracked, %0d skipped, %0d abandoned, %0d dropped, %0d refused, %0d ignored",
                 checks, errors, totals[0] + tracked_count, totals[1] + skipped_count, totals[2] + abandoned_count,
                 totals[3] + dropped_count, totals[4] + refused_count, ignored_count);
        $display("longest update %0d cycles from region_done to publish", update_longest);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        running = 1'b0;
    end

    // Each full register's detector reads bits 15 to 2 a cycle late and the
    // event in place of the gated increment, which is exact only while every
    // count moves by at most one a cycle and its full register is set
    // exactly at 0xFFFF (specification section 15.1): both are checked in
    // every cycle out of reset.
    always @(negedge clk) begin
        if (core_rst_n) begin
            check(dut.frames_skipped_full == (dut.frames_skipped == 16'hFFFF),
                  $sformatf("skipped counter %h: full register %b", dut.frames_skipped, dut.frames_skipped_full));
            check(dut.frames_abandoned_full == (dut.frames_abandoned == 16'hFFFF),
                  $sformatf("abandoned counter %h: full register %b", dut.frames_abandoned, dut.frames_abandoned_full));
            check(dut.results_dropped_full == (dut.results_dropped == 16'hFFFF),
                  $sformatf("dropped counter %h: full register %b", dut.results_dropped, dut.results_dropped_full));
            check(dut.config_refused_full == (dut.config_refused == 16'hFFFF),
                  $sformatf("refused counter %h: full register %b", dut.config_refused, dut.config_refused_full));
            check((&dut.frames_skipped[15:1]) == (dut.frames_skipped_high && dut.frames_skipped[1]),
                  $sformatf("skipped counter %h: late upper bits disagree", dut.frames_skipped));
            check((&dut.frames_abandoned[15:1]) == (dut.frames_abandoned_high && dut.frames_abandoned[1]),
                  $sformatf("abandoned counter %h: late upper bits disagree", dut.frames_abandoned));
            check((&dut.results_dropped[15:1]) == (dut.results_dropped_high && dut.results_dropped[1]),
                  $sformatf("dropped counter %h: late upper bits disagree", dut.results_dropped));
            check((&dut.config_refused[15:1]) == (dut.config_refused_high && dut.config_refused[1]),
                  $sformatf("refused counter %h: late upper bits disagree", dut.config_refused));
        end
    end

    initial begin
        #100ms;
        if (running) begin
            $display("timeout");
            $display("FAIL");
            running = 1'b0;
        end
    end

endmodule
