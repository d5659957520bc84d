// ------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of the nine scan chains
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int DEPTH  = 16384;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         presetn = 1'b1;
    logic [31:0]  pix_data = '0;
    logic         pix_valid = 1'b0;
    logic         pix_frame_start = 1'b0;
    logic         pix_line_start = 1'b0;
    logic [11:0]  paddr = '0;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [31:0]  pwdata = '0;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic [33:0]  res_data;
    logic         res_valid;
    logic         res_ready = 1'b0;
    logic [127:0] thru_in_data = '0;
    logic [15:0]  thru_in_strb = '0;
    logic [31:0]  thru_in_addr = '0;
    logic         thru_in_valid = 1'b0;
    logic [127:0] thru_out_data;
    logic [15:0]  thru_out_strb;
    logic [31:0]  thru_out_addr;
    logic         thru_out_valid;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [8:0]   scan_in = '0;
    logic [8:0]   scan_out;

    lbp_tracker dut (.*);

    // Both clocks in phase at 40 ns, scan_in moves on the falling edge
    always #20 clk = !clk;
    always #20 pclk = !pclk;

    int          window;
    int          pattern;
    int          length [CHAINS];
    int          compared [CHAINS];
    int          errors [CHAINS];
    logic [31:0] lfsr [CHAINS];
    logic        history [CHAINS * DEPTH];
    logic [8:0]  sample;
    int          bit_index;

    // First few wrong bits of every chain go to the log
    task automatic wrong(int chain, int cycle, logic want, logic got);
        errors[chain]++;
        if (errors[chain] <= 4) begin
            $display("chain %0d cycle %0d: expected %b, got %b", chain, cycle, want, got);
        end
    endtask

    // Zeros for the window, a single 1, then the pseudo-random pattern.
    // The window is longer than every traced chain, so that a good chain
    // holds only zeros when the 1 goes in and its first 1 out gives the
    // length. A chain longer than the window still shows the flops' initial
    // X at the end of the window, and so fails.
    initial begin
        if (!$value$plusargs("window=%d", window)) begin
            window = 1024;
        end
        if (!$value$plusargs("pattern=%d", pattern)) begin
            pattern = 3 * window;
        end
        pattern = pattern < DEPTH ? pattern : DEPTH;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = -1;
            compared[chain] = 0;
            errors[chain] = 0;
            lfsr[chain] = 32'h1d872b41 ^ (chain * 32'h9e3779b9);
        end

        for (int cycle = 0; cycle <= window + pattern; cycle++) begin
            @(negedge clk);
            sample = scan_out;

            // Check what left the chains
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < window) begin
                    continue;
                end
                if (length[chain] < 0) begin
                    if (cycle > window && sample[chain] === 1'b1) begin
                        length[chain] = cycle - window;
                    end else if (sample[chain] !== 1'b0) begin
                        wrong(chain, cycle, 1'b0, sample[chain]);
                    end
                end else begin
                    bit_index = cycle - window - 1 - length[chain];
                    if (bit_index >= 0) begin
                        compared[chain]++;
                        if (sample[chain] !== history[chain * DEPTH + bit_index]) begin
                            wrong(chain, cycle, history[chain * DEPTH + bit_index], sample[chain]);
                        end
                    end else if (sample[chain] !== 1'b0) begin
                        wrong(chain, cycle, 1'b0, sample[chain]);
                    end
                end
            end

            // Next bit in
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < window) begin
                    scan_in[chain] = 1'b0;
                end else if (cycle == window) begin
                    scan_in[chain] = 1'b1;
                end else begin
                    lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'h80200003 : lfsr[chain] >> 1;
                    history[chain * DEPTH + cycle - window - 1] = lfsr[chain][0];
                    scan_in[chain] = lfsr[chain][0];
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d length %0d compared %0d errors %0d", chain, length[chain],
                     compared[chain], errors[chain]);
        end
        $display("shift done");
        $finish;
    end

endmodule
