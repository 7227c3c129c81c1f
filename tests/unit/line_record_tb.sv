`timescale 1ns/1ps

module line_record_tb;
  import edi_pkg::*;

  localparam int FRAMES = 3;
  localparam int COLUMN_PHASE = 3;
  localparam int MAX_BEATS = 256;
  localparam int REPORT_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 100000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 8.928;

  always #(period_ns / 2.0) clk = ~clk;

  // FRAME SETTINGS
  // Every frame's c0 and conditioning shift differ from the previous frame's and from the reset value of the record,
  // so each frame start must move both fields once. The third frame starts from an idle sequencer.
  frame_cfg_t frames [FRAMES];
  int         start_gap [FRAMES];

  initial begin
    frames[0] = '{width: 10'd8, height: 10'd4, poly_c0: -8'sd4, cond_shift: 4'd11, blend_slope: 16'd311,
                  edi_enable: 1'b1};
    frames[1] = '{width: 10'd5, height: 10'd3, poly_c0: 8'sd127, cond_shift: 4'd2, blend_slope: 16'd311,
                  edi_enable: 1'b1};
    frames[2] = '{width: 10'd2, height: 10'd2, poly_c0: -8'sd128, cond_shift: 4'd15, blend_slope: 16'd311,
                  edi_enable: 1'b1};
    start_gap = '{0, 0, 40 * SLOT};
  end

  // INPUT BEATS
  // Each beat is {token, sof, eol, pixel}, with the cycles to hold rx_valid low before it. A frame is its pixels
  // followed by the frame-end token, as the receiver sends them. Every seventh pixel comes late.
  logic [32:0] beats [MAX_BEATS];
  int          beat_gap [MAX_BEATS];
  int          beat_count = 0;
  int          records_per_frame [FRAMES];

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      int width;
      int height;
      width = int'(frames[f].width);
      height = int'(frames[f].height);
      records_per_frame[f] = height * (width + 3);
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          beats[beat_count] = {1'b0, (x == 0 && y == 0), (x == width - 1), 30'(f * 65536 + y * 1024 + x)};
          beat_gap[beat_count] = (x == 0 && y == 0) ? start_gap[f] : ((beat_count % 7 == 6) ? 2 * SLOT + 3 : 0);
          beat_count++;
        end
      end
      beats[beat_count] = {1'b1, 32'd0};
      beat_gap[beat_count] = 0;
      beat_count++;
    end
  end

  // DEVICE UNDER TEST
  logic                    rx_valid;
  logic                    rx_ready;
  logic                    rx_token;
  logic                    rx_sof;
  logic                    rx_eol;
  logic [PIXEL_W-1:0]      rx_pixel;
  frame_cfg_t              front_cfg;
  logic                    front_frame_done;
  logic                    page_reserve;
  logic                    tick;
  logic                    col_valid;
  logic                    col_line_start;
  logic                    col_output;
  logic                    col_first_col;
  logic                    col_last_col;
  logic                    col_first_row;
  logic                    col_last_row;
  logic [4:0][PIXEL_W-1:0] col_pixels;
  logic signed [7:0]       col_poly_c0;
  logic [3:0]              col_cond_shift;

  edi_line_buffer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_token         (rx_token),
    .rx_sof           (rx_sof),
    .rx_eol           (rx_eol),
    .rx_pixel         (rx_pixel),
    .front_cfg        (front_cfg),
    .front_frame_done (front_frame_done),
    .page_reserve     (page_reserve),
    .page_credit      (7'd64),
    .tick             (tick),
    .col_valid        (col_valid),
    .col_line_start   (col_line_start),
    .col_output       (col_output),
    .col_first_col    (col_first_col),
    .col_last_col     (col_last_col),
    .col_first_row    (col_first_row),
    .col_last_row     (col_last_row),
    .col_pixels       (col_pixels),
    .col_poly_c0      (col_poly_c0),
    .col_cond_shift   (col_cond_shift)
  );

  // RECEIVER SIDE
  int beat_index = 0;
  int wait_left = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rx_valid && rx_ready) begin
        beat_index <= beat_index + 1;
        wait_left <= beat_gap[beat_index + 1];
      end else if (wait_left > 0) begin
        wait_left <= wait_left - 1;
      end
    end
  end

  assign rx_valid = rst_n && (wait_left == 0) && (beat_index < beat_count);
  assign {rx_token, rx_sof, rx_eol, rx_pixel} = beats[beat_index];

  // The pool hands back pages at once, so page credits never hold up a slot.
  int frames_done = 0;

  always @(posedge clk) begin
    if (front_frame_done) begin
      frames_done <= frames_done + 1;
    end
  end

  assign front_cfg = frames[(frames_done < FRAMES) ? frames_done : FRAMES - 1];

  // RECORD HOLD CHECK
  // The column record is taken at the edge that ends slot phase 3, so a field may differ from the previous cycle only
  // in phase 4. The monitor reads the values of the cycle that the edge ends.
  typedef struct packed {
    logic                    valid;
    logic                    line_start;
    logic                    output_column;
    logic                    first_col;
    logic                    last_col;
    logic                    first_row;
    logic                    last_row;
    logic [4:0][PIXEL_W-1:0] pixels;
    logic signed [7:0]       poly_c0;
    logic [3:0]              cond_shift;
  } record_t;

  record_t record_now;
  record_t record_before;
  int      cycle = 0;
  int      phase = -1;
  int      errors = 0;
  int      poly_changes = 0;
  int      shift_changes = 0;
  int      pixel_changes = 0;
  int      record_index = 0;
  int      record_frame = 0;
  int      frame_records = 0;

  assign record_now = '{valid: col_valid, line_start: col_line_start, output_column: col_output,
                        first_col: col_first_col, last_col: col_last_col, first_row: col_first_row,
                        last_row: col_last_row, pixels: col_pixels, poly_c0: col_poly_c0,
                        cond_shift: col_cond_shift};

  function automatic string changed_fields(record_t previous, record_t current);
    string names;
    names = "";
    if (previous.valid !== current.valid) names = {names, " col_valid"};
    if (previous.line_start !== current.line_start) names = {names, " col_line_start"};
    if (previous.output_column !== current.output_column) names = {names, " col_output"};
    if (previous.first_col !== current.first_col) names = {names, " col_first_col"};
    if (previous.last_col !== current.last_col) names = {names, " col_last_col"};
    if (previous.first_row !== current.first_row) names = {names, " col_first_row"};
    if (previous.last_row !== current.last_row) names = {names, " col_last_row"};
    if (previous.pixels !== current.pixels) names = {names, " col_pixels"};
    if (previous.poly_c0 !== current.poly_c0) names = {names, $sformatf(" col_poly_c0 (%0d to %0d)",
                                                                     previous.poly_c0, current.poly_c0)};
    if (previous.cond_shift !== current.cond_shift) names = {names, $sformatf(" col_cond_shift (%0d to %0d)",
                                                                           previous.cond_shift, current.cond_shift)};
    return names;
  endfunction

  task automatic report(string message);
    if (errors < REPORT_LIMIT) begin
      $display("LINE RECORD ERROR cycle %0d phase %0d: %s", cycle, phase, message);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    int phase_now;
    if (rst_n) begin
      cycle <= cycle + 1;

      // Slot phase of the cycle that this edge ends
      if (tick) begin
        if (phase >= 0 && phase != SLOT - 1) begin
          report($sformatf("tick after %0d cycles instead of %0d", phase + 1, SLOT));
        end
        phase_now = 0;
      end else begin
        phase_now = (phase < 0) ? -1 : phase + 1;
      end
      phase = phase_now;

      if (record_now !== record_before) begin
        if (phase != COLUMN_PHASE + 1) begin
          report({"column record changed outside the cycle after the column phase:",
                  changed_fields(record_before, record_now)});
        end
        if (record_now.poly_c0 !== record_before.poly_c0) poly_changes++;
        if (record_now.cond_shift !== record_before.cond_shift) shift_changes++;
        if (record_now.pixels !== record_before.pixels) pixel_changes++;
      end
      record_before <= record_now;

      // Frame settings of each record, read in the tick cycle as the window reads them
      if (tick && col_valid) begin
        if (record_frame >= FRAMES) begin
          report("column record after the last frame");
        end else begin
          if (frame_records == 0 && !(col_first_row && col_line_start)) begin
            report($sformatf("first record of frame %0d lacks col_first_row or col_line_start", record_frame));
          end
          if (col_poly_c0 !== frames[record_frame].poly_c0 || col_cond_shift !== frames[record_frame].cond_shift) begin
            report($sformatf("record %0d of frame %0d carries c0 %0d and shift %0d, the frame has %0d and %0d",
                             frame_records, record_frame, col_poly_c0, col_cond_shift,
                             frames[record_frame].poly_c0, frames[record_frame].cond_shift));
          end
          if (frame_records + 1 == records_per_frame[record_frame]) begin
            record_frame <= record_frame + 1;
            frame_records <= 0;
          end else begin
            frame_records <= frame_records + 1;
          end
        end
        record_index <= record_index + 1;
      end
    end else begin
      record_before <= record_now;
    end
  end

  // RUN
  initial begin
    int expected_records;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    fork
      wait (frames_done == FRAMES);
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        report($sformatf("watchdog: %0d of %0d frames done", frames_done, FRAMES));
      end
    join_any
    repeat (8 * SLOT) @(posedge clk);

    // The counts guard against a bench that checks nothing.
    expected_records = 0;
    for (int f = 0; f < FRAMES; f++) begin
      expected_records += records_per_frame[f];
    end
    if (record_index != expected_records) begin
      report($sformatf("%0d column records, expected %0d", record_index, expected_records));
    end
    if (poly_changes != FRAMES || shift_changes != FRAMES) begin
      report($sformatf("col_poly_c0 changed %0d times and col_cond_shift %0d times, expected %0d each",
                       poly_changes, shift_changes, FRAMES));
    end
    if (pixel_changes == 0) begin
      report("col_pixels never changed");
    end

    if (errors == 0) begin
      $display("LINE RECORD PASS: %0d frames, %0d column records, col_poly_c0 moved %0d times, each after the %s",
               FRAMES, record_index, poly_changes, "column phase");
    end else begin
      $display("LINE RECORD FAIL: %0d errors", errors);
      $fatal(1, "column record check failed");
    end
    $finish;
  end

endmodule
