// ------------------------------------------------------------------
// trk_pe.sv    Bit-serial LBP processing element
// ------------------------------------------------------------------

module trk_pe (
    input  logic       clk,
    input  logic       load_clk,
    input  logic       code_clk,

    input  logic [7:0] load_pixel,
    input  logic       transfer,
    input  logic       first,

    input  logic [7:0] neighbour_bits,
    output logic       pixel_bit,
    output logic [7:0] code
);

    logic [7:0] loaded;
    logic [7:0] shift;
    logic [7:0] not_borrow;
    logic [7:0] difference;

    // Load buffer, written while the previous tile computes
    always_ff @(posedge load_clk) begin
        loaded <= load_pixel;
    end

    // Shift copy, least significant bit first. Zeros enter at the top, so
    // after the eighth bit every pair of bits is equal and the borrows hold.
    always_ff @(posedge clk) begin
        if (transfer) begin
            shift <= loaded;
        end else begin
            shift <= {1'b0, shift[7:1]};
        end
    end

    assign pixel_bit = shift[0];

    // Neighbour minus centre, one borrow per neighbour. The borrows are
    // held inverted, so that the code register takes them as they are.
    assign difference = neighbour_bits ^ {8{pixel_bit}};

    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (difference[b]) begin
                not_borrow[b] <= neighbour_bits[b];
            end else begin
                not_borrow[b] <= not_borrow[b] || first;
            end
        end
    end

    // Code bit is 1 when the neighbour is not below the centre
    always_ff @(posedge code_clk) begin
        code <= not_borrow;
    end

endmodule
