// ------------------------------------------------------------------
// trk_through_tb.sv    Unit testbench of the through-bus pipeline
// ------------------------------------------------------------------

`timescale 1ns/1ps

module trk_through_tb;

    logic         clk = 1'b0;
    logic         running = 1'b1;

    logic [176:0] in_word = '0;
    logic [127:0] out_data;
    logic [15:0]  out_strb;
    logic [31:0]  out_addr;
    logic         out_valid;

    // The clock stops at the end, so the run ends with an empty event queue
    // and the verdict stays the last line.
    initial begin
        while (running) begin
            #3.7035;
            clk = !clk;
        end
    end

    trk_through dut (
        .clk       (clk),
        .in_data   (in_word[127:0]),
        .in_strb   (in_word[143:128]),
        .in_addr   (in_word[175:144]),
        .in_valid  (in_word[176]),
        .out_data  (out_data),
        .out_strb  (out_strb),
        .out_addr  (out_addr),
        .out_valid (out_valid)
    );

    int          errors = 0;
    int          checks = 0;
    int unsigned seed = 32'h1357_9bdf;

    function automatic int unsigned random_next();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    // Words as they were driven after each rising edge, the first one
    // being the value at power-up
    logic [176:0] history [3] = '{default: '0};

    initial begin
        for (int n = 0; n < 2000; n++) begin
            @(posedge clk);
            #1;
            history[2] = history[1];
            history[1] = history[0];
            if (n >= 1) begin
                checks++;
                if ({out_valid, out_addr, out_strb, out_data} !== history[2]) begin
                    errors++;
                    $display("ERROR %0t: out %h, expected %h", $time,
                             {out_valid, out_addr, out_strb, out_data}, history[2]);
                end
            end
            // Counting pattern, then random words
            if (n < 1000) begin
                in_word = 177'(n) | (177'(n) << 64) | (177'(n) << 160);
            end else begin
                in_word = 177'({random_next(), random_next(), random_next(), random_next(), random_next(),
                                random_next()});
            end
            history[0] = in_word;
        end

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        running = 1'b0;
    end

endmodule
