// ------------------------------------------------------------------
// trk_regfile.sv    APB register file and pclk side of the crossings
// ------------------------------------------------------------------

module trk_regfile (
    input  logic         pclk,
    input  logic         presetn,

    // Address bits 1:0 and the data bits outside the fields are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    output logic [46:0]  config_bundle,
    output logic         config_request,
    input  logic         config_acknowledge,
    input  logic         core_ready,

    input  logic [115:0] status_bundle,
    input  logic         status_request,
    output logic         status_acknowledge
);

    localparam logic [31:0] ID_VALUE = 32'h4C42_5054;

    localparam logic [9:0] ID               = 10'd0;
    localparam logic [9:0] CTRL             = 10'd1;
    localparam logic [9:0] INIT_POS         = 10'd2;
    localparam logic [9:0] FRAME_SIZE       = 10'd3;
    localparam logic [9:0] STATUS           = 10'd4;
    localparam logic [9:0] POSITION         = 10'd5;
    localparam logic [9:0] SAD              = 10'd6;
    localparam logic [9:0] FRAMES_TRACKED   = 10'd7;
    localparam logic [9:0] FRAMES_SKIPPED   = 10'd8;
    localparam logic [9:0] FRAMES_ABANDONED = 10'd9;
    localparam logic [9:0] RESULTS_DROPPED  = 10'd10;
    localparam logic [9:0] CONFIG_REFUSED   = 10'd11;

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------

    logic acknowledge_sync;
    logic ready_sync;
    logic status_request_sync;

    trk_sync u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (config_acknowledge),
        .q     (acknowledge_sync)
    );

    trk_sync u_ready_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (core_ready),
        .q     (ready_sync)
    );

    trk_sync u_status_request_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (status_request),
        .q     (status_request_sync)
    );

    // ------------------------------------------------------------------
    // APB decode
    // ------------------------------------------------------------------

    logic [9:0] index;
    logic       mapped;
    logic       writable;
    logic       write;

    assign index = paddr[11:2];
    assign mapped = index <= CONFIG_REFUSED;
    assign writable = index == CTRL || index == INIT_POS || index == FRAME_SIZE;
    assign write = psel && penable && pready && pwrite && writable;

    // pready comes from a register of its own, one pclk edge after the
    // synchronized release. Taken straight from the reset, it would join
    // presetn to pready through the test bypass with no register between.
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            pready <= 1'b0;
        end else begin
            pready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    logic        enable;
    logic        step2;
    logic        acquire;
    logic [10:0] initial_x;
    logic [10:0] initial_y;
    logic [10:0] width;
    logic [10:0] height;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            enable <= 1'b0;
            step2 <= 1'b0;
            acquire <= 1'b0;
            initial_x <= '0;
            initial_y <= '0;
            width <= '0;
            height <= '0;
        end else if (write) begin
            if (index == CTRL) begin
                enable <= pwdata[0];
                step2 <= pwdata[2];
                acquire <= acquire ^ pwdata[1];
            end
            if (index == INIT_POS) begin
                initial_x <= pwdata[10:0];
                initial_y <= pwdata[26:16];
            end
            if (index == FRAME_SIZE) begin
                width <= pwdata[10:0];
                height <= pwdata[26:16];
            end
        end
    end

    // ------------------------------------------------------------------
    // Configuration transfer
    // ------------------------------------------------------------------

    // A transfer is launched only while the synchronized ready level is 1.
    // Both synchronizers restart with presetn, and the ready level cannot
    // show 1 before the acknowledge is valid again, so a write in the first
    // cycles after presetn cannot launch on a stale acknowledge and change
    // the bundle while the core samples it. Changes made while the core is
    // not ready wait for its ready level, whose rise resends them anyway.
    // The first transfer after presetn carries the reset values, so that
    // the core applies ENABLE 0 and the next ENABLE 1 acquires whatever
    // acquire bit it last applied. Writes made before that transfer leaves
    // follow in the next one.
    logic ready_previous;
    logic changed;
    logic written;
    logic reset_pending;
    logic request_open;
    logic launch;

    assign request_open = config_request != acknowledge_sync;
    assign launch = changed && ready_sync && !request_open;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            ready_previous <= 1'b0;
            changed <= 1'b0;
            written <= 1'b0;
            reset_pending <= 1'b1;
            config_request <= 1'b0;
        end else begin
            ready_previous <= ready_sync;
            if (write) begin
                written <= 1'b1;
            end
            if (write || (ready_sync && !ready_previous)) begin
                changed <= 1'b1;
            end else if (launch) begin
                changed <= reset_pending && written;
            end
            if (launch) begin
                reset_pending <= 1'b0;
                config_request <= !config_request;
            end
        end
    end

    // Held bundle, no reset, so that presetn cannot change it while the
    // core samples an open request
    always_ff @(posedge pclk) begin
        if (launch) begin
            config_bundle <= reset_pending ? '0 : {acquire, enable, step2, initial_y, initial_x, height, width};
        end
    end

    // ------------------------------------------------------------------
    // Status transfer
    // ------------------------------------------------------------------

    logic [10:0] position_x;
    logic [10:0] position_y;
    logic [11:0] sad;
    logic [15:0] frames_tracked;
    logic [15:0] frames_skipped;
    logic [15:0] frames_abandoned;
    logic [15:0] results_dropped;
    logic [15:0] config_refused;
    logic        tracking;
    logic        refused;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            status_acknowledge <= 1'b0;
            {refused, tracking, config_refused, results_dropped, frames_abandoned, frames_skipped,
             frames_tracked, sad, position_y, position_x} <= '0;
        end else if (status_request_sync != status_acknowledge) begin
            status_acknowledge <= status_request_sync;
            {refused, tracking, config_refused, results_dropped, frames_abandoned, frames_skipped,
             frames_tracked, sad, position_y, position_x} <= status_bundle;
        end
    end

    // ------------------------------------------------------------------
    // Read data and error
    // ------------------------------------------------------------------

    logic [31:0] read_word;

    always_comb begin
        case (index)
            ID:               read_word = ID_VALUE;
            CTRL:             read_word = {29'd0, step2, 1'b0, enable};
            INIT_POS:         read_word = {5'd0, initial_y, 5'd0, initial_x};
            FRAME_SIZE:       read_word = {5'd0, height, 5'd0, width};
            STATUS:           read_word = {28'd0, refused, tracking, request_open || changed, ready_sync};
            POSITION:         read_word = {5'd0, position_y, 5'd0, position_x};
            SAD:              read_word = {20'd0, sad};
            FRAMES_TRACKED:   read_word = {16'd0, frames_tracked};
            FRAMES_SKIPPED:   read_word = {16'd0, frames_skipped};
            FRAMES_ABANDONED: read_word = {16'd0, frames_abandoned};
            RESULTS_DROPPED:  read_word = {16'd0, results_dropped};
            CONFIG_REFUSED:   read_word = {16'd0, config_refused};
            default:          read_word = '0;
        endcase
    end

    // The response is decoded in every cycle of a transfer that does not
    // complete and shown in the next one. These registers have no reset,
    // because a transfer whose access cycles began while presetn was
    // asserted completes in the first cycle after the release and must
    // then find its data already decoded.
    always_ff @(posedge pclk) begin
        if (psel && !(penable && pready)) begin
            prdata <= pwrite ? 32'd0 : read_word;
            pslverr <= !mapped || (pwrite && !writable);
        end else begin
            prdata <= '0;
            pslverr <= 1'b0;
        end
    end

endmodule
