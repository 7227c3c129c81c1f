`timescale 1ns/1ps

module shift_reset_tb;

  // LIMITS
  localparam real CORE_PERIOD_NS = 8.928;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int CASE_DEPTH = 8192;
  localparam int RESET_CYCLES = 10;
  localparam int RELEASE_EDGES = 3;           // synchronizer stages and the regional copy
  localparam int TRAFFIC_TAIL = 60;           // core cycles from the last input beat to the clock stop
  localparam int PHASE_LIMIT = 60000;         // core cycles for each phase with traffic
  localparam int DRAIN_CYCLES = 2000;
  localparam int ERROR_LIMIT = 10;
  localparam int CAPTURE_CYCLES = 200;        // scan_clk edges in test mode with scan_en low, before the reset
  localparam realtime WATCHDOG_NS = 3.0e6;

  // Bit 34 is never set in a case file, so it marks the words that $readmemh left unfilled.
  localparam logic [35:0] UNFILLED = 36'h4_0000_0000;

  localparam logic [1:0] TAG_PIXEL = 2'b00;
  localparam logic [1:0] TAG_CONFIG = 2'b01;
  localparam logic [1:0] TAG_STATUS = 2'b10;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h00;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h01;
  localparam logic [7:0] ADDRESS_POLY_C0 = 8'h02;
  localparam logic [7:0] ADDRESS_BLEND_SLOPE = 8'h04;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h05;

  // Status words 0 to 6 of a block that has seen nothing since its reset
  localparam logic [15:0] RESET_STATUS [7] = '{16'd960, 16'd540, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0};

  // DUT PORTS
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  angklung_edi dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // CLOCKS
  // Each clock stops only after a falling edge, so it rests low, and test_mode changes while both are low.
  bit core_running = 1'b1;
  bit scan_running = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      if (core_running || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_running || scan_clk) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // RUN SETTINGS AND STATE
  // The checked frame is the case's first, sent with its two size writes and compared with the first 4 x W x H
  // output beats, so the case must begin with a whole frame that uses only those writes.
  string case_name = "back_to_back";
  int unsigned seed = 1;
  int shift_cycles = 1000;
  int unsigned random_state = 32'h1;
  int error_count = 0;
  longint cycle = 0;
  int scan_edges = 0;

  // RANDOM SOURCE
  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  function automatic logic [31:0] draw_word();
    return {16'(draw(32'h10000)), 16'(draw(32'h10000))};
  endfunction

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("SHIFT ERROR at %0t, core cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // CASE FILES
  logic [35:0] case_input [CASE_DEPTH];
  logic [35:0] case_output [CASE_DEPTH];
  int frame_beats = 0;                        // input beats up to the frame's last pixel
  int frame_width = 0;
  int frame_height = 0;
  int expected_pixels = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // The checked frame is the case's first: its size writes, then W x H pixels from the one with tuser. The case
  // must give them exactly, and its output file must hold that frame's 4 x W x H beats first.
  task automatic load_frame();
    string stem;
    int pixels;
    stem = {"tests/cases/", case_name};
    foreach (case_input[i]) case_input[i] = UNFILLED;
    foreach (case_output[i]) case_output[i] = UNFILLED;
    if (!file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"})) begin
      fail({"missing case files ", stem, ".{in,out}.hex"});
      return;
    end
    $readmemh({stem, ".in.hex"}, case_input);
    $readmemh({stem, ".out.hex"}, case_output);

    pixels = 0;
    while (frame_beats < CASE_DEPTH && case_input[frame_beats] !== UNFILLED
           && (frame_width == 0 || frame_height == 0 || pixels < frame_width * frame_height)) begin
      logic [35:0] beat;
      beat = case_input[frame_beats];
      if (beat[35]) begin
        fail($sformatf("input beat %0d of %s requests a reset", frame_beats, case_name));
      end else if (beat[31:30] == TAG_CONFIG && beat[23:16] == ADDRESS_WIDTH) begin
        frame_width = beat[15:0];
      end else if (beat[31:30] == TAG_CONFIG && beat[23:16] == ADDRESS_HEIGHT) begin
        frame_height = beat[15:0];
      end else if (beat[31:30] == TAG_PIXEL) begin
        if (beat[33] != (pixels == 0) || beat[32] != ((pixels + 1) % frame_width == 0)) begin
          fail($sformatf("input beat %0d of %s: tuser %0b tlast %0b do not fit a %0dx%0d frame", frame_beats,
                         case_name, beat[33], beat[32], frame_width, frame_height));
        end
        pixels++;
      end else begin
        fail($sformatf("input beat %0d of %s is neither a size write nor a pixel", frame_beats, case_name));
      end
      frame_beats++;
    end
    expected_pixels = 4 * frame_width * frame_height;
    if (pixels == 0 || pixels != frame_width * frame_height) begin
      fail($sformatf("%s gives %0d pixels for a %0dx%0d frame", case_name, pixels, frame_width, frame_height));
      return;
    end
    if (case_output[0][33] !== 1'b1 || case_output[expected_pixels - 1][32] !== 1'b1
        || (case_output[expected_pixels] !== UNFILLED && case_output[expected_pixels][33] !== 1'b1)) begin
      fail($sformatf("%s.out.hex does not begin with a frame of %0d beats", case_name, expected_pixels));
    end
    for (int i = 0; i < expected_pixels; i++) begin
      if (case_output[i] === UNFILLED || case_output[i][35]) begin
        fail($sformatf("%s.out.hex beat %0d is missing or a reset mark", case_name, i));
        break;
      end
    end
  endtask

  // SOURCE
  logic [33:0] source_queue [$];              // {tuser, tlast, tdata}
  bit offered = 1'b0;
  int gap_cycles = 0;

  function automatic logic [33:0] config_beat(logic [7:0] address, logic [15:0] value);
    return {2'b00, TAG_CONFIG, 6'd0, address, value};
  endfunction

  function automatic logic [33:0] status_beat();
    return {2'b00, TAG_STATUS, 30'd0};
  endfunction

  task automatic queue_random_frame(int width, int height);
    source_queue.push_back(config_beat(ADDRESS_WIDTH, 16'(width)));
    source_queue.push_back(config_beat(ADDRESS_HEIGHT, 16'(height)));
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        source_queue.push_back({x == 0 && y == 0, x == width - 1, TAG_PIXEL, 30'(draw_word())});
      end
    end
  endtask

  task automatic drive_source();
    if (offered) begin
      return;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    if (gap_cycles > 0) begin
      gap_cycles--;
      return;
    end
    if (source_queue.size() == 0) begin
      return;
    end
    offered = 1'b1;
    s_axis_tvalid = 1'b1;
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} = source_queue[0];
  endtask

  task automatic accept_beat();
    void'(source_queue.pop_front());
    offered = 1'b0;
    if (draw(8) == 0) begin
      gap_cycles = 1 + draw(12);
    end
  endtask

  // OUTPUT CHECKS
  bit checking = 1'b0;
  bit draining = 1'b0;
  bit row_open = 1'b0;
  int pixel_index = 0;
  int status_word = 0;
  bit held = 1'b0;                            // last cycle showed a beat that was not taken
  logic [33:0] held_beat;

  task automatic check_pixel();
    logic [35:0] expected;
    if (status_word > 0 && status_word < 7) begin
      fail($sformatf("pixel beat %08h inside the status packet", m_axis_tdata));
    end
    if (pixel_index >= expected_pixels) begin
      fail($sformatf("extra pixel beat %08h tuser %0b tlast %0b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    expected = case_output[pixel_index];
    if (m_axis_tdata !== expected[31:0] || m_axis_tuser !== expected[33] || m_axis_tlast !== expected[32]) begin
      fail($sformatf("pixel beat %0d: got %08h tuser %0b tlast %0b, expected %08h tuser %0b tlast %0b", pixel_index,
                     m_axis_tdata, m_axis_tuser, m_axis_tlast, expected[31:0], expected[33], expected[32]));
    end
    pixel_index++;
    row_open = !m_axis_tlast;
  endtask

  task automatic check_status();
    logic [31:0] expected;
    if (status_word >= 7) begin
      fail($sformatf("extra status beat %08h", m_axis_tdata));
      return;
    end
    if (row_open) begin
      fail($sformatf("status beat %08h inside an output row", m_axis_tdata));
    end
    expected = {TAG_STATUS, 6'd0, 8'(status_word), RESET_STATUS[status_word]};
    if (m_axis_tdata !== expected || m_axis_tuser !== 1'b0 || m_axis_tlast !== (status_word == 6)) begin
      fail($sformatf("status word %0d: got %08h tuser %0b tlast %0b, expected %08h, the value after reset",
                     status_word, m_axis_tdata, m_axis_tuser, m_axis_tlast, expected));
    end
    status_word++;
  endtask

  task automatic check_output();
    case (m_axis_tdata[31:30])
      TAG_PIXEL: check_pixel();
      TAG_STATUS: check_status();
      default: fail($sformatf("output beat %08h with tag %02b", m_axis_tdata, m_axis_tdata[31:30]));
    endcase
  endtask

  // RESET RELEASE
  // Edges of clk_core are counted from rst_n rising. Both ports stay 0 through the edge that releases the control
  // registers, and s_axis_tready must be 1 after the next one.
  int release_edge = -1;

  always @(posedge clk_core) begin
    if (release_edge >= 0) begin
      release_edge++;
    end
  end

  task automatic check_release();
    if (release_edge <= 0) begin
      return;
    end
    if (release_edge <= RELEASE_EDGES) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b after edge %0d of the release, expected 0 to edge %0d",
                       s_axis_tready, m_axis_tvalid, release_edge, RELEASE_EDGES));
      end
    end else begin
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready %b after edge %0d of the release, expected 1", s_axis_tready, release_edge));
      end
      release_edge = -1;
    end
  endtask

  // CORE CYCLE
  // Everything the bench drives changes at the falling edge, and the transfers of the next rising edge are then
  // known from the settled ports, as no output depends on an input without a register between them.
  task automatic core_cycle();
    bit input_transfer;
    bit output_transfer;
    @(negedge clk_core);
    cycle++;
    check_release();
    drive_source();
    m_axis_tready = draining || draw(2) == 0;

    if (checking && rst_n) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        fail("s_axis_tready or m_axis_tvalid unknown out of reset");
      end else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
        fail("m_axis beat unknown while m_axis_tvalid is 1");
      end
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat)) begin
        fail("m_axis beat changed or tvalid dropped before the transfer");
      end
    end

    input_transfer = rst_n && s_axis_tvalid && s_axis_tready;
    output_transfer = rst_n && m_axis_tvalid && m_axis_tready;
    held = rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (input_transfer) begin
      accept_beat();
    end
    if (output_transfer && checking) begin
      check_output();
    end
  endtask

  // RESET WITH CHECKS
  // rst_n acts without a clock edge in either mode, so both ports must be 0 a moment after it falls.
  task automatic assert_reset();
    rst_n = 1'b0;
    held = 1'b0;
    #1;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b with rst_n low", s_axis_tready, m_axis_tvalid));
    end
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("SHIFT FAIL: watchdog at %0t, core cycle %0d, %0d scan_clk edges, %0d of %0d pixel beats",
             $realtime, cycle, scan_edges, pixel_index, expected_pixels);
    $finish;
  end

  always @(posedge scan_clk) begin
    scan_edges++;
  end

  // MAIN SEQUENCE
  initial begin
    longint phase_start;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    random_state = (seed * 32'h9E37_79B9 + 32'h1234_5671) | 32'h1;
    load_frame();
    if (error_count != 0) begin
      $display("SHIFT FAIL: no frame to check in the %s case", case_name);
      $finish;
    end

    // POWER-UP RESET
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;

    // TRAFFIC BEFORE THE SHIFT
    // Settings away from their reset values, so that a register the reset misses shows in the frame after it
    source_queue.push_back(config_beat(ADDRESS_POLY_C0, 16'h00F0));
    source_queue.push_back(config_beat(ADDRESS_BLEND_SLOPE, 16'd500));
    source_queue.push_back(config_beat(ADDRESS_CONTROL, 16'd0));
    queue_random_frame(6, 4);
    source_queue.push_back(status_beat());
    queue_random_frame(9, 3);
    queue_random_frame(4, 5);
    phase_start = cycle;
    while (source_queue.size() > 0 && cycle - phase_start < PHASE_LIMIT) begin
      core_cycle();
    end
    if (source_queue.size() > 0) begin
      fail($sformatf("%0d input beats before the shift still waiting after %0d cycles", source_queue.size(),
                     PHASE_LIMIT));
    end
    repeat (TRAFFIC_TAIL) core_cycle();

    // SCAN SHIFT
    core_running = 1'b0;
    #1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    $display("shift_reset_tb: shift starts at %0t after %0d core cycles, LANES = %0d", $realtime, cycle,
             edi_pkg::LANES);
    scan_running = 1'b1;
    // The capture edges after the shift run the functional logic from the shifted state, still on scan_clk.
    for (int edge_index = 0; edge_index < shift_cycles + CAPTURE_CYCLES; edge_index++) begin
      scan_en = edge_index < shift_cycles;
      scan_in = 16'(draw(32'h10000));
      s_axis_tdata = draw_word();
      {s_axis_tuser, s_axis_tlast, s_axis_tvalid, m_axis_tready} = 4'(draw(16));
      @(negedge scan_clk);
    end
    scan_running = 1'b0;
    offered = 1'b0;
    source_queue.delete();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_in = '0;

    // RESET AFTER THE SHIFT
    #5;
    assert_reset();
    #5;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_running = 1'b1;
    repeat (RESET_CYCLES) begin
      @(negedge clk_core);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b in reset", s_axis_tready, m_axis_tvalid));
      end
    end
    $display("shift_reset_tb: %0d scan_clk edges, reset released at %0t", scan_edges, $realtime);

    // FRAME AFTER THE RESET
    // A status request is offered from the release on and must report reset values, then the case's frame.
    source_queue.push_back(status_beat());
    for (int i = 0; i < frame_beats; i++) begin
      source_queue.push_back(case_input[i][33:0]);
    end
    rst_n = 1'b1;
    release_edge = 0;
    checking = 1'b1;
    gap_cycles = 0;
    drive_source();
    phase_start = cycle;
    while ((source_queue.size() > 0 || pixel_index < expected_pixels || status_word < 7)
           && cycle - phase_start < PHASE_LIMIT && error_count < ERROR_LIMIT) begin
      core_cycle();
    end
    if (source_queue.size() > 0 || pixel_index < expected_pixels || status_word < 7) begin
      fail($sformatf("missing beats: %0d input beats not taken, %0d of %0d pixel beats, %0d of 7 status words",
                     source_queue.size(), pixel_index, expected_pixels, status_word));
    end
    draining = 1'b1;
    repeat (DRAIN_CYCLES) core_cycle();

    if (error_count == 0) begin
      $display("SHIFT PASS: LANES = %0d, %0d scan_clk edges, then a %0dx%0d frame of %s with all %0d pixel beats",
               edi_pkg::LANES, scan_edges, frame_width, frame_height, case_name, pixel_index);
    end else begin
      $display("SHIFT FAIL: LANES = %0d, %0d errors, %0d of %0d pixel beats, %0d of 7 status words", edi_pkg::LANES,
               error_count, pixel_index, expected_pixels, status_word);
    end
    $finish;
  end

endmodule
