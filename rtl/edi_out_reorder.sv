// Raster reorder of the output row pairs through a shared pool of SRAM pages.
module edi_out_reorder
  import edi_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tick,

  input  logic               out_valid,
  input  logic               out_first_col,
  input  logic               out_last_col,
  input  logic               out_first_row,
  input  logic [PIXEL_W-1:0] out_copy,
  input  logic [PIXEL_W-1:0] out_h,
  input  logic [PIXEL_W-1:0] out_v,
  input  logic [PIXEL_W-1:0] out_d,

  input  logic               page_reserve,
  output logic [6:0]         page_credit,

  output logic               pixel_valid,
  input  logic               pixel_ready,
  output logic               pixel_row_first,
  output logic               pixel_row_last,
  output logic               pixel_frame_first,
  output logic [PIXEL_W-1:0] pixel_data
);

  localparam int OUTPUT_DEPTH = 8;
  localparam int LENGTH_DEPTH = 32;

  // RECORD CAPTURE
  logic              record_take;
  logic [PIXEL_W-1:0] record_copy;
  logic [PIXEL_W-1:0] record_h;
  logic [PIXEL_W-1:0] record_v;
  logic [PIXEL_W-1:0] record_d;
  logic              record_first_col;
  logic              record_last_col;
  logic              record_frame_first;
  logic [9:0]        column;
  logic [9:0]        column_next;
  logic              write_active;
  logic [1:0]        write_phase;
  logic              record_clk;

  assign record_take = tick && out_valid;
  assign column_next = out_first_col ? 10'd0 : column + 10'd1;

  edi_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_copy <= out_copy;
    record_h <= out_h;
    record_v <= out_v;
    record_d <= out_d;
    record_first_col <= out_first_col;
    record_last_col <= out_last_col;
    record_frame_first <= out_first_row && out_first_col;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 10'd0;
      write_active <= 1'b0;
      write_phase <= 2'd0;
    end else begin
      if (record_take) begin
        column <= column_next;
      end
      if (record_take) begin
        write_active <= 1'b1;
        write_phase <= 2'd0;
      end else if (write_active) begin
        write_active <= (write_phase != 2'd3);
        write_phase <= write_phase + 2'd1;
      end
    end
  end

  // WRITE STEP
  // Phase 0 and 1 write copy and H to row A, phase 2 and 3 write V and D to row B, at words 2x and 2x+1.
  logic [5:0]        candidate;
  logic              candidate_valid;
  logic [63:0]       free_map;
  logic [5:0]        page_a;
  logic [5:0]        page_b;
  logic [5:0]        head_b;
  logic [5:0]        first_page;
  logic              chain_started;
  logic              write_row_b;
  logic              write_odd;
  logic              allocate;
  logic [5:0]        write_page;
  logic [4:0]        write_offset;
  logic [31:0]       write_word;
  logic [PIXEL_W-1:0] write_pixel;
  logic              write_row_last;
  logic              write_frame_first;

  assign write_row_b = write_phase[1];
  assign write_odd = write_phase[0];
  assign allocate = write_active && !write_odd && (column[3:0] == 4'd0);
  assign write_page = allocate ? candidate : (write_row_b ? page_b : page_a);
  assign write_offset = {column[3:0], write_odd};
  assign write_row_last = write_odd && record_last_col;
  assign write_frame_first = (write_phase == 2'd0) && record_frame_first;

  always_comb begin
    case (write_phase)
      2'd0:    write_pixel = record_copy;
      2'd1:    write_pixel = record_h;
      2'd2:    write_pixel = record_v;
      default: write_pixel = record_d;
    endcase
  end

  assign write_word = {write_frame_first, write_row_last, write_pixel};

  // PAGE LINKS
  // Pages are chained in read order: the pages of A_y, then those of B_y, then A_(y+1).
  logic [5:0] next_page [64];
  logic       link_enable;
  logic [5:0] link_from;
  logic [5:0] link_to;

  always_comb begin
    link_enable = 1'b0;
    link_from = page_a;
    link_to = candidate;
    if (allocate && !write_row_b) begin
      link_enable = !record_first_col || chain_started;
      link_from = record_first_col ? page_b : page_a;
    end else if (allocate && write_row_b) begin
      link_enable = !record_first_col;
      link_from = page_b;
    end else if (write_active && (write_phase == 2'd1) && record_last_col) begin
      link_enable = 1'b1;
      link_to = head_b;
    end
  end

  // Each entry has its own gate and is clocked only when it is written.
  for (genvar entry = 0; entry < 64; entry++) begin : g_link
    logic       link_clk;
    logic [5:0] next_page_q;

    edi_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_enable && (link_from == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      next_page_q <= link_to;
    end

    assign next_page[entry] = next_page_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_a <= 6'd0;
      page_b <= 6'd0;
      head_b <= 6'd0;
      first_page <= 6'd0;
      chain_started <= 1'b0;
    end else if (allocate) begin
      if (write_row_b) begin
        page_b <= candidate;
        if (record_first_col) begin
          head_b <= candidate;
        end
      end else begin
        page_a <= candidate;
        if (record_first_col && !chain_started) begin
          first_page <= candidate;
          chain_started <= 1'b1;
        end
      end
    end
  end

  // FREE LIST
  // The candidate is one cycle behind the map. Allocations are at least two cycles apart, so a page is
  // never handed out twice.
  logic       free_enable;
  logic [5:0] free_page;
  logic [5:0] first_free;

  always_comb begin
    first_free = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (free_map[index]) begin
        first_free = 6'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= {64{1'b1}};
      candidate <= 6'd0;
      candidate_valid <= 1'b0;
    end else begin
      for (int index = 0; index < 64; index++) begin
        if (allocate && (candidate == 6'(index))) begin
          free_map[index] <= 1'b0;
        end else if (free_enable && (free_page == 6'(index))) begin
          free_map[index] <= 1'b1;
        end
      end
      candidate <= first_free;
      candidate_valid <= (free_map != 64'd0);
    end
  end

  // PAGE CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_credit <= 7'd64;
    end else begin
      page_credit <= page_credit - (page_reserve ? 7'd2 : 7'd0) + (free_enable ? 7'd1 : 7'd0);
    end
  end

  // WRITE PROGRESS
  // Progress is published a cycle after the write so that the link table has settled before the reader
  // steps onto a new page through its registered lookup.
  logic        written_a;
  logic        written_b;
  logic        pair_written;
  logic [10:0] words_a;
  logic [10:0] words_b;
  logic [5:0]  pairs_complete;
  logic        pair_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_a <= 1'b0;
      written_b <= 1'b0;
      pair_written <= 1'b0;
      words_a <= 11'd0;
      words_b <= 11'd0;
      pairs_complete <= 6'd0;
    end else begin
      written_a <= write_active && !write_row_b;
      written_b <= write_active && write_row_b;
      pair_written <= write_active && (write_phase == 2'd3) && record_last_col;
      if (pair_written) begin
        words_a <= 11'd0;
        words_b <= 11'd0;
      end else begin
        if (written_a) begin
          words_a <= words_a + 11'd1;
        end
        if (written_b) begin
          words_b <= words_b + 11'd1;
        end
      end
      pairs_complete <= pairs_complete + {5'd0, pair_written} - {5'd0, pair_read};
    end
  end

  // ROW LENGTHS
  logic [9:0] length_entries [LENGTH_DEPTH];
  logic [5:0] length_write_pointer;
  logic [5:0] length_read_pointer;
  logic [9:0] length_head;
  logic       length_known;
  logic       length_push;

  assign length_push = record_take && out_last_col;

  for (genvar entry = 0; entry < LENGTH_DEPTH; entry++) begin : g_length
    logic       length_clk;
    logic [9:0] length_q;

    edi_clock_gate u_gate (
      .clk         (clk),
      .enable      (length_push && (length_write_pointer[4:0] == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk) begin
      length_q <= column_next;
    end

    assign length_entries[entry] = length_q;
  end

  always_ff @(posedge clk) begin
    length_head <= length_entries[length_read_pointer[4:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_write_pointer <= 6'd0;
      length_read_pointer <= 6'd0;
      length_known <= 1'b0;
    end else begin
      if (length_push) begin
        length_write_pointer <= length_write_pointer + 6'd1;
      end
      if (pair_read) begin
        length_read_pointer <= length_read_pointer + 6'd1;
      end
      length_known <= (length_write_pointer != length_read_pointer) && !pair_read;
    end
  end

  // READER
  logic        read_started;
  logic [5:0]  read_page;
  logic [4:0]  read_offset;
  logic        page_pending;
  logic [10:0] row_word;
  logic        row_is_b;
  logic [5:0]  next_of_read;
  logic        readable;
  logic        output_room;
  logic        read_issue;
  logic [5:0]  issue_page;
  logic [4:0]  issue_offset;
  logic        row_end;
  logic [3:0]  output_used;
  logic        output_pop;

  assign readable = (pairs_complete != 6'd0) || (row_is_b ? (row_word < words_b) : (row_word < words_a));
  assign output_room = !output_used[3];
  assign read_issue = readable && output_room;
  assign issue_page = page_pending ? (read_started ? next_of_read : first_page) : read_page;
  assign issue_offset = page_pending ? 5'd0 : read_offset;
  assign row_end = length_known && (row_word == {length_head, 1'b1});
  assign pair_read = read_issue && row_end && row_is_b;

  // A page is returned when the reader leaves it, because its link entry is needed until then.
  assign free_enable = read_issue && page_pending && read_started;
  assign free_page = read_page;

  always_ff @(posedge clk) begin
    next_of_read <= next_page[read_page];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_started <= 1'b0;
      read_page <= 6'd0;
      read_offset <= 5'd0;
      page_pending <= 1'b1;
      row_word <= 11'd0;
      row_is_b <= 1'b0;
    end else if (read_issue) begin
      read_started <= 1'b1;
      read_page <= issue_page;
      read_offset <= issue_offset + 5'd1;
      page_pending <= row_end || (issue_offset == 5'd31);
      row_word <= row_end ? 11'd0 : row_word + 11'd1;
      if (row_end) begin
        row_is_b <= !row_is_b;
      end
    end
  end

  // SRAM INTERFACE REGISTERS
  // One address and data set per column of two macros, clock-gated on access; chip selects stay ungated
  // so that they return high.
  logic [1:0]  write_column_enable;
  logic [1:0]  read_column_enable;
  logic [1:0]  write_clock;
  logic [1:0]  read_clock;
  logic [8:0]  write_address [2];
  logic [31:0] write_data [2];
  logic [8:0]  read_address [2];
  logic [3:0]  write_select_n;
  logic [3:0]  read_select_n;
  logic [31:0] read_data [4];

  assign write_column_enable[0] = write_active && !write_page[5];
  assign write_column_enable[1] = write_active && write_page[5];
  assign read_column_enable[0] = read_issue && !issue_page[5];
  assign read_column_enable[1] = read_issue && issue_page[5];

  for (genvar side = 0; side < 2; side++) begin : g_column
    edi_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_column_enable[side]),
      .test_enable (scan_en),
      .gated_clk   (write_clock[side])
    );

    edi_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_column_enable[side]),
      .test_enable (scan_en),
      .gated_clk   (read_clock[side])
    );

    logic [8:0]  write_address_register;
    logic [31:0] write_data_register;
    logic [8:0]  read_address_register;

    always_ff @(posedge write_clock[side]) begin
      write_address_register <= {write_page[3:0], write_offset};
      write_data_register <= write_word;
    end

    always_ff @(posedge read_clock[side]) begin
      read_address_register <= {issue_page[3:0], issue_offset};
    end

    assign write_address[side] = write_address_register;
    assign write_data[side] = write_data_register;
    assign read_address[side] = read_address_register;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 4'hf;
      read_select_n <= 4'hf;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        write_select_n[macro] <= !(write_active && (write_page[5:4] == 2'(macro)));
        read_select_n[macro] <= !(read_issue && (issue_page[5:4] == 2'(macro)));
      end
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [31:0] unused_rdata0;

    edi_sram_512x32 #(.PORT0_READS(1'b0)) u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .csb0    (write_select_n[macro]),
      .web0    (1'b0),
      .wmask0  (4'hf),
      .addr0   (write_address[macro / 2]),
      .din0    (write_data[macro / 2]),
      .rdata0  (unused_rdata0),
      .csb1    (read_select_n[macro]),
      .addr1   (read_address[macro / 2]),
      .rdata1  (read_data[macro])
    );
  end

  // READ PIPELINE
  // Address registered at the end of the issue cycle, data at the wrapper two cycles later.
  logic [2:0] stage_valid;
  logic [1:0] stage_macro [3];
  logic [2:0] stage_row_first;
  logic [31:0] selected_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_macro[0] <= issue_page[5:4];
    stage_macro[1] <= stage_macro[0];
    stage_macro[2] <= stage_macro[1];
    stage_row_first <= {stage_row_first[1:0], (row_word == 11'd0)};
  end

  assign selected_data = read_data[stage_macro[2]];

  // OUTPUT FIFO
  // Entries are counted from the issue, so that every read in flight has a place to land.
  logic [32:0] output_entries [OUTPUT_DEPTH];
  logic [2:0]  output_write_pointer;
  logic [2:0]  output_read_pointer;
  logic [32:0] output_head;

  assign output_pop = pixel_valid && pixel_ready;

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_output
    logic        output_clk;
    logic [32:0] output_q;

    edi_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[2] && (output_write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_q <= {stage_row_first[2], selected_data};
    end

    assign output_entries[entry] = output_q;
  end

  logic [3:0] output_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_write_pointer <= 3'd0;
      output_read_pointer <= 3'd0;
      output_used <= 4'd0;
      output_stored <= 4'd0;
    end else begin
      if (stage_valid[2]) begin
        output_write_pointer <= output_write_pointer + 3'd1;
      end
      if (output_pop) begin
        output_read_pointer <= output_read_pointer + 3'd1;
      end
      output_used <= output_used + {3'd0, read_issue} - {3'd0, output_pop};
      output_stored <= output_stored + {3'd0, stage_valid[2]} - {3'd0, output_pop};
    end
  end

  assign output_head = output_entries[output_read_pointer];
  assign pixel_valid = (output_stored != 4'd0);
  assign pixel_row_first = output_head[32];
  assign pixel_frame_first = output_head[31];
  assign pixel_row_last = output_head[30];
  assign pixel_data = output_head[29:0];

  // CHECKS
  // Scan shift and capture load the registers from the chains, so the checks stay off from scan_en until the next
  // reset.
  logic scan_since_reset;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scan_since_reset <= 1'b0;
    else scan_since_reset <= scan_since_reset | scan_en;
  end

  property allocation_has_page;
    @(posedge clk) disable iff (!rst_n || scan_since_reset) allocate |-> (candidate_valid && free_map[candidate]);
  endproperty
  a_allocation_has_page: assert property (allocation_has_page);

  property write_hits_owned_page;
    @(posedge clk) disable iff (!rst_n || scan_since_reset) (write_active && !allocate) |-> !free_map[write_page];
  endproperty
  a_write_hits_owned_page: assert property (write_hits_owned_page);

  property free_of_held_page;
    @(posedge clk) disable iff (!rst_n || scan_since_reset) free_enable |-> !free_map[free_page];
  endproperty
  a_free_of_held_page: assert property (free_of_held_page);

  property reserve_within_credit;
    @(posedge clk) disable iff (!rst_n || scan_since_reset) page_reserve |-> (page_credit >= 7'd2);
  endproperty
  a_reserve_within_credit: assert property (reserve_within_credit);

  property record_after_writes;
    @(posedge clk) disable iff (!rst_n || scan_since_reset) record_take |-> (!write_active || (write_phase == 2'd3));
  endproperty
  a_record_after_writes: assert property (record_after_writes);

  property length_fifo_room;
    @(posedge clk) disable iff (!rst_n || scan_since_reset)
      length_push |-> ((length_write_pointer - length_read_pointer) != 6'(LENGTH_DEPTH));
  endproperty
  a_length_fifo_room: assert property (length_fifo_room);

  // Each macro's ports have gated clocks of their own, so a port-0 write and a port-1 read of one word in the same
  // cycle would give old or new data by which port's edge comes first. The selects and addresses that the macro
  // takes at the next edge are registered from these terms.
  for (genvar macro = 0; macro < 4; macro++) begin : g_port_check
    a_write_read_apart: assert property (@(posedge clk) disable iff (!rst_n || scan_since_reset)
      (write_active && (write_page[5:4] == 2'(macro)) && read_issue && (issue_page[5:4] == 2'(macro)))
        |-> ({write_page[3:0], write_offset} != {issue_page[3:0], issue_offset}));
  end

endmodule
