// One row of final D results in two SRAM macros, with the D neighbours of the axial positions.
module edi_diag_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup,             // next record's column, exactly three cycles before its store
  input  logic        lookup_first_col,
  input  logic        lookup_first_row,
  input  logic        store,              // final D of the looked-up record
  input  logic [29:0] store_data,
  output logic [29:0] here,               // D(x,y)
  output logic [29:0] left,               // D(x-1,y), D(0,y) at the first column
  output logic [29:0] up                  // D(x,y-1), D(x,0) at the first row
);

  logic [9:0]  column;
  logic [9:0]  next_column;
  logic        first_col;
  logic        first_row;
  logic        lookup_clk;
  logic        store_clk;
  logic [1:0]  chip_select;
  logic        write_enable;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [29:0] read_data;

  // COLUMN
  // The column register is also the SRAM address register, so it sits with the macros.
  assign next_column = lookup_first_col ? 10'd0 : column + 10'd1;

  edi_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 10'd0;
      first_col <= 1'b0;
      first_row <= 1'b0;
    end else begin
      column <= next_column;
      first_col <= lookup_first_col;
      first_row <= lookup_first_row;
    end
  end

  // ACCESS CONTROL
  // The first row reads nothing, because the buffer still holds the previous frame there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_select <= 2'b00;
      write_enable <= 1'b0;
    end else begin
      chip_select[0] <= (lookup && !lookup_first_row && !next_column[9]) || (store && !column[9]);
      chip_select[1] <= (lookup && !lookup_first_row && next_column[9]) || (store && column[9]);
      write_enable <= store;
    end
  end

  // MACROS
  edi_sram_512x32 #(.PORT1_READS(1'b0)) u_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (!chip_select[0]),
    .web0    (!write_enable),
    .wmask0  (4'hF),
    .addr0   (column[8:0]),
    .din0    ({2'b00, here}),
    .rdata0  (read_low),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .rdata1  ()
  );

  edi_sram_512x32 #(.PORT1_READS(1'b0)) u_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (!chip_select[1]),
    .web0    (!write_enable),
    .wmask0  (4'hF),
    .addr0   (column[8:0]),
    .din0    ({2'b00, here}),
    .rdata0  (read_high),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .rdata1  ()
  );

  // NEIGHBOURS
  // The read issued after the lookup returns in the store cycle, and the write of here follows it.
  assign read_data = column[9] ? read_high[29:0] : read_low[29:0];

  edi_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    here <= store_data;
    left <= first_col ? store_data : here;
    up <= first_row ? store_data : read_data;
  end

  // CHECKS
  // Scan shift and capture load the registers from the chains, so the checks stay off from scan_en until the next
  // reset.
  logic scan_since_reset;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scan_since_reset <= 1'b0;
    else scan_since_reset <= scan_since_reset | scan_en;
  end

  // Written as an implication, so that the unknown state before the first reset in a four-state simulator does not
  // fail it.
  assert property (@(posedge clk) disable iff (!rst_n || scan_since_reset) lookup |-> !store);

endmodule
