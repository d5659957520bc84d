// ------------------------------------------------------------------
// trk_code_bus.sv    Class mapping and broadcast of code groups
// ------------------------------------------------------------------

module trk_code_bus (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clock_enable,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [5:0]  in_row,
    input  logic [3:0]  in_column,
    input  logic [31:0] in_codes,

    output logic        west_valid,
    output logic [5:0]  west_row,
    output logic [3:0]  west_column,
    output logic [23:0] west_classes,

    output logic        east_valid,
    output logic [5:0]  east_row,
    output logic [3:0]  east_column,
    output logic [23:0] east_classes
);

    // Clock gates
    // Each side stage has a gate of its own, which keeps synthesis from
    // merging the two identical stages, so that each can be placed at
    // its own side of the array.
    logic root_clk;
    logic west_clk;
    logic east_clk;

    trk_clock_gate u_root_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (root_clk)
    );

    trk_clock_gate u_west_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (west_clk)
    );

    trk_clock_gate u_east_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (east_clk)
    );

    // Class mapping
    logic [23:0] classes;

    for (genvar k = 0; k < 4; k++) begin : g_map
        trk_uniform_map u_map (
            .code        (in_codes[8*k +: 8]),
            .class_index (classes[6*k +: 6])
        );
    end

    // Root register
    logic        root_valid;
    logic [5:0]  root_row;
    logic [3:0]  root_column;
    logic [23:0] root_classes;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            root_valid <= 1'b0;
        end else begin
            root_valid <= in_valid;
        end
    end

    always_ff @(posedge root_clk) begin
        root_row <= in_row;
        root_column <= in_column;
        root_classes <= classes;
    end

    // Side stages
    always_ff @(posedge west_clk or negedge rst_n) begin
        if (!rst_n) begin
            west_valid <= 1'b0;
        end else begin
            west_valid <= root_valid;
        end
    end

    always_ff @(posedge west_clk) begin
        west_row <= root_row;
        west_column <= root_column;
        west_classes <= root_classes;
    end

    always_ff @(posedge east_clk or negedge rst_n) begin
        if (!rst_n) begin
            east_valid <= 1'b0;
        end else begin
            east_valid <= root_valid;
        end
    end

    always_ff @(posedge east_clk) begin
        east_row <= root_row;
        east_column <= root_column;
        east_classes <= root_classes;
    end

endmodule
