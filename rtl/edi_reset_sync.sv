// Reset synchronizer with asynchronous assertion, synchronous release and one register copy for each region.
module edi_reset_sync #(
  parameter int REGIONS = 1
) (
  input  logic               clk,
  input  logic               rst_n_in,
  input  logic               bypass,
  output logic [REGIONS-1:0] region_rst_n
);

  // SYNCHRONIZER
  logic stage1;
  logic stage2;
  logic synced_rst_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypasses the synchronizer so that the reset pin is directly controllable.
  assign synced_rst_n = bypass ? rst_n_in : stage2;

  // REGIONAL COPIES
  // Each copy drives the registers of one region only, so that placement keeps it there and its release net stays
  // short. The copies are equal registers, and synthesis must keep every one of them.
  logic [REGIONS-1:0] region_copy;

  always_ff @(posedge clk or negedge synced_rst_n) begin
    if (!synced_rst_n) begin
      region_copy <= '0;
    end else begin
      region_copy <= '1;
    end
  end

  // Scan bypasses the copies as well, so the pin resets every region directly and shifting the copies resets
  // nothing.
  assign region_rst_n = bypass ? {REGIONS{rst_n_in}} : region_copy;

endmodule
