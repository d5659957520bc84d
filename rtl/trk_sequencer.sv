// ------------------------------------------------------------------
// trk_sequencer.sv    Frame control, update phases and core crossings
// ------------------------------------------------------------------

module trk_sequencer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [46:0]  config_bundle,
    input  logic         config_request,
    output logic         config_acknowledge,
    output logic         core_ready,
    output logic [115:0] status_bundle,
    output logic         status_request,
    input  logic         status_acknowledge,

    input  logic         frame_start,
    output logic         capture_go,
    input  logic         region_last,
    input  logic         region_done,

    output logic         array_start,
    input  logic         array_busy,
    output logic         array_clock_enable,
    output logic         bus_clock_enable,
    output logic         patch_clock_enable,

    output logic         patch_clear_all,
    output logic         patch_adopt,
    output logic [3:0]   patch_winner,
    output logic         patch_hist_start,
    output logic         patch_sad_start,
    output logic         patch_step2,
    input  logic [7:0]   patch_busy,

    output logic [10:0]  frame_width,
    output logic [10:0]  frame_height,
    output logic [10:0]  move_high_x,
    output logic [10:0]  move_high_y,
    output logic         move_size_ok,
    output logic [10:0]  initial_x,
    output logic [10:0]  initial_y,
    output logic         position_init,
    output logic         position_clamp,
    input  logic [10:0]  position_x,
    input  logic [10:0]  position_y,
    input  logic         winner_valid,
    input  logic [3:0]   winner,
    output logic         publish,
    output logic         first,
    output logic         step2,
    input  logic [11:0]  sad,
    input  logic         result_dropped
);

    localparam logic [10:0] SMALLEST   = 11'd40;
    localparam logic [10:0] MARGIN     = 11'd36;
    localparam logic [3:0]  CENTRE     = 4'd4;
    localparam logic [2:0]  FLUSH_LAST = 3'd7;

    typedef enum logic [3:0] {
        IDLE,
        CLEAR_OPEN,
        CLEARING,
        CODES_OPEN,
        CODES,
        FLUSH,
        HISTOGRAMS,
        SADS,
        ADOPTION,
        PUBLISH
    } phase_t;

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------

    logic request_sync;
    logic status_acknowledge_sync;

    trk_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (request_sync)
    );

    trk_sync u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_sync)
    );

    // ------------------------------------------------------------------
    // Configuration bundle fields
    // ------------------------------------------------------------------

    logic [10:0] bundle_width;
    logic [10:0] bundle_height;
    logic        bundle_step2;
    logic        bundle_enable;
    logic        bundle_acquire;

    assign bundle_width = config_bundle[10:0];
    assign bundle_height = config_bundle[21:11];
    assign initial_x = config_bundle[32:22];
    assign initial_y = config_bundle[43:33];
    assign bundle_step2 = config_bundle[44];
    assign bundle_enable = config_bundle[45];
    assign bundle_acquire = config_bundle[46];

    // ------------------------------------------------------------------
    // Frame decision
    // ------------------------------------------------------------------

    phase_t phase;
    phase_t phase_next;

    logic        enabled;
    logic [10:0] width;
    logic [10:0] height;
    logic        acquire;
    logic        refused;
    logic        capture_open;
    logic        region_pending;
    logic        region_ready;

    logic        request_open;
    logic        bundle_refused;
    logic        region_closing;
    logic        region_complete;
    logic        update_running;
    logic        decide;
    logic        apply;
    logic        acquisition;
    logic        enabled_now;
    logic        tracked;
    logic        skipped;
    logic        abandoned;

    assign request_open = request_sync != config_acknowledge;
    assign bundle_refused = bundle_enable && (bundle_width < SMALLEST || bundle_height < SMALLEST);

    // A region counts as complete from the cycle in which its last beat is
    // taken, which can be the cycle of the next frame start, while its last
    // words are still being written. Its update counts as running from
    // there, so that frame start is skipped and the region is kept.
    assign region_closing = region_last && capture_open;
    assign region_complete = region_done && region_pending;
    assign update_running = region_closing || region_pending || region_ready ||
                            (phase != IDLE && phase != CLEAR_OPEN && phase != CLEARING);

    assign decide = frame_start && request_open && phase == IDLE && !region_closing && !region_pending &&
                    !region_ready;
    assign apply = decide && !bundle_refused;
    assign acquisition = apply && bundle_enable && (!enabled || bundle_acquire != acquire);
    assign enabled_now = apply ? bundle_enable : enabled;

    assign tracked = frame_start && enabled_now && !update_running;
    assign skipped = frame_start && enabled_now && update_running;
    assign abandoned = tracked && capture_open;

    // The match moves the position on the edge that ends the decision, so
    // the two pulses are not registered. For a decision it clamps by the
    // sizes of the bundle being decided, and for a publish by limits
    // registered when the sizes were applied, so that neither the phase
    // decode nor a subtraction lies on the path of a move.
    assign position_init = acquisition;
    assign position_clamp = apply && !acquisition;
    assign frame_width = bundle_width;
    assign frame_height = bundle_height;
    assign patch_step2 = step2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
            enabled <= 1'b0;
            width <= '0;
            height <= '0;
            move_high_x <= '0 - MARGIN;
            move_high_y <= '0 - MARGIN;
            move_size_ok <= 1'b0;
            step2 <= 1'b0;
            acquire <= 1'b0;
            refused <= 1'b0;
            first <= 1'b0;
            capture_go <= 1'b0;
            capture_open <= 1'b0;
            region_pending <= 1'b0;
            region_ready <= 1'b0;
        end else begin
            if (decide) begin
                config_acknowledge <= request_sync;
                refused <= bundle_refused;
            end

            if (apply) begin
                enabled <= bundle_enable;
                width <= bundle_width;
                height <= bundle_height;
                move_high_x <= bundle_width - MARGIN;
                move_high_y <= bundle_height - MARGIN;
                move_size_ok <= bundle_width >= SMALLEST && bundle_height >= SMALLEST;
                step2 <= bundle_step2;
                acquire <= bundle_acquire;
            end

            if (acquisition) begin
                first <= 1'b1;
            end else if (publish) begin
                first <= 1'b0;
            end

            capture_go <= tracked;
            if (tracked) begin
                capture_open <= 1'b1;
            end else if (frame_start || region_closing) begin
                capture_open <= 1'b0;
            end

            if (region_closing) begin
                region_pending <= 1'b1;
            end else if (region_done) begin
                region_pending <= 1'b0;
            end

            if (region_complete) begin
                region_ready <= 1'b1;
            end else if (phase_next == CODES_OPEN) begin
                region_ready <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Update phases
    // ------------------------------------------------------------------

    // Busy is sampled from the second cycle after a command, so that a
    // unit whose busy rises one edge late is still waited for.
    logic       command;
    logic       recent;
    logic       settled;
    logic       patches_idle;
    logic       entering;
    logic [2:0] flush_count;

    assign command = patch_clear_all || array_start || patch_hist_start || patch_adopt;
    assign settled = !command && !recent;
    assign patches_idle = patch_busy == '0;

    always_comb begin
        phase_next = phase;
        unique case (phase)
            IDLE: begin
                if (acquisition) begin
                    phase_next = CLEAR_OPEN;
                end
                if (region_ready) begin
                    phase_next = CODES_OPEN;
                end
            end
            CLEAR_OPEN: begin
                phase_next = CLEARING;
            end
            CLEARING: begin
                if (settled && patches_idle) begin
                    phase_next = IDLE;
                end
            end
            CODES_OPEN: begin
                phase_next = CODES;
            end
            CODES: begin
                if (settled && !array_busy) begin
                    phase_next = FLUSH;
                end
            end
            FLUSH: begin
                if (flush_count == FLUSH_LAST) begin
                    phase_next = HISTOGRAMS;
                end
            end
            HISTOGRAMS: begin
                if (settled && patches_idle && first) begin
                    phase_next = ADOPTION;
                end else if (settled && patches_idle) begin
                    phase_next = SADS;
                end
            end
            SADS: begin
                if (winner_valid) begin
                    phase_next = ADOPTION;
                end
            end
            ADOPTION: begin
                if (settled && patches_idle) begin
                    phase_next = PUBLISH;
                end
            end
            PUBLISH: begin
                phase_next = IDLE;
            end
        endcase
    end

    assign entering = phase_next != phase;

    // The gates open one cycle ahead of each command. The reset state is
    // the opening of the post-reset clear, so the processor gate resets open.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= CLEAR_OPEN;
            patch_clock_enable <= 1'b1;
            array_clock_enable <= 1'b0;
            bus_clock_enable <= 1'b0;
            patch_clear_all <= 1'b0;
            array_start <= 1'b0;
            patch_hist_start <= 1'b0;
            patch_sad_start <= 1'b0;
            patch_adopt <= 1'b0;
            patch_winner <= CENTRE;
            publish <= 1'b0;
            recent <= 1'b0;
            flush_count <= '0;
            core_ready <= 1'b0;
        end else begin
            phase <= phase_next;
            patch_clock_enable <= phase_next != IDLE;
            array_clock_enable <= phase_next == CODES_OPEN || phase_next == CODES;
            bus_clock_enable <= phase_next == CODES_OPEN || phase_next == CODES || phase_next == FLUSH;

            patch_clear_all <= entering && phase_next == CLEARING;
            array_start <= entering && phase_next == CODES;
            patch_hist_start <= entering && phase_next == HISTOGRAMS;
            patch_sad_start <= entering && phase_next == SADS;
            patch_adopt <= entering && phase_next == ADOPTION;
            // Registered, since the match logic's position and result
            // registers all load on it
            publish <= phase_next == PUBLISH;
            recent <= command;

            if (phase_next == ADOPTION) begin
                patch_winner <= first ? CENTRE : winner;
            end

            if (phase == FLUSH) begin
                flush_count <= flush_count + 3'd1;
            end

            if (phase == CLEARING && phase_next == IDLE) begin
                core_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    logic [15:0] frames_tracked;
    logic [15:0] frames_skipped;
    logic [15:0] frames_abandoned;
    logic [15:0] results_dropped;
    logic [15:0] config_refused;
    logic        skipped_event;
    logic        abandoned_event;
    logic        skipped_count;
    logic        abandoned_count;
    logic        dropped_count;
    logic        refused_count;
    logic        frames_skipped_full;
    logic        frames_abandoned_full;
    logic        results_dropped_full;
    logic        config_refused_full;
    logic        frames_skipped_high;
    logic        frames_abandoned_high;
    logic        results_dropped_high;
    logic        config_refused_high;

    // The skip and abandon decodes come from the frame start and phase
    // logic beside the capture unit, and the counters sit by the status
    // bundle, so both counts are taken one cycle after their event.
    // Revision 1.2: all counts but the tracked one stop at 0xFFFF until a
    // core reset. A register beside each count is set when the count will
    // read 0xFFFF after this cycle, so exactly while the count reads 0xFFFF,
    // and holds off the increment. Its detector reads bits 15 to 2 from a
    // register a cycle late: a count moves by at most one a cycle and stops
    // at 0xFFFF, so a count at 0xFFFE or 0xFFFF read at least 0xFFFC a cycle
    // before, and one that read at least 0xFFFC with bit 1 set is at 0xFFFE
    // or 0xFFFF. At 0xFFFE the register is clear, so the event itself is
    // the increment there (specification section 15.1). The 14-bit AND and
    // the rest of the detector each have a whole cycle, and neither is in
    // the increment's path.
    assign skipped_count = skipped_event && !frames_skipped_full;
    assign abandoned_count = abandoned_event && !frames_abandoned_full;
    assign dropped_count = result_dropped && !results_dropped_full;
    assign refused_count = decide && bundle_refused && !config_refused_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_tracked <= '0;
            frames_skipped <= '0;
            frames_abandoned <= '0;
            results_dropped <= '0;
            config_refused <= '0;
            skipped_event <= 1'b0;
            abandoned_event <= 1'b0;
            frames_skipped_full <= 1'b0;
            frames_abandoned_full <= 1'b0;
            results_dropped_full <= 1'b0;
            config_refused_full <= 1'b0;
            frames_skipped_high <= 1'b0;
            frames_abandoned_high <= 1'b0;
            results_dropped_high <= 1'b0;
            config_refused_high <= 1'b0;
        end else begin
            skipped_event <= skipped;
            abandoned_event <= abandoned;
            frames_skipped_high <= &frames_skipped[15:2];
            frames_abandoned_high <= &frames_abandoned[15:2];
            results_dropped_high <= &results_dropped[15:2];
            config_refused_high <= &config_refused[15:2];
            frames_skipped_full <= frames_skipped_high && frames_skipped[1] && (frames_skipped[0] || skipped_count);
            frames_abandoned_full <= frames_abandoned_high && frames_abandoned[1] && (frames_abandoned[0] || abandoned_count);
            results_dropped_full <= results_dropped_high && results_dropped[1] && (results_dropped[0] || dropped_count);
            config_refused_full <= config_refused_high && config_refused[1] && (config_refused[0] || refused_count);
            if (publish) begin
                frames_tracked <= frames_tracked + 16'd1;
            end
            if (skipped_count) begin
                frames_skipped <= frames_skipped + 16'd1;
            end
            if (abandoned_count) begin
                frames_abandoned <= frames_abandoned + 16'd1;
            end
            if (dropped_count) begin
                results_dropped <= results_dropped + 16'd1;
            end
            if (refused_count) begin
                config_refused <= config_refused + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Status transfer
    // ------------------------------------------------------------------

    // Transfers wait for the ready level, by which time the acknowledge
    // synchronizer has settled after the reset. The first one after a
    // reset is sent even though the status still equals the reset value.
    // The 116-bit comparison with the last status sent has a register of
    // its own, so that the launch, which loads all 116 bundle registers,
    // starts at registers. A launch therefore comes one cycle after the
    // status changes, and in the cycle after a launch the comparison is
    // still made against the bundle that the launch replaced.
    //
    // A register-file reset returns the acknowledge to 0 at any time. With
    // the request bit at 1, a launch on the edge where the synchronized
    // acknowledge falls closes its request at once, and the late comparison
    // launches again in the next cycle. Both launches come within three clk
    // edges of the fall of presetn, and the register file samples a bundle
    // no earlier than the fifth pclk edge after presetn rises.
    logic [115:0] status_now;
    logic         status_fresh;
    logic         status_differs;
    logic         status_launch;

    assign status_now = {refused, enabled, config_refused, results_dropped, frames_abandoned,
                         frames_skipped, frames_tracked, sad, position_y, position_x};
    assign status_launch = core_ready && status_request == status_acknowledge_sync &&
                           (status_fresh || status_differs);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_request <= 1'b0;
            status_fresh <= 1'b1;
            status_differs <= 1'b0;
        end else begin
            status_differs <= status_now != status_bundle;
            if (status_launch) begin
                status_request <= !status_request;
                status_fresh <= 1'b0;
            end
        end
    end

    // Held bundle, no reset. A core reset can flip the request while the
    // register file samples the bundle, so the bundle must not change with
    // it. The reset holds the ready level low long enough for any such
    // capture to end before the next launch.
    always_ff @(posedge clk) begin
        if (status_launch) begin
            status_bundle <= status_now;
        end
    end

    // ------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------

    processors_in_step : assert property (@(posedge clk)
        patch_busy == '0 || patch_busy == '1)
        else $error("patch processors out of step, busy %b", patch_busy);

    // A region is written out after its last beat has been taken, and no
    // other done can arrive.
    region_done_after_last : assert property (@(posedge clk)
        !region_done || region_pending)
        else $error("region_done without a taken last beat");

    winner_in_sad_phase : assert property (@(posedge clk)
        !winner_valid || (phase == SADS && patches_idle))
        else $error("winner_valid outside the SAD phase or with a processor busy");

    // The move limits are those of the applied sizes in every cycle.
    move_limits : assert property (@(posedge clk) disable iff (!rst_n)
        move_high_x == width - MARGIN && move_high_y == height - MARGIN &&
        move_size_ok == (width >= SMALLEST && height >= SMALLEST))
        else $error("move limits %0d, %0d for applied sizes %0d, %0d", move_high_x, move_high_y, width, height);

    // A transfer moves the synchronized acknowledge only while its request
    // is open, at least two cycles after the launch, so the late comparison
    // can launch in the cycle after a launch only when a register-file
    // reset moved the acknowledge on that launch's edge.
    launch_after_launch : assert property (@(posedge clk) disable iff (!rst_n)
        !(status_launch && $past(status_launch)) || status_acknowledge_sync != $past(status_acknowledge_sync))
        else $error("status launch in the cycle after a launch, with the acknowledge unmoved");

endmodule
