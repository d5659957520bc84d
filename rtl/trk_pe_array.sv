// ------------------------------------------------------------------
// trk_pe_array.sv    Bit-serial LBP array with tile loader and drain
// ------------------------------------------------------------------

module trk_pe_array #(
    parameter int COLUMNS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clock_enable,
    input  logic        scan_en,

    input  logic        start,
    output logic        busy,

    output logic        read_enable,
    output logic [7:0]  read_address0,
    output logic [7:0]  read_address1,
    input  logic [31:0] read_data0,
    input  logic [31:0] read_data1,

    output logic        group_valid,
    output logic [5:0]  group_row,
    output logic [3:0]  group_column,
    output logic [31:0] group_codes
);

    // ------------------------------------------------------------------
    // Tile geometry
    // ------------------------------------------------------------------

    localparam int ROWS = 8;
    localparam int GROUPS = COLUMNS / 4;
    localparam int WORDS = GROUPS + 1;
    localparam int WORD_BITS = $clog2(WORDS);
    localparam int PAIRS = 5;
    localparam int LOAD_CYCLES = PAIRS * WORDS;

    // Last tile column and row, clipped to the code area
    localparam int LAST_X4 = (36 - COLUMNS) / 4;
    localparam int LAST_Y = 28;
    localparam int TILE_COLUMNS = (36 + COLUMNS - 1) / COLUMNS;
    localparam int NEW_GROUP = ((TILE_COLUMNS - 1) * COLUMNS - 4 * LAST_X4) / 4;
    localparam int NEW_ROW = 32 - LAST_Y;

    // A tile's period is its load or its drain, whichever is longer, so
    // that the next capture never overwrites codes still to be drained.
    localparam int PERIOD_FULL = (ROWS * GROUPS > LOAD_CYCLES) ? ROWS * GROUPS : LOAD_CYCLES;
    localparam int DRAIN_LAST_COLUMN = ROWS * (GROUPS - NEW_GROUP);
    localparam int PERIOD_LAST_COLUMN = (DRAIN_LAST_COLUMN > LOAD_CYCLES) ? DRAIN_LAST_COLUMN : LOAD_CYCLES;
    localparam int DRAIN_LAST_ROW = (ROWS - NEW_ROW) * GROUPS;
    localparam int PERIOD_LAST_ROW = (DRAIN_LAST_ROW > LOAD_CYCLES) ? DRAIN_LAST_ROW : LOAD_CYCLES;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    logic gated_clk;

    trk_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------
    // Loader
    // ------------------------------------------------------------------

    logic                 loading;
    logic [5:0]           tile_cycle;
    logic [2:0]           pair;
    logic [WORD_BITS-1:0] word;
    logic [3:0]           tile_x4;
    logic [4:0]           tile_y;
    logic                 last_column;
    logic                 last_row;
    logic                 last_word;
    logic                 last_read;
    logic                 tile_end;
    logic [5:0]           period;
    logic [3:0]           next_x4;
    logic [4:0]           next_y;

    assign last_column = tile_x4 == 4'(LAST_X4);
    assign last_row = tile_y == 5'(LAST_Y);
    assign last_word = word == WORD_BITS'(WORDS - 1);
    assign last_read = read_enable && last_word && pair == 3'(PAIRS - 1);
    assign tile_end = loading && tile_cycle == period - 6'd1;

    always_comb begin
        case ({last_row, last_column})
            2'b00:   period = 6'(PERIOD_FULL);
            2'b01:   period = 6'(PERIOD_LAST_COLUMN);
            2'b10:   period = 6'(PERIOD_LAST_ROW);
            default: period = 6'(LOAD_CYCLES);
        endcase
    end

    // Tiles in row-major order
    always_comb begin
        if (last_column) begin
            next_x4 = 4'd0;
            next_y = ({1'b0, tile_y} + 6'(ROWS) > 6'(LAST_Y)) ? 5'(LAST_Y) : tile_y + 5'(ROWS);
        end else begin
            next_x4 = (tile_x4 + 4'(GROUPS) > 4'(LAST_X4)) ? 4'(LAST_X4) : tile_x4 + 4'(GROUPS);
            next_y = tile_y;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            loading <= 1'b0;
            read_enable <= 1'b0;
            tile_cycle <= '0;
            pair <= '0;
            word <= '0;
            tile_x4 <= '0;
            tile_y <= '0;
        end else if (start) begin
            loading <= 1'b1;
            read_enable <= 1'b1;
            tile_cycle <= '0;
            pair <= '0;
            word <= '0;
            tile_x4 <= '0;
            tile_y <= '0;
        end else if (loading) begin
            tile_cycle <= tile_cycle + 6'd1;

            if (read_enable) begin
                if (last_word) begin
                    word <= '0;
                    pair <= pair + 3'd1;
                    read_enable <= pair != 3'(PAIRS - 1);
                end else begin
                    word <= word + 1'b1;
                end
            end

            if (tile_end) begin
                tile_cycle <= '0;
                if (last_row && last_column) begin
                    loading <= 1'b0;
                end else begin
                    read_enable <= 1'b1;
                    pair <= '0;
                    word <= '0;
                    tile_x4 <= next_x4;
                    tile_y <= next_y;
                end
            end
        end
    end

    // Bank addresses
    // A tile at (tx, ty) reads region rows ty + 1 + 2k from bank 1 and
    // ty + 2 + 2k from bank 0, so pair k of both banks starts at word
    // (ty / 2 + k) * 10 + tx / 4, bank 0 one row (10 words) further on.
    logic [7:0] next_address;

    always_comb begin
        if (start) begin
            next_address = '0;
        end else if (tile_end) begin
            next_address = {next_y, 2'b00} + {3'b000, next_y} + {4'h0, next_x4};
        end else if (last_word) begin
            next_address = read_address1 + 8'(10 - GROUPS);
        end else begin
            next_address = read_address1 + 8'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start || read_enable || tile_end) begin
            read_address1 <= next_address;
            read_address0 <= next_address + 8'd10;
        end
    end

    // ------------------------------------------------------------------
    // Fill
    // ------------------------------------------------------------------

    // A read on read_enable in cycle c has its word on read_data in cycle
    // c + 2, and the load buffers take it at the end of that cycle.
    logic                 fill_valid;
    logic [2:0]           fill_pair;
    logic [WORD_BITS-1:0] fill_word;
    logic [PAIRS-1:0]     write_pair;
    logic [WORDS-1:0]     write_word;
    logic                 transfer;
    logic                 first;
    logic [3:0]           bit_count;
    logic                 capture;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
            write_pair <= '0;
            write_word <= '0;
            transfer <= 1'b0;
            first <= 1'b0;
            bit_count <= '0;
            capture <= 1'b0;
        end else begin
            fill_valid <= read_enable;
            write_pair <= '0;
            write_word <= '0;
            if (fill_valid) begin
                write_pair[fill_pair] <= 1'b1;
                write_word[fill_word] <= 1'b1;
            end

            // Compute: transfer, then eight bits, then the capture
            transfer <= write_pair[PAIRS-1] && write_word[WORDS-1];
            first <= transfer;
            if (transfer) begin
                bit_count <= 4'd1;
            end else if (bit_count == 4'd8) begin
                bit_count <= 4'd0;
            end else if (bit_count != 4'd0) begin
                bit_count <= bit_count + 4'd1;
            end
            capture <= bit_count == 4'd8;
        end
    end

    always_ff @(posedge gated_clk) begin
        fill_pair <= pair;
        fill_word <= word;
    end

    // ------------------------------------------------------------------
    // Load and code clocks
    // ------------------------------------------------------------------

    // The load buffers of one word of one row pair, and all code
    // registers, take their data on their own gated clock in place of an
    // enable, to avoid a hold multiplexer on each of these bits.
    logic [WORDS-1:0] load_clk [PAIRS];
    logic             code_clk;

    for (genvar k = 0; k < PAIRS; k++) begin : g_load_pair
        for (genvar w = 0; w < WORDS; w++) begin : g_load_word
            trk_clock_gate u_load_gate (
                .clk       (gated_clk),
                .enable    (write_pair[k] && write_word[w]),
                .scan_en   (scan_en),
                .gated_clk (load_clk[k][w])
            );
        end
    end

    trk_clock_gate u_code_gate (
        .clk       (gated_clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (code_clk)
    );

    // ------------------------------------------------------------------
    // Elements and halo
    // ------------------------------------------------------------------

    // Cell (x, y) holds region pixel (tx + 1 + x, ty + 1 + y). Element
    // (x, y) sits in cell (x + 1, y + 1). Even cell rows come from bank 1,
    // odd ones from bank 0, and cell column x from byte (x + 1) mod 4 of
    // word (x + 1) / 4.
    localparam int WIDTH = COLUMNS + 2;
    localparam int HEIGHT = ROWS + 2;

    logic [WIDTH-1:0] cell_bit [HEIGHT];
    logic [7:0]       code [ROWS][COLUMNS];

    function automatic int offset_x(int b);
        case (b)
            0, 6, 7: return -1;
            1, 5:    return 0;
            default: return 1;
        endcase
    endfunction

    function automatic int offset_y(int b);
        case (b)
            0, 1, 2: return -1;
            3, 7:    return 0;
            default: return 1;
        endcase
    endfunction

    for (genvar y = 0; y < HEIGHT; y++) begin : g_row
        for (genvar x = 0; x < WIDTH; x++) begin : g_cell
            logic [7:0] pixel;

            assign pixel = (y % 2 == 0) ? read_data1[8*((x+1)%4) +: 8] : read_data0[8*((x+1)%4) +: 8];

            if (x == 0 || x == WIDTH - 1 || y == 0 || y == HEIGHT - 1) begin : g_halo
                logic [7:0] loaded;
                logic [7:0] shift;

                always_ff @(posedge load_clk[y/2][(x+1)/4]) begin
                    loaded <= pixel;
                end

                always_ff @(posedge gated_clk) begin
                    if (transfer) begin
                        shift <= loaded;
                    end else begin
                        shift <= {1'b0, shift[7:1]};
                    end
                end

                assign cell_bit[y][x] = shift[0];
            end else begin : g_element
                logic [7:0] neighbour_bits;

                for (genvar b = 0; b < 8; b++) begin : g_neighbour
                    assign neighbour_bits[b] = cell_bit[y+offset_y(b)][x+offset_x(b)];
                end

                trk_pe u_pe (
                    .clk            (gated_clk),
                    .load_clk       (load_clk[y/2][(x+1)/4]),
                    .code_clk       (code_clk),
                    .load_pixel     (pixel),
                    .transfer       (transfer),
                    .first          (first),
                    .neighbour_bits (neighbour_bits),
                    .pixel_bit      (cell_bit[y][x]),
                    .code           (code[y-1][x-1])
                );
            end
        end
    end

    // ------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------

    // Tile of the last load, held for its capture
    logic [3:0] loaded_x4;
    logic [4:0] loaded_y;
    logic       loaded_last_column;
    logic       loaded_last_row;

    always_ff @(posedge gated_clk) begin
        if (last_read) begin
            loaded_x4 <= tile_x4;
            loaded_y <= tile_y;
            loaded_last_column <= last_column;
            loaded_last_row <= last_row;
        end
    end

    // Tile being drained, one-hot row and group. The clipped last column
    // and row deliver only their codes that no earlier tile held.
    localparam logic [ROWS-1:0]   FIRST_ROW = ROWS'(1);
    localparam logic [ROWS-1:0]   FIRST_NEW_ROW = ROWS'(1) << NEW_ROW;
    localparam logic [GROUPS-1:0] FIRST_GROUP = GROUPS'(1);
    localparam logic [GROUPS-1:0] FIRST_NEW_GROUP = GROUPS'(1) << NEW_GROUP;

    logic [ROWS-1:0]   row_select;
    logic [GROUPS-1:0] group_select;
    logic [3:0]        drain_x4;
    logic [4:0]        drain_y;
    logic              drain_last_column;
    logic              drain_last_row;
    logic              draining;
    logic              drain_row_end;
    logic              drain_end;

    assign draining = |row_select;
    assign drain_row_end = group_select[GROUPS-1];
    assign drain_end = drain_row_end && row_select[ROWS-1];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_select <= '0;
            group_select <= '0;
        end else if (capture) begin
            row_select <= loaded_last_row ? FIRST_NEW_ROW : FIRST_ROW;
            group_select <= loaded_last_column ? FIRST_NEW_GROUP : FIRST_GROUP;
        end else if (drain_row_end) begin
            row_select <= row_select << 1;
            group_select <= drain_last_column ? FIRST_NEW_GROUP : FIRST_GROUP;
        end else begin
            group_select <= group_select << 1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (capture) begin
            drain_x4 <= loaded_x4;
            drain_y <= loaded_y;
            drain_last_column <= loaded_last_column;
            drain_last_row <= loaded_last_row;
        end
    end

    // Group select as an AND-OR of the one-hot row and group, straight
    // from registers into the outputs
    logic [31:0] selected;
    logic [2:0]  row_index;
    logic [2:0]  group_index;

    always_comb begin
        selected = '0;
        row_index = '0;
        group_index = '0;
        for (int r = 0; r < ROWS; r++) begin
            for (int g = 0; g < GROUPS; g++) begin
                selected = selected | ({32{row_select[r] && group_select[g]}}
                                       & {code[r][4*g+3], code[r][4*g+2], code[r][4*g+1], code[r][4*g]});
            end
            row_index = row_index | (row_select[r] ? 3'(r) : 3'd0);
        end
        for (int g = 0; g < GROUPS; g++) begin
            group_index = group_index | (group_select[g] ? 3'(g) : 3'd0);
        end
    end

    logic group_last;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_last <= 1'b0;
            busy <= 1'b0;
        end else begin
            group_valid <= draining;
            group_last <= drain_end && drain_last_row && drain_last_column;
            busy <= start || (busy && !group_last);
        end
    end

    always_ff @(posedge gated_clk) begin
        group_row <= {1'b0, drain_y} + {3'b000, row_index};
        group_column <= drain_x4 + {1'b0, group_index};
        group_codes <= selected;
    end

    // ------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------

    start_while_busy : assert property (@(posedge gated_clk)
        !start || !busy)
        else $error("start while the codes phase is running");

    capture_overruns_drain : assert property (@(posedge gated_clk)
        !(capture && draining) || drain_end)
        else $error("capture overwrites codes still to be drained");

endmodule
