// ------------------------------------------------------------------
// trk_sram_2p.sv    Two-port 256x32 SRAM with registered read data
// ------------------------------------------------------------------

module trk_sram_2p (
    input  logic        clk,

    input  logic        a_enable,
    input  logic        a_write,
    input  logic [7:0]  a_address,
    input  logic [31:0] a_write_data,
    output logic [31:0] a_read_data,
    input  logic        a_forwarded,

    input  logic        b_enable,
    input  logic        b_write,
    input  logic [7:0]  b_address,
    input  logic [31:0] b_write_data,
    output logic [31:0] b_read_data,
    input  logic        b_forwarded
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (a_enable & ~a_write),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ('1),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_write),
        .B_REN       (b_enable & ~b_write),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ('1),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ('0),
        .B_BIST_DIN  ('0),
        .B_BIST_BM   ('0)
    );

    // Output registers at the macro pins
    always_ff @(posedge clk) begin
        a_read_data <= a_dout;
        b_read_data <= b_dout;
    end

    // Same-edge collisions
    // The kit's model returns the old word when one port reads a word that
    // the other port writes on the same edge, but the macro has no conflict
    // handling. A read there is legal only if its data is replaced by a
    // bypass, which the caller marks as forwarded.
    a_read_meets_b_write : assert property (@(posedge clk)
        !(a_enable && !a_write && b_enable && b_write && a_address == b_address) || a_forwarded)
        else $error("port A read of word %0d meets a port B write on one edge", a_address);

    b_read_meets_a_write : assert property (@(posedge clk)
        !(b_enable && !b_write && a_enable && a_write && a_address == b_address) || b_forwarded)
        else $error("port B read of word %0d meets a port A write on one edge", b_address);

    both_ports_write : assert property (@(posedge clk)
        !(a_enable && a_write && b_enable && b_write && a_address == b_address))
        else $error("both ports write word %0d on one edge", a_address);

endmodule
