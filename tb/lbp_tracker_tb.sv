// ------------------------------------------------------------------
// lbp_tracker_tb.sv    Self-checking top-level testbench
// ------------------------------------------------------------------
`timescale 1ns/1ps

module lbp_tracker_tb;

  // ------------------------------------------------------------------
  // Register map and limits
  // ------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CTRL             = 12'h004;
  localparam logic [11:0] ADDR_INIT_POS         = 12'h008;
  localparam logic [11:0] ADDR_FRAME_SIZE       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS           = 12'h010;
  localparam logic [11:0] ADDR_POSITION         = 12'h014;
  localparam logic [11:0] ADDR_SAD              = 12'h018;
  localparam logic [11:0] ADDR_FRAMES_TRACKED   = 12'h01C;
  localparam logic [11:0] ADDR_FRAMES_SKIPPED   = 12'h020;
  localparam logic [11:0] ADDR_FRAMES_ABANDONED = 12'h024;
  localparam logic [11:0] ADDR_RESULTS_DROPPED  = 12'h028;
  localparam logic [11:0] ADDR_CONFIG_REFUSED   = 12'h02C;

  localparam logic [31:0] ID_VALUE     = 32'h4C42_5054;
  localparam logic [31:0] CTRL_ENABLE  = 32'h1;
  localparam logic [31:0] CTRL_ACQUIRE = 32'h2;
  localparam logic [31:0] CTRL_STEP2   = 32'h4;

  localparam int STATUS_CORE_READY     = 0;
  localparam int STATUS_CONFIG_PENDING = 1;
  localparam int STATUS_TRACKING       = 2;
  localparam int STATUS_REFUSED        = 3;

  localparam string CASE_FOLDER   = "tests/cases/";
  localparam string RESET_CASE    = "small";
  localparam int    CASE_WORDS    = 1 << 20;
  localparam int    MAX_SEGMENTS  = 32;
  localparam int    RESULT_WAIT   = 6000;      // clk cycles after the region's last beat
  localparam int    CROSSING_WAIT = 150;       // clk cycles for a bundle or status to cross
  localparam int    ERROR_LIMIT   = 20;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------
  logic          clk             = 1'b0;
  logic          rst_n           = 1'b1;
  logic [31:0]   pix_data        = '0;
  logic          pix_valid       = 1'b0;
  logic          pix_frame_start = 1'b0;
  logic          pix_line_start  = 1'b0;

  logic          pclk            = 1'b0;
  logic          presetn         = 1'b1;
  logic [11:0]   paddr           = '0;
  logic          psel            = 1'b0;
  logic          penable         = 1'b0;
  logic          pwrite          = 1'b0;
  logic [31:0]   pwdata          = '0;
  wire  [31:0]   prdata;
  wire           pready;
  wire           pslverr;

  wire  [33:0]   res_data;
  wire           res_valid;
  logic          res_ready       = 1'b1;

  logic [127:0]  thru_in_data;
  logic [15:0]   thru_in_strb;
  logic [31:0]   thru_in_addr;
  logic          thru_in_valid;
  wire  [127:0]  thru_out_data;
  wire  [15:0]   thru_out_strb;
  wire  [31:0]   thru_out_addr;
  wire           thru_out_valid;

  logic          test_mode       = 1'b0;
  logic          scan_en         = 1'b0;
  logic [8:0]    scan_in         = '0;
  wire  [8:0]    scan_out;

  lbp_tracker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .thru_in_data    (thru_in_data),
    .thru_in_strb    (thru_in_strb),
    .thru_in_addr    (thru_in_addr),
    .thru_in_valid   (thru_in_valid),
    .thru_out_data   (thru_out_data),
    .thru_out_strb   (thru_out_strb),
    .thru_out_addr   (thru_out_addr),
    .thru_out_valid  (thru_out_valid),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------
  real   clk_period_ns   = 7.407;
  int    cycle           = 0;
  string test_name       = "workload";
  int    errors          = 0;
  int    watchdog_cycles = 200_000;

  // result port
  logic [33:0] result_queue[$];
  int          update_history[$];
  logic        ready_at_edge      = 1'b0;
  logic        previous_valid     = 1'b0;
  logic [33:0] previous_data      = '0;
  int          results_seen       = 0;
  int          transfers_seen     = 0;
  int          result_cycle_last  = 0;
  int          region_end_cycle   = 0;
  int          last_update_cycles = 2000;
  int          result_errors      = 0;

  // pixel stream
  int hblank_cycles       = 2;
  int vblank_cycles       = 64;
  int gap_percent         = 0;
  bit line_start_on_first = 0;
  int stream_row          = -1;
  bit streaming           = 0;

  // core ready watch
  bit ready_watch_done = 1;
  bit ready_saw_low    = 0;
  bit ready_saw_rise   = 0;

  // Own xorshift, so that a reseeded $urandom cannot move the stimulus
  logic [31:0] random_state = 32'h1D87_2B41;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.407;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk is asynchronous to clk and starts at an arbitrary phase
  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t cycle %0d: %s", $time, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("ERROR at %0t cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endfunction

  task automatic finish_run();
    $display("%s: %0d results, %0d cycles, %0d errors", test_name, results_seen, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > watchdog_cycles) fatal($sformatf("watchdog after %0d cycles", cycle));

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ------------------------------------------------------------------
  // Through bus
  // ------------------------------------------------------------------
  // Adding an odd 177-bit constant every cycle toggles every bit often
  localparam logic [176:0] THRU_INCREMENT = {17'h1B5A3, 32'h9E37_79B9, 32'h7F4A_7C15,
                                             32'hF39C_C060, 32'h5CED_C834, 32'h1082_276B};

  logic [176:0] thru_word         = '0;
  logic [176:0] thru_taken        = '0;
  logic [176:0] thru_taken_before = '0;
  int           thru_errors       = 0;
  wire  [176:0] thru_out_word     = {thru_out_valid, thru_out_addr, thru_out_strb, thru_out_data};

  assign {thru_in_valid, thru_in_addr, thru_in_strb, thru_in_data} = thru_word;

  always @(negedge clk) thru_word <= thru_word + THRU_INCREMENT;

  always @(posedge clk) begin
    thru_taken_before <= thru_taken;
    thru_taken        <= thru_word;
  end

  // the output after edge n carries the input taken at edge n - 1
  always @(negedge clk)
    if (cycle >= 2 && thru_out_word !== thru_taken_before) begin
      thru_errors++;
      if (thru_errors <= 3)
        fail($sformatf("through bus after edge %0d is %h, expected %h", cycle, thru_out_word, thru_taken_before));
    end

  // ------------------------------------------------------------------
  // APB monitor
  // ------------------------------------------------------------------
  bit apb_monitor_on     = 0;
  int presetn_high_edges = 0;
  int apb_errors         = 0;

  always @(posedge pclk or negedge presetn)
    if (!presetn) presetn_high_edges <= 0;
    else presetn_high_edges <= presetn_high_edges + 1;

  always @(negedge pclk)
    if (apb_monitor_on && apb_errors < 3) begin
      if (!presetn && pready !== 1'b0) begin
        apb_errors++;
        fail("pready is not 0 while presetn is low");
      end
      if (presetn && presetn_high_edges >= 4 && pready !== 1'b1) begin
        apb_errors++;
        fail("pready is not 1 outside reset");
      end
      if (!(psel && penable && !pwrite) && prdata !== 32'h0) begin
        apb_errors++;
        fail($sformatf("prdata is %h outside the access cycle of a read", prdata));
      end
    end

  // ------------------------------------------------------------------
  // Result monitor
  // ------------------------------------------------------------------
  always @(posedge clk) ready_at_edge <= res_ready;

  function automatic void result_error(string message);
    result_errors++;
    if (result_errors <= 5) fail(message);
  endfunction

  // Outputs are sampled at the falling edge, between the edges that move them
  always @(negedge clk) begin
    logic transfer;
    if (!rst_n) begin
      if (res_valid !== 1'b0) result_error("res_valid is not 0 during the core reset");
      if (res_data !== '0) result_error($sformatf("res_data is %h during the core reset", res_data));
      previous_valid = 1'b0;
      previous_data  = '0;
    end else begin
      transfer = previous_valid && ready_at_edge;
      if (transfer) transfers_seen++;
      if (previous_valid && !transfer) begin
        if (res_valid !== 1'b1) result_error("res_valid fell without a transfer");
        else if (res_data !== previous_data)
          result_error($sformatf("res_data moved from %h to %h while waiting", previous_data, res_data));
      end
      if (!previous_valid && res_valid !== 1'b1 && res_data !== previous_data)
        result_error($sformatf("res_data moved from %h to %h while res_valid was 0", previous_data, res_data));
      if (res_valid === 1'b1 && (!previous_valid || transfer)) begin
        result_queue.push_back(res_data);
        results_seen++;
        result_cycle_last  = cycle;
        last_update_cycles = cycle - region_end_cycle;
        update_history.push_back(last_update_cycles);
      end
      previous_valid = res_valid === 1'b1;
      previous_data  = res_data;
    end
  end

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------
  logic [31:0] case_memory [0:CASE_WORDS-1];
  int          case_end      = 0;
  int          segment_count = 0;
  string       segment_case        [MAX_SEGMENTS];
  int          segment_frames      [MAX_SEGMENTS];
  int          segment_width       [MAX_SEGMENTS];
  int          segment_height      [MAX_SEGMENTS];
  int          segment_x           [MAX_SEGMENTS];
  int          segment_y           [MAX_SEGMENTS];
  int          segment_step        [MAX_SEGMENTS];
  int          segment_frame_base  [MAX_SEGMENTS];
  int          segment_result_base [MAX_SEGMENTS];

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int beats_of(int segment);
    return (segment_width[segment] + 3) / 4;
  endfunction

  function automatic logic [33:0] expected_result(int segment, int frame);
    int address = segment_result_base[segment] + 2 * frame;
    return {case_memory[address][1:0], case_memory[address + 1]};
  endfunction

  function automatic logic [33:0] pack_result(int x, int y, int sad);
    return {sad[11:0], y[10:0], x[10:0]};
  endfunction

  function automatic string show_result(logic [33:0] result);
    return $sformatf("(x %0d, y %0d, SAD %0d)", result[10:0], result[21:11], result[33:22]);
  endfunction

  function automatic string segment_name(int segment);
    return $sformatf("%s segment %0d", segment_case[segment], segment);
  endfunction

  // Window before the update of a frame, as the model moved it. Frame F gives the window after the last.
  task automatic window_before(input int segment, input int frame, output int wx, output int wy);
    logic [33:0] previous;
    if (frame == 0) begin
      wx = clamp(segment_x[segment], 4, segment_width[segment] - 36);
      wy = clamp(segment_y[segment], 4, segment_height[segment] - 36);
    end else begin
      previous = expected_result(segment, frame - 1);
      wx = int'(previous[10:0]);
      wy = int'(previous[21:11]);
    end
  endtask

  // clk cycles to stream and track every frame of some segments, with margin
  function automatic int case_cycles(int first, int count);
    int total = 0;
    for (int segment = first; segment < first + count; segment++)
      total += segment_frames[segment] * (segment_height[segment] * (beats_of(segment) + 12) + 4000);
    return total;
  endfunction

  task automatic load_case(input string name, output int first, output int count);
    string       path = {CASE_FOLDER, name, ".mem"};
    int          handle;
    int          address;
    int          frames;
    int          wx;
    int          wy;
    logic [31:0] header;

    handle = $fopen(path, "r");
    if (handle == 0) fatal($sformatf("case file %s is missing", path));
    $fclose(handle);
    $readmemh(path, case_memory, case_end);

    first   = segment_count;
    count   = 0;
    address = case_end;
    forever begin
      if (address >= CASE_WORDS - 4) fatal($sformatf("%s has no end word within the case memory", path));
      header = case_memory[address];
      if (header === 32'hFFFF_FFFF) break;
      if (header[31:16] !== 16'h5345)
        fatal($sformatf("%s: bad segment header %h at word %0d", path, header, address - case_end));
      if (segment_count == MAX_SEGMENTS) fatal($sformatf("%s: more than %0d segments", path, MAX_SEGMENTS));
      frames = int'(header[15:0]);
      segment_case[segment_count]   = name;
      segment_frames[segment_count] = frames;
      segment_width[segment_count]  = int'(case_memory[address + 1][15:0]);
      segment_height[segment_count] = int'(case_memory[address + 1][31:16]);
      segment_x[segment_count]      = int'(case_memory[address + 2][15:0]);
      segment_y[segment_count]      = int'(case_memory[address + 2][31:16]);
      segment_step[segment_count]   = int'(case_memory[address + 3]);
      if (frames < 1 || segment_width[segment_count] < 40 || segment_height[segment_count] < 40 ||
          segment_width[segment_count] > 2047 || segment_height[segment_count] > 2047 ||
          !(segment_step[segment_count] inside {1, 2}))
        fatal($sformatf("%s: segment %0d has a bad header", path, count));
      segment_frame_base[segment_count]  = address + 4;
      segment_result_base[segment_count] = address + 4 + frames * segment_height[segment_count] * beats_of(segment_count);
      address = segment_result_base[segment_count] + 2 * frames;
      if (address >= CASE_WORDS) fatal($sformatf("%s does not fit the case memory", path));

      // the first frame returns the clamped initial position with SAD 0
      window_before(segment_count, 0, wx, wy);
      if (expected_result(segment_count, 0) !== pack_result(wx, wy, 0))
        fail($sformatf("%s: first result %s is not the initial position", segment_name(segment_count),
                       show_result(expected_result(segment_count, 0))));
      $display("case %s: %0d frames of %0d x %0d from (%0d, %0d), step %0d", segment_name(segment_count), frames,
               segment_width[segment_count], segment_height[segment_count], segment_x[segment_count],
               segment_y[segment_count], segment_step[segment_count]);
      segment_count++;
      count++;
    end
    if (count == 0) fatal($sformatf("%s holds no segment", path));
    case_end = address + 1;
  endtask

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------
  bit          apb_go             = 1'b0;
  bit          apb_write          = 1'b0;
  bit          apb_immediate      = 1'b0;
  bit          apb_error_expected = 1'b0;
  logic [11:0] apb_address        = '0;
  logic [31:0] apb_data           = '0;
  logic [31:0] apb_mask           = '0;
  string       apb_what           = "";
  logic [31:0] apb_read_data      = '0;
  int          apb_wait_states    = 0;

  // One transfer per request, with its checks. Inputs move 1 ns after the rising edge and outputs
  // are sampled at the falling edge. A server process keeps Verilator from inlining the transfer
  // at every call.
  initial forever begin : apb_master
    int   waited;
    logic error;
    wait (apb_go);
    if (!apb_immediate) begin
      @(posedge pclk);
      #1;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = apb_write;
    paddr   = apb_address;
    pwdata  = apb_write ? apb_data : 32'h0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) break;
      waited++;
      if (waited > 32) fatal($sformatf("APB access to %h never completed", apb_address));
    end
    apb_read_data   = prdata;
    apb_wait_states = waited;
    error           = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;

    if (error !== apb_error_expected)
      fail($sformatf("%s: pslverr %b on the %s of %h", apb_what, error, apb_write ? "write" : "read", apb_address));
    if (!apb_write && (apb_read_data & apb_mask) !== (apb_data & apb_mask))
      fail($sformatf("%s: register %h reads %h, expected %h under %h", apb_what, apb_address, apb_read_data,
                     apb_data, apb_mask));
    apb_go = 1'b0;
  end

  // A read compares the bits under mask with data
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] mask, input string what, input bit error_expected = 0,
                                 input bit immediate = 0);
    wait (!apb_go);
    apb_write          = write;
    apb_address        = address;
    apb_data           = data;
    apb_mask           = mask;
    apb_what           = what;
    apb_error_expected = error_expected;
    apb_immediate      = immediate;
    apb_go             = 1'b1;
    wait (!apb_go);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    register_access(1'b1, address, data, 32'h0, "write");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, 32'h0, "read");
    data = apb_read_data;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    register_access(1'b0, address, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_status(input int bit_index, input logic expected, input string what);
    register_access(1'b0, ADDR_STATUS, 32'(expected) << bit_index, 32'h1 << bit_index, {what, ", STATUS"});
  endtask

  task automatic check_counters(input int tracked, input int skipped, input int abandoned,
                                input int dropped, input int refused, input string what);
    check_register(ADDR_FRAMES_TRACKED,   tracked,   {what, ", FRAMES_TRACKED"});
    check_register(ADDR_FRAMES_SKIPPED,   skipped,   {what, ", FRAMES_SKIPPED"});
    check_register(ADDR_FRAMES_ABANDONED, abandoned, {what, ", FRAMES_ABANDONED"});
    check_register(ADDR_RESULTS_DROPPED,  dropped,   {what, ", RESULTS_DROPPED"});
    check_register(ADDR_CONFIG_REFUSED,   refused,   {what, ", CONFIG_REFUSED"});
  endtask

  // ------------------------------------------------------------------
  // Pixel stream
  // ------------------------------------------------------------------
  // Inputs move at the falling edge and are taken at the next rising edge
  task automatic drive_idle();
    @(negedge clk);
    pix_valid       = 1'b0;
    pix_frame_start = 1'b0;
    pix_line_start  = 1'b0;
    pix_data        = next_random();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) drive_idle();
  endtask

  task automatic drive_beat(input logic [31:0] data, input logic frame_start, input logic line_start);
    @(negedge clk);
    pix_valid       = 1'b1;
    pix_frame_start = frame_start;
    pix_line_start  = line_start;
    pix_data        = data;
  endtask

  bit stream_go         = 1'b0;
  int stream_segment    = 0;
  int stream_frame_at   = 0;
  int stream_wx         = -1;
  int stream_wy         = -1;
  int stream_rows       = -1;
  int stream_missing    = -1;
  int stream_last       = -1;
  int stream_tail       = -1;
  int frame_start_cycle = 0;

  // Frame server. A negative wx leaves region_end_cycle alone, for frames whose region is of no
  // interest. The first beat goes out at the first falling edge after the request. A last beat
  // cuts the last row after that beat, and a tail replaces the blanking after the last row.
  initial forever begin : frame_streamer
    int beats;
    int row_beats;
    int base;
    int rows;
    bit line_start;
    wait (stream_go);
    beats = beats_of(stream_segment);
    base  = segment_frame_base[stream_segment] + stream_frame_at * segment_height[stream_segment] * beats;
    rows  = stream_rows < 0 || stream_rows > segment_height[stream_segment] ? segment_height[stream_segment]
                                                                           : stream_rows;
    streaming = 1;
    for (int row = 0; row < rows; row++) begin
      stream_row = row;
      row_beats  = row == rows - 1 && stream_last >= 0 && stream_last < beats ? stream_last + 1 : beats;
      for (int beat = 0; beat < row_beats; beat++) begin
        while (gap_percent > 0 && (next_random() % 100) < gap_percent) drive_idle();
        line_start = beat == 0 && (row == 0 ? line_start_on_first : row != stream_missing);
        drive_beat(case_memory[base + row * beats + beat], row == 0 && beat == 0, line_start);
        if (row == 0 && beat == 0) frame_start_cycle = cycle + 1;
        if (stream_wx >= 0 && row == stream_wy + 35 && beat == (stream_wx + 35) / 4) region_end_cycle = cycle + 1;
      end
      if (row == rows - 1 && stream_tail >= 0) idle_cycles(stream_tail);
      else if (hblank_cycles > 0) idle_cycles(hblank_cycles);
      else if (row == rows - 1) drive_idle();
    end
    stream_row = -1;
    streaming  = 0;
    stream_go  = 1'b0;
  end

  task automatic stream_frame(input int segment, input int frame, input int wx, input int wy,
                              input int rows = -1, input int missing_line = -1, input int last_beat = -1,
                              input int tail = -1);
    wait (!stream_go);
    stream_segment  = segment;
    stream_frame_at = frame;
    stream_wx       = wx;
    stream_wy       = wy;
    stream_rows     = rows;
    stream_missing  = missing_line;
    stream_last     = last_beat;
    stream_tail     = tail;
    stream_go       = 1'b1;
    wait (!stream_go);
  endtask

  task automatic pulse_frame_start();
    drive_beat(next_random(), 1'b1, 1'b0);
    drive_idle();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------
  task automatic take_result(output logic [33:0] result, output bit found, input int deadline);
    found = 0;
    while (result_queue.size() == 0 && cycle < deadline) @(negedge clk);
    if (result_queue.size() != 0) begin
      result = result_queue.pop_front();
      found  = 1;
    end
  endtask

  task automatic expect_result(input int segment, input int frame, input string what);
    logic [33:0] result;
    logic [33:0] expected = expected_result(segment, frame);
    bit          found;
    take_result(result, found, region_end_cycle + RESULT_WAIT);
    if (!found) fatal($sformatf("%s: no result for %s frame %0d", what, segment_name(segment), frame));
    if (result !== expected)
      fail($sformatf("%s: %s frame %0d gave %s, expected %s", what, segment_name(segment), frame,
                     show_result(result), show_result(expected)));
  endtask

  task automatic expect_no_result(input string what);
    if (result_queue.size() != 0) begin
      fail($sformatf("%s: unexpected result %s", what, show_result(result_queue[0])));
      result_queue.delete();
    end
  endtask

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------
  function automatic logic [31:0] pair_word(int low, int high);
    return {5'b0, high[10:0], 5'b0, low[10:0]};
  endfunction

  function automatic logic [31:0] step_bits(int step);
    return step == 2 ? CTRL_STEP2 : 32'h0;
  endfunction

  // Each frame start applies one bundle. While disabled, frames are ignored and count nothing.
  task automatic drain_configuration(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 6; attempt++) begin
      wait_cycles(CROSSING_WAIT);
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_CONFIG_PENDING]) begin
        if (status[STATUS_TRACKING]) fail($sformatf("%s: still tracking after the disable, STATUS %h", what, status));
        return;
      end
      pulse_frame_start();
    end
    fatal($sformatf("%s: CONFIG_PENDING never cleared", what));
  endtask

  // Disable, write the bundle registers and drain, then enable with one acquire write. The next
  // frame start applies the acquisition.
  task automatic configure(input int width, input int height, input int x, input int y, input int step,
                           input string what);
    write_register(ADDR_CTRL, step_bits(step));
    write_register(ADDR_FRAME_SIZE, pair_word(width, height));
    write_register(ADDR_INIT_POS, pair_word(x, y));
    drain_configuration(what);
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_ACQUIRE | step_bits(step));
    wait_cycles(CROSSING_WAIT);
    check_status(STATUS_CONFIG_PENDING, 1'b1, {what, ", acquisition bundle before its frame"});
  endtask

  task automatic configure_segment(input int segment);
    configure(segment_width[segment], segment_height[segment], segment_x[segment], segment_y[segment],
              segment_step[segment], segment_name(segment));
  endtask

  // ------------------------------------------------------------------
  // Frame sequences
  // ------------------------------------------------------------------
  bit play_go       = 1'b0;
  int play_segment  = 0;
  int play_frame_at = 0;

  initial forever begin : frame_player
    int wx;
    int wy;
    wait (play_go);
    window_before(play_segment, play_frame_at, wx, wy);
    stream_frame(play_segment, play_frame_at, wx, wy);
    expect_result(play_segment, play_frame_at, test_name);
    if (play_frame_at == 0) check_status(STATUS_TRACKING, 1'b1, "after the first frame");
    idle_cycles(vblank_cycles);
    play_go = 1'b0;
  end

  task automatic play_frame(input int segment, input int frame);
    wait (!play_go);
    play_segment  = segment;
    play_frame_at = frame;
    play_go       = 1'b1;
    wait (!play_go);
  endtask

  task automatic play_frames(input int segment, input int first, input int last);
    for (int frame = first; frame <= last; frame++) play_frame(segment, frame);
    check_status(STATUS_CONFIG_PENDING, 1'b0, $sformatf("after frame %0d of %s", last, segment_name(segment)));
  endtask

  // POSITION and SAD carry the last result once the status has crossed
  task automatic check_position(input logic [33:0] result, input bit with_sad, input string what);
    wait_cycles(CROSSING_WAIT);
    check_register(ADDR_POSITION, {5'b0, result[21:11], 5'b0, result[10:0]}, {what, ", POSITION"});
    if (with_sad) check_register(ADDR_SAD, {20'b0, result[33:22]}, {what, ", SAD"});
  endtask

  task automatic play_cases(input string name, inout int tracked);
    int first;
    int count;
    load_case(name, first, count);
    watchdog_cycles = cycle + 2 * case_cycles(first, count) + 50_000;
    for (int segment = first; segment < first + count; segment++) begin
      configure_segment(segment);
      play_frames(segment, 0, segment_frames[segment] - 1);
      tracked += segment_frames[segment];
      check_position(expected_result(segment, segment_frames[segment] - 1), 1,
                     $sformatf("end of %s", segment_name(segment)));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  task automatic watch_core_ready();
    logic [31:0] status;
    ready_watch_done = 0;
    ready_saw_low    = 0;
    ready_saw_rise   = 0;
    for (int poll = 0; poll < 600 && !ready_saw_rise; poll++) begin
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_CORE_READY]) ready_saw_low = 1;
      else if (ready_saw_low) ready_saw_rise = 1;
    end
    ready_watch_done = 1;
  endtask

  task automatic wait_core_ready(input string what);
    wait (ready_watch_done);
    if (!ready_saw_low) fail($sformatf("%s: STATUS.CORE_READY never fell", what));
    if (!ready_saw_rise) fatal($sformatf("%s: STATUS.CORE_READY never rose", what));
  endtask

  task automatic power_on_reset();
    #1;
    rst_n          = 1'b0;
    presetn        = 1'b0;
    apb_monitor_on = 1;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    #0.5;
    presetn = 1'b1;
    fork
      watch_core_ready();
    join_none
    wait_cycles(16);
    #0.5;
    rst_n = 1'b1;
    wait_core_ready("power-on reset");
  endtask

  // Writes that leave the registers as the segment wants them. ACQUIRE stays 0: a toggle still
  // under way at the reset may be applied apart from the resend and acquire once more.
  task automatic configuration_writes(input int segment, input int count);
    if (count >= 3) write_register(ADDR_FRAME_SIZE, pair_word(segment_width[segment], segment_height[segment]));
    if (count >= 2) write_register(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]));
    write_register(ADDR_CTRL, CTRL_ENABLE | step_bits(segment_step[segment]));
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    #0.5;
    rst_n = 1'b0;
    fork
      watch_core_ready();
    join_none
  endtask

  // After a core reset the registers come back by themselves and the next frame start acquires
  task automatic replay_after_core_reset(input int segment, input string what);
    wait_core_ready(what);
    wait_cycles(CROSSING_WAIT);
    expect_no_result(what);
    if (res_valid !== 1'b0 || res_data !== '0) fail($sformatf("%s: result port not cleared", what));
    check_status(STATUS_CONFIG_PENDING, 1'b1, {what, ", resend"});
    check_status(STATUS_TRACKING, 1'b0, what);
    check_counters(0, 0, 0, 0, 0, what);
    play_frames(segment, 0, segment_frames[segment] - 1);
    wait_cycles(CROSSING_WAIT);
    check_register(ADDR_FRAMES_TRACKED, segment_frames[segment], {what, ", frames after the reset"});
  endtask

  // The first access starts in the first pclk cycle after the release. A caller that has already
  // asserted presetn at a point of its own passes asserted.
  task automatic pulse_apb_reset(input logic [11:0] address, input logic [31:0] data, input string what,
                                 input bit asserted = 0, input int length = 4);
    if (!asserted) begin
      @(posedge pclk);
      #3;
      presetn = 1'b0;
    end
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    #0.5;
    presetn = 1'b1;
    register_access(1'b1, address, data, 32'h0, {what, ", first write after presetn"}, 1'b0, 1'b1);
    check_register(address, data, {what, ", first write after presetn"});
    if (address != ADDR_CTRL) check_register(ADDR_CTRL, 32'h0, {what, ", CTRL reset value"});
    if (address != ADDR_INIT_POS) check_register(ADDR_INIT_POS, 32'h0, {what, ", INIT_POS reset value"});
    if (address != ADDR_FRAME_SIZE) check_register(ADDR_FRAME_SIZE, 32'h0, {what, ", FRAME_SIZE reset value"});
    check_register(ADDR_ID, ID_VALUE, {what, ", ID"});
  endtask

  // ------------------------------------------------------------------
  // Runs: workload, flat, edges
  // ------------------------------------------------------------------
  task automatic run_workload();
    int tracked = 0;
    int largest = 0;
    hblank_cycles = 2;
    vblank_cycles = 64;
    play_cases("workload", tracked);
    wait_cycles(CROSSING_WAIT);
    check_counters(tracked, 0, 0, 0, 0, "workload");
    foreach (update_history[index])
      if (update_history[index] > largest) largest = update_history[index];
    if (update_history.size() != tracked)
      fail($sformatf("workload: %0d updates measured for %0d frames", update_history.size(), tracked));
    $display("workload: %0d frames tracked, largest update %0d cycles", tracked, largest);
    $display("FIGURE update_cycles %0d", largest);
  endtask

  task automatic run_flat();
    int tracked = 0;
    gap_percent         = 5;
    line_start_on_first = 1;
    play_cases("flat", tracked);
    wait_cycles(CROSSING_WAIT);
    check_counters(tracked, 0, 0, 0, 0, "flat");
  endtask

  task automatic run_edges();
    int tracked = 0;
    hblank_cycles = 0;
    play_cases("edges", tracked);
    hblank_cycles = 5;
    gap_percent   = 3;
    play_cases("ties", tracked);
    // the diagonal segments move the reference to slot 9 and back
    play_cases("small", tracked);
    wait_cycles(CROSSING_WAIT);
    check_counters(tracked, 0, 0, 0, 0, "edges");
  endtask

  // ------------------------------------------------------------------
  // Run: core_reset
  // ------------------------------------------------------------------
  // The victim frame keeps streaming through the reset and after it
  task automatic core_reset_in_capture(input int segment, input int writes, input string what);
    int frames = segment_frames[segment];
    int wx;
    int wy;
    int guard  = 0;
    window_before(segment, frames, wx, wy);
    fork
      stream_frame(segment, frames - 1, wx, wy);
      begin
        wait (streaming && stream_row >= wy - 4 + 20);
        configuration_writes(segment, writes);
        assert_core_reset();
        wait_cycles(5);
        // release so that the first cycle after it carries a beat
        do begin
          @(negedge clk);
          #0.5;
          guard++;
        end while (pix_valid !== 1'b1 && guard < 1000);
        if (pix_valid !== 1'b1) fail($sformatf("%s: no beat after the release", what));
        rst_n = 1'b1;
      end
    join
    idle_cycles(vblank_cycles);
  endtask

  // The victim stream ends with the region. A new frame starts in the first cycle after the release.
  task automatic core_reset_in_update(input int segment, input int offset, input int hold, input int writes,
                                      input string what);
    int frames = segment_frames[segment];
    int wx;
    int wy;
    window_before(segment, frames, wx, wy);
    stream_frame(segment, frames - 1, wx, wy, wy + 36);
    wait_until_cycle(region_end_cycle + offset - 20 * writes - 10);
    configuration_writes(segment, writes);
    wait_until_cycle(region_end_cycle + offset);
    if (result_queue.size() != 0) fail($sformatf("%s: the update had ended before the reset", what));
    assert_core_reset();
    wait_cycles(hold - 1);
    fork
      stream_frame(segment, 0, -1, -1);
      begin
        @(negedge clk);
        #0.5;
        rst_n = 1'b1;
      end
    join
    idle_cycles(vblank_cycles);
  endtask

  // The core reset falls offset cycles after the edge that takes the region's last beat at the ports
  // (offset 0 is the falling edge after it) and stays low for hold edges. The region of a 40 x 40
  // frame is the whole frame, so its last beat is the frame's last.
  task automatic core_reset_after_region(input int segment, input int offset, input int hold, input string what);
    int frames = segment_frames[segment];
    int previous_end = region_end_cycle;
    int wx;
    int wy;
    window_before(segment, frames, wx, wy);
    fork
      stream_frame(segment, frames - 1, wx, wy);
      begin
        wait (region_end_cycle != previous_end);
        wait_until_cycle(region_end_cycle + offset);
        #0.5;
        rst_n = 1'b0;
        $display("%s: rst_n falls at %0t, cycle %0d", what, $realtime, cycle);
        fork
          watch_core_ready();
        join_none
        wait_cycles(hold - 1);
        @(negedge clk);
        #0.5;
        rst_n = 1'b1;
      end
    join
    idle_cycles(vblank_cycles);
  endtask

  task automatic run_core_reset();
    int first;
    int count;
    int segment;
    int late;
    load_case(RESET_CASE, first, count);
    segment = first;
    watchdog_cycles = cycle + 6 * case_cycles(segment, 1) + 100_000;
    configure_segment(segment);
    play_frames(segment, 0, segment_frames[segment] - 1);

    core_reset_in_capture(segment, 1, "core reset in the capture");
    replay_after_core_reset(segment, "core reset in the capture");

    core_reset_in_update(segment, 800, 6, 2, "core reset in the histograms");
    replay_after_core_reset(segment, "core reset in the histograms");

    late = last_update_cycles - 150;
    core_reset_in_update(segment, late, 1, 3, "one-cycle core reset");
    replay_after_core_reset(segment, "one-cycle core reset");
    $display("core_reset: resets at region row 20, update cycle 800 and update cycle %0d", late);

    // A reset 0 to 4 cycles after a region's last beat, 1 to 4 cycles long, ends the update silently
    // and the resent registers track again. Offsets 0 to 4 reach from the beat's port register to the
    // cycle of region_done.
    load_case("edges", first, count);
    segment = -1;
    for (int index = first; index < first + count && segment < 0; index++)
      if (segment_width[index] == 40 && segment_height[index] == 40) segment = index;
    if (segment < 0) fatal("core_reset needs a 40 x 40 segment among the edges cases");
    watchdog_cycles = cycle + 14 * case_cycles(segment, 1) + 50_000;
    configure_segment(segment);
    play_frames(segment, 0, segment_frames[segment] - 1);
    for (int offset = 0; offset <= 4; offset++)
      for (int hold = 1; hold <= 4; hold++) begin
        string what = $sformatf("core reset %0d cycles after the region's last beat, %0d cycles long", offset, hold);
        core_reset_after_region(segment, offset, hold, what);
        replay_after_core_reset(segment, what);
      end
    $display("core_reset: 20 resets 0 to 4 cycles after the last beat of %s, each followed by %0d frames",
             segment_name(segment), segment_frames[segment]);
  endtask

  // ------------------------------------------------------------------
  // Run: apb_reset
  // ------------------------------------------------------------------
  int tracked_total = 0;

  // A bundle already under way may track one more frame. Every frame after it is ignored.
  task automatic check_tracking_stops(input int segment, input int frame, input string what);
    logic [33:0] result;
    bit          found;
    int          wx;
    int          wy;
    window_before(segment, frame, wx, wy);
    stream_frame(segment, frame, wx, wy);
    take_result(result, found, region_end_cycle + RESULT_WAIT);
    if (found) begin
      tracked_total++;
      if (result !== expected_result(segment, frame))
        fail($sformatf("%s: frame %0d gave %s, expected %s", what, frame, show_result(result),
                       show_result(expected_result(segment, frame))));
      window_before(segment, frame + 1, wx, wy);
    end
    idle_cycles(vblank_cycles);
    for (int extra = 0; extra < 2; extra++) begin
      stream_frame(segment, 0, wx, wy);
      wait_until_cycle(region_end_cycle + RESULT_WAIT);
      expect_no_result({what, ", after the disabled bundle"});
    end
    wait_cycles(CROSSING_WAIT);
    check_status(STATUS_TRACKING, 1'b0, what);
    check_status(STATUS_CONFIG_PENDING, 1'b0, what);
    check_status(STATUS_CORE_READY, 1'b1, what);
    check_register(ADDR_CTRL, 32'h0, {what, ", CTRL"});
    check_register(ADDR_FRAMES_TRACKED, tracked_total, {what, ", FRAMES_TRACKED kept by the core"});
    $display("%s: %0d frame(s) tracked after presetn", what, found);
  endtask

  // With the core idle, a presetn leaves the status registers at their reset values until the next
  // transfer, or a transfer still open refills them. Either way they hold one bundle, never a mix.
  // A negative x skips POSITION, which a disabled bundle with size 0 leaves undefined.
  task automatic check_held_status(input int x, input int y, input int sad, input int tracked,
                                   input bit tracking, input bit refused, input int refused_count,
                                   input string what, input int skipped = 0, input int abandoned = 0);
    logic [31:0] frames;
    read_register(ADDR_FRAMES_TRACKED, frames);
    if (frames == 0) begin
      $display("%s: status registers at their reset values", what);
      if (x >= 0) check_register(ADDR_POSITION, 32'h0, {what, ", reset POSITION"});
      check_register(ADDR_SAD, 32'h0, {what, ", reset SAD"});
      check_counters(0, 0, 0, 0, 0, {what, ", reset counters"});
      register_access(1'b0, ADDR_STATUS, 32'h0, 32'hC, {what, ", reset STATUS"});
    end else begin
      $display("%s: status registers hold the core's status", what);
      if (x >= 0) check_register(ADDR_POSITION, pair_word(x, y), {what, ", held POSITION"});
      check_register(ADDR_SAD, sad, {what, ", held SAD"});
      check_counters(tracked, skipped, abandoned, 0, refused_count, {what, ", held counters"});
      register_access(1'b0, ADDR_STATUS, {28'h0, refused, tracking, 2'b0}, 32'hC, {what, ", held STATUS"});
    end
  endtask

  // A step-1 segment whose initial position lies outside the clamp range in both coordinates,
  // above it or below it
  function automatic int find_clamped_segment(int first, int count, bit above);
    for (int segment = first; segment < first + count; segment++)
      if (segment_step[segment] == 1 && (above ? segment_x[segment] > segment_width[segment] - 36 &&
                                                 segment_y[segment] > segment_height[segment] - 36
                                               : segment_x[segment] < 4 && segment_y[segment] < 4))
        return segment;
    return -1;
  endfunction

  // Tracking from a reset of both domains, after an odd (one) or even (two) number of applied
  // ACQUIRE writes, so that the core's last applied acquire bit is 1 or 0
  task automatic track_with_acquire_writes(input int segment, input int writes, input string what);
    watchdog_cycles = cycle + 2 * case_cycles(segment, 1) + 50_000;
    power_on_reset();
    configure_segment(segment);
    play_frames(segment, 0, 1);
    if (writes == 2) begin
      write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_ACQUIRE | step_bits(segment_step[segment]));
      wait_cycles(CROSSING_WAIT);
      check_status(STATUS_CONFIG_PENDING, 1'b1, {what, ", second acquire write"});
      play_frames(segment, 0, 1);
    end
    wait_cycles(CROSSING_WAIT);
    check_counters(2 * writes, 0, 0, 0, 0, {what, ", before presetn"});
    check_status(STATUS_TRACKING, 1'b1, {what, ", before presetn"});
  endtask

  // presetn alone, low for two pclk cycles, then CTRL = ENABLE | ACQUIRE with its setup cycle in pclk
  // cycle setup_cycle after the release (cycle 1 ends at the first edge after it), then the target's
  // INIT_POS and FRAME_SIZE. The first transfer carries the reset values, so a frame start applies
  // the disabled bundle, and the target's first frame applies the written registers with exactly one
  // acquisition: the clamped initial position with SAD 0, then the model's updates.
  task automatic presetn_then_acquire(input int target, input int setup_cycle, input int tracked,
                                      input string what);
    logic [31:0] status;
    logic [31:0] frames;
    logic [33:0] result;
    logic [33:0] first;
    bit          found;
    bit          disabled = 0;
    int          wx;
    int          wy;
    int          attempts      = 0;
    int          wait_states;
    int          tracked_after = tracked;
    string       kind;
    watchdog_cycles = cycle + 2 * case_cycles(target, 1) + 50_000;
    first = pack_result(clamp(segment_x[target], 4, segment_width[target] - 36),
                        clamp(segment_y[target], 4, segment_height[target] - 36), 0);
    if (expected_result(target, 0) !== first)
      fatal($sformatf("%s: the case's first result %s is not %s", what, show_result(expected_result(target, 0)),
                      show_result(first)));

    @(negedge pclk);
    #0.5;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    #0.5;
    presetn = 1'b1;
    if (setup_cycle > 1) begin
      repeat (setup_cycle - 1) @(posedge pclk);
      #1;
    end
    register_access(1'b1, ADDR_CTRL, CTRL_ENABLE | CTRL_ACQUIRE, 32'h0, {what, ", CTRL write"}, 1'b0, 1'b1);
    // The two-stage synchronizer releases the reset at the second edge, and pready is 0 up to the
    // edge after it, so access cycles that end at the second and third edges wait
    wait_states = setup_cycle < 3 ? 3 - setup_cycle : 0;
    if (apb_wait_states != wait_states)
      fail($sformatf("%s: the CTRL write met %0d wait state(s), expected %0d", what, apb_wait_states, wait_states));
    $display("%s: CTRL write with its setup in pclk cycle %0d met %0d wait state(s)", what, setup_cycle,
             apb_wait_states);
    write_register(ADDR_INIT_POS, pair_word(segment_x[target], segment_y[target]));
    write_register(ADDR_FRAME_SIZE, pair_word(segment_width[target], segment_height[target]));
    check_register(ADDR_CTRL, CTRL_ENABLE, {what, ", CTRL"});
    check_register(ADDR_INIT_POS, pair_word(segment_x[target], segment_y[target]), {what, ", INIT_POS"});
    check_register(ADDR_FRAME_SIZE, pair_word(segment_width[target], segment_height[target]), {what, ", FRAME_SIZE"});

    // Idle frame starts until the core's status shows the disabled bundle. FRAMES_TRACKED reads 0
    // until the status has crossed since presetn. The held bundle may be decided once more first.
    while (!disabled && attempts < 4) begin
      pulse_frame_start();
      attempts++;
      wait_cycles(CROSSING_WAIT);
      read_register(ADDR_STATUS, status);
      read_register(ADDR_FRAMES_TRACKED, frames);
      disabled = frames == tracked && !status[STATUS_TRACKING];
    end
    if (!disabled)
      fail($sformatf("%s: no disabled bundle after %0d frame starts, STATUS %h, FRAMES_TRACKED %0d", what,
                     attempts, status, frames));
    check_status(STATUS_CONFIG_PENDING, 1'b1, {what, ", written registers wait for the next transfer"});

    // one pass over the target's frames, stopped at the first wrong result
    for (int frame = 0; frame < segment_frames[target]; frame++) begin
      window_before(target, frame, wx, wy);
      stream_frame(target, frame, wx, wy);
      take_result(result, found, region_end_cycle + RESULT_WAIT);
      if (!found) begin
        fail($sformatf("%s: no result for %s frame %0d", what, segment_name(target), frame));
        break;
      end
      if (result !== expected_result(target, frame)) begin
        kind = "update";
        if (frame == 0) kind = "acquisition";
        fail($sformatf("%s: %s frame %0d gave %s, expected %s (%s)", what, segment_name(target), frame,
                       show_result(result), show_result(expected_result(target, frame)), kind));
        break;
      end
      tracked_after++;
      idle_cycles(vblank_cycles);
    end
    if (tracked_after == tracked + segment_frames[target]) begin
      wait_cycles(CROSSING_WAIT);
      check_status(STATUS_CONFIG_PENDING, 1'b0, {what, ", end"});
      check_status(STATUS_TRACKING, 1'b1, {what, ", end"});
      check_counters(tracked_after, 0, 0, 0, 0, {what, ", end"});
      check_position(expected_result(target, segment_frames[target] - 1), 1, {what, ", end"});
    end
    $display("%s: %s, then %0d of %0d frames of %s as expected", what,
             disabled ? $sformatf("disabled bundle at frame start %0d", attempts) : "no disabled bundle",
             tracked_after - tracked, segment_frames[target], segment_name(target));
  endtask

  task automatic run_apb_reset();
    int first;
    int count;
    int segment;
    int frames;
    int victim;
    int wx;
    int wy;
    int above;
    int below;
    logic [31:0] status;
    logic [33:0] last;
    load_case(RESET_CASE, first, count);
    segment = first;
    frames  = segment_frames[segment];
    if (frames < 3) fatal("apb_reset needs a segment of at least 3 frames");
    victim = frames >= 4 ? 2 : frames - 2;
    watchdog_cycles = cycle + 6 * case_cycles(segment, 1) + 100_000;

    // presetn while a transfer is open, during the region capture
    configure_segment(segment);
    play_frames(segment, 0, victim - 1);
    tracked_total += victim;
    window_before(segment, victim, wx, wy);
    fork
      stream_frame(segment, victim, wx, wy);
      begin
        wait (streaming && stream_row >= wy - 4 + 8);
        write_register(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]));
        read_register(ADDR_STATUS, status);
        if (!status[STATUS_CONFIG_PENDING]) fail($sformatf("apb_reset: no transfer open, STATUS %h", status));
        pulse_apb_reset(ADDR_FRAME_SIZE, pair_word(segment_width[segment], segment_height[segment]),
                        "presetn with a transfer open");
      end
    join
    expect_result(segment, victim, "frame across presetn");
    tracked_total++;
    idle_cycles(vblank_cycles);
    check_tracking_stops(segment, victim + 1, "presetn with a transfer open");

    // presetn during an update
    configure_segment(segment);
    play_frames(segment, 0, victim - 1);
    tracked_total += victim;
    window_before(segment, victim, wx, wy);
    stream_frame(segment, victim, wx, wy);
    wait_until_cycle(region_end_cycle + 300);
    if (result_queue.size() != 0) fail("apb_reset: the update had ended before presetn");
    pulse_apb_reset(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]), "presetn in an update");
    expect_result(segment, victim, "update across presetn");
    tracked_total++;
    idle_cycles(vblank_cycles);
    check_tracking_stops(segment, victim + 1, "presetn in an update");

    // tracking again
    configure_segment(segment);
    play_frames(segment, 0, frames - 1);
    tracked_total += frames;
    wait_cycles(CROSSING_WAIT);
    check_counters(tracked_total, 0, 0, 0, 0, "apb_reset, after tracking again");

    // presetn with the core idle, three times. The status changes exactly once between the last
    // two, so the status request toggles and one of them finds no transfer open.
    last = expected_result(segment, frames - 1);
    pulse_apb_reset(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]), "presetn, enabled");
    wait_cycles(CROSSING_WAIT);
    check_held_status(last[10:0], last[21:11], last[33:22], tracked_total, 1'b1, 1'b0, 0, "presetn, enabled");
    drain_configuration("presetn, enabled");

    // the applied size 0 leaves POSITION undefined from here on
    pulse_apb_reset(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]), "presetn, disabled");
    wait_cycles(CROSSING_WAIT);
    check_held_status(-1, -1, last[33:22], tracked_total, 1'b0, 1'b0, 0, "presetn, disabled");
    drain_configuration("presetn, disabled");
    write_register(ADDR_FRAME_SIZE, pair_word(39, segment_height[segment]));
    write_register(ADDR_CTRL, CTRL_ENABLE);
    drain_configuration("refused bundle while disabled");
    wait_cycles(CROSSING_WAIT);
    check_status(STATUS_REFUSED, 1'b1, "refused bundle while disabled");
    check_register(ADDR_CONFIG_REFUSED, 1, "refused bundle while disabled");

    pulse_apb_reset(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]), "presetn, refused");
    wait_cycles(CROSSING_WAIT);
    check_held_status(-1, -1, last[33:22], tracked_total, 1'b0, 1'b1, 1, "presetn, refused");

    // The request bit restarts with presetn, so the core may decide the held bundle once more, as
    // for a bundle in flight. A refused one then counts again.
    drain_configuration("presetn, refused");
    wait_cycles(CROSSING_WAIT);
    read_register(ADDR_CONFIG_REFUSED, status);
    if (status != 1 && status != 2) fail($sformatf("presetn, refused: CONFIG_REFUSED %0d, expected 1 or 2", status));
    check_status(STATUS_REFUSED, 1'b0, "presetn, refused, disabled bundle applied");
    check_register(ADDR_FRAMES_TRACKED, tracked_total, "presetn, refused, FRAMES_TRACKED");
    $display("presetn, refused: CONFIG_REFUSED %0d after the resend", status);

    // presetn alone after an odd and an even number of applied ACQUIRE writes, then CTRL = 0x3 in the
    // first or third pclk cycle after the release and a valid size: exactly one acquisition each time
    load_case("edges", first, count);
    above = find_clamped_segment(first, count, 1'b1);
    below = find_clamped_segment(first, count, 1'b0);
    if (above < 0 || below < 0) fatal("apb_reset needs step-1 edges segments that start beyond the clamps");
    for (int combination = 0; combination < 4; combination++) begin
      int    writes      = combination < 2 ? 1 : 2;
      int    setup_cycle = combination % 2 == 0 ? 3 : 1;
      string what        = $sformatf("presetn after %0d acquire write(s), CTRL in cycle %0d", writes, setup_cycle);
      track_with_acquire_writes(segment, writes, what);
      presetn_then_acquire(combination % 2 == 0 ? above : below, setup_cycle, 2 * writes, what);
    end
  endtask

  // ------------------------------------------------------------------
  // Run: frames
  // ------------------------------------------------------------------
  // The next frame starts idle cycles after the beat that holds region column 39 of region row 39,
  // and the rest of the tracked frame is never sent. Its region is complete by then, so the new
  // frame is skipped and nothing is abandoned.
  task automatic frame_start_after_region(input int segment, input int frame, input int idle);
    string what = $sformatf("frame start %0d idle cycles after the region", idle);
    int    wx;
    int    wy;
    window_before(segment, frame, wx, wy);
    stream_frame(segment, frame, wx, wy, wy + 36, -1, (wx + 35) / 4, idle);
    stream_frame(segment, frame + 1, -1, -1);
    if (frame_start_cycle - region_end_cycle != idle + 1)
      fail($sformatf("%s: the frame start came %0d cycles after the region's last beat", what,
                     frame_start_cycle - region_end_cycle));
    expect_result(segment, frame, what);
    idle_cycles(vblank_cycles);
  endtask

  task automatic run_frames();
    int first;
    int count;
    int segment;
    int wx;
    int wy;
    int abandoned = 0;
    int tracked   = 0;
    int skipped   = 0;
    int rows;
    load_case("workload", first, count);
    segment = first;
    if (segment_frames[segment] < 10) fatal("frames needs a segment of at least 10 frames");
    watchdog_cycles = cycle + 4 * case_cycles(segment, 1) + 100_000;
    gap_percent         = 8;
    line_start_on_first = 1;

    configure_segment(segment);
    play_frames(segment, 0, 1);
    tracked += 2;

    // truncated frame, cut in the middle of the region
    window_before(segment, 2, wx, wy);
    stream_frame(segment, 2, -1, -1, wy - 4 + 20);
    abandoned++;
    idle_cycles(40);
    play_frame(segment, 2);
    tracked++;

    // one line start missing inside the region, the stream ending with the region's last row
    window_before(segment, 3, wx, wy);
    stream_frame(segment, 3, -1, -1, wy + 36, wy - 4 + 10);
    abandoned++;
    idle_cycles(40);
    play_frame(segment, 3);
    tracked++;
    wait_cycles(CROSSING_WAIT);
    check_counters(tracked, 0, abandoned, 0, 0, "frames, after the cut frames");

    // height register beyond the stream, with the region below its last line
    configure(segment_width[segment], segment_height[segment] + 48, segment_x[segment],
              segment_height[segment] + 8, segment_step[segment], "height beyond the stream");
    stream_frame(segment, 0, -1, -1);
    idle_cycles(vblank_cycles);
    stream_frame(segment, 1, -1, -1);
    abandoned++;
    wait_cycles(RESULT_WAIT);
    expect_no_result("height beyond the stream");
    // the disable drops the second capture without counting it
    configure_segment(segment);
    play_frames(segment, 0, 2);
    tracked += 3;
    wait_cycles(CROSSING_WAIT);
    check_counters(tracked, 0, abandoned, 0, 0, "frames, after the tall height");

    // frame start during the update, the rows below the region cut short
    window_before(segment, 3, wx, wy);
    rows = wy + 36 + 400 / (beats_of(segment) + hblank_cycles + 1);
    stream_frame(segment, 3, wx, wy, rows);
    if (result_queue.size() != 0) fail("frames: the update had ended before the next frame start");
    stream_frame(segment, 4, -1, -1);
    skipped++;
    expect_result(segment, 3, "frame before the skipped one");
    tracked++;
    idle_cycles(vblank_cycles);
    play_frame(segment, 4);
    tracked++;
    wait_cycles(CROSSING_WAIT);
    check_counters(tracked, skipped, abandoned, 0, 0, "frames, after the skipped frame");

    // frame start 0 to 3 idle cycles after the region's last beat, without random gaps
    gap_percent = 0;
    for (int idle = 0; idle <= 3; idle++) begin
      frame_start_after_region(segment, 5 + idle, idle);
      tracked++;
      skipped++;
      wait_cycles(CROSSING_WAIT);
      check_counters(tracked, skipped, abandoned, 0, 0,
                     $sformatf("frames, frame start %0d idle cycles after the region", idle));
    end
    gap_percent = 8;
    play_frame(segment, 9);
    tracked++;
    wait_cycles(CROSSING_WAIT);
    check_counters(tracked, skipped, abandoned, 0, 0, "frames, end");
  endtask

  // ------------------------------------------------------------------
  // Run: config
  // ------------------------------------------------------------------
  // A frame after the first whose window sits at the bottom clamp, with one more frame after it
  task automatic find_bottom_frame(output int segment, output int frame);
    int wx;
    int wy;
    segment = -1;
    frame   = -1;
    for (int candidate = 0; candidate < segment_count && segment < 0; candidate++)
      for (int index = 1; index + 1 < segment_frames[candidate] && segment < 0; index++) begin
        window_before(candidate, index, wx, wy);
        if (wy == segment_height[candidate] - 36) begin
          segment = candidate;
          frame   = index;
        end
      end
  endtask

  task automatic run_config();
    int edges_first;
    int edges_count;
    int work_first;
    int work_count;
    int segment;
    int frame;
    int frames;
    int wx;
    int wy;
    int rows = -1;
    int write_cycle = 0;
    int skip_start  = 0;
    int update_start;
    int refused     = 0;
    int skipped     = 0;
    int other_step;
    logic [33:0] result;
    logic [31:0] status;
    bit found;
    load_case("edges", edges_first, edges_count);
    load_case("workload", work_first, work_count);
    watchdog_cycles = cycle + 2 * case_cycles(edges_first, edges_count) + 4 * case_cycles(work_first, 1) + 100_000;

    // step write in the middle of an update, region at the bottom edge, short vertical blanking
    find_bottom_frame(segment, frame);
    if (segment < 0) begin
      $display("config: no frame of the cases sits at the bottom clamp, so the stream ends with the region");
      segment = work_first;
      frame   = 2;
    end
    other_step = segment_step[segment] == 1 ? 2 : 1;
    configure_segment(segment);
    play_frames(segment, 0, frame - 1);
    window_before(segment, frame, wx, wy);
    if (wy != segment_height[segment] - 36) rows = wy + 36;
    stream_frame(segment, frame, wx, wy, rows);
    update_start = region_end_cycle;
    fork
      begin
        wait_until_cycle(update_start + last_update_cycles / 4);
        write_register(ADDR_CTRL, CTRL_ENABLE | step_bits(other_step));
        write_cycle = cycle;
      end
      begin
        wait (write_cycle != 0);
        idle_cycles(60);
        skip_start = cycle + 1;
        stream_frame(segment, frame + 1, -1, -1);
      end
    join
    skipped++;
    take_result(result, found, update_start + RESULT_WAIT);
    if (!found) fatal("config: no result for the update with the step write");
    if (result_cycle_last < skip_start) fail("config: the step write and the frame start came after the update");
    $display("config: %s frame %0d at y %0d, step write at update cycle %0d, frame start at %0d, result at %0d",
             segment_name(segment), frame, wy, write_cycle - update_start, skip_start - update_start,
             result_cycle_last - update_start);
    if (result !== expected_result(segment, frame))
      fail($sformatf("config: update across the step write gave %s, expected %s at the old step",
                     show_result(result), show_result(expected_result(segment, frame))));
    check_status(STATUS_CONFIG_PENDING, 1'b1, "step bundle waits for an idle frame start");
    idle_cycles(vblank_cycles);
    // the next frame start applies the new step, whose results the cases do not hold
    window_before(segment, frame + 1, wx, wy);
    stream_frame(segment, frame + 1, wx, wy);
    take_result(result, found, region_end_cycle + RESULT_WAIT);
    if (!found) fatal("config: no result after the step change");
    idle_cycles(vblank_cycles);
    check_status(STATUS_CONFIG_PENDING, 1'b0, "step bundle applied");
    wait_cycles(CROSSING_WAIT);
    check_register(ADDR_FRAMES_SKIPPED, skipped, "config, skipped frame");

    // refused bundles keep the old configuration
    segment = work_first;
    frames  = segment_frames[segment];
    if (frames < 4) fatal("config needs a segment of at least 4 frames");
    configure_segment(segment);
    play_frames(segment, 0, 1);
    write_register(ADDR_FRAME_SIZE, pair_word(39, segment_height[segment]));
    wait_cycles(CROSSING_WAIT);
    play_frame(segment, 2);
    refused++;
    wait_cycles(CROSSING_WAIT);
    check_status(STATUS_REFUSED, 1'b1, "width 39");
    check_status(STATUS_TRACKING, 1'b1, "width 39");
    check_register(ADDR_CONFIG_REFUSED, refused, "width 39");
    write_register(ADDR_FRAME_SIZE, pair_word(segment_width[segment], segment_height[segment]));
    wait_cycles(CROSSING_WAIT);
    play_frame(segment, 3);
    wait_cycles(CROSSING_WAIT);
    check_status(STATUS_REFUSED, 1'b0, "size restored");
    if (frames >= 6) begin
      write_register(ADDR_FRAME_SIZE, pair_word(segment_width[segment], 39));
      wait_cycles(CROSSING_WAIT);
      play_frame(segment, 4);
      refused++;
      wait_cycles(CROSSING_WAIT);
      check_status(STATUS_REFUSED, 1'b1, "height 39");
      write_register(ADDR_FRAME_SIZE, pair_word(segment_width[segment], segment_height[segment]));
      wait_cycles(CROSSING_WAIT);
      play_frame(segment, 5);
      wait_cycles(CROSSING_WAIT);
      check_status(STATUS_REFUSED, 1'b0, "size restored after height 39");
    end
    check_register(ADDR_CONFIG_REFUSED, refused, "refused bundles");

    // one acquire write, then a write that changes only the step: exactly one acquisition
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_ACQUIRE | step_bits(segment_step[segment] == 1 ? 2 : 1));
    write_register(ADDR_CTRL, CTRL_ENABLE | step_bits(segment_step[segment]));
    wait_cycles(CROSSING_WAIT);
    play_frames(segment, 0, frames - 1);

    // enable 0 with size 0 as one bundle, queued behind a harmless open one
    write_register(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]));
    write_register(ADDR_FRAME_SIZE, 32'h0);
    write_register(ADDR_CTRL, 32'h0);
    wait_cycles(CROSSING_WAIT);
    window_before(segment, frames, wx, wy);
    stream_frame(segment, frames - 1, wx, wy);
    take_result(result, found, region_end_cycle + RESULT_WAIT);
    if (!found) fail("config: no result for the frame before the disable");
    idle_cycles(vblank_cycles);
    stream_frame(segment, 0, wx, wy);
    wait_until_cycle(region_end_cycle + RESULT_WAIT);
    expect_no_result("enable 0 with size 0");
    wait_cycles(CROSSING_WAIT);
    read_register(ADDR_STATUS, status);
    if (status[3:0] !== 4'b0001) fail($sformatf("config: STATUS %h after enable 0 with size 0", status));
    check_register(ADDR_CONFIG_REFUSED, refused, "enable 0 with size 0 is not refused");
    check_register(ADDR_FRAMES_SKIPPED, skipped, "config, end");
  endtask

  // ------------------------------------------------------------------
  // Run: backpressure
  // ------------------------------------------------------------------
  task automatic run_backpressure();
    int first;
    int count;
    int segment;
    int frames;
    int wx;
    int wy;
    int dropped = 0;
    logic [33:0] waiting;
    logic [31:0] value;
    load_case("workload", first, count);
    segment = first;
    frames  = segment_frames[segment];
    if (frames < 6) fatal("backpressure needs a segment of at least 6 frames");
    watchdog_cycles = cycle + 2 * case_cycles(segment, 1) + 100_000;

    configure_segment(segment);
    play_frames(segment, 0, 1);

    // the result of frame 2 waits, the results of frames 3 and 4 are dropped
    @(negedge clk);
    res_ready = 1'b0;
    play_frame(segment, 2);
    waiting = expected_result(segment, 2);
    for (int frame = 3; frame <= 4; frame++) begin
      window_before(segment, frame, wx, wy);
      stream_frame(segment, frame, wx, wy);
      dropped++;
      for (int poll = 0; poll < 1000; poll++) begin
        read_register(ADDR_RESULTS_DROPPED, value);
        if (value == dropped) break;
      end
      if (value != dropped) fail($sformatf("backpressure: RESULTS_DROPPED %0d, expected %0d", value, dropped));
      if (res_valid !== 1'b1 || res_data !== waiting)
        fail($sformatf("backpressure: waiting result %h became %h", waiting, res_data));
      expect_no_result("dropped result");
      check_position(expected_result(segment, frame), 0, "a dropped result still moves the window");
      idle_cycles(vblank_cycles);
    end

    // after the transfer the port keeps the waiting result
    @(negedge clk);
    res_ready = 1'b1;
    wait_cycles(20);
    if (res_valid !== 1'b0 || res_data !== waiting) fail("backpressure: port after the transfer");

    // late acceptance, then a random ready
    res_ready = 1'b0;
    window_before(segment, 5, wx, wy);
    stream_frame(segment, 5, wx, wy);
    wait (res_valid === 1'b1);
    wait_cycles(7);
    res_ready = 1'b1;
    expect_result(segment, 5, "late acceptance");
    idle_cycles(vblank_cycles);
    fork
      forever begin
        @(negedge clk);
        res_ready = next_random() % 3 != 0;
      end
      if (frames > 6) play_frames(segment, 6, frames - 1);
    join_any
    disable fork;
    @(negedge clk);
    res_ready = 1'b1;
    wait_cycles(CROSSING_WAIT);
    check_counters(frames, 0, 0, dropped, 0, "backpressure, end");
    if (transfers_seen != frames - dropped)
      fail($sformatf("backpressure: %0d transfers, expected %0d", transfers_seen, frames - dropped));
  endtask

  // ------------------------------------------------------------------
  // Run: registers
  // ------------------------------------------------------------------
  task automatic expect_slave_error(input bit write, input logic [11:0] address, input string what);
    register_access(write, address, 32'hFFFF_FFFF, 32'h0, what, 1'b1);
  endtask

  task automatic run_registers();
    logic [11:0] read_only [9] = '{ADDR_ID, ADDR_STATUS, ADDR_POSITION, ADDR_SAD, ADDR_FRAMES_TRACKED,
                                  ADDR_FRAMES_SKIPPED, ADDR_FRAMES_ABANDONED, ADDR_RESULTS_DROPPED,
                                  ADDR_CONFIG_REFUSED};
    logic [11:0] unmapped  [5] = '{12'h030, 12'h034, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] patterns  [4] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    logic [31:0] status;
    watchdog_cycles = cycle + 40_000;

    // reset values
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_ID | 12'h1, ID_VALUE, "ID, address bit 0 set");
    check_register(ADDR_ID | 12'h2, ID_VALUE, "ID, address bit 1 set");
    check_register(ADDR_ID | 12'h3, ID_VALUE, "ID, address bits 1:0 set");
    check_register(ADDR_CTRL, 32'h0, "CTRL reset");
    check_register(ADDR_INIT_POS, 32'h0, "INIT_POS reset");
    check_register(ADDR_FRAME_SIZE, 32'h0, "FRAME_SIZE reset");
    check_register(ADDR_POSITION, 32'h0, "POSITION reset");
    check_register(ADDR_SAD, 32'h0, "SAD reset");
    check_counters(0, 0, 0, 0, 0, "counters reset");
    // the registers went out when the ready level rose and wait for a frame start
    check_register(ADDR_STATUS, 32'h3, "STATUS after reset");

    // read and write fields, reserved bits
    foreach (patterns[index]) begin
      write_register(ADDR_CTRL, patterns[index]);
      check_register(ADDR_CTRL, patterns[index] & 32'h5, "CTRL read back");
      write_register(ADDR_INIT_POS, patterns[index]);
      check_register(ADDR_INIT_POS, patterns[index] & 32'h07FF_07FF, "INIT_POS read back");
      write_register(ADDR_FRAME_SIZE, ~patterns[index]);
      check_register(ADDR_FRAME_SIZE, ~patterns[index] & 32'h07FF_07FF, "FRAME_SIZE read back");
    end
    write_register(ADDR_CTRL, CTRL_ACQUIRE);
    check_register(ADDR_CTRL, 32'h0, "ACQUIRE reads 0");
    write_register(ADDR_CTRL | 12'h3, 32'h5);
    check_register(ADDR_CTRL, 32'h5, "CTRL written with address bits 1:0 set");
    write_register(ADDR_INIT_POS, 32'h0123_0456);
    write_register(ADDR_FRAME_SIZE, 32'h0234_0345);
    check_register(ADDR_INIT_POS | 12'h2, 32'h0123_0456, "INIT_POS read with address bit 1 set");
    check_status(STATUS_CONFIG_PENDING, 1'b1, "writes without a frame start");

    // slave errors change nothing
    foreach (unmapped[index]) begin
      expect_slave_error(1'b0, unmapped[index], "read of an unmapped address");
      expect_slave_error(1'b1, unmapped[index], "write to an unmapped address");
    end
    read_register(ADDR_STATUS, status);
    foreach (read_only[index]) expect_slave_error(1'b1, read_only[index], "write to a read-only register");
    check_register(ADDR_ID, ID_VALUE, "ID after writes");
    check_register(ADDR_STATUS, status, "STATUS after writes");
    check_register(ADDR_POSITION, 32'h0, "POSITION after writes");
    check_register(ADDR_SAD, 32'h0, "SAD after writes");
    check_counters(0, 0, 0, 0, 0, "counters after writes");
    check_register(ADDR_CTRL, 32'h5, "CTRL after slave errors");
    check_register(ADDR_INIT_POS, 32'h0123_0456, "INIT_POS after slave errors");
    check_register(ADDR_FRAME_SIZE, 32'h0234_0345, "FRAME_SIZE after slave errors");
  endtask

  // ------------------------------------------------------------------
  // Run: saturate
  // ------------------------------------------------------------------
  // With pix_frame_start on every beat, each frame start after the first abandons the capture that the one
  // before it opened, so FRAMES_ABANDONED counts once a cycle.
  task automatic frame_start_beats(input int count);
    repeat (count) drive_beat(next_random(), 1'b1, 1'b0);
    drive_idle();
  endtask

  task automatic run_saturate();
    int limit_cycles;
    watchdog_cycles = cycle + 100_000;
    configure(64, 48, 4, 4, 1, "saturate");

    // the first beat applies the acquisition and opens a capture
    limit_cycles = cycle;
    frame_start_beats(32'h1_0000);
    limit_cycles = cycle - limit_cycles;
    wait_cycles(CROSSING_WAIT);
    check_counters(0, 0, 'hFFFF, 0, 0, "saturate, at the limit");
    frame_start_beats(16);
    wait_cycles(CROSSING_WAIT);
    check_counters(0, 0, 'hFFFF, 0, 0, "saturate, 16 more abandoned captures");

    // the resent registers acquire again at the first beat after the core reset
    assert_core_reset();
    wait_cycles(3);
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    wait_core_ready("saturate, core reset");
    wait_cycles(CROSSING_WAIT);
    check_counters(0, 0, 0, 0, 0, "saturate, after the core reset");
    frame_start_beats(2);
    wait_cycles(CROSSING_WAIT);
    check_counters(0, 0, 1, 0, 0, "saturate, first abandoned capture after the core reset");
    $display("saturate: FRAMES_ABANDONED reached 0xFFFF in %0d cycles", limit_cycles);
    $display("FIGURE saturate_cycles %0d", cycle);
  endtask

  // ------------------------------------------------------------------
  // Run: status_reset
  // ------------------------------------------------------------------
  localparam int STATUS_EPISODES = 24;

  localparam int EVENT_PUBLISH = 0;
  localparam int EVENT_SKIP    = 1;
  localparam int EVENT_ABANDON = 2;

  // presetn falls phase percent of a clk period after the offset-th rising edge of clk from now
  task automatic assert_apb_reset_at(input int offset, input int phase, input string what);
    repeat (offset) @(posedge clk);
    #(clk_period_ns * phase / 100.0);
    presetn = 1'b0;
    $display("%s: presetn falls at %0t, cycle %0d", what, $realtime, cycle);
  endtask

  // Offsets count from the edge that ends the frame decision, one after the edge that takes the
  // frame-start beat. A skip or abandon count moves one cycle later.
  task automatic apb_reset_after_frame_start(input int segment, input int offset, input int phase,
                                             input int length, input string what);
    @(posedge clk iff (pix_valid === 1'b1 && pix_frame_start === 1'b1));
    @(posedge clk);
    assert_apb_reset_at(offset, phase, what);
    pulse_apb_reset(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]), what, 1'b1, length);
  endtask

  // Status registers equal to the core's status, with its last result in POSITION and SAD
  task automatic check_core_status(input logic [33:0] result, input int tracked, input int skipped,
                                   input int abandoned, input logic [31:0] status, input string what);
    check_position(result, 1, what);
    check_counters(tracked, skipped, abandoned, 0, 0, what);
    check_register(ADDR_STATUS, status, {what, ", STATUS"});
  endtask

  task automatic run_status_reset();
    int first;
    int count;
    int segment;
    int tracked   = 0;
    int skipped   = 0;
    int abandoned = 0;
    int lead;
    int victim;
    int kind;
    int offset;
    int phase;
    int length;
    int wx;
    int wy;
    logic [33:0] last;
    string kind_name [3] = '{"result published", "frame skipped", "capture abandoned"};
    string what;
    load_case(RESET_CASE, first, count);
    segment = first;
    if (segment_frames[segment] < 3) fatal("status_reset needs a segment of at least 3 frames");
    watchdog_cycles = cycle + STATUS_EPISODES * case_cycles(segment, 1) + 50_000;
    configure_segment(segment);

    for (int episode = 0; episode < STATUS_EPISODES; episode++) begin
      kind   = episode % 3;
      offset = (episode / 3) % 4;
      phase  = 5 + next_random() % 90;
      length = 1 + next_random() % 6;
      lead   = 1 + next_random() % 2;
      victim = lead;
      last   = expected_result(segment, victim);
      what   = $sformatf("status_reset episode %0d, %s, offset %0d, phase %0d%%, %0d pclk cycle(s)", episode,
                         kind_name[kind], offset, phase, length);

      // tracking with the status registers settled
      play_frames(segment, 0, lead - 1);
      tracked += lead;
      check_core_status(expected_result(segment, lead - 1), tracked, skipped, abandoned, 32'h5,
                        $sformatf("status_reset episode %0d, before presetn", episode));

      // presetn in the cycles after the status change
      window_before(segment, victim, wx, wy);
      case (kind)
        EVENT_PUBLISH: begin
          fork
            stream_frame(segment, victim, wx, wy);
            begin
              @(posedge res_valid);
              assert_apb_reset_at(offset, phase, what);
              pulse_apb_reset(ADDR_INIT_POS, pair_word(segment_x[segment], segment_y[segment]), what, 1'b1,
                              length);
            end
          join
        end
        EVENT_SKIP: begin
          stream_frame(segment, victim, wx, wy, wy + 36);
          wait_until_cycle(region_end_cycle + 20 + next_random() % 200);
          if (result_queue.size() != 0) fail({what, ": the update had ended before the frame start"});
          fork
            pulse_frame_start();
            apb_reset_after_frame_start(segment, offset, phase, length, what);
          join
          skipped++;
        end
        default: begin
          stream_frame(segment, victim, -1, -1, wy - 4 + 20);
          idle_cycles(40);
          fork
            stream_frame(segment, victim, wx, wy);
            apb_reset_after_frame_start(segment, offset, phase, length, what);
          join
          abandoned++;
        end
      endcase
      expect_result(segment, victim, what);
      tracked++;
      idle_cycles(vblank_cycles);

      // After a publish the core stays quiet, so the registers may still read their reset values.
      // A skip or abandon leaves an update whose result comes after presetn and must reach them.
      if (kind == EVENT_PUBLISH)
        check_held_status(last[10:0], last[21:11], last[33:22], tracked, 1'b1, 1'b0, 0, what, skipped, abandoned);
      else
        check_core_status(last, tracked, skipped, abandoned, 32'h7, {what, ", after the result"});

      // The resent registers disable the core. The size-0 bundle leaves the position where it was.
      drain_configuration(what);
      check_core_status(last, tracked, skipped, abandoned, 32'h1, {what, ", disabled"});
      configure_segment(segment);
    end

    play_frames(segment, 0, segment_frames[segment] - 1);
    tracked += segment_frames[segment];
    check_core_status(expected_result(segment, segment_frames[segment] - 1), tracked, skipped, abandoned, 32'h5,
                      "status_reset, end");
    $display("status_reset: %0d episodes, %0d frames tracked, %0d skipped, %0d abandoned", STATUS_EPISODES,
             tracked, skipped, abandoned);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    power_on_reset();
    case (test_name)
      "workload":     run_workload();
      "flat":         run_flat();
      "edges":        run_edges();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "frames":       run_frames();
      "config":       run_config();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "saturate":     run_saturate();
      "status_reset": run_status_reset();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    expect_no_result({test_name, ", end"});
    finish_run();
  end

endmodule
