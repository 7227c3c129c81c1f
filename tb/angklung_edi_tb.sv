`timescale 1ns/1ps

module angklung_edi_tb;

  // LIMITS
  localparam int INPUT_DEPTH = 131072;
  localparam int OUTPUT_DEPTH = 524288;
  localparam int STATUS_DEPTH = 4096;
  localparam int RESET_CYCLES = 10;
  localparam int IDLE_LIMIT = 40000;          // cycles without a transfer on either stream
  localparam int DRAIN_CYCLES = 3000;
  localparam int ERROR_LIMIT = 10;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int RELEASE_EDGES = 3;           // synchronizer stages and the regional copy
  localparam int PULSE_WAIT_LIMIT = 1000;

  // Bit 34 is never set in a case file, so it marks the words that $readmemh left unfilled.
  localparam logic [35:0] UNFILLED = 36'h4_0000_0000;

  localparam logic [1:0] TAG_PIXEL = 2'b00;
  localparam logic [1:0] TAG_STATUS = 2'b10;

  typedef enum int {READY_ALWAYS, READY_LONG_STALLS, READY_TOGGLE, READY_RANDOM, READY_MOSTLY} ready_mode_t;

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

  // The bench steps on whichever clock the block's root mux selects.
  logic bench_clk;
  assign bench_clk = test_mode ? scan_clk : clk_core;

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

  // CASE FILES
  logic [35:0] input_beats [INPUT_DEPTH];
  logic [35:0] output_beats [OUTPUT_DEPTH];
  logic [35:0] status_words [STATUS_DEPTH];
  int input_count = 0;
  int output_count = 0;
  int status_count = 0;
  int reset_requests = 0;
  int reset_marks = 0;
  int resets_given = 0;

  // RUN SETTINGS
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 8.928;
  bit source_gaps = 1'b1;
  bit stall_on_status = 1'b0;
  int first_pulse = INPUT_DEPTH;              // reset requests from this one on are given as pulses
  ready_mode_t ready_mode = READY_MOSTLY;

  // STATE
  int unsigned source_random = 32'h1;
  int unsigned sink_random = 32'h2;
  longint cycle = 0;
  longint cycle_limit = 0;
  int idle_cycles = 0;
  int error_count = 0;
  bit checking = 1'b0;

  int input_index = 0;
  bit offered = 1'b0;
  int gap_cycles = 0;
  int reset_cycles_left = 0;
  int pulse_wait_cycles = 0;
  int ready_cycles_left = 0;
  int stall_cycles_left = 0;
  int row_wait_cycles = 0;
  int release_edge = -1;                      // rising edges since rst_n rose, -1 once the release is checked
  bit pulse_in_cycle = 1'b0;

  int output_index = 0;
  int status_index = 0;
  int status_word = 0;
  bit row_open = 1'b0;

  longint first_pixel_cycle = -1;
  longint last_pixel_cycle = -1;
  realtime first_pixel_time = 0;
  realtime last_pixel_time = 0;
  longint pixel_beats = 0;
  int status_beats = 0;

  // CLOCKS
  // Test mode is set at time 0, before the first edge of either clock, and the unselected clock stays low.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!test_mode) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (test_mode) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // RANDOM SOURCES
  function automatic int unsigned step_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned source_draw(int unsigned range);
    source_random = step_random(source_random);
    return source_random % range;
  endfunction

  function automatic int unsigned sink_draw(int unsigned range);
    sink_random = step_random(sink_random);
    return sink_random % range;
  endfunction

  function automatic real clock_period();
    return test_mode ? SCAN_PERIOD_NS : period_ns;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    string mode_note = "";
    if (test_name == "workload" && pixel_beats > 0) begin
      longint span;
      longint thousandths;
      span = last_pixel_cycle - first_pixel_cycle + 1;
      thousandths = (span * 1000 + pixel_beats / 2) / pixel_beats;
      $display("FIGURE cycles_per_output_pixel %0d.%03d", thousandths / 1000, thousandths % 1000);
      $display("FIGURE first_output_ns %0d", longint'(first_pixel_time));
      $display("FIGURE last_output_ns %0d", longint'(last_pixel_time));
    end
    $display("FIGURE cycles %0d", cycle);
    if (test_mode) begin
      mode_note = " in test mode";
    end
    $display("run %s seed %0d%s: %0d of %0d input beats, %0d of %0d output pixel beats, %0d status beats, %0d errors",
             test_name, seed, mode_note, input_index, input_count, pixel_beats, output_count - reset_marks,
             status_beats, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // FILE LOADING
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string stem;
    stem = {"tests/cases/", test_name};
    foreach (input_beats[i]) input_beats[i] = UNFILLED;
    foreach (output_beats[i]) output_beats[i] = UNFILLED;
    foreach (status_words[i]) status_words[i] = UNFILLED;

    if (!file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"})
        || !file_exists({stem, ".status.hex"})) begin
      fail({"missing case files ", stem, ".{in,out,status}.hex"});
      return;
    end
    $readmemh({stem, ".in.hex"}, input_beats);
    $readmemh({stem, ".out.hex"}, output_beats);
    $readmemh({stem, ".status.hex"}, status_words);

    while (input_count < INPUT_DEPTH && input_beats[input_count] !== UNFILLED) begin
      if (input_beats[input_count][35]) reset_requests++;
      input_count++;
    end
    while (output_count < OUTPUT_DEPTH && output_beats[output_count] !== UNFILLED) begin
      if (output_beats[output_count][35]) reset_marks++;
      output_count++;
    end
    while (status_count < STATUS_DEPTH && status_words[status_count] !== UNFILLED) begin
      status_count++;
    end

    if (input_count == 0 || input_count == INPUT_DEPTH) fail("input case file empty or too long");
    if (output_count == 0 || output_count == OUTPUT_DEPTH) fail("output case file empty or too long");
    if (status_count % 7 != 0 || status_count == STATUS_DEPTH) fail("status case file is not whole packets");
    if (reset_requests != reset_marks) fail("reset requests and reset marks differ in number");
  endtask

  // RUN TABLE
  task automatic configure_run();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    void'($value$plusargs("seed=%d", seed));

    case (test_name)
      "workload": begin
        source_gaps = 1'b0;
        ready_mode = READY_ALWAYS;
      end
      "backpressure": ready_mode = READY_LONG_STALLS;
      "reset": first_pulse = 1;
      "toggle": ready_mode = READY_TOGGLE;
      "random_ready": ready_mode = READY_RANDOM;
      "config_status": stall_on_status = 1'b1;
      // Capture mode runs the functional logic on scan_clk, with the reset synchronizer bypassed
      "small": begin
        test_mode = 1'b1;
        first_pulse = 0;
      end
      default: ready_mode = READY_MOSTLY;
    endcase

    source_random = step_random(seed * 32'h9E37_79B9 + 32'h1234_5671);
    sink_random = step_random(seed * 32'h85EB_CA6B + 32'h7654_3211);
  endtask

  // SOURCE
  // A beat with reset_before waits until every earlier beat was accepted (it is then at the head), and is offered
  // in the same falling edge that releases rst_n, so the block sees it in its first cycle out of reset.
  task automatic drive_source();
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      if (reset_cycles_left == 0) begin
        release_reset();
        present_beat();
      end
      return;
    end
    if (offered) begin
      return;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    if (input_index >= input_count) begin
      return;
    end
    if (input_beats[input_index][35]) begin
      if (resets_given < first_pulse) begin
        apply_reset();
      end else if (pulse_wait_cycles < 2
                   || (!test_mode && !m_axis_tvalid && pulse_wait_cycles < PULSE_WAIT_LIMIT)) begin
        pulse_wait_cycles++;
      end else begin
        if (!test_mode && !m_axis_tvalid) begin
          fail($sformatf("no output beat for a reset pulse to cut within %0d cycles", PULSE_WAIT_LIMIT));
        end
        pulse_wait_cycles = 0;
        pulse_reset();
      end
      return;
    end
    if (gap_cycles > 0) begin
      gap_cycles--;
      return;
    end

    // Requests that a case expects to merge need the output stalled inside a row, so a status request waits for
    // a row to start (for a bounded time), and the sink then stays stalled while it is taken.
    if (stall_on_status && input_beats[input_index][31:30] == TAG_STATUS && !row_open && pixel_beats > 0
        && output_index < output_count && row_wait_cycles < 1000) begin
      row_wait_cycles++;
      return;
    end
    row_wait_cycles = 0;
    present_beat();
  endtask

  task automatic present_beat();
    logic [35:0] beat;
    if (input_index >= input_count) begin
      return;
    end
    beat = input_beats[input_index];
    offered = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat[31:0];
    s_axis_tuser = beat[33];
    s_axis_tlast = beat[32];
    if (stall_on_status && beat[31:30] == TAG_STATUS) begin
      stall_cycles_left = 300;
    end
  endtask

  // The beat stays on the port until the next falling edge, since the transfer itself is at the rising edge.
  task automatic accept_beat();
    input_index++;
    offered = 1'b0;
    if (source_gaps) begin
      if (source_draw(64) == 0) begin
        gap_cycles = 1 + source_draw(200);
      end else if (source_draw(4) == 0) begin
        gap_cycles = 1 + source_draw(8);
      end
    end
  endtask

  // RESET
  // Output beats before a reset form only a prefix of those listed before its mark, so the comparison skips past
  // the mark. A status packet cut by the reset is a failure, since the case files give none.
  task automatic apply_reset();
    int mark;
    rst_n = 1'b0;
    release_edge = -1;
    resets_given++;
    reset_cycles_left = RESET_CYCLES;
    mark = output_index;
    while (mark < output_count && !output_beats[mark][35]) begin
      mark++;
    end
    if (mark >= output_count) begin
      fail("reset requested with no reset mark left in the output case file");
    end
    output_index = mark + 1;
    if (status_word != 0) begin
      fail("status packet cut by reset");
    end
    status_word = 0;
    row_open = 1'b0;
  endtask

  // A pulse runs from a falling edge to a quarter period later, with no clock edge inside it, so only the
  // asynchronous assertion can act on it. It comes two cycles after the last transfer, while that beat is still
  // being handled inside the block. In functional mode it also waits for an output beat on the port, which it must
  // then withdraw.
  task automatic pulse_reset();
    apply_reset();
    pulse_in_cycle = 1'b1;
    reset_cycles_left = 0;
    #(clock_period() / 4.0);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail("s_axis_tready or m_axis_tvalid is not 0 during a reset pulse");
    end
    release_reset();
    present_beat();
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    release_edge = 0;
  endtask

  // RESET RELEASE
  // Every control register is released at rising edge RELEASE_EDGES after rst_n rises, or at once in test mode,
  // where the pin reaches them directly. Both ports stay 0 up to that edge, and an idle receiver raises
  // s_axis_tready at the next one.
  always @(posedge bench_clk) begin
    if (release_edge >= 0) begin
      release_edge++;
    end
  end

  task automatic check_release();
    int last_quiet_edge;
    if (release_edge <= 0) begin
      return;
    end
    last_quiet_edge = test_mode ? 0 : RELEASE_EDGES;
    if (release_edge <= last_quiet_edge) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b after edge %0d of the reset release, expected 0 to edge %0d",
                       s_axis_tready, m_axis_tvalid, release_edge, last_quiet_edge));
      end
    end else begin
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready %b after edge %0d of the reset release, expected 1 (first edge out of reset)",
                       s_axis_tready, release_edge));
      end
      release_edge = -1;
    end
  endtask

  // SINK
  task automatic drive_sink(bit drain);
    if (drain) begin
      m_axis_tready = 1'b1;
      return;
    end
    if (stall_cycles_left > 0) begin
      stall_cycles_left--;
      m_axis_tready = 1'b0;
      return;
    end
    case (ready_mode)
      READY_ALWAYS: m_axis_tready = 1'b1;
      READY_TOGGLE: m_axis_tready = ~m_axis_tready;
      READY_RANDOM: m_axis_tready = sink_draw(2) == 0;
      READY_MOSTLY: m_axis_tready = sink_draw(4) != 0;
      READY_LONG_STALLS: begin
        if (ready_cycles_left > 0) begin
          ready_cycles_left--;
        end else if (m_axis_tready) begin
          m_axis_tready = 1'b0;
          if (sink_draw(4) == 0) begin
            ready_cycles_left = 1000 + sink_draw(3000);
          end else begin
            ready_cycles_left = sink_draw(64);
          end
        end else begin
          m_axis_tready = 1'b1;
          ready_cycles_left = sink_draw(256);
        end
      end
      default: m_axis_tready = 1'b1;
    endcase
  endtask

  // OUTPUT CHECKS
  task automatic check_pixel();
    logic [35:0] expected;
    if (status_word != 0) begin
      fail($sformatf("pixel beat %08h inside a status packet", m_axis_tdata));
    end
    if (output_index >= output_count) begin
      fail($sformatf("extra pixel beat %08h tuser %0b tlast %0b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    expected = output_beats[output_index];
    if (expected[35]) begin
      fail($sformatf("pixel beat %08h beyond those expected before the reset mark at beat %0d", m_axis_tdata,
                     output_index));
      return;
    end
    if (m_axis_tdata !== expected[31:0] || m_axis_tuser !== expected[33] || m_axis_tlast !== expected[32]) begin
      fail($sformatf("pixel beat %0d: got %08h tuser %0b tlast %0b, expected %08h tuser %0b tlast %0b",
                     output_index, m_axis_tdata, m_axis_tuser, m_axis_tlast, expected[31:0], expected[33],
                     expected[32]));
    end
    output_index++;
    row_open = !m_axis_tlast;
    pixel_beats++;
    if (first_pixel_cycle < 0) begin
      first_pixel_cycle = cycle;
      first_pixel_time = $realtime + clock_period() / 2.0;
    end
    last_pixel_cycle = cycle;
    last_pixel_time = $realtime + clock_period() / 2.0;
  endtask

  task automatic check_status();
    logic [35:0] expected;
    int index;
    status_beats++;
    if (row_open) begin
      fail($sformatf("status beat %08h inside an output row", m_axis_tdata));
    end
    index = status_index * 7 + status_word;
    if (index >= status_count) begin
      fail($sformatf("extra status beat %08h", m_axis_tdata));
      return;
    end
    expected = status_words[index];
    if (m_axis_tuser !== 1'b0 || m_axis_tlast !== (status_word == 6)) begin
      fail($sformatf("status packet %0d word %0d: tuser %0b tlast %0b", status_index, status_word, m_axis_tuser,
                     m_axis_tlast));
    end
    if (status_word < 6) begin
      if (m_axis_tdata !== expected[31:0]) begin
        fail($sformatf("status packet %0d word %0d: got %08h, expected %08h", status_index, status_word,
                       m_axis_tdata, expected[31:0]));
      end
    end else if (m_axis_tdata[31:16] !== 16'h8006 || m_axis_tdata[15:0] < expected[31:16]
                 || m_axis_tdata[15:0] > expected[15:0]) begin
      fail($sformatf("status packet %0d word 6: got %08h, expected 8006xxxx with value %0d to %0d", status_index,
                     m_axis_tdata, expected[31:16], expected[15:0]));
    end
    status_word++;
    if (status_word == 7) begin
      status_word = 0;
      status_index++;
    end
  endtask

  task automatic check_output();
    case (m_axis_tdata[31:30])
      TAG_PIXEL: check_pixel();
      TAG_STATUS: check_status();
      default: fail($sformatf("output beat %08h with tag %02b", m_axis_tdata, m_axis_tdata[31:30]));
    endcase
  endtask

  function automatic bit all_received();
    return input_index >= input_count && reset_cycles_left == 0 && output_index >= output_count
           && status_index * 7 >= status_count;
  endfunction

  // MAIN LOOP
  // Everything the bench drives changes at the falling edge. The transfers of the next rising edge are then known
  // from the settled ports, since no output of the block depends on an input without a register between them.
  initial begin
    int drain_left;
    bit drain;
    bit input_transfer;
    bit output_transfer;

    configure_run();
    if (error_count == 0) begin
      load_cases();
    end
    if (error_count != 0) begin
      finish_run();
    end
    cycle_limit = 100000 + 32 * (longint'(input_count) + longint'(output_count));
    drain_left = DRAIN_CYCLES;
    drain = 1'b0;

    // FIRST RESET
    @(negedge bench_clk);
    if (input_beats[0][35]) begin
      apply_reset();
    end else begin
      rst_n = 1'b0;
      reset_cycles_left = RESET_CYCLES;
    end

    forever begin
      @(negedge bench_clk);
      cycle++;
      if (!rst_n) begin
        checking = 1'b1;
      end
      pulse_in_cycle = 1'b0;
      check_release();

      drive_source();
      drive_sink(drain);

      input_transfer = rst_n && s_axis_tvalid && s_axis_tready;
      output_transfer = rst_n && m_axis_tvalid && m_axis_tready;

      if (checking && rst_n) begin
        if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
          fail("s_axis_tready or m_axis_tvalid unknown out of reset");
        end else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
          fail("m_axis beat unknown while m_axis_tvalid is 1");
        end
      end

      if (input_transfer) begin
        accept_beat();
      end
      if (output_transfer) begin
        check_output();
      end

      // WATCHDOGS
      if (input_transfer || output_transfer || !rst_n) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
      if (idle_cycles >= IDLE_LIMIT) begin
        fail($sformatf("no transfer on either stream for %0d cycles", IDLE_LIMIT));
      end
      if (cycle >= cycle_limit) begin
        fail($sformatf("run exceeds %0d cycles", cycle_limit));
      end

      // END OF RUN
      if (!drain && all_received()) begin
        drain = 1'b1;
      end
      if (drain) begin
        drain_left--;
      end
      if (error_count >= ERROR_LIMIT || idle_cycles >= IDLE_LIMIT || cycle >= cycle_limit || drain_left == 0) begin
        if (!all_received()) begin
          fail($sformatf("missing beats: input %0d of %0d accepted, output %0d of %0d beats, status %0d of %0d packets",
                         input_index, input_count, output_index, output_count, status_index, status_count / 7));
        end
        finish_run();
      end
    end
  end

  // STREAM RULES
  // A sender keeps tvalid and the beat until the transfer. Reset clears tvalid, so it disables the rule, also for
  // a pulse that fell between two edges.
  property output_held;
    @(posedge bench_clk) disable iff (!rst_n || !checking || pulse_in_cycle)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser)
                                          && $stable(m_axis_tlast);
  endproperty

  property quiet_in_reset;
    @(posedge bench_clk) disable iff (!checking)
      !rst_n |-> !s_axis_tready && !m_axis_tvalid;
  endproperty

  output_held_check: assert property (output_held)
    else fail("m_axis beat changed or tvalid dropped before the transfer");

  quiet_in_reset_check: assert property (quiet_in_reset)
    else fail("s_axis_tready or m_axis_tvalid is 1 during reset");

endmodule
