// Slot tick, slot sequencer and four-line input ring of the front end.
module edi_line_buffer
  import edi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    rx_valid,
  output logic                    rx_ready,
  input  logic                    rx_token,
  input  logic                    rx_sof,
  input  logic                    rx_eol,
  input  logic [PIXEL_W-1:0]      rx_pixel,

  input  frame_cfg_t              front_cfg,
  output logic                    front_frame_done,

  output logic                    page_reserve,
  input  logic [6:0]              page_credit,

  output logic                    tick,

  output logic                    col_valid,
  output logic                    col_line_start,
  output logic                    col_output,
  output logic                    col_first_col,
  output logic                    col_last_col,
  output logic                    col_first_row,
  output logic                    col_last_row,
  output logic [4:0][PIXEL_W-1:0] col_pixels,
  output logic signed [7:0]       col_poly_c0,
  output logic [3:0]              col_cond_shift
);

  localparam int PHASE_W = (SLOT > 4) ? 3 : 2;

  // SLOT TICK
  logic [PHASE_W-1:0] phase;
  logic               phase_write;
  logic               phase_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      tick <= 1'b1;
    end else begin
      if (phase == PHASE_W'(SLOT - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
      tick <= (phase == PHASE_W'(SLOT - 1));
    end
  end

  assign phase_write = (phase == PHASE_W'(1));
  assign phase_column = (phase == PHASE_W'(3));

  // SEQUENCER STATE
  logic        frame_active;
  logic        input_open;                 // the frame still delivers lines
  logic        tail_line;                  // second empty line at the bottom
  logic [10:0] line;
  logic [9:0]  column;
  logic        in_line;                    // column < width
  logic [1:0]  last_slot_ring;             // ring slot of the frame's last row
  logic [9:0]  width_m1;
  logic [9:0]  width_p2;
  logic signed [7:0] frame_poly_c0;
  logic [3:0]  frame_cond_shift;

  // ISSUE DECISION
  logic output_line;
  logic need_pixel;
  logic head_pixel;
  logic head_token;
  logic start_frame;
  logic take_token;
  logic credit_needed;
  logic credit_ok;
  logic pixel_ok;
  logic issue_running;
  logic issue;
  logic pop_pixel;
  logic last_slot;
  logic frame_end;
  logic [6:0] credit_seen;              // page credit one cycle late

  assign output_line = (line[10:1] != '0);
  assign need_pixel = input_open & in_line;
  assign head_pixel = rx_valid & ~rx_token;
  assign head_token = rx_valid & rx_token;
  assign start_frame = ~frame_active & head_pixel;
  assign take_token = frame_active & input_open & (column == '0) & (line != '0) & head_token;
  assign credit_needed = output_line & (column[3:0] == 4'd3);
  assign credit_ok = ~credit_needed | (credit_seen[6:1] != '0);
  assign pixel_ok = ~need_pixel | head_pixel;
  assign issue_running = frame_active & ~take_token & pixel_ok & credit_ok;
  assign issue = tick & (start_frame | issue_running);
  assign pop_pixel = tick & (start_frame | (issue_running & need_pixel));
  assign rx_ready = pop_pixel | (tick & take_token);
  assign last_slot = output_line ? (column == width_p2) : (column == width_m1);
  assign frame_end = last_slot & output_line & ~input_open & tail_line;

  // PAGE CREDIT
  // The credit and the reservation cross the die between the sequencer and the output pool, so both are
  // registered. The view of the credit is then up to three cycles old at the next tick; a slot is at least four
  // cycles long and only frees can happen meanwhile, so the stale view never overstates the credit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_seen <= '0;
      page_reserve <= 1'b0;
    end else begin
      credit_seen <= page_credit;
      page_reserve <= issue & credit_needed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      input_open <= 1'b0;
      tail_line <= 1'b0;
      line <= '0;
      column <= '0;
      in_line <= 1'b1;
      last_slot_ring <= '0;
      width_m1 <= 10'd959;
      width_p2 <= 10'd962;
      frame_poly_c0 <= '0;
      frame_cond_shift <= '0;
      front_frame_done <= 1'b0;
    end else begin
      front_frame_done <= issue & frame_end;

      if (tick & start_frame) begin
        frame_active <= 1'b1;
        input_open <= 1'b1;
        width_m1 <= front_cfg.width - 10'd1;
        width_p2 <= front_cfg.width + 10'd2;
        frame_poly_c0 <= front_cfg.poly_c0;
        frame_cond_shift <= front_cfg.cond_shift;
      end

      // A frame-end token takes a tick of its own, so the line after it starts with the clamped rows.
      if (tick & take_token) begin
        input_open <= 1'b0;
        last_slot_ring <= line[1:0] - 2'd1;
        tail_line <= (line == 11'd1);
        if (line == 11'd1) begin
          line <= 11'd2;
        end
      end

      if (issue) begin
        if (last_slot) begin
          column <= '0;
          in_line <= 1'b1;
          if (frame_end) begin
            frame_active <= 1'b0;
            line <= '0;
          end else begin
            line <= line + 11'd1;
          end
          if (output_line & ~input_open) begin
            tail_line <= 1'b1;
          end
        end else begin
          column <= column + 10'd1;
          if (column == width_m1) begin
            in_line <= 1'b0;
          end
        end
      end
    end
  end

  // WINDOW ROW SOURCES
  // Window row i of line n is frame row clamp(n - 4 + i, 0, H - 1), held in ring slot (row mod 4).
  logic [3:0][1:0] row_slot;
  logic [1:0]      row4_slot;
  logic [3:0]      read_mask;

  assign row_slot[0] = (line < 11'd4) ? 2'd0 : line[1:0];
  assign row_slot[1] = (line < 11'd3) ? 2'd0 : line[1:0] + 2'd1;
  assign row_slot[2] = line[1:0] + 2'd2;
  assign row_slot[3] = (~input_open & tail_line) ? last_slot_ring : line[1:0] + 2'd3;
  assign row4_slot = last_slot_ring;

  always_comb begin
    read_mask = '0;
    for (int i = 0; i < 4; i++) begin
      read_mask[row_slot[i]] = 1'b1;
    end
    if (~input_open) begin
      read_mask[row4_slot] = 1'b1;
    end
  end

  // SLOT REGISTERS
  logic            slot_issue;
  logic            slot_push;
  logic            slot_read;
  logic            slot_write;
  logic            slot_line_start;
  logic            slot_output;
  logic            slot_first_col;
  logic            slot_last_col;
  logic            slot_first_row;
  logic            slot_last_row;
  logic            slot_row4_input;
  logic [1:0]      slot_write_ring;
  logic            slot_half;
  logic [4:0][1:0] slot_row_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_issue <= 1'b0;
      slot_push <= 1'b0;
      slot_read <= 1'b0;
      slot_write <= 1'b0;
      slot_line_start <= 1'b0;
      slot_output <= 1'b0;
      slot_first_col <= 1'b0;
      slot_last_col <= 1'b0;
      slot_first_row <= 1'b0;
      slot_last_row <= 1'b0;
      slot_row4_input <= 1'b0;
      slot_write_ring <= '0;
      slot_half <= 1'b0;
      slot_row_slot <= '0;
    end else if (tick) begin
      slot_issue <= issue;
      slot_push <= output_line;
      slot_read <= output_line & in_line;
      slot_write <= pop_pixel;
      slot_line_start <= output_line & (column == '0);
      slot_output <= output_line & ((column[9:2] != '0) | (column[1:0] == 2'd3));
      slot_first_col <= (column == 10'd3);
      slot_last_col <= output_line & (column == width_p2);
      slot_first_row <= (line == 11'd2);
      slot_last_row <= ~input_open & tail_line;
      slot_row4_input <= input_open;
      slot_write_ring <= line[1:0];
      slot_half <= column[9];
      slot_row_slot <= {row4_slot, row_slot};
    end
  end

  // RING INTERFACE
  // Each ring slot has its own address, data and select registers, placed in the channel beside its two macros.
  logic [3:0]              ring_access;
  logic [3:0]              ring_gated_clk;
  logic [PIXEL_W-1:0]      ring_din [4];
  logic [3:0][1:0]         ring_csb;
  logic [3:0]              ring_web;
  logic [7:0][31:0]        ring_rdata;

  for (genvar k = 0; k < 4; k++) begin : g_ring
    logic               read_request;
    logic               write_request;
    logic [8:0]         address;
    logic [PIXEL_W-1:0] write_data;

    assign read_request = output_line & in_line & read_mask[k];
    assign write_request = pop_pixel & (line[1:0] == 2'(k));
    assign ring_access[k] = issue & (read_request | write_request);

    edi_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_access[k]),
      .test_enable (scan_en),
      .gated_clk   (ring_gated_clk[k])
    );

    always_ff @(posedge ring_gated_clk[k]) begin
      address <= column[8:0];
      write_data <= rx_pixel;
    end

    assign ring_din[k] = write_data;

    // Reads are driven in slot phase 1 and the write of the new pixel in phase 2.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_csb[k] <= 2'b11;
        ring_web[k] <= 1'b1;
      end else begin
        if (tick) begin
          ring_csb[k][0] <= ~(issue & read_request & ~column[9]);
          ring_csb[k][1] <= ~(issue & read_request & column[9]);
        end else if (phase_write) begin
          ring_csb[k][0] <= ~(slot_write & (slot_write_ring == 2'(k)) & ~slot_half);
          ring_csb[k][1] <= ~(slot_write & (slot_write_ring == 2'(k)) & slot_half);
        end else begin
          ring_csb[k] <= 2'b11;
        end
        ring_web[k] <= ~(phase_write & slot_write & (slot_write_ring == 2'(k)));
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      edi_sram_512x32 #(.PORT1_READS(1'b0)) u_sram (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .csb0    (ring_csb[k][h]),
        .web0    (ring_web[k]),
        .wmask0  (4'b1111),
        .addr0   (address),
        .din0    ({2'b00, write_data}),
        .rdata0  (ring_rdata[2 * k + h]),
        .csb1    (1'b1),
        .addr1   (9'd0),
        .rdata1  ()
      );
    end
  end

  // COLUMN RECORD
  // Read data is registered at the macro and valid in slot phase 3 only.
  logic                    column_load;
  logic                    column_gated_clk;
  logic [4:0][PIXEL_W-1:0] column_next;

  assign column_load = phase_column & slot_issue & slot_read;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      column_next[i] = ring_rdata[{slot_row_slot[i], slot_half}][PIXEL_W-1:0];
    end
    if (slot_row4_input) begin
      column_next[4] = ring_din[slot_write_ring];
    end
  end

  edi_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (scan_en),
    .gated_clk   (column_gated_clk)
  );

  always_ff @(posedge column_gated_clk) begin
    col_pixels <= column_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_line_start <= 1'b0;
      col_output <= 1'b0;
      col_first_col <= 1'b0;
      col_last_col <= 1'b0;
      col_first_row <= 1'b0;
      col_last_row <= 1'b0;
      col_poly_c0 <= '0;
      col_cond_shift <= '0;
    end else if (phase_column) begin
      col_valid <= slot_issue & slot_push;
      col_line_start <= slot_line_start;
      col_output <= slot_output;
      col_first_col <= slot_first_col;
      col_last_col <= slot_last_col;
      col_first_row <= slot_first_row;
      col_last_row <= slot_last_row;
      col_poly_c0 <= frame_poly_c0;
      col_cond_shift <= frame_cond_shift;
    end
  end

  // RX ORDER CHECKS
  // Scan shift and capture load the registers from the chains, so the checks stay off from scan_en until the next
  // reset.
  logic scan_since_reset;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scan_since_reset <= 1'b0;
    else scan_since_reset <= scan_since_reset | scan_en;
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_since_reset) pop_pixel |-> (rx_sof == start_frame));
  assert property (@(posedge clk) disable iff (!rst_n || scan_since_reset) (pop_pixel & frame_active) |-> (rx_eol == (column == width_m1)));
  assert property (@(posedge clk) disable iff (!rst_n || scan_since_reset) (rx_valid & rx_token) |-> frame_active);

endmodule
