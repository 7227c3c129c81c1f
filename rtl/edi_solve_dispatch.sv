// Hands the three solves of each slot to the lanes in turn and gathers their weights into one result record.
module edi_solve_dispatch (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [edi_pkg::LANES-1:0] lane_rst_n,  // one reset copy for each lane
  input  logic                   scan_en,
  input  logic                   tick,
  input  logic                   terms_valid,
  input  logic [13:0][23:0]      terms_d,
  input  logic [13:0][23:0]      terms_v,
  input  logic [13:0][23:0]      terms_h,
  input  logic [3:0]             terms_cond_shift,
  output logic                   res_valid,
  output logic [3:0][17:0]       res_w_d,
  output logic [3:0][17:0]       res_w_v,
  output logic [3:0][17:0]       res_w_h,
  output logic                   res_flag_d,
  output logic                   res_flag_v,
  output logic                   res_flag_h
);

  localparam int LANES = edi_pkg::LANES;
  localparam int SLOT = edi_pkg::SLOT;
  localparam int OFFSET_V = edi_pkg::ISSUE_OFFSET_V;
  localparam int OFFSET_H = edi_pkg::ISSUE_OFFSET_H;
  localparam int RESULT_TICKS = edi_pkg::RESULT_TICKS;
  localparam int LANE_W = (LANES > 2) ? 2 : 1;

  // SLOT TIMING
  logic [SLOT-1:1]     tick_delay;
  logic [OFFSET_H:1]   issue_delay;
  logic [LANE_W-1:0]   lane_first;
  logic [LANE_W-1:0]   slot_lane;
  logic [RESULT_TICKS-1:0] valid_pipe;

  function automatic logic [LANE_W-1:0] lane_after(input logic [LANE_W-1:0] lane, input int step);
    return LANE_W'((int'(lane) + step) % LANES);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delay <= '0;
      issue_delay <= '0;
      lane_first <= '0;
      slot_lane <= '0;
      valid_pipe <= '0;
    end else begin
      tick_delay <= {tick_delay[SLOT-2:1], tick};
      issue_delay <= {issue_delay[OFFSET_H-1:1], tick & terms_valid};
      if (tick) begin
        lane_first <= lane_after(lane_first, 3);
        slot_lane <= lane_first;
        valid_pipe <= {valid_pipe[RESULT_TICKS-2:0], terms_valid};
      end
    end
  end

  // HELD TERMS
  logic              hold_clk;
  logic [13:0][23:0] terms_v_q;
  logic [13:0][23:0] terms_h_q;
  logic [3:0]        cond_shift_q;

  edi_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (tick & terms_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    terms_v_q <= terms_v;
    terms_h_q <= terms_h;
    cond_shift_q <= terms_cond_shift;
  end

  // ISSUE
  logic              issue_d;
  logic              issue_v;
  logic              issue_h;
  logic [13:0][23:0] issue_terms;
  logic [3:0]        issue_cond_shift;
  logic [LANES-1:0]  start;

  assign issue_d = tick & terms_valid;
  assign issue_v = issue_delay[OFFSET_V];
  assign issue_h = issue_delay[OFFSET_H];

  always_comb begin
    if (issue_d) begin
      issue_terms = terms_d;
      issue_cond_shift = terms_cond_shift;
    end else if (issue_v) begin
      issue_terms = terms_v_q;
      issue_cond_shift = cond_shift_q;
    end else begin
      issue_terms = terms_h_q;
      issue_cond_shift = cond_shift_q;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start[lane] = (issue_d && lane_first == LANE_W'(lane))
                 || (issue_v && lane_after(slot_lane, 1) == LANE_W'(lane))
                 || (issue_h && lane_after(slot_lane, 2) == LANE_W'(lane));
    end
  end

  // LANES
  logic [LANES-1:0]            lane_done;
  logic [LANES-1:0][3:0][17:0] lane_weights;
  logic [LANES-1:0]            lane_flag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    edi_solver_lane u_lane (
      .clk        (clk),
      .rst_n      (lane_rst_n[lane]),
      .scan_en    (scan_en),
      .start      (start[lane]),
      .terms      (issue_terms),
      .cond_shift (issue_cond_shift),
      .done       (lane_done[lane]),
      .weights    (lane_weights[lane]),
      .flag       (lane_flag[lane])
    );
  end

  // GATHER
  // The lane latency is whole slots, so D, V and H finish at cycles 0, OFFSET_V and OFFSET_H of a slot. The
  // record loads in the last cycle of the slot.
  logic [3:0][17:0] finished_weights;
  logic             finished_flag;
  logic [3:0][17:0] gather_w_d;
  logic [3:0][17:0] gather_w_v;
  logic [3:0][17:0] gather_w_h;
  logic             gather_flag_d;
  logic             gather_flag_v;
  logic             gather_flag_h;

  always_comb begin
    finished_weights = '0;
    finished_flag = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      finished_weights = finished_weights | ({72{lane_done[lane]}} & lane_weights[lane]);
      finished_flag = finished_flag | (lane_done[lane] & lane_flag[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      gather_w_d <= finished_weights;
      gather_flag_d <= finished_flag;
    end
    if (tick_delay[OFFSET_V]) begin
      gather_w_v <= finished_weights;
      gather_flag_v <= finished_flag;
    end
    if (tick_delay[OFFSET_H]) begin
      gather_w_h <= finished_weights;
      gather_flag_h <= finished_flag;
    end
    if (tick_delay[SLOT-1]) begin
      res_w_d <= gather_w_d;
      res_w_v <= gather_w_v;
      res_w_h <= gather_w_h;
      res_flag_d <= gather_flag_d;
      res_flag_v <= gather_flag_v;
      res_flag_h <= gather_flag_h;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (tick_delay[SLOT-1]) begin
      res_valid <= valid_pipe[RESULT_TICKS-1];
    end
  end

endmodule
