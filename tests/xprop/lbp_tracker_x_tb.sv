// ------------------------------------------------------------------
// lbp_tracker_x_tb.sv    Four-state check of outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module lbp_tracker_x_tb;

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
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [8:0]   scan_in = '0;
    logic [8:0]   scan_out;

    int errors = 0;

    always #3.7035 clk = !clk;
    always #10 pclk = !pclk;

    lbp_tracker dut (.*);

    // Outputs that must be known once both resets have acted
    task automatic check_known(string when);
        if ($isunknown(res_valid)) begin
            $display("ERROR %s: res_valid is %b", when, res_valid);
            errors++;
        end
        if ($isunknown(res_data)) begin
            $display("ERROR %s: res_data is %h", when, res_data);
            errors++;
        end
        if ($isunknown(pready)) begin
            $display("ERROR %s: pready is %b", when, pready);
            errors++;
        end
        if ($isunknown(pslverr)) begin
            $display("ERROR %s: pslverr is %b", when, pslverr);
            errors++;
        end
        if ($isunknown(prdata)) begin
            $display("ERROR %s: prdata is %h", when, prdata);
            errors++;
        end
        if ($isunknown(thru_out_valid)) begin
            $display("ERROR %s: thru_out_valid is %b", when, thru_out_valid);
            errors++;
        end
        if ($isunknown(scan_out)) begin
            $display("ERROR %s: scan_out is %b", when, scan_out);
            errors++;
        end
    endtask

    // Checked during reset, after the release and after the post-reset
    // clear, which takes over 75 clk cycles
    // The resets fall after time 0, so that the asynchronous resets see an
    // edge, and res_ready stays 0, so that only a reset clears res_valid.
    initial begin
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        check_known("in reset");
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        check_known("after release");
        repeat (200) @(posedge clk);
        check_known("after the slot clear");
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
