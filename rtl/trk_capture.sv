// ------------------------------------------------------------------
// trk_capture.sv    Search region capture into two row banks
// ------------------------------------------------------------------

module trk_capture (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] pix_data,
    input  logic        pix_valid,
    input  logic        pix_frame_start,
    input  logic        pix_line_start,

    output logic        frame_start,
    input  logic        capture_go,
    input  logic [10:0] origin_x,
    input  logic [10:0] origin_y,
    output logic        region_last,
    output logic        region_done,

    input  logic        read_enable,
    input  logic [7:0]  read_address0,
    input  logic [7:0]  read_address1,
    output logic [31:0] read_data0,
    output logic [31:0] read_data1
);

    // ------------------------------------------------------------------
    // Port and second stage
    // ------------------------------------------------------------------

    logic        port_valid;
    logic        port_frame;
    logic        port_line;
    logic [31:0] port_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_frame <= 1'b0;
            port_line <= 1'b0;
        end else begin
            port_valid <= pix_valid;
            port_frame <= pix_valid && pix_frame_start;
            port_line <= pix_valid && pix_line_start;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= pix_data;
    end

    assign frame_start = port_frame;

    logic        beat_valid;
    logic        beat_frame;
    logic        beat_line;
    logic [31:0] beat_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_frame <= 1'b0;
            beat_line <= 1'b0;
        end else begin
            beat_valid <= port_valid;
            beat_frame <= port_frame;
            beat_line <= port_line;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= port_data;
    end

    // ------------------------------------------------------------------
    // Frame decision and origin
    // ------------------------------------------------------------------

    // The sequencer answers frame_start one cycle later, while the second
    // stage holds the frame-start beat.
    logic        capturing;
    logic        take;
    logic [10:0] row_origin;
    logic [9:0]  first_beat;
    logic [1:0]  misalignment;

    assign take = beat_valid && (beat_frame ? capture_go : capturing);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
        end else if (beat_frame) begin
            capturing <= capture_go;
        end
    end

    // A misaligned origin needs one beat in the holding word before the
    // first region word can be written.
    always_ff @(posedge clk) begin
        if (capture_go) begin
            row_origin <= origin_y;
            first_beat <= {1'b0, origin_x[10:2]} + {9'd0, origin_x[1:0] != 2'd0};
            misalignment <= origin_x[1:0];
        end
    end

    // ------------------------------------------------------------------
    // Row and beat count
    // ------------------------------------------------------------------

    logic        placed_valid;
    logic [10:0] placed_row;
    logic [10:0] placed_beat;
    logic [31:0] placed_data;
    logic [10:0] next_row;
    logic [10:0] next_beat;

    always_comb begin
        if (beat_frame) begin
            next_row = '0;
            next_beat = '0;
        end else if (beat_line) begin
            next_row = placed_row + 11'd1;
            next_beat = '0;
        end else begin
            next_row = placed_row;
            next_beat = placed_beat + 11'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            placed_valid <= 1'b0;
            placed_row <= '0;
            placed_beat <= '0;
        end else begin
            placed_valid <= take;
            if (take) begin
                placed_row <= next_row;
                placed_beat <= next_beat;
            end
        end
    end

    // ------------------------------------------------------------------
    // Last region beat
    // ------------------------------------------------------------------

    // The sequencer must know that a region is complete in the cycle in
    // which its last beat is taken, since the next frame's start can follow
    // at once. The beat before it (word 8 of row 39, or the holding beat)
    // arms a register, so the flag itself needs no arithmetic.
    logic [11:0] next_region_row;
    logic [11:0] next_region_word;
    logic        armed;

    assign next_region_row = {1'b0, next_row} - {1'b0, row_origin};
    assign next_region_word = {1'b0, next_beat} - {2'b00, first_beat};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (take) begin
            armed <= next_region_row == 12'd39 && next_region_word == 12'd8;
        end
    end

    assign region_last = take && !beat_frame && !beat_line && armed;

    always_ff @(posedge clk) begin
        placed_data <= beat_data;
    end

    // ------------------------------------------------------------------
    // Region words
    // ------------------------------------------------------------------

    logic [11:0] region_row;
    logic [11:0] region_word;
    logic        in_region;
    logic        last_word;
    logic [7:0]  word_address;
    logic [31:0] rotated;
    logic [23:0] holding;
    logic [31:0] merged;

    assign region_row = {1'b0, placed_row} - {1'b0, row_origin};
    assign region_word = {1'b0, placed_beat} - {2'b00, first_beat};
    assign in_region = placed_valid && region_row < 12'd40 && region_word < 12'd10;
    assign last_word = region_row[5:0] == 6'd39 && region_word[3:0] == 4'd9;
    assign word_address = {region_row[5:1], 3'b000} + {2'b00, region_row[5:1], 1'b0} + {4'h0, region_word[3:0]};

    // Byte rotator: byte k of the rotated beat is frame column
    // 4b + (k + misalignment) mod 4
    always_comb begin
        case (misalignment)
            2'd0:    rotated = placed_data;
            2'd1:    rotated = {placed_data[7:0], placed_data[31:8]};
            2'd2:    rotated = {placed_data[15:0], placed_data[31:16]};
            default: rotated = {placed_data[23:0], placed_data[31:24]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (placed_valid) begin
            holding <= rotated[23:0];
        end
    end

    // Bytes below 4 - misalignment come from the previous beat
    always_comb begin
        case (misalignment)
            2'd0:    merged = rotated;
            2'd1:    merged = {rotated[31:24], holding[23:0]};
            2'd2:    merged = {rotated[31:16], holding[15:0]};
            default: merged = {rotated[31:8], holding[7:0]};
        endcase
    end

    // ------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------

    logic        write0;
    logic        write1;
    logic        write_last;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write0 <= 1'b0;
            write1 <= 1'b0;
            write_last <= 1'b0;
            region_done <= 1'b0;
        end else begin
            write0 <= in_region && !region_row[0];
            write1 <= in_region && region_row[0];
            write_last <= in_region && last_word;
            region_done <= write_last;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= word_address;
        write_data <= merged;
    end

    // The array reads only after region_done, while no write is pending,
    // so the registered write strobes select between the two. A read
    // presented on read_enable in cycle c is sampled by the bank at the
    // end of c and its word is on read_data in cycle c + 2.
    trk_sram_1p u_bank0 (
        .clk        (clk),
        .enable     (write0 || read_enable),
        .write      (write0),
        .address    (write0 ? write_address : read_address0),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    trk_sram_1p u_bank1 (
        .clk        (clk),
        .enable     (write1 || read_enable),
        .write      (write1),
        .address    (write1 ? write_address : read_address1),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    // ------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------

    go_without_frame_start : assert property (@(posedge clk)
        !capture_go || beat_frame)
        else $error("capture_go outside the cycle after frame_start");

    // A core reset empties the write pipeline, so a beat counts only when
    // no reset was sampled in the three cycles after it.
    done_follows_last_beat : assert property (@(posedge clk) disable iff (!rst_n)
        !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)) || region_done == $past(region_last, 3))
        else $error("region_done not three cycles after the region's last beat");

    read_meets_write : assert property (@(posedge clk)
        !(read_enable && (write0 || write1)))
        else $error("bank read while the capture writes");

endmodule
