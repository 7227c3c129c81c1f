`timescale 1ns/1ps

module sram_wrapper_tb;

  localparam int DUAL = 0;    // PORT1_READS = 1
  localparam int SINGLE = 1;  // PORT1_READS = 0
  localparam int RANDOM_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;

  typedef struct packed {
    logic        csb0;
    logic        web0;
    logic [3:0]  wmask0;
    logic [8:0]  addr0;
    logic [31:0] din0;
    logic        csb1;
    logic [8:0]  addr1;
  } traffic_t;

  localparam traffic_t IDLE = '{csb0: 1'b1, web0: 1'b1, wmask0: 4'h0, addr0: 9'd0, din0: 32'd0, csb1: 1'b1,
                                addr1: 9'd0};

  // CLOCK
  real  period_ns = 8.928;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // TRAFFIC REGISTERS
  // The selects reset asynchronously, as the design's own control registers do. The sequence sets next_traffic
  // at the falling edge, so the registers present it for the next whole cycle.
  traffic_t next_traffic [2];
  traffic_t traffic [2];
  logic     traffic_rst_n = 1'b1;
  logic     scan_en = 1'b0;

  initial begin
    next_traffic = '{IDLE, IDLE};
    traffic = '{IDLE, IDLE};
  end

  always @(posedge clk or negedge traffic_rst_n) begin
    if (!traffic_rst_n) begin
      for (int unit = 0; unit < 2; unit++) begin
        traffic[unit].csb0 <= 1'b1;
        traffic[unit].csb1 <= 1'b1;
      end
    end else begin
      traffic <= next_traffic;
    end
  end

  // WRAPPERS UNDER TEST
  wire [31:0] dut_rdata0 [2];
  wire [31:0] dut_rdata1 [2];

  edi_sram_512x32 #(.PORT1_READS(1'b1)) dut_dual (
    .clk     (clk),
    .rst_n   (traffic_rst_n),
    .scan_en (scan_en),
    .csb0    (traffic[DUAL].csb0),
    .web0    (traffic[DUAL].web0),
    .wmask0  (traffic[DUAL].wmask0),
    .addr0   (traffic[DUAL].addr0),
    .din0    (traffic[DUAL].din0),
    .rdata0  (dut_rdata0[DUAL]),
    .csb1    (traffic[DUAL].csb1),
    .addr1   (traffic[DUAL].addr1),
    .rdata1  (dut_rdata1[DUAL])
  );

  edi_sram_512x32 #(.PORT1_READS(1'b0)) dut_single (
    .clk     (clk),
    .rst_n   (traffic_rst_n),
    .scan_en (scan_en),
    .csb0    (traffic[SINGLE].csb0),
    .web0    (traffic[SINGLE].web0),
    .wmask0  (traffic[SINGLE].wmask0),
    .addr0   (traffic[SINGLE].addr0),
    .din0    (traffic[SINGLE].din0),
    .rdata0  (dut_rdata0[SINGLE]),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .rdata1  (dut_rdata1[SINGLE])
  );

  // ALWAYS-CLOCKED REFERENCE
  wire  [31:0] reference_dout0 [2];
  wire  [31:0] reference_dout1 [2];
  logic [31:0] reference_rdata0 [2];
  logic [31:0] reference_rdata1 [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_reference
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (traffic[unit].csb0),
      .web0   (traffic[unit].web0),
      .wmask0 (traffic[unit].wmask0),
      .addr0  (traffic[unit].addr0),
      .din0   (traffic[unit].din0),
      .dout0  (reference_dout0[unit]),
      .clk1   (clk),
      .csb1   (traffic[unit].csb1),
      .addr1  (traffic[unit].addr1),
      .dout1  (reference_dout1[unit])
    );

    always @(posedge clk) begin
      reference_rdata0[unit] <= reference_dout0[unit];
      reference_rdata1[unit] <= reference_dout1[unit];
    end
  end

  // EXPECTED READ DATA
  // The kit's model sets dout to X one time unit after every rising edge of its clock, so the always-clocked
  // reference shows X after every cycle without an access. Its value is therefore taken only at the edges where
  // the wrapper loads (after an access, or with scan_en high) and is held in between.
  logic [31:0] expected [2][2];
  logic        expected_valid [2][2];
  logic        access_taken [2][2];  // taken at the previous edge
  logic        scan_loaded [2][2];   // loaded in scan mode without an access
  logic        fresh [2][2];         // loaded at the previous edge

  initial begin
    for (int unit = 0; unit < 2; unit++) begin
      for (int port = 0; port < 2; port++) begin
        expected_valid[unit][port] = 1'b0;
        access_taken[unit][port] = 1'b0;
        scan_loaded[unit][port] = 1'b0;
        fresh[unit][port] = 1'b0;
      end
    end
  end

  // CASE RECORD
  string case_name = "start";
  int    case_edges = 0;
  int    case_known = 0;
  int    case_held = 0;
  int    case_reference = 0;
  int    case_mismatches = 0;
  int    case_idle = 0;
  int    case_deselect = 0;
  int    case_reset_edges = 0;
  int    case_violations = 0;
  int    reported = 0;
  string failed_cases[$];
  string failed_list;

  function automatic string unit_name(int unit);
    return unit == DUAL ? "PORT1_READS=1" : "PORT1_READS=0";
  endfunction

  function automatic void report_mismatch(int unit, int port, string against, logic [31:0] want, logic [31:0] actual);
    case_mismatches++;
    if (reported < REPORT_LIMIT) begin
      $display("SRAM UNIT FAIL: %s %s rdata%0d at %0.3f ns: %s %h, wrapper %h", case_name, unit_name(unit), port,
               $realtime, against, want, actual);
      reported++;
    end
  endfunction

  function automatic void report_idle(int unit, int port, string problem);
    case_violations++;
    if (reported < REPORT_LIMIT) begin
      $display("SRAM UNIT FAIL: %s %s port %0d at %0.3f ns: %s", case_name, unit_name(unit), port, $realtime, problem);
      reported++;
    end
  endfunction

  // EDGE CHECK
  // In scan mode the wrapper's macro may still hold its last read data where the reference already shows X, so
  // X bits of a scan-mode load are left open. Elsewhere both macros see the same accesses, and X must match X.
  function automatic void check_port(int unit, int port);
    logic [31:0] actual;
    logic [31:0] reference;
    logic [31:0] dout;
    logic        select_n;
    logic        load;
    logic        mismatch;

    actual = port ? dut_rdata1[unit] : dut_rdata0[unit];
    reference = port ? reference_rdata1[unit] : reference_rdata0[unit];
    dout = port ? reference_dout1[unit] : reference_dout0[unit];
    select_n = port ? traffic[unit].csb1 : traffic[unit].csb0;

    if (expected_valid[unit][port]) begin
      case_edges++;
      if (!$isunknown(expected[unit][port])) begin
        case_known++;
        if (!fresh[unit][port]) case_held++;
      end

      mismatch = 1'b0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if ($isunknown(expected[unit][port][bit_index]) && scan_loaded[unit][port]) continue;
        if (actual[bit_index] !== expected[unit][port][bit_index]) mismatch = 1'b1;
      end
      if (mismatch) report_mismatch(unit, port, "expected", expected[unit][port], actual);

      // The promise to users is checked on its own too: every known bit of the old wrapper's read data.
      if (!$isunknown(reference)) case_reference++;
      mismatch = 1'b0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (!$isunknown(reference[bit_index]) && actual[bit_index] !== reference[bit_index]) mismatch = 1'b1;
      end
      if (mismatch) report_mismatch(unit, port, "old wrapper", reference, actual);
    end

    load = access_taken[unit][port] || scan_en;
    fresh[unit][port] = load;
    if (load) begin
      expected[unit][port] = dout;
      expected_valid[unit][port] = 1'b1;
      scan_loaded[unit][port] = !access_taken[unit][port];
    end
    access_taken[unit][port] = !select_n;
  endfunction

  // PORT1_READS = 0 leaves rdata1 unspecified, so only the dual-port wrapper's port 1 is checked.
  always @(posedge clk) begin
    check_port(DUAL, 0);
    check_port(DUAL, 1);
    check_port(SINGLE, 0);
  end

  // IDLE PORTS
  // The macro's select flops are reached inside the wrappers. A set select flop under a port clock resting low holds
  // the port's word line on, so a used port must be deselected from its first reset edge until its first access,
  // and an unused port's clock must stay high.
  wire port_clock [2][2];
  wire select_flop [2][2];

  assign port_clock[DUAL][0] = dut_dual.u_macro.clk0;
  assign port_clock[DUAL][1] = dut_dual.u_macro.clk1;
  assign port_clock[SINGLE][0] = dut_single.u_macro.clk0;
  assign port_clock[SINGLE][1] = dut_single.u_macro.clk1;
  assign select_flop[DUAL][0] = dut_dual.u_macro.csb0_reg;
  assign select_flop[DUAL][1] = dut_dual.u_macro.csb1_reg;
  assign select_flop[SINGLE][0] = dut_single.u_macro.csb0_reg;
  assign select_flop[SINGLE][1] = dut_single.u_macro.csb1_reg;

  function automatic bit port_used(int unit, int port);
    return unit == DUAL || port == 0;
  endfunction

  logic reset_seen = 1'b0;
  logic reset_since_edge = 1'b0;
  logic reset_at_last_edge = 1'b0;
  logic deselect_due [2][2];
  logic port_idle [2][2];    // no access, reset or scan shift at the last edge
  int   clock_edges [2][2];  // rising port clock edges since the last low-phase check

  initial begin
    for (int unit = 0; unit < 2; unit++) begin
      for (int port = 0; port < 2; port++) begin
        deselect_due[unit][port] = 1'b0;
        port_idle[unit][port] = 1'b0;
        clock_edges[unit][port] = 0;
      end
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_idle_monitor
    for (genvar port = 0; port < 2; port++) begin : g_port
      always @(posedge port_clock[unit][port]) clock_edges[unit][port]++;

      always @(select_flop[unit][port]) begin
        if (port_used(unit, port) && reset_seen && $isunknown(select_flop[unit][port]))
          report_idle(unit, port, $sformatf("select flop went %b", select_flop[unit][port]));
      end
    end
  end

  always @(port_clock[SINGLE][1]) begin
    if ($realtime > 0 && port_clock[SINGLE][1] !== 1'b1)
      report_idle(SINGLE, 1, $sformatf("unused port clock went %b", port_clock[SINGLE][1]));
  end

  always @(negedge traffic_rst_n) reset_since_edge = 1'b1;

  // Called at a rising edge, before the traffic registers move. The edge after a reset still reaches the ports, as
  // every edge in reset does, and so does the edge that ends a reset pulse between two edges.
  function automatic void take_edge();
    logic in_reset;
    logic access;

    in_reset = !traffic_rst_n || reset_since_edge;
    reset_since_edge = 1'b0;
    if (in_reset) begin
      reset_seen = 1'b1;
      case_reset_edges++;
    end
    for (int unit = 0; unit < 2; unit++) begin
      for (int port = 0; port < 2; port++) begin
        access = port ? !traffic[unit].csb1 : !traffic[unit].csb0;
        if (in_reset) deselect_due[unit][port] = 1'b1;
        else if (access) deselect_due[unit][port] = 1'b0;
        port_idle[unit][port] = !(access || in_reset || reset_at_last_edge || scan_en);
      end
    end
    reset_at_last_edge = !traffic_rst_n;
  endfunction

  // Called once in each half of the clock cycle, between edges.
  function automatic void check_idle(bit low_phase);
    for (int unit = 0; unit < 2; unit++) begin
      for (int port = 0; port < 2; port++) begin
        if (!port_used(unit, port)) begin
          case_idle++;
          if (port_clock[unit][port] !== 1'b1)
            report_idle(unit, port, $sformatf("unused port clock %b, tied high expected", port_clock[unit][port]));
          continue;
        end
        if (!reset_seen) continue;

        case_idle++;
        if (deselect_due[unit][port]) begin
          case_deselect++;
          if (select_flop[unit][port] !== 1'b1)
            report_idle(unit, port, $sformatf("select flop %b, deselected expected from reset to the first access",
                                              select_flop[unit][port]));
        end else if ($isunknown(select_flop[unit][port])) begin
          report_idle(unit, port, $sformatf("select flop %b after a reset", select_flop[unit][port]));
        end

        if (port_idle[unit][port]) begin
          case_idle++;
          if (port_clock[unit][port] !== 1'b0)
            report_idle(unit, port, $sformatf("clock %b in an idle cycle", port_clock[unit][port]));
          if (low_phase && clock_edges[unit][port] != 0)
            report_idle(unit, port, $sformatf("%0d clock edges in an idle cycle", clock_edges[unit][port]));
        end
        if (low_phase) clock_edges[unit][port] = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    take_edge();
    #(period_ns / 4.0);
    check_idle(1'b0);
    #(period_ns / 2.0);
    check_idle(1'b1);
  end

  task automatic expect_unknown_selects();
    for (int unit = 0; unit < 2; unit++) begin
      for (int port = 0; port < 2; port++) begin
        if (port_used(unit, port) && select_flop[unit][port] !== 1'bx)
          report_idle(unit, port, $sformatf("select flop %b at power-up, unknown expected", select_flop[unit][port]));
      end
    end
  endtask

  // TRAFFIC
  function automatic traffic_t write_word(logic [8:0] address, logic [31:0] data, logic [3:0] mask);
    traffic_t access = IDLE;
    access.csb0 = 1'b0;
    access.web0 = 1'b0;
    access.wmask0 = mask;
    access.addr0 = address;
    access.din0 = data;
    return access;
  endfunction

  function automatic traffic_t read_word(logic [8:0] address);
    traffic_t access = IDLE;
    access.csb0 = 1'b0;
    access.addr0 = address;
    return access;
  endfunction

  function automatic traffic_t with_port1(traffic_t access, logic [8:0] address);
    access.csb1 = 1'b0;
    access.addr1 = address;
    return access;
  endfunction

  function automatic traffic_t without_port1(traffic_t access);
    access.csb1 = 1'b1;
    access.addr1 = 9'd0;
    return access;
  endfunction

  // Most addresses come from a pool of sixteen words, so that reads find written data.
  function automatic logic [8:0] random_address();
    if ($urandom_range(99) < 80) return 9'($urandom_range(15));
    return 9'($urandom_range(511));
  endfunction

  // A port-1 read of the word that port 0 writes in the same cycle is undefined in the macro, so it is drawn again.
  function automatic traffic_t random_traffic(int unit, bit busy);
    traffic_t access = IDLE;
    int       choice = $urandom_range(99);

    if (busy || choice < 70) begin
      access.csb0 = 1'b0;
      access.web0 = $urandom_range(1);
      access.wmask0 = 4'($urandom_range(15));
      access.addr0 = random_address();
      access.din0 = $urandom();
    end
    if (unit == DUAL && (busy || $urandom_range(99) < 60)) begin
      access.csb1 = 1'b0;
      access.addr1 = random_address();
      while (!access.csb0 && !access.web0 && access.addr1 == access.addr0) access.addr1 = random_address();
    end
    return access;
  endfunction

  task automatic send(traffic_t dual, traffic_t single, logic scan = 1'b0);
    @(negedge clk);
    next_traffic[DUAL] = dual;
    next_traffic[SINGLE] = without_port1(single);
    scan_en = scan;
  endtask

  task automatic send_both(traffic_t access);
    send(access, access);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) send(IDLE, IDLE);
  endtask

  task automatic send_busy();
    send(random_traffic(DUAL, 1'b1), random_traffic(SINGLE, 1'b1));
  endtask

  task automatic start_case(string name);
    case_name = name;
    case_edges = 0;
    case_known = 0;
    case_held = 0;
    case_reference = 0;
    case_mismatches = 0;
    case_idle = 0;
    case_deselect = 0;
    case_reset_edges = 0;
    case_violations = 0;
  endtask

  // Idle cycles let the last access reach rdata before the case is scored.
  task automatic finish_case();
    idle(5);
    if (case_mismatches > 0 || case_violations > 0) begin
      $display("SRAM UNIT CASE %s: FAIL, %0d mismatches in %0d edges, %0d violations in %0d idle checks", case_name,
               case_mismatches, case_edges, case_violations, case_idle);
      failed_cases.push_back(case_name);
    end else if (case_known == 0 || case_held == 0) begin
      $display("SRAM UNIT FAIL: %s checked %0d known words and %0d held ones", case_name, case_known, case_held);
      failed_cases.push_back(case_name);
    end else if (case_idle == 0 || (case_reset_edges > 0 && case_deselect == 0)) begin
      $display("SRAM UNIT FAIL: %s made %0d idle checks, %0d of them after its %0d reset edges", case_name,
               case_idle, case_deselect, case_reset_edges);
      failed_cases.push_back(case_name);
    end else begin
      $display("SRAM UNIT CASE %s: PASS, %0d edges, %0d known words (%0d held), %0d against the old wrapper, %s",
               case_name, case_edges, case_known, case_held, case_reference,
               $sformatf("%0d idle checks (%0d deselect)", case_idle, case_deselect));
    end
  endtask

  // WATCHDOG
  initial begin
    #(period_ns * (RANDOM_CYCLES + 2000));
    $display("SRAM UNIT FAIL: %s did not finish", case_name);
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  logic [31:0] data [8];
  traffic_t    blocked;
  int          seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < 8; index++) data[index] = $urandom();

    // Power-up reset
    // The select flops start unknown and the traffic starts idle, so only the edges in reset can deselect the ports.
    start_case("power_up_reset");
    #(period_ns / 8.0);
    expect_unknown_selects();
    #(period_ns / 8.0);
    traffic_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    traffic_rst_n <= 1'b1;
    idle(4);
    send_both(write_word(9'd40, data[0], 4'hF));
    send(with_port1(IDLE, 9'd40), read_word(9'd40));
    idle(3);
    send(read_word(9'd40), IDLE);
    finish_case();
    idle(3);

    // Read after idle
    start_case("idle_read");
    for (int index = 0; index < 4; index++) send_both(write_word(9'(index), data[index], 4'hF));
    idle(6);
    send_both(read_word(9'd0));
    idle(6);
    send(with_port1(IDLE, 9'd1), read_word(9'd1));
    idle(6);
    send(with_port1(read_word(9'd2), 9'd3), read_word(9'd2));
    idle(6);
    send(with_port1(IDLE, 9'd2), read_word(9'd3));
    send(with_port1(IDLE, 9'd0), IDLE);
    finish_case();

    // Write, then read in the next cycle
    start_case("write_then_read");
    send_both(write_word(9'd20, data[4], 4'hF));
    send_both(read_word(9'd20));
    send_both(write_word(9'd20, data[5], 4'b0101));
    send_both(read_word(9'd20));
    send_both(write_word(9'd20, data[6], 4'b1000));
    send_both(read_word(9'd20));
    idle(3);
    send_both(write_word(9'd21, data[7], 4'hF));
    send(with_port1(read_word(9'd20), 9'd21), read_word(9'd21));
    send_both(write_word(9'd21, ~data[7], 4'b0011));
    send(with_port1(write_word(9'd22, data[0], 4'hF), 9'd21), read_word(9'd21));
    send(with_port1(IDLE, 9'd22), read_word(9'd22));
    finish_case();

    // Reset in the middle of back-to-back traffic, once in each clock phase and once between two edges
    start_case("reset_mid_traffic");
    repeat (8) send_busy();
    @(posedge clk);
    #(period_ns * 0.3);
    traffic_rst_n = 1'b0;
    repeat (3) send_busy();
    @(posedge clk);
    traffic_rst_n <= 1'b1;
    send(with_port1(read_word(9'd0), 9'd1), read_word(9'd1));
    repeat (8) send_busy();
    @(posedge clk);
    #(period_ns * 0.7);
    traffic_rst_n = 1'b0;
    repeat (2) send_busy();
    @(posedge clk);
    traffic_rst_n <= 1'b1;
    send_both(write_word(9'd23, data[1], 4'hF));
    send(with_port1(read_word(9'd23), 9'd23), read_word(9'd23));
    repeat (4) send_busy();
    @(posedge clk);
    #(period_ns * 0.6);
    traffic_rst_n = 1'b0;
    #(period_ns * 0.2);
    traffic_rst_n = 1'b1;
    repeat (4) send_busy();
    finish_case();

    // Scan enable with the selects high: clock edges at the macro, with no access
    start_case("scan_idle");
    send_both(write_word(9'd30, data[2], 4'hF));
    send_both(write_word(9'd31, data[3], 4'hF));
    send(with_port1(read_word(9'd30), 9'd31), read_word(9'd30));
    idle(2);
    for (int cycle = 0; cycle < 6; cycle++) begin
      blocked = with_port1(write_word(9'd30 + 9'(cycle % 2), ~data[2], 4'hF), 9'd31);
      blocked.csb0 = 1'b1;
      blocked.csb1 = 1'b1;
      send(blocked, blocked, 1'b1);
    end
    idle(2);
    send(with_port1(read_word(9'd31), 9'd30), read_word(9'd31));
    send(IDLE, IDLE, 1'b1);
    send(IDLE, IDLE, 1'b1);
    send(with_port1(read_word(9'd30), 9'd31), read_word(9'd30));
    finish_case();

    // Random traffic, with idle stretches
    start_case("random");
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if ($urandom_range(99) < 3) idle($urandom_range(1, 10));
      send(random_traffic(DUAL, 1'b0), random_traffic(SINGLE, 1'b0));
    end
    finish_case();

    if (failed_cases.size() > 0) begin
      failed_list = failed_cases[0];
      for (int index = 1; index < failed_cases.size(); index++) failed_list = {failed_list, ", ", failed_cases[index]};
      $display("SRAM UNIT FAIL: %s", failed_list);
      $fatal(1, "%0d cases failed", failed_cases.size());
    end
    $display("SRAM UNIT PASS");
    $finish;
  end

endmodule
