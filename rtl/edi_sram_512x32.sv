// One 512x32 two-port SRAM macro with its port clocks gated to their accesses and read data registered at the macro.
module edi_sram_512x32 #(
  parameter bit PORT0_READS = 1'b1,  // rdata0 in use
  parameter bit PORT1_READS = 1'b1   // port 1 in use
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] rdata0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        port0_clk;
  logic        port1_clk;

  // POWER-UP DESELECT
  // The macro's select flops power up in any state, and a set one under a port clock resting low holds a word line
  // on. Every edge during reset and the first one after it therefore reach the used ports, with the selects high.
  logic reset_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_edge <= 1'b1;
    else        reset_edge <= 1'b0;
  end

  // PORT CLOCKS
  // The macro takes its inputs at a rising edge and acts only when selected, so each port is clocked in the cycles
  // that select it, in reset and in scan shift. An unused port's clock is tied high, which holds its word line
  // enable off whatever its select flop holds.
  edi_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (!csb0 || reset_edge),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  if (PORT1_READS) begin : g_port1_clock
    edi_clock_gate u_port1_gate (
      .clk         (clk),
      .enable      (!csb1 || reset_edge),
      .test_enable (scan_en),
      .gated_clk   (port1_clk)
    );
  end else begin : g_port1_tied
    assign port1_clk = 1'b1;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (port1_clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // READ DATA
  // dout is valid from the falling edge of an access cycle to shortly after the next rising edge of the port's own
  // clock, so each register loads at the rising edge after an access and holds otherwise.
  if (PORT0_READS) begin : g_rdata0
    logic port0_taken;
    logic rdata0_clk;

    always_ff @(posedge clk) begin
      port0_taken <= !csb0;
    end

    edi_clock_gate u_rdata0_gate (
      .clk         (clk),
      .enable      (port0_taken),
      .test_enable (scan_en),
      .gated_clk   (rdata0_clk)
    );

    always_ff @(posedge rdata0_clk) begin
      rdata0 <= dout0;
    end
  end else begin : g_rdata0_unused
    assign rdata0 = '0;
  end

  if (PORT1_READS) begin : g_rdata1
    logic port1_taken;
    logic rdata1_clk;

    always_ff @(posedge clk) begin
      port1_taken <= !csb1;
    end

    edi_clock_gate u_rdata1_gate (
      .clk         (clk),
      .enable      (port1_taken),
      .test_enable (scan_en),
      .gated_clk   (rdata1_clk)
    );

    always_ff @(posedge rdata1_clk) begin
      rdata1 <= dout1;
    end
  end else begin : g_rdata1_unused
    assign rdata1 = '0;
  end

endmodule
