// ------------------------------------------------------------------
// lbp_tracker.sv    LBP target tracker, top level
// ------------------------------------------------------------------

module lbp_tracker #(
    parameter int COLUMNS = 12
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [31:0]  pix_data,
    input  logic         pix_valid,
    input  logic         pix_frame_start,
    input  logic         pix_line_start,

    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    output logic [33:0]  res_data,
    output logic         res_valid,
    input  logic         res_ready,

    input  logic [127:0] thru_in_data,
    input  logic [15:0]  thru_in_strb,
    input  logic [31:0]  thru_in_addr,
    input  logic         thru_in_valid,
    output logic [127:0] thru_out_data,
    output logic [15:0]  thru_out_strb,
    output logic [31:0]  thru_out_addr,
    output logic         thru_out_valid,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic core_rst_n;
    logic apb_rst_n;

    trk_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    trk_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // ------------------------------------------------------------------
    // Through bus
    // ------------------------------------------------------------------

    trk_through u_through (
        .clk       (clk),
        .in_data   (thru_in_data),
        .in_strb   (thru_in_strb),
        .in_addr   (thru_in_addr),
        .in_valid  (thru_in_valid),
        .out_data  (thru_out_data),
        .out_strb  (thru_out_strb),
        .out_addr  (thru_out_addr),
        .out_valid (thru_out_valid)
    );

    // ------------------------------------------------------------------
    // Register file and crossings
    // ------------------------------------------------------------------

    logic [46:0]  config_bundle;
    logic         config_request;
    logic         config_acknowledge;
    logic         core_ready;
    logic [115:0] status_bundle;
    logic         status_request;
    logic         status_acknowledge;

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

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    logic        frame_start;
    logic        capture_go;
    logic        region_last;
    logic        region_done;
    logic        array_start;
    logic        array_busy;
    logic        array_clock_enable;
    logic        bus_clock_enable;
    logic        patch_clock_enable;
    logic        patch_clear_all;
    logic        patch_adopt;
    logic [3:0]  patch_winner;
    logic        patch_hist_start;
    logic        patch_sad_start;
    logic        patch_step2;
    logic [7:0]  patch_busy;
    logic [10:0] frame_width;
    logic [10:0] frame_height;
    logic [10:0] move_high_x;
    logic [10:0] move_high_y;
    logic        move_size_ok;
    logic [10:0] initial_x;
    logic [10:0] initial_y;
    logic        position_init;
    logic        position_clamp;
    logic [10:0] position_x;
    logic [10:0] position_y;
    logic        winner_valid;
    logic [3:0]  winner;
    logic        publish;
    logic        first;
    logic        step2;
    logic [11:0] sad;
    logic        result_dropped;

    trk_sequencer u_sequencer (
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
        .patch_busy         (patch_busy),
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

    // ------------------------------------------------------------------
    // Region capture
    // ------------------------------------------------------------------

    logic        bank_read;
    logic [7:0]  bank_address0;
    logic [7:0]  bank_address1;
    logic [31:0] bank_data0;
    logic [31:0] bank_data1;

    trk_capture u_capture (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pix_data        (pix_data),
        .pix_valid       (pix_valid),
        .pix_frame_start (pix_frame_start),
        .pix_line_start  (pix_line_start),
        .frame_start     (frame_start),
        .capture_go      (capture_go),
        .origin_x        (position_x - 11'd4),
        .origin_y        (position_y - 11'd4),
        .region_last     (region_last),
        .region_done     (region_done),
        .read_enable     (bank_read),
        .read_address0   (bank_address0),
        .read_address1   (bank_address1),
        .read_data0      (bank_data0),
        .read_data1      (bank_data1)
    );

    // ------------------------------------------------------------------
    // Bit-serial array
    // ------------------------------------------------------------------

    logic        group_valid;
    logic [5:0]  group_row;
    logic [3:0]  group_column;
    logic [31:0] group_codes;

    trk_pe_array #(
        .COLUMNS (COLUMNS)
    ) u_array (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .clock_enable  (array_clock_enable),
        .scan_en       (scan_en),
        .start         (array_start),
        .busy          (array_busy),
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

    // ------------------------------------------------------------------
    // Code bus
    // ------------------------------------------------------------------

    logic        west_valid;
    logic [5:0]  west_row;
    logic [3:0]  west_column;
    logic [23:0] west_classes;
    logic        east_valid;
    logic [5:0]  east_row;
    logic [3:0]  east_column;
    logic [23:0] east_classes;

    trk_code_bus u_code_bus (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .clock_enable (bus_clock_enable),
        .scan_en      (scan_en),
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
    // Patch processors
    // ------------------------------------------------------------------

    // Processors 0 to 3 take the west side of the bus, 4 to 7 the east.
    logic [7:0]  sad_valid;
    logic [31:0] sad_index;
    logic [71:0] sad_partials;

    trk_patch u_patch [7:0] (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .index        ({3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}),
        .clock_enable (patch_clock_enable),
        .scan_en      (scan_en),
        .bus_valid    ({{4{east_valid}}, {4{west_valid}}}),
        .bus_row      ({{4{east_row}}, {4{west_row}}}),
        .bus_column   ({{4{east_column}}, {4{west_column}}}),
        .bus_classes  ({{4{east_classes}}, {4{west_classes}}}),
        .clear_all    (patch_clear_all),
        .adopt        (patch_adopt),
        .winner       (patch_winner),
        .hist_start   (patch_hist_start),
        .step2        (patch_step2),
        .sad_start    (patch_sad_start),
        .busy         (patch_busy),
        .sad_valid    (sad_valid),
        .sad_index    (sad_index),
        .sad_partial  (sad_partials)
    );

    // ------------------------------------------------------------------
    // Match and result port
    // ------------------------------------------------------------------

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
        .sad_valid      (sad_valid[0]),
        .sad_index      (sad_index[3:0]),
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
    // Scan
    // ------------------------------------------------------------------

    // The flow stitches the chains and drives these ports.
    assign scan_out = '0;

endmodule
