// ------------------------------------------------------------------
// trk_patch.sv    Patch processor with histogram and SAD datapaths
// ------------------------------------------------------------------

module trk_patch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  index,
    input  logic        clock_enable,
    input  logic        scan_en,

    input  logic        bus_valid,
    input  logic [5:0]  bus_row,
    input  logic [3:0]  bus_column,
    input  logic [23:0] bus_classes,

    input  logic        clear_all,
    input  logic        adopt,
    input  logic [3:0]  winner,
    input  logic        hist_start,
    input  logic        step2,
    input  logic        sad_start,
    output logic        busy,

    output logic        sad_valid,
    output logic [3:0]  sad_index,
    output logic [8:0]  sad_partial
);

    // ------------------------------------------------------------------
    // Slot and candidate arithmetic
    // ------------------------------------------------------------------

    function automatic logic [3:0] candidate_slot(input logic [3:0] candidate,
                                                  input logic [3:0] reference);
        return candidate + {3'd0, candidate >= reference};
    endfunction

    function automatic logic [7:0] slot_base(input logic [3:0] slot);
        return 8'd60 + {slot, 4'd0} - {4'd0, slot};
    endfunction

    // SAD order 4, 0, 1, 2, 3, 5, 6, 7, 8
    function automatic logic [3:0] candidate_after(input logic [3:0] candidate);
        return (candidate == 4'd4) ? 4'd0 : (candidate == 4'd3) ? 4'd5 : candidate + 4'd1;
    endfunction

    function automatic logic inside_columns(input logic [4:0] column);
        return column >= 5'd2 && column <= 5'd9;
    endfunction

    function automatic logic inside_rows(input logic [5:0] row);
        return row >= 6'd2 && row <= 6'd17;
    endfunction

    // Bit k is set when candidate k contains local code (lx, ly)
    function automatic logic [8:0] candidate_hits(input logic [3:0] lx,
                                                  input logic [4:0] ly,
                                                  input logic [1:0] step);
        logic [2:0] columns;
        logic [2:0] rows;
        columns[0] = inside_columns({1'b0, lx} + {3'd0, step});
        columns[1] = inside_columns({1'b0, lx});
        columns[2] = inside_columns({1'b0, lx} - {3'd0, step});
        rows[0]    = inside_rows({1'b0, ly} + {4'd0, step});
        rows[1]    = inside_rows({1'b0, ly});
        rows[2]    = inside_rows({1'b0, ly} - {4'd0, step});
        return {{3{rows[2]}} & columns, {3{rows[1]}} & columns, {3{rows[0]}} & columns};
    endfunction

    function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
        return (a > b) ? a - b : b - a;
    endfunction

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
    // Declarations
    // ------------------------------------------------------------------

    // SRAM ports
    logic        a_enable;
    logic        a_write;
    logic [7:0]  a_address;
    logic [31:0] a_write_data;
    logic [31:0] a_read_data;
    logic        a_forwarded;
    logic        b_enable;
    logic        b_write;
    logic [7:0]  b_address;
    logic [31:0] b_read_data;

    logic        a_enable_next;
    logic        a_write_next;
    logic [7:0]  a_address_next;
    logic        b_enable_next;
    logic        b_write_next;
    logic [7:0]  b_address_next;

    // Reference slot
    logic [3:0]  reference_slot;
    logic [3:0]  adopted_slot;
    logic [7:0]  reference_first;
    logic [7:0]  reference_last;

    // Bus input
    logic        group_valid;
    logic [5:0]  group_row;
    logic [3:0]  group_column;
    logic [23:0] group_classes;
    logic [5:0]  window_row;
    logic [3:0]  window_column;
    logic        code_write;
    logic [5:0]  code_address;

    // Clear engine
    logic        clear_start;
    logic        clear_more;
    logic [6:0]  clear_pairs;
    logic        clear_keep;
    logic [7:0]  clear_address_a;
    logic [7:0]  clear_address_b;
    logic        clear_enable_b;

    // Code walker
    typedef enum logic [1:0] {
        WALK_IDLE,
        WALK_LOAD,
        WALK_CODES
    } walk_state_t;

    walk_state_t     walk_state;
    logic [4:0]      walk_row;
    logic [1:0]      walk_column;
    logic [1:0]      walk_byte;
    logic [8:0]      walk_mask;
    logic [8:0]      mask_lowest;
    logic [8:0]      mask_rest;
    logic [3:0]      walk_candidate;
    logic            walk_load;
    logic            last_word;
    logic [1:0]      hits_byte;
    logic [8:0]      hits;
    logic            next_ready;
    logic [3:0][5:0] codes_current;
    logic [3:0][5:0] codes_next;
    logic [5:0]      fetch_word;

    // Request stage
    logic        request_read;
    logic        request_increment;
    logic [3:0]  request_slot;
    logic [5:0]  request_class;

    // Read-modify-write pipeline
    logic        issue_increment;
    logic        issue_code;
    logic [1:0]  issue_lane;
    logic        match_newest;
    logic        match_middle;
    logic        match_oldest;
    logic        read_increment;
    logic        read_code;
    logic [1:0]  read_lane;
    logic [7:0]  read_address;
    logic        read_newest;
    logic        read_middle;
    logic        read_oldest;
    logic        data_code;
    logic [3:0]  data_lane;
    logic        data_increment;
    logic [7:0]  data_address;
    logic        use_write_data;
    logic        use_bypass;
    logic        use_read_data;
    logic [31:0] bypass_word;
    logic [31:0] selected_word;
    logic [31:0] incremented_word;
    logic [31:0] write_data;
    logic [31:0] written_data;

    // SAD engine
    logic        sad_reading;
    logic [3:0]  sad_candidate;
    logic [3:0]  sad_word;
    logic        sad_more;
    logic        sad_turn;
    logic [3:0]  sad_next_candidate;
    logic [7:0]  sad_address_a;
    logic [7:0]  sad_address_b;
    logic        read_first;
    logic        read_last;
    logic        data_first;
    logic        data_last;
    logic        pair_first;
    logic        pair_last;
    logic [8:0]  pair_low;
    logic [8:0]  pair_high;

    // ------------------------------------------------------------------
    // Reference slot
    // ------------------------------------------------------------------

    assign adopted_slot    = candidate_slot(winner, reference_slot);
    assign reference_first = slot_base(reference_slot);
    assign reference_last  = reference_first + 8'd14;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            reference_slot <= 4'd0;
        else if (adopt)
            reference_slot <= adopted_slot;
    end

    // ------------------------------------------------------------------
    // Bus input and code words
    // ------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            group_valid <= 1'b0;
        else
            group_valid <= bus_valid;
    end

    always_ff @(posedge gated_clk) begin
        group_row     <= bus_row;
        group_column  <= bus_column;
        group_classes <= bus_classes;
    end

    // Margin window of processor index
    assign window_row    = group_row - {1'b0, index[2], 4'd0};
    assign window_column = group_column - {1'b0, index[1:0], 1'b0};
    assign code_write    = group_valid && window_row < 6'd20 && window_column < 4'd3;
    assign code_address  = {window_row[4:0], 1'b0} + window_row + {2'd0, window_column};

    // ------------------------------------------------------------------
    // Clear engine
    // ------------------------------------------------------------------

    // Port A clears upwards from word 60 and port B downwards from word
    // 209, each jumping over the reference slot on adoption. The first
    // pair is loaded on the command edge, so only new reference slots 0
    // and 9 need their own start words.
    assign clear_start = clear_all || adopt;
    assign clear_more  = clear_pairs != 7'd0;

    always_comb begin
        if (clear_start) begin
            clear_address_a = (adopt && adopted_slot == 4'd0) ? 8'd75 : 8'd60;
            clear_address_b = (adopt && adopted_slot == 4'd9) ? 8'd194 : 8'd209;
        end else begin
            clear_address_a = a_address + 8'd1;
            clear_address_b = b_address - 8'd1;
            if (clear_keep && clear_address_a == reference_first)
                clear_address_a = a_address + 8'd16;
            if (clear_keep && clear_address_b == reference_last)
                clear_address_b = b_address - 8'd16;
        end
    end

    // Adoption clears 135 words, so its last pair has no port B word
    assign clear_enable_b = clear_start || !(clear_keep && clear_pairs == 7'd1);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pairs <= 7'd0;
            clear_keep  <= 1'b0;
        end else if (clear_start) begin
            clear_pairs <= adopt ? 7'd67 : 7'd74;
            clear_keep  <= adopt;
        end else if (clear_more) begin
            clear_pairs <= clear_pairs - 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Code walker
    // ------------------------------------------------------------------

    // Each word takes one port A cycle (the read of the following word)
    // and then one cycle per increment, or one per code outside every
    // candidate. Code words are read one word ahead into codes_next.
    assign mask_lowest = walk_mask & (~walk_mask + 9'd1);
    assign mask_rest   = walk_mask & ~mask_lowest;
    assign walk_load   = walk_state == WALK_LOAD && next_ready;
    assign last_word   = walk_row == 5'd19 && walk_column == 2'd2;
    assign hits_byte   = walk_load ? 2'd0 : walk_byte + 2'd1;
    assign hits        = candidate_hits({walk_column, hits_byte}, walk_row, {step2, !step2});

    always_comb begin
        walk_candidate = 4'd0;
        for (int k = 0; k < 9; k++)
            walk_candidate |= mask_lowest[k] ? 4'(k) : 4'd0;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_state  <= WALK_IDLE;
            walk_row    <= 5'd0;
            walk_column <= 2'd0;
            walk_byte   <= 2'd0;
            walk_mask   <= 9'd0;
        end else if (hist_start) begin
            walk_state  <= WALK_LOAD;
            walk_row    <= 5'd0;
            walk_column <= 2'd0;
        end else if (walk_load) begin
            walk_state  <= WALK_CODES;
            walk_byte   <= 2'd0;
            walk_mask   <= hits;
        end else if (walk_state == WALK_CODES) begin
            if (mask_rest != 9'd0) begin
                walk_mask <= mask_rest;
            end else if (walk_byte != 2'd3) begin
                walk_byte <= walk_byte + 2'd1;
                walk_mask <= hits;
            end else if (last_word) begin
                walk_state <= WALK_IDLE;
            end else begin
                walk_state <= WALK_LOAD;
                if (walk_column == 2'd2) begin
                    walk_column <= 2'd0;
                    walk_row    <= walk_row + 5'd1;
                end else begin
                    walk_column <= walk_column + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            next_ready <= 1'b0;
        else if (data_code)
            next_ready <= 1'b1;
        else if (walk_load)
            next_ready <= 1'b0;
    end

    always_ff @(posedge gated_clk) begin
        if (data_code)
            codes_next <= {a_read_data[29:24], a_read_data[21:16], a_read_data[13:8], a_read_data[5:0]};
        if (walk_load)
            codes_current <= codes_next;
    end

    // ------------------------------------------------------------------
    // Request stage
    // ------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_read      <= 1'b0;
            request_increment <= 1'b0;
            fetch_word        <= 6'd0;
        end else begin
            request_read      <= hist_start || (walk_load && !last_word);
            request_increment <= walk_state == WALK_CODES && walk_mask != 9'd0;
            if (hist_start)
                fetch_word <= 6'd0;
            else if (request_read)
                fetch_word <= fetch_word + 6'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        request_slot  <= candidate_slot(walk_candidate, reference_slot);
        request_class <= codes_current[walk_byte];
    end

    // ------------------------------------------------------------------
    // SAD engine
    // ------------------------------------------------------------------

    assign sad_more           = sad_reading && !(sad_candidate == 4'd8 && sad_word == 4'd14);
    assign sad_turn           = sad_start || sad_word == 4'd14;
    assign sad_next_candidate = sad_start ? 4'd4 : candidate_after(sad_candidate);
    assign sad_address_a      = sad_turn ? slot_base(candidate_slot(sad_next_candidate, reference_slot))
                                         : a_address + 8'd1;
    assign sad_address_b      = sad_turn ? reference_first : b_address + 8'd1;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sad_reading   <= 1'b0;
            sad_candidate <= 4'd0;
            sad_word      <= 4'd0;
        end else if (sad_start || sad_more) begin
            sad_reading <= 1'b1;
            if (sad_turn) begin
                sad_candidate <= sad_next_candidate;
                sad_word      <= 4'd0;
            end else begin
                sad_word <= sad_word + 4'd1;
            end
        end else begin
            sad_reading <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    always_comb begin
        a_enable_next  = 1'b1;
        a_write_next   = 1'b0;
        a_address_next = a_address;
        if (code_write) begin
            a_write_next   = 1'b1;
            a_address_next = {2'd0, code_address};
        end else if (request_read) begin
            a_address_next = {2'd0, fetch_word};
        end else if (request_increment) begin
            a_address_next = slot_base(request_slot) + {4'd0, request_class[5:2]};
        end else if (sad_start || sad_more) begin
            a_address_next = sad_address_a;
        end else if (clear_start || clear_more) begin
            a_write_next   = 1'b1;
            a_address_next = clear_address_a;
        end else begin
            a_enable_next  = 1'b0;
        end
    end

    always_comb begin
        b_enable_next  = 1'b1;
        b_write_next   = 1'b1;
        b_address_next = b_address;
        if (data_increment) begin
            b_address_next = data_address;
        end else if (sad_start || sad_more) begin
            b_write_next   = 1'b0;
            b_address_next = sad_address_b;
        end else if (clear_start || clear_more) begin
            b_enable_next  = clear_enable_b;
            b_address_next = clear_address_b;
        end else begin
            b_enable_next  = 1'b0;
            b_write_next   = 1'b0;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_enable <= 1'b0;
            a_write  <= 1'b0;
            b_enable <= 1'b0;
            b_write  <= 1'b0;
        end else begin
            a_enable <= a_enable_next;
            a_write  <= a_write_next;
            b_enable <= b_enable_next;
            b_write  <= b_write_next;
        end
    end

    // Port A writes only code words and zeros
    always_ff @(posedge gated_clk) begin
        a_address    <= a_address_next;
        b_address    <= b_address_next;
        a_write_data <= code_write ? {2'd0, group_classes[23:18], 2'd0, group_classes[17:12],
                                      2'd0, group_classes[11:6], 2'd0, group_classes[5:0]} : 32'd0;
    end

    // ------------------------------------------------------------------
    // Read-modify-write pipeline
    // ------------------------------------------------------------------

    // A read sampled at edge j misses the writes of the three increments
    // before it, and the oldest lands on edge j itself. Compare the read
    // address with all three while it sits in the port register, then
    // keep only flags: the newest comes from the write-data register, the
    // other two through bypass_word.
    assign match_newest = issue_increment && read_increment && a_address == read_address;
    assign match_middle = issue_increment && data_increment && a_address == data_address;
    assign match_oldest = issue_increment && b_write && a_address == b_address;
    assign a_forwarded  = match_newest || match_middle || match_oldest;

    assign data_increment = data_lane != 4'd0;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_increment <= 1'b0;
            issue_code      <= 1'b0;
            read_increment  <= 1'b0;
            read_code       <= 1'b0;
            read_newest     <= 1'b0;
            read_middle     <= 1'b0;
            read_oldest     <= 1'b0;
            data_code       <= 1'b0;
            data_lane       <= 4'd0;
            use_write_data  <= 1'b0;
            use_bypass      <= 1'b0;
            use_read_data   <= 1'b0;
        end else begin
            issue_increment <= request_increment;
            issue_code      <= request_read;
            read_increment  <= issue_increment;
            read_code       <= issue_code;
            read_newest     <= match_newest;
            read_middle     <= match_middle;
            read_oldest     <= match_oldest;
            data_code       <= read_code;
            data_lane       <= {4{read_increment}} & (4'd1 << read_lane);
            use_write_data  <= read_newest;
            use_bypass      <= !read_newest && (read_middle || read_oldest);
            use_read_data   <= read_increment && !(read_newest || read_middle || read_oldest);
        end
    end

    always_ff @(posedge gated_clk) begin
        issue_lane   <= request_class[1:0];
        read_lane    <= issue_lane;
        read_address <= a_address;
        data_address <= read_address;
        bypass_word  <= read_middle ? write_data : written_data;
        written_data <= write_data;
    end

    // Loop: 3:1 select, byte increment, write-data register. With no
    // select and no lane the word is zero, which the clears write.
    always_comb begin
        selected_word = ({32{use_write_data}} & write_data)
                      | ({32{use_bypass}} & bypass_word)
                      | ({32{use_read_data}} & a_read_data);
        for (int k = 0; k < 4; k++)
            incremented_word[8*k +: 8] = selected_word[8*k +: 8] + {7'd0, data_lane[k]};
    end

    always_ff @(posedge gated_clk) begin
        write_data <= incremented_word;
    end

    // ------------------------------------------------------------------
    // SAD datapath
    // ------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_first <= 1'b0;
            read_last  <= 1'b0;
            data_first <= 1'b0;
            data_last  <= 1'b0;
            pair_first <= 1'b0;
            pair_last  <= 1'b0;
            sad_valid  <= 1'b0;
            sad_index  <= 4'd0;
        end else begin
            read_first <= sad_reading && sad_word == 4'd0;
            read_last  <= sad_reading && sad_word == 4'd14;
            data_first <= read_first;
            data_last  <= read_last;
            pair_first <= data_first;
            pair_last  <= data_last;
            sad_valid  <= pair_last;
            if (sad_start)
                sad_index <= 4'd4;
            else if (sad_valid)
                sad_index <= candidate_after(sad_index);
        end
    end

    always_ff @(posedge gated_clk) begin
        pair_low    <= {1'b0, distance(a_read_data[7:0], b_read_data[7:0])}
                     + {1'b0, distance(a_read_data[15:8], b_read_data[15:8])};
        pair_high   <= {1'b0, distance(a_read_data[23:16], b_read_data[23:16])}
                     + {1'b0, distance(a_read_data[31:24], b_read_data[31:24])};
        sad_partial <= (pair_first ? 9'd0 : sad_partial) + pair_low + pair_high;
    end

    // ------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------

    // Falls on the edge that performs the command's last SRAM access. At
    // step 1 the walk ends with a row of empty codes, so busy falls a few
    // cycles after the last access there.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else
            busy <= clear_start || clear_more || sad_start || sad_more || hist_start
                 || walk_state != WALK_IDLE || request_increment || issue_increment
                 || read_increment || data_increment;
    end

    // ------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------

    trk_sram_2p u_sram (
        .clk          (gated_clk),
        .a_enable     (a_enable),
        .a_write      (a_write),
        .a_address    (a_address),
        .a_write_data (a_write_data),
        .a_read_data  (a_read_data),
        .a_forwarded  (a_forwarded),
        .b_enable     (b_enable),
        .b_write      (b_write),
        .b_address    (b_address),
        .b_write_data (write_data),
        .b_read_data  (b_read_data),
        .b_forwarded  (1'b0)
    );

    // ------------------------------------------------------------------
    // Command rules
    // ------------------------------------------------------------------

    command_while_busy : assert property (@(posedge clk)
        !(busy && (clear_all || adopt || hist_start || sad_start)))
        else $error("command while busy");

    command_without_clock : assert property (@(posedge clk)
        !(clear_all || adopt || hist_start || sad_start) || clock_enable)
        else $error("command while the unit clock is gated");

    winner_in_range : assert property (@(posedge clk)
        !adopt || winner <= 4'd8)
        else $error("winner %0d out of range", winner);

endmodule
