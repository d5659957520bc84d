// ------------------------------------------------------------------
// trk_through.sv    Two-stage pipeline of the through bus
// ------------------------------------------------------------------

module trk_through (
    input  logic         clk,

    input  logic [127:0] in_data,
    input  logic [15:0]  in_strb,
    input  logic [31:0]  in_addr,
    input  logic         in_valid,

    output logic [127:0] out_data,
    output logic [15:0]  out_strb,
    output logic [31:0]  out_addr,
    output logic         out_valid
);

    // The flow places stage 1 at the west side of the centre column and
    // stage 2 at the east side, so the two stages must stay separate
    // registers. Neither stage has a reset, because the bus must pass words
    // through a reset of either domain.
    logic [127:0] stage1_data;
    logic [15:0]  stage1_strb;
    logic [31:0]  stage1_addr;
    logic         stage1_valid;

    logic [127:0] stage2_data;
    logic [15:0]  stage2_strb;
    logic [31:0]  stage2_addr;
    logic         stage2_valid;

    // West stage
    always_ff @(posedge clk) begin
        stage1_data <= in_data;
        stage1_strb <= in_strb;
        stage1_addr <= in_addr;
        stage1_valid <= in_valid;
    end

    // East stage
    always_ff @(posedge clk) begin
        stage2_data <= stage1_data;
        stage2_strb <= stage1_strb;
        stage2_addr <= stage1_addr;
        stage2_valid <= stage1_valid;
    end

    assign out_data = stage2_data;
    assign out_strb = stage2_strb;
    assign out_addr = stage2_addr;
    assign out_valid = stage2_valid;

endmodule
