// Confidence blend of the edge-directed and polyphase results, with the record pipeline of the back end.
module edi_blend
  import edi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tick,

  // RESULT RECORD
  input  logic             res_valid,
  input  logic [3:0][17:0] res_w_d,
  input  logic [3:0][17:0] res_w_v,
  input  logic [3:0][17:0] res_w_h,
  input  logic             res_flag_d,
  input  logic             res_flag_v,
  input  logic             res_flag_h,

  // TAP RECORD
  input  logic             tap_valid,
  input  logic             tap_first_col,
  input  logic             tap_last_col,
  input  logic             tap_first_row,
  input  logic             tap_last_row,
  input  logic [29:0]      tap_p00,
  input  logic [29:0]      tap_p10,
  input  logic [29:0]      tap_p01,
  input  logic [29:0]      tap_p11,
  input  logic [29:0]      tap_poly_d,
  input  logic [29:0]      tap_poly_v,
  input  logic [29:0]      tap_poly_h,

  input  frame_cfg_t       back_cfg,

  // WEIGHT APPLICATION
  output logic [3:0][17:0] apply_weights,
  output logic [3:0][29:0] apply_taps,
  input  logic [29:0]      apply_result,

  // DIAGONAL BUFFER
  output logic             diag_lookup,
  output logic             diag_first_col,
  output logic             diag_first_row,
  output logic             diag_store,
  output logic [29:0]      diag_store_data,
  input  logic [29:0]      diag_here,
  input  logic [29:0]      diag_left,
  input  logic [29:0]      diag_up,

  // OUTPUT RECORD
  output logic             out_valid,
  output logic             out_first_col,
  output logic             out_last_col,
  output logic             out_first_row,
  output logic             out_last_row,
  output logic [29:0]      out_copy,
  output logic [29:0]      out_h,
  output logic [29:0]      out_v,
  output logic [29:0]      out_d,
  output logic [1:0]       cond_flag_count,
  output logic             back_frame_done
);

  // SCHEDULE
  // Cycles after the tick that brings a record. Each solve passes weight application and then the blend;
  // V and H wait for the final D of their own record.
  localparam int APPLY_LATENCY = 3;
  localparam int BLEND_LATENCY = 9;
  localparam int D_JOB = 0;
  localparam int D_MIX = D_JOB + APPLY_LATENCY;
  localparam int D_FINAL = D_MIX + BLEND_LATENCY;
  localparam int LOOKUP = D_FINAL - 3;
  localparam int V_JOB = D_FINAL + 1;
  localparam int H_JOB = D_FINAL + 2;
  localparam int V_MIX = V_JOB + APPLY_LATENCY;
  localparam int H_MIX = H_JOB + APPLY_LATENCY;
  localparam int V_FINAL = V_MIX + BLEND_LATENCY;
  localparam int H_FINAL = H_MIX + BLEND_LATENCY;
  localparam int PRESENT = SLOT * ((H_FINAL + SLOT) / SLOT);

  // Record stage k holds a record from cycle SLOT * k + 1 to SLOT * (k + 1).
  localparam int LOOKUP_STAGE = (LOOKUP - 1) / SLOT;
  localparam int STORE_STAGE = (D_FINAL - 1) / SLOT;
  localparam int V_JOB_STAGE = (V_JOB - 1) / SLOT;
  localparam int H_JOB_STAGE = (H_JOB - 1) / SLOT;
  localparam int V_MIX_STAGE = (V_MIX - 1) / SLOT;
  localparam int H_MIX_STAGE = (H_MIX - 1) / SLOT;
  localparam int V_FINAL_STAGE = (V_FINAL - 1) / SLOT;
  localparam int H_FINAL_STAGE = (H_FINAL - 1) / SLOT;
  localparam int D_STAGE = (D_FINAL + SLOT) / SLOT;
  localparam int LAST_STAGE = PRESENT / SLOT - 1;

  typedef struct packed {
    logic [3:0][17:0] weights_v;
    logic [3:0][17:0] weights_h;
    logic [29:0]      p10;
    logic [29:0]      p01;
  } job_t;

  typedef struct packed {
    logic [29:0] poly_v;
    logic [29:0] poly_h;
    logic        flag_v;
    logic        flag_h;
  } mix_t;

  logic                 record_valid;
  logic [1:0]           record_flags;
  logic [SLOT-1:1]      tick_delay;
  logic [SLOT-1:0]      phase;

  logic [LAST_STAGE:0]  valid_held;
  logic [LAST_STAGE:0]  first_col_held;
  logic [LAST_STAGE:0]  last_col_held;
  logic [LAST_STAGE:0]  first_row_held;
  logic [LAST_STAGE:0]  last_row_held;
  logic [1:0]           count_held [LAST_STAGE + 1];
  logic                 record_clk;

  job_t                 job_held [H_JOB_STAGE + 1];
  mix_t                 mix_held [H_MIX_STAGE + 1];
  logic [29:0]          copy_held [LAST_STAGE + 1];
  logic [29:0]          diagonal_held [D_STAGE:LAST_STAGE];
  logic [29:0]          poly_d_held;
  logic                 flag_d_held;

  logic [29:0]          mix_poly;
  logic                 mix_flag;
  logic                 use_poly;
  logic [2:0][10:0]     difference;
  logic [10:0]          luma_forward;
  logic [10:0]          luma_backward;

  logic [2:0][10:0]     difference_held [1:7];
  logic [29:0]          poly_held [1:8];
  logic [9:0]           magnitude;
  logic [25:0]          slope_product;
  logic [17:0]          scaled;
  logic                 scaled_beyond;
  logic [11:0]          scaled_low;
  logic [10:0]          curve_held [3:6];
  logic signed [11:0]   upper_held [3:6];
  logic [9:0]           lower_held [3:6];
  logic [9:0]           confidence;
  logic signed [20:0]   weighted [3];
  logic [19:0]          blend_sum [3];
  logic [29:0]          blend_result;

  logic                 v_enable;
  logic                 h_enable;
  logic                 v_clk;
  logic                 h_clk;

  assign record_valid = res_valid && tap_valid;
  assign record_flags = {1'b0, res_flag_d} + {1'b0, res_flag_v} + {1'b0, res_flag_h};

  // SLOT PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delay <= '0;
    end else begin
      tick_delay <= {tick_delay[SLOT - 2:1], tick};
    end
  end

  assign phase = {tick_delay, tick};

  // RECORD CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_held <= '0;
      first_col_held <= '0;
      last_col_held <= '0;
      first_row_held <= '0;
      last_row_held <= '0;
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        count_held[stage] <= 2'd0;
      end
    end else if (tick) begin
      valid_held <= {valid_held[LAST_STAGE - 1:0], record_valid};
      first_col_held <= {first_col_held[LAST_STAGE - 1:0], tap_first_col};
      last_col_held <= {last_col_held[LAST_STAGE - 1:0], tap_last_col};
      first_row_held <= {first_row_held[LAST_STAGE - 1:0], tap_first_row};
      last_row_held <= {last_row_held[LAST_STAGE - 1:0], tap_last_row};
      count_held[0] <= record_valid ? record_flags : 2'd0;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        count_held[stage] <= count_held[stage - 1];
      end
    end
  end

  // RECORD DATA
  // The data stages move together on the tick; the valid bits above say which of them hold records.
  edi_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    job_held[0] <= '{weights_v: res_w_v, weights_h: res_w_h, p10: tap_p10, p01: tap_p01};
    mix_held[0] <= '{poly_v: tap_poly_v, poly_h: tap_poly_h, flag_v: res_flag_v, flag_h: res_flag_h};
    copy_held[0] <= tap_p00;
    poly_d_held <= tap_poly_d;
    flag_d_held <= res_flag_d;
    for (int stage = 1; stage <= H_JOB_STAGE; stage++) begin
      job_held[stage] <= job_held[stage - 1];
    end
    for (int stage = 1; stage <= H_MIX_STAGE; stage++) begin
      mix_held[stage] <= mix_held[stage - 1];
    end
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      copy_held[stage] <= copy_held[stage - 1];
    end
    diagonal_held[D_STAGE] <= diag_here;
    for (int stage = D_STAGE + 1; stage <= LAST_STAGE; stage++) begin
      diagonal_held[stage] <= diagonal_held[stage - 1];
    end
  end

  // WEIGHT APPLICATION JOBS
  // D comes straight from the records at the tick; V and H take the final D from the diagonal buffer.
  always_comb begin
    if (tick) begin
      apply_weights = res_w_d;
      apply_taps = {tap_p11, tap_p01, tap_p10, tap_p00};
    end else if (phase[V_JOB % SLOT]) begin
      apply_weights = job_held[V_JOB_STAGE].weights_v;
      apply_taps = {diag_here, diag_left, job_held[V_JOB_STAGE].p01, copy_held[V_JOB_STAGE]};
    end else begin
      apply_weights = job_held[H_JOB_STAGE].weights_h;
      apply_taps = {diag_here, diag_up, job_held[H_JOB_STAGE].p10, copy_held[H_JOB_STAGE]};
    end
  end

  // DIAGONAL BUFFER ACCESS
  assign diag_lookup = phase[LOOKUP % SLOT] && valid_held[LOOKUP_STAGE];
  assign diag_first_col = first_col_held[LOOKUP_STAGE];
  assign diag_first_row = first_row_held[LOOKUP_STAGE];
  assign diag_store = phase[D_FINAL % SLOT] && valid_held[STORE_STAGE];
  assign diag_store_data = blend_result;

  // DIFFERENCE
  // A flagged solve, or EDI_ENABLE low, blends with zero difference and so returns the polyphase result.
  always_comb begin
    if (phase[D_MIX % SLOT]) begin
      mix_poly = poly_d_held;
      mix_flag = flag_d_held;
    end else if (phase[V_MIX % SLOT]) begin
      mix_poly = mix_held[V_MIX_STAGE].poly_v;
      mix_flag = mix_held[V_MIX_STAGE].flag_v;
    end else begin
      mix_poly = mix_held[H_MIX_STAGE].poly_h;
      mix_flag = mix_held[H_MIX_STAGE].flag_h;
    end
  end

  assign use_poly = mix_flag || !back_cfg.edi_enable;

  // BLEND STAGE CLOCKS
  // Only the mix cycles of D, V and H carry a job, so the stage that a job reaches k cycles after its mix loads
  // only k cycles after one of them. The slot repeats every SLOT cycles, so the same enable returns after SLOT
  // stages, and those stages share a gate.
  localparam int STAGE_GATES = (SLOT < BLEND_LATENCY) ? SLOT : BLEND_LATENCY;

  logic [STAGE_GATES-1:0] stage_clk;

  for (genvar delay = 0; delay < STAGE_GATES; delay++) begin : g_stage_gate
    edi_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase[(D_MIX + delay) % SLOT] || phase[(V_MIX + delay) % SLOT] || phase[(H_MIX + delay) % SLOT]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[delay])
    );
  end

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      difference[component] = {1'b0, apply_result[10 * component +: 10]} - {1'b0, mix_poly[10 * component +: 10]};
    end
  end

  assign luma_forward = {1'b0, apply_result[9:0]} - {1'b0, mix_poly[9:0]};
  assign luma_backward = {1'b0, mix_poly[9:0]} - {1'b0, apply_result[9:0]};

  always_ff @(posedge stage_clk[0]) begin
    magnitude <= luma_forward[10] ? luma_backward[9:0] : luma_forward[9:0];
  end

  for (genvar stage = 1; stage <= 8; stage++) begin : g_carry
    logic [29:0] poly_q;

    if (stage == 1) begin : g_load
      always_ff @(posedge stage_clk[0]) poly_q <= mix_poly;
    end else begin : g_hop
      always_ff @(posedge stage_clk[(stage - 1) % SLOT]) poly_q <= poly_held[stage - 1];
    end

    assign poly_held[stage] = poly_q;

    if (stage <= 7) begin : g_difference
      logic [2:0][10:0] difference_q;

      if (stage == 1) begin : g_load
        always_ff @(posedge stage_clk[0]) difference_q <= use_poly ? '0 : difference;
      end else begin : g_hop
        always_ff @(posedge stage_clk[(stage - 1) % SLOT]) difference_q <= difference_held[stage - 1];
      end

      assign difference_held[stage] = difference_q;
    end
  end

  // CURVE
  assign slope_product = back_cfg.blend_slope * magnitude;

  always_ff @(posedge stage_clk[1 % SLOT]) begin
    scaled <= slope_product[25:8];
  end

  assign scaled_beyond = (scaled > 18'd2266);
  assign scaled_low = scaled[11:0];

  // ITERATIONS
  for (genvar stage = 3; stage <= 6; stage++) begin : g_iteration
    logic [10:0]        curve_q;
    logic signed [11:0] upper_q;
    logic [9:0]         lower_q;

    if (stage == 3) begin : g_first
      // The curve is max(1242 - scaled, -1024) and the first iteration starts from upper 1024 and lower 0,
      // so curve, upper and lower after it follow from scaled alone.
      always_ff @(posedge stage_clk[2 % SLOT]) begin
        if (scaled >= 18'd1242) begin
          curve_q <= 11'd0;
          lower_q <= 10'd62;
        end else if (scaled <= 18'd218) begin
          curve_q <= 11'd1024;
          lower_q <= 10'd574;
        end else begin
          curve_q <= 11'(12'd1242 - scaled_low);
          lower_q <= 10'((12'd1366 - scaled_low) >> 1);
        end

        if (scaled_beyond) begin
          upper_q <= -12'sd62;
        end else begin
          upper_q <= 12'(signed'(13'sd2142 - signed'({1'b0, scaled_low})) >>> 1);
        end
      end
    end else begin : g_later
      localparam logic signed [12:0] DELTA = 13'sd124 >>> (2 * (stage - 3));

      logic signed [12:0] curve;
      logic signed [12:0] upper;
      logic signed [12:0] lower;
      logic               below_upper;
      logic               below_lower;
      logic               upper_below_lower;
      logic signed [12:0] limited;
      logic signed [12:0] lower_raised;
      logic signed [12:0] next_upper;
      logic signed [12:0] next_lower;

      assign curve = signed'({2'b00, curve_held[stage - 1]});
      assign upper = 13'(upper_held[stage - 1]);
      assign lower = signed'({3'b000, lower_held[stage - 1]});

      // Three compares side by side pick max(min(curve, upper), lower) in one mux level.
      assign below_upper = (curve < upper);
      assign below_lower = (curve < lower);
      assign upper_below_lower = (upper < lower);
      assign limited = below_upper ? (below_lower ? lower : curve) : (upper_below_lower ? lower : upper);
      assign lower_raised = lower + DELTA;
      assign next_upper = (curve + upper - DELTA) >>> 1;
      assign next_lower = (limited + lower_raised) >>> 1;

      always_ff @(posedge stage_clk[(stage - 1) % SLOT]) begin
        curve_q <= limited[10:0];
        upper_q <= next_upper[11:0];
        lower_q <= next_lower[9:0];
      end
    end

    assign curve_held[stage] = curve_q;
    assign upper_held[stage] = upper_q;
    assign lower_held[stage] = lower_q;
  end

  // CONFIDENCE
  // After the last iteration the curve never lies below the lower bound, and the final clamp to 0..1024
  // never acts (every slope and difference leaves the result within 80..1023), so neither is built.
  always_ff @(posedge stage_clk[6 % SLOT]) begin
    if (signed'({2'b00, curve_held[6]}) < 13'(upper_held[6])) begin
      confidence <= curve_held[6][9:0];
    end else if (upper_held[6] < signed'({2'b00, lower_held[6]})) begin
      confidence <= lower_held[6];
    end else begin
      confidence <= upper_held[6][9:0];
    end
  end

  // BLEND
  always_ff @(posedge stage_clk[7 % SLOT]) begin
    for (int component = 0; component < 3; component++) begin
      weighted[component] <= signed'({1'b0, confidence}) * signed'(difference_held[7][component]);
    end
  end

  // The result lies between the polyphase and EDI values, so a 20-bit sum holds it exactly.
  always_comb begin
    for (int component = 0; component < 3; component++) begin
      blend_sum[component] = {poly_held[8][10 * component +: 10], 10'd512} + weighted[component][19:0];
    end
  end

  always_ff @(posedge stage_clk[8 % SLOT]) begin
    for (int component = 0; component < 3; component++) begin
      blend_result[10 * component +: 10] <= blend_sum[component][19:10];
    end
  end

  // OUTPUT RECORD
  assign v_enable = phase[V_FINAL % SLOT] && valid_held[V_FINAL_STAGE];
  assign h_enable = phase[H_FINAL % SLOT] && valid_held[H_FINAL_STAGE];

  edi_clock_gate u_v_gate (
    .clk         (clk),
    .enable      (v_enable),
    .test_enable (scan_en),
    .gated_clk   (v_clk)
  );

  edi_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (h_enable),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  always_ff @(posedge v_clk) begin
    out_v <= blend_result;
  end

  always_ff @(posedge h_clk) begin
    out_h <= blend_result;
  end

  assign out_valid = valid_held[LAST_STAGE];
  assign out_first_col = first_col_held[LAST_STAGE];
  assign out_last_col = last_col_held[LAST_STAGE];
  assign out_first_row = first_row_held[LAST_STAGE];
  assign out_last_row = last_row_held[LAST_STAGE];
  assign out_copy = copy_held[LAST_STAGE];
  assign out_d = diagonal_held[LAST_STAGE];
  assign cond_flag_count = count_held[LAST_STAGE];

  // FRAME END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_frame_done <= 1'b0;
    end else begin
      back_frame_done <= phase[SLOT - 1] && valid_held[LAST_STAGE] && last_row_held[LAST_STAGE] && last_col_held[LAST_STAGE];
    end
  end

  // CHECKS
  // Scan shift and capture load the registers from the chains, so the checks stay off from scan_en until the next
  // reset.
  logic scan_since_reset;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scan_since_reset <= 1'b0;
    else scan_since_reset <= scan_since_reset | scan_en;
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_since_reset) tick |-> (res_valid == tap_valid));

endmodule
