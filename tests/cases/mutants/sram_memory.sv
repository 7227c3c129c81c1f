// Word memory with the pins of the kit's 512x32 SRAM macro, for equivalence proofs of the logic around it.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] words [512];

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0[lane]) begin
          words[addr0][8 * lane +: 8] <= din0[8 * lane +: 8];
        end
      end
    end
    if (!csb0 && web0) begin
      dout0 <= words[addr0];
    end
  end

  always_ff @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= words[addr1];
    end
  end

endmodule
