// One solver lane: normalisation, LDL^T factorisation and back substitution of a 4x4 symmetric system.
module edi_solver_lane (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [13:0][23:0]      terms,
  input  logic [3:0]             cond_shift,
  output logic                   done,
  output logic [3:0][17:0]       weights,
  output logic                   flag
);

  localparam int LATENCY = edi_pkg::LANE_LATENCY;
  localparam int OUTPUT_LOAD = LATENCY - 1;
  localparam int MULTIPLIERS = 8;

  localparam logic [1:0] WIDTH_18 = 2'd0;
  localparam logic [1:0] WIDTH_20 = 2'd1;
  localparam logic [1:0] WIDTH_FULL = 2'd2;

  // Index of the copy of a value loaded at cycle load that is valid at cycle read. A value is copied to the
  // next register of its chain every five cycles, because the next solve may reload a register five cycles later.
  function automatic int hop(input int load, input int read);
    return (read - load - 1) / 5;
  endfunction

  function automatic logic signed [24:0] saturate(input logic signed [39:0] value, input logic [1:0] width);
    logic signed [24:0] result;
    result = value[24:0];
    if (width == WIDTH_18) begin
      if (value > 40'sd131071) begin
        result = 25'sd131071;
      end else if (value < -40'sd131072) begin
        result = -25'sd131072;
      end
    end else if (width == WIDTH_20) begin
      if (value > 40'sd524287) begin
        result = 25'sd524287;
      end else if (value < -40'sd524288) begin
        result = -25'sd524288;
      end
    end
    return result;
  endfunction

  // SOLVE PHASE
  logic [LATENCY:1] phase;
  logic [LATENCY:0] at;
  logic             busy;
  logic             gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= at[LATENCY-1:0];
    end
  end

  assign at = {phase, start};
  assign busy = |at[OUTPUT_LOAD:0];
  assign done = phase[LATENCY];

  edi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LOAD CLOCKS
  // A register that loads in one phase of the solve takes that phase's gated clock, so it is clocked once per
  // solve, and the reciprocals take the clocks of their steps from here. Every phase that loads lies within busy.
  // No register loads in phases 58 and 61, so they have no gate. Each copy of a value is a register of its own in
  // a generate block, because an array whose elements load on different clocks is read as a multi-port memory.
  localparam logic [OUTPUT_LOAD:0] LOAD_PHASES = ~(((OUTPUT_LOAD + 1)'(1) << 58) | ((OUTPUT_LOAD + 1)'(1) << 61));

  logic [OUTPUT_LOAD:0] load_clk;

  for (genvar step = 0; step <= OUTPUT_LOAD; step++) begin : g_load_gate
    if (LOAD_PHASES[step]) begin : g_gate
      edi_clock_gate u_gate (
        .clk         (clk),
        .enable      (at[step]),
        .test_enable (scan_en),
        .gated_clk   (load_clk[step])
      );
    end else begin : g_idle
      assign load_clk[step] = 1'b0;
    end
  end

  // SHARED EXPONENT
  logic [23:0]       combined;
  logic [4:0]        leading;
  logic [13:0][23:0] terms_q;
  logic [4:0]        shift_q;
  logic [3:0]        cond_shift_q;

  always_comb begin
    combined = '0;
    for (int index = 0; index < 14; index++) begin
      combined = combined | terms[index];
    end
    leading = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (combined[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge load_clk[0]) begin
    terms_q <= terms;
    shift_q <= 5'd23 - leading;
    cond_shift_q <= cond_shift;
  end

  // NORMALISE TO 16 BITS
  // Three shifters take the fourteen terms over cycles 1 to 5, diagonal terms first.
  logic [2:0][23:0] shifter_in;
  logic [2:0][15:0] normal;

  always_comb begin
    shifter_in[0] = ({24{at[1]}} & terms_q[0]) | ({24{at[2]}} & terms_q[9]) | ({24{at[3]}} & terms_q[1])
                  | ({24{at[4]}} & terms_q[2]) | ({24{at[5]}} & terms_q[3]);
    shifter_in[1] = ({24{at[1]}} & terms_q[4]) | ({24{at[2]}} & terms_q[5]) | ({24{at[3]}} & terms_q[6])
                  | ({24{at[4]}} & terms_q[13]) | ({24{at[5]}} & terms_q[11]);
    shifter_in[2] = ({24{at[1]}} & terms_q[7]) | ({24{at[2]}} & terms_q[12]) | ({24{at[3]}} & terms_q[10])
                  | ({24{at[5]}} & terms_q[8]);
  end

  for (genvar shifter = 0; shifter < 3; shifter++) begin : g_shifter
    logic [46:0] shifted;
    assign shifted = {23'd0, shifter_in[shifter]} << shift_q;
    assign normal[shifter] = shifted[23:8];
  end

  logic [15:0] r00;
  logic [15:0] r11;
  logic [15:0] r22;
  logic [15:0] r33;
  logic [15:0] l10 [3];
  logic [15:0] l20 [3];
  logic [15:0] l30 [3];
  logic [15:0] l21 [3];
  logic [15:0] l31 [3];
  logic [15:0] l32 [3];
  logic [15:0] rhs0 [3];
  logic [15:0] rhs1 [3];
  logic [15:0] rhs2 [3];
  logic [15:0] rhs3 [3];

  always_ff @(posedge load_clk[1]) begin
    r00 <= normal[0];
    r11 <= normal[1];
    r22 <= normal[2];
  end

  always_ff @(posedge load_clk[2]) begin
    r33 <= normal[0];
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_term
    logic [15:0] l21_q;
    logic [15:0] rhs2_q;
    logic [15:0] l10_q;
    logic [15:0] l31_q;
    logic [15:0] rhs0_q;
    logic [15:0] l20_q;
    logic [15:0] rhs3_q;
    logic [15:0] l30_q;
    logic [15:0] rhs1_q;
    logic [15:0] l32_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[2]) l21_q <= normal[1];
      always_ff @(posedge load_clk[2]) rhs2_q <= normal[2];
      always_ff @(posedge load_clk[3]) l10_q <= normal[0];
      always_ff @(posedge load_clk[3]) l31_q <= normal[1];
      always_ff @(posedge load_clk[3]) rhs0_q <= normal[2];
      always_ff @(posedge load_clk[4]) l20_q <= normal[0];
      always_ff @(posedge load_clk[4]) rhs3_q <= normal[1];
      always_ff @(posedge load_clk[5]) l30_q <= normal[0];
      always_ff @(posedge load_clk[5]) rhs1_q <= normal[1];
      always_ff @(posedge load_clk[5]) l32_q <= normal[2];
    end else begin : g_hop
      always_ff @(posedge load_clk[2 + 5 * copy]) l21_q <= l21[copy-1];
      always_ff @(posedge load_clk[2 + 5 * copy]) rhs2_q <= rhs2[copy-1];
      always_ff @(posedge load_clk[3 + 5 * copy]) l10_q <= l10[copy-1];
      always_ff @(posedge load_clk[3 + 5 * copy]) l31_q <= l31[copy-1];
      always_ff @(posedge load_clk[3 + 5 * copy]) rhs0_q <= rhs0[copy-1];
      always_ff @(posedge load_clk[4 + 5 * copy]) l20_q <= l20[copy-1];
      always_ff @(posedge load_clk[4 + 5 * copy]) rhs3_q <= rhs3[copy-1];
      always_ff @(posedge load_clk[5 + 5 * copy]) l30_q <= l30[copy-1];
      always_ff @(posedge load_clk[5 + 5 * copy]) rhs1_q <= rhs1[copy-1];
      always_ff @(posedge load_clk[5 + 5 * copy]) l32_q <= l32[copy-1];
    end

    assign l21[copy] = l21_q;
    assign rhs2[copy] = rhs2_q;
    assign l10[copy] = l10_q;
    assign l31[copy] = l31_q;
    assign rhs0[copy] = rhs0_q;
    assign l20[copy] = l20_q;
    assign rhs3[copy] = rhs3_q;
    assign l30[copy] = l30_q;
    assign rhs1[copy] = rhs1_q;
    assign l32[copy] = l32_q;
  end

  // TRACE, RIDGE AND THRESHOLD
  logic [17:0] trace;
  logic [16:0] pivot_first;
  logic [17:0] threshold [8];
  logic [16:0] d11 [2];
  logic [16:0] d22 [3];
  logic [16:0] d33 [3];

  always_ff @(posedge load_clk[3]) begin
    trace <= 18'(r00) + 18'(r11) + 18'(r22) + 18'(r33);
  end

  always_ff @(posedge load_clk[4]) begin
    pivot_first <= 17'(r00) + 17'(trace[17:10]);
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_threshold
    logic [17:0] threshold_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[4]) threshold_q <= trace >> cond_shift_q;
    end else begin : g_hop
      always_ff @(posedge load_clk[4 + 5 * copy]) threshold_q <= threshold[copy-1];
    end

    assign threshold[copy] = threshold_q;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_first_diagonal
    logic [16:0] d11_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[6]) d11_q <= 17'(r11) + 17'(trace[17:10]);
    end else begin : g_hop
      always_ff @(posedge load_clk[6 + 5 * copy]) d11_q <= d11[copy-1];
    end

    assign d11[copy] = d11_q;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_diagonal
    logic [16:0] d22_q;
    logic [16:0] d33_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[6]) d22_q <= 17'(r22) + 17'(trace[17:10]);
      always_ff @(posedge load_clk[6]) d33_q <= 17'(r33) + 17'(trace[17:10]);
    end else begin : g_hop
      always_ff @(posedge load_clk[6 + 5 * copy]) d22_q <= d22[copy-1];
      always_ff @(posedge load_clk[6 + 5 * copy]) d33_q <= d33[copy-1];
    end

    assign d22[copy] = d22_q;
    assign d33[copy] = d33_q;
  end

  // MULTIPLIER RESULTS
  logic signed [24:0] result [MULTIPLIERS];
  logic signed [19:0] pivot [4];

  assign pivot[0] = {3'd0, pivot_first};
  assign pivot[1] = result[0][19:0];
  assign pivot[2] = result[3][19:0];
  assign pivot[3] = result[5][19:0];

  // PIVOT RECIPROCALS
  localparam int PIVOT_TIME [4] = '{5, 18, 31, 44};

  logic [15:0] mantissa [4];
  logic [4:0]  exponent [4];

  for (genvar step = 0; step < 4; step++) begin : g_reciprocal
    edi_reciprocal u_reciprocal (
      .clk      (gated_clk),
      .rst_n    (rst_n),
      .valid    (at[PIVOT_TIME[step]]),
      .step_clk (load_clk[PIVOT_TIME[step] +: 7]),
      .pivot    (pivot[step]),
      .mantissa (mantissa[step]),
      .exponent (exponent[step])
    );
  end

  // CONDITIONING FLAG
  localparam int FLAG_FINAL = hop(44, OUTPUT_LOAD) + 1;

  logic flag_first [3];
  logic flag_second [3];
  logic flag_third [3];
  logic flag_final [FLAG_FINAL];

  for (genvar copy = 0; copy < 3; copy++) begin : g_flag
    logic flag_first_q;
    logic flag_second_q;
    logic flag_third_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[5]) begin
        flag_first_q <= (trace < 18'd16384) || (21'(pivot[0]) <= $signed({3'd0, threshold[hop(4, 5)]}));
      end
      always_ff @(posedge load_clk[18]) begin
        flag_second_q <= flag_first[hop(5, 18)] || (21'(pivot[1]) <= $signed({3'd0, threshold[hop(4, 18)]}));
      end
      always_ff @(posedge load_clk[31]) begin
        flag_third_q <= flag_second[hop(18, 31)] || (21'(pivot[2]) <= $signed({3'd0, threshold[hop(4, 31)]}));
      end
    end else begin : g_hop
      always_ff @(posedge load_clk[5 + 5 * copy]) flag_first_q <= flag_first[copy-1];
      always_ff @(posedge load_clk[18 + 5 * copy]) flag_second_q <= flag_second[copy-1];
      always_ff @(posedge load_clk[31 + 5 * copy]) flag_third_q <= flag_third[copy-1];
    end

    assign flag_first[copy] = flag_first_q;
    assign flag_second[copy] = flag_second_q;
    assign flag_third[copy] = flag_third_q;
  end

  for (genvar copy = 0; copy < FLAG_FINAL; copy++) begin : g_flag_final
    logic flag_final_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[44]) begin
        flag_final_q <= flag_third[hop(31, 44)] || (21'(pivot[3]) <= $signed({3'd0, threshold[hop(4, 44)]}));
      end
    end else begin : g_hop
      always_ff @(posedge load_clk[44 + 5 * copy]) flag_final_q <= flag_final[copy-1];
    end

    assign flag_final[copy] = flag_final_q;
  end

  // FACTORS, UPDATES AND SCALED RIGHT-HAND SIDES
  localparam int W3_COPIES = hop(54, OUTPUT_LOAD) + 1;
  localparam int W2_COPIES = hop(57, OUTPUT_LOAD) + 1;
  localparam int W1_COPIES = hop(60, OUTPUT_LOAD) + 1;

  logic signed [17:0] f10 [9];
  logic signed [17:0] f20 [9];
  logic signed [17:0] f30 [8];
  logic signed [17:0] s0 [8];
  logic signed [19:0] rhs1_step1 [3];
  logic signed [19:0] rhs2_step1 [3];
  logic signed [19:0] rhs3_step1 [3];
  logic signed [19:0] l21_step1 [2];
  logic signed [19:0] l31_step1 [2];
  logic signed [19:0] l22_step1 [2];
  logic signed [19:0] l32_step1 [2];
  logic signed [19:0] l33_step1 [2];
  logic signed [17:0] f21 [6];
  logic signed [17:0] f31 [6];
  logic signed [17:0] s1 [6];
  logic signed [19:0] rhs2_step2 [2];
  logic signed [19:0] l32_step2 [2];
  logic signed [19:0] l33_step2 [2];
  logic signed [19:0] rhs3_step2 [2];
  logic signed [17:0] f32 [3];
  logic signed [17:0] s2 [3];
  logic signed [19:0] rhs3_step3 [2];
  logic signed [17:0] w3 [W3_COPIES];
  logic signed [17:0] w2 [W2_COPIES];
  logic signed [17:0] w1 [W1_COPIES];

  for (genvar copy = 0; copy < 9; copy++) begin : g_first_factor
    logic signed [17:0] f10_q;
    logic signed [17:0] f20_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[15]) f10_q <= result[0][17:0];
      always_ff @(posedge load_clk[16]) f20_q <= result[0][17:0];
    end else begin : g_hop
      always_ff @(posedge load_clk[15 + 5 * copy]) f10_q <= f10[copy-1];
      always_ff @(posedge load_clk[16 + 5 * copy]) f20_q <= f20[copy-1];
    end

    assign f10[copy] = f10_q;
    assign f20[copy] = f20_q;
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_first_scaled
    logic signed [17:0] f30_q;
    logic signed [17:0] s0_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[17]) f30_q <= result[0][17:0];
      always_ff @(posedge load_clk[19]) s0_q <= result[0][17:0];
    end else begin : g_hop
      always_ff @(posedge load_clk[17 + 5 * copy]) f30_q <= f30[copy-1];
      always_ff @(posedge load_clk[19 + 5 * copy]) s0_q <= s0[copy-1];
    end

    assign f30[copy] = f30_q;
    assign s0[copy] = s0_q;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_step
    logic signed [19:0] rhs1_step1_q;
    logic signed [19:0] rhs2_step1_q;
    logic signed [19:0] rhs3_step1_q;
    logic signed [17:0] f32_q;
    logic signed [17:0] s2_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[18]) rhs1_step1_q <= result[1][19:0];
      always_ff @(posedge load_clk[19]) rhs2_step1_q <= result[1][19:0];
      always_ff @(posedge load_clk[20]) rhs3_step1_q <= result[1][19:0];
      always_ff @(posedge load_clk[41]) f32_q <= result[5][17:0];
      always_ff @(posedge load_clk[42]) s2_q <= result[5][17:0];
    end else begin : g_hop
      always_ff @(posedge load_clk[18 + 5 * copy]) rhs1_step1_q <= rhs1_step1[copy-1];
      always_ff @(posedge load_clk[19 + 5 * copy]) rhs2_step1_q <= rhs2_step1[copy-1];
      always_ff @(posedge load_clk[20 + 5 * copy]) rhs3_step1_q <= rhs3_step1[copy-1];
      always_ff @(posedge load_clk[41 + 5 * copy]) f32_q <= f32[copy-1];
      always_ff @(posedge load_clk[42 + 5 * copy]) s2_q <= s2[copy-1];
    end

    assign rhs1_step1[copy] = rhs1_step1_q;
    assign rhs2_step1[copy] = rhs2_step1_q;
    assign rhs3_step1[copy] = rhs3_step1_q;
    assign f32[copy] = f32_q;
    assign s2[copy] = s2_q;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_update
    logic signed [19:0] l21_step1_q;
    logic signed [19:0] l31_step1_q;
    logic signed [19:0] l22_step1_q;
    logic signed [19:0] l32_step1_q;
    logic signed [19:0] l33_step1_q;
    logic signed [19:0] rhs2_step2_q;
    logic signed [19:0] l32_step2_q;
    logic signed [19:0] l33_step2_q;
    logic signed [19:0] rhs3_step2_q;
    logic signed [19:0] rhs3_step3_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[19]) l21_step1_q <= result[2][19:0];
      always_ff @(posedge load_clk[20]) l31_step1_q <= result[2][19:0];
      always_ff @(posedge load_clk[21]) l22_step1_q <= result[2][19:0];
      always_ff @(posedge load_clk[22]) l32_step1_q <= result[2][19:0];
      always_ff @(posedge load_clk[23]) l33_step1_q <= result[2][19:0];
      always_ff @(posedge load_clk[32]) rhs2_step2_q <= result[3][19:0];
      always_ff @(posedge load_clk[32]) l32_step2_q <= result[4][19:0];
      always_ff @(posedge load_clk[33]) l33_step2_q <= result[4][19:0];
      always_ff @(posedge load_clk[34]) rhs3_step2_q <= result[4][19:0];
      always_ff @(posedge load_clk[45]) rhs3_step3_q <= result[5][19:0];
    end else begin : g_hop
      always_ff @(posedge load_clk[19 + 5 * copy]) l21_step1_q <= l21_step1[copy-1];
      always_ff @(posedge load_clk[20 + 5 * copy]) l31_step1_q <= l31_step1[copy-1];
      always_ff @(posedge load_clk[21 + 5 * copy]) l22_step1_q <= l22_step1[copy-1];
      always_ff @(posedge load_clk[22 + 5 * copy]) l32_step1_q <= l32_step1[copy-1];
      always_ff @(posedge load_clk[23 + 5 * copy]) l33_step1_q <= l33_step1[copy-1];
      always_ff @(posedge load_clk[32 + 5 * copy]) rhs2_step2_q <= rhs2_step2[copy-1];
      always_ff @(posedge load_clk[32 + 5 * copy]) l32_step2_q <= l32_step2[copy-1];
      always_ff @(posedge load_clk[33 + 5 * copy]) l33_step2_q <= l33_step2[copy-1];
      always_ff @(posedge load_clk[34 + 5 * copy]) rhs3_step2_q <= rhs3_step2[copy-1];
      always_ff @(posedge load_clk[45 + 5 * copy]) rhs3_step3_q <= rhs3_step3[copy-1];
    end

    assign l21_step1[copy] = l21_step1_q;
    assign l31_step1[copy] = l31_step1_q;
    assign l22_step1[copy] = l22_step1_q;
    assign l32_step1[copy] = l32_step1_q;
    assign l33_step1[copy] = l33_step1_q;
    assign rhs2_step2[copy] = rhs2_step2_q;
    assign l32_step2[copy] = l32_step2_q;
    assign l33_step2[copy] = l33_step2_q;
    assign rhs3_step2[copy] = rhs3_step2_q;
    assign rhs3_step3[copy] = rhs3_step3_q;
  end

  for (genvar copy = 0; copy < 6; copy++) begin : g_second_factor
    logic signed [17:0] f21_q;
    logic signed [17:0] f31_q;
    logic signed [17:0] s1_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[28]) f21_q <= result[3][17:0];
      always_ff @(posedge load_clk[29]) f31_q <= result[3][17:0];
      always_ff @(posedge load_clk[30]) s1_q <= result[3][17:0];
    end else begin : g_hop
      always_ff @(posedge load_clk[28 + 5 * copy]) f21_q <= f21[copy-1];
      always_ff @(posedge load_clk[29 + 5 * copy]) f31_q <= f31[copy-1];
      always_ff @(posedge load_clk[30 + 5 * copy]) s1_q <= s1[copy-1];
    end

    assign f21[copy] = f21_q;
    assign f31[copy] = f31_q;
    assign s1[copy] = s1_q;
  end

  for (genvar copy = 0; copy < W3_COPIES; copy++) begin : g_w3
    logic signed [17:0] w3_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[54]) w3_q <= result[6][17:0];
    end else begin : g_hop
      always_ff @(posedge load_clk[54 + 5 * copy]) w3_q <= w3[copy-1];
    end

    assign w3[copy] = w3_q;
  end

  for (genvar copy = 0; copy < W2_COPIES; copy++) begin : g_w2
    logic signed [17:0] w2_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[57]) w2_q <= result[6][17:0];
    end else begin : g_hop
      always_ff @(posedge load_clk[57 + 5 * copy]) w2_q <= w2[copy-1];
    end

    assign w2[copy] = w2_q;
  end

  for (genvar copy = 0; copy < W1_COPIES; copy++) begin : g_w1
    logic signed [17:0] w1_q;

    if (copy == 0) begin : g_load
      always_ff @(posedge load_clk[60]) w1_q <= result[7][17:0];
    end else begin : g_hop
      always_ff @(posedge load_clk[60 + 5 * copy]) w1_q <= w1[copy-1];
    end

    assign w1[copy] = w1_q;
  end

  // MULTIPLIER OPERANDS
  // Operands and the shift are chosen in the first stage, the subtrahend base in the second stage.
  logic signed [19:0] operand_a [MULTIPLIERS];
  logic signed [17:0] operand_b [MULTIPLIERS];
  logic        [4:0]  shift [MULTIPLIERS];
  logic        [1:0]  width [MULTIPLIERS];
  logic               subtract [MULTIPLIERS];
  logic signed [24:0] base [MULTIPLIERS];

  function automatic logic signed [19:0] pick_a(input logic enable, input logic signed [19:0] value);
    return enable ? value : 20'sd0;
  endfunction

  function automatic logic signed [17:0] pick_b(input logic enable, input logic signed [17:0] value);
    return enable ? value : 18'sd0;
  endfunction

  function automatic logic signed [24:0] pick_base(input logic enable, input logic signed [24:0] value);
    return enable ? value : 25'sd0;
  endfunction

  function automatic logic signed [19:0] positive(input logic [15:0] value);
    return $signed({4'd0, value});
  endfunction

  function automatic logic signed [17:0] scale(input logic [15:0] value);
    return $signed({2'd0, value});
  endfunction

  // Step 0, factors, first update and scaled right-hand side
  always_comb begin
    operand_a[0] = pick_a(at[12], positive(l10[hop(3, 12)])) | pick_a(at[13], positive(l20[hop(4, 13)]))
                 | pick_a(at[14], positive(l30[hop(5, 14)])) | pick_a(at[15], positive(l10[hop(3, 15)]))
                 | pick_a(at[16], positive(rhs0[hop(3, 16)]));
    operand_b[0] = pick_b(at[12] | at[13] | at[14] | at[16], scale(mantissa[0]))
                 | pick_b(at[15], result[0][17:0]);
    shift[0] = ((at[12] | at[13] | at[14]) ? exponent[0] + 5'd4 : 5'd0) | (at[15] ? 5'd12 : 5'd0)
             | (at[16] ? exponent[0] + 5'd2 : 5'd0);
    width[0] = at[15] ? WIDTH_20 : WIDTH_18;
    subtract[0] = at[16];
    base[0] = $signed({8'd0, d11[hop(6, 16)]});
  end

  // Step 0, right-hand side updates
  always_comb begin
    operand_a[1] = pick_a(at[15], positive(rhs0[hop(3, 15)])) | pick_a(at[16], positive(rhs0[hop(3, 16)]))
                 | pick_a(at[17], positive(rhs0[hop(3, 17)]));
    operand_b[1] = result[0][17:0];
    shift[1] = 5'd12;
    width[1] = WIDTH_20;
    subtract[1] = 1'b1;
    base[1] = pick_base(at[16], 25'(positive(rhs1[hop(5, 16)]))) | pick_base(at[17], 25'(positive(rhs2[hop(2, 17)])))
            | pick_base(at[18], 25'(positive(rhs3[hop(4, 18)])));
  end

  // Step 0, matrix updates
  always_comb begin
    operand_a[2] = pick_a(at[16] | at[17], positive(l10[hop(3, 16)])) | pick_a(at[18], positive(l20[hop(4, 18)]))
                 | pick_a(at[19], positive(l20[hop(4, 19)])) | pick_a(at[20], positive(l30[hop(5, 20)]));
    operand_b[2] = pick_b(at[16] | at[17], result[0][17:0]) | pick_b(at[18], f20[hop(16, 18)])
                 | pick_b(at[19], f30[hop(17, 19)]) | pick_b(at[20], f30[hop(17, 20)]);
    shift[2] = 5'd12;
    width[2] = WIDTH_20;
    subtract[2] = 1'b1;
    base[2] = pick_base(at[17], 25'(positive(l21[hop(2, 17)]))) | pick_base(at[18], 25'(positive(l31[hop(3, 18)])))
            | pick_base(at[19], $signed({8'd0, d22[hop(6, 19)]})) | pick_base(at[20], 25'(positive(l32[hop(5, 20)])))
            | pick_base(at[21], $signed({8'd0, d33[hop(6, 21)]}));
  end

  // Step 1, factors, first updates and scaled right-hand side
  always_comb begin
    operand_a[3] = pick_a(at[25], l21_step1[hop(19, 25)]) | pick_a(at[26], l31_step1[hop(20, 26)])
                 | pick_a(at[27], rhs1_step1[hop(18, 27)]) | pick_a(at[28], l21_step1[hop(19, 28)])
                 | pick_a(at[29], rhs1_step1[hop(18, 29)]);
    operand_b[3] = pick_b(at[25] | at[26] | at[27], scale(mantissa[1])) | pick_b(at[28], result[3][17:0])
                 | pick_b(at[29], f21[hop(28, 29)]);
    shift[3] = ((at[25] | at[26]) ? exponent[1] + 5'd4 : 5'd0) | (at[27] ? exponent[1] + 5'd2 : 5'd0)
             | ((at[28] | at[29]) ? 5'd12 : 5'd0);
    width[3] = (at[28] | at[29]) ? WIDTH_20 : WIDTH_18;
    subtract[3] = at[29] | at[30];
    base[3] = pick_base(at[29], 25'(l22_step1[hop(21, 29)])) | pick_base(at[30], 25'(rhs2_step1[hop(19, 30)]));
  end

  // Step 1, remaining updates
  always_comb begin
    operand_a[4] = pick_a(at[29], l21_step1[hop(19, 29)]) | pick_a(at[30], l31_step1[hop(20, 30)])
                 | pick_a(at[31], rhs1_step1[hop(18, 31)]);
    operand_b[4] = pick_b(at[29], result[3][17:0]) | pick_b(at[30], f31[hop(29, 30)])
                 | pick_b(at[31], f31[hop(29, 31)]);
    shift[4] = 5'd12;
    width[4] = WIDTH_20;
    subtract[4] = 1'b1;
    base[4] = pick_base(at[30], 25'(l32_step1[hop(22, 30)])) | pick_base(at[31], 25'(l33_step1[hop(23, 31)]))
            | pick_base(at[32], 25'(rhs3_step1[hop(20, 32)]));
  end

  // Step 2
  always_comb begin
    operand_a[5] = pick_a(at[38], l32_step2[hop(32, 38)]) | pick_a(at[39], rhs2_step2[hop(32, 39)])
                 | pick_a(at[41], l32_step2[hop(32, 41)]) | pick_a(at[42], rhs2_step2[hop(32, 42)]);
    operand_b[5] = pick_b(at[38] | at[39], scale(mantissa[2])) | pick_b(at[41], result[5][17:0])
                 | pick_b(at[42], f32[hop(41, 42)]);
    shift[5] = (at[38] ? exponent[2] + 5'd4 : 5'd0) | (at[39] ? exponent[2] + 5'd2 : 5'd0)
             | ((at[41] | at[42]) ? 5'd12 : 5'd0);
    width[5] = (at[41] | at[42]) ? WIDTH_20 : WIDTH_18;
    subtract[5] = at[42] | at[43];
    base[5] = pick_base(at[42], 25'(l33_step2[hop(33, 42)])) | pick_base(at[43], 25'(rhs3_step2[hop(34, 43)]));
  end

  // Step 3 and the first back substitutions
  always_comb begin
    operand_a[6] = pick_a(at[51], rhs3_step3[hop(45, 51)]) | pick_a(at[54], 20'($signed(result[6][17:0])))
                 | pick_a(at[55], 20'(w3[hop(54, 55)]));
    operand_b[6] = pick_b(at[51], scale(mantissa[3])) | pick_b(at[54], f32[hop(41, 54)])
                 | pick_b(at[55], f31[hop(29, 55)]);
    shift[6] = (at[51] ? exponent[3] + 5'd2 : 5'd0) | ((at[54] | at[55]) ? 5'd12 : 5'd0);
    width[6] = at[55] ? WIDTH_FULL : WIDTH_18;
    subtract[6] = at[55] | at[56];
    base[6] = pick_base(at[55], 25'(s2[hop(42, 55)])) | pick_base(at[56], 25'(s1[hop(30, 56)]));
  end

  // Remaining back substitutions
  always_comb begin
    operand_a[7] = pick_a(at[56], 20'(w3[hop(54, 56)])) | pick_a(at[57], 20'($signed(result[6][17:0])))
                 | pick_a(at[58], 20'(w2[hop(57, 58)])) | pick_a(at[60], 20'($signed(result[7][17:0])));
    operand_b[7] = pick_b(at[56], f30[hop(17, 56)]) | pick_b(at[57], f21[hop(28, 57)])
                 | pick_b(at[58], f20[hop(16, 58)]) | pick_b(at[60], f10[hop(15, 60)]);
    shift[7] = 5'd12;
    width[7] = (at[57] | at[60]) ? WIDTH_18 : WIDTH_FULL;
    subtract[7] = 1'b1;
    base[7] = pick_base(at[57], 25'(s0[hop(19, 57)])) | pick_base(at[58], result[6]) | pick_base(at[59] | at[61], result[7]);
  end

  // PIPELINED MULTIPLIERS
  // Stage 1 forms two partial products, stage 2 adds them (minus from the base for updates), stage 3 shifts
  // and saturates.
  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_multiplier
    logic signed [28:0] partial_low;
    logic signed [28:0] partial_high;
    logic        [4:0]  shift_stage2;
    logic        [4:0]  shift_stage3;
    logic        [1:0]  width_stage2;
    logic        [1:0]  width_stage3;
    logic signed [39:0] low_term;
    logic signed [39:0] high_term;
    logic signed [39:0] base_term;
    logic signed [39:0] sum;
    logic signed [39:0] sum_q;
    logic signed [39:0] shifted;
    logic signed [24:0] result_q;

    always_ff @(posedge gated_clk) begin
      partial_low <= operand_a[unit] * $signed({1'b0, operand_b[unit][8:0]});
      partial_high <= operand_a[unit] * $signed(operand_b[unit][17:9]);
      shift_stage2 <= shift[unit];
      width_stage2 <= width[unit];
    end

    // An update computes base - floor(product / 4096) as floor((base * 4096 + 4095 - product) / 4096).
    assign low_term = subtract[unit] ? ~40'(partial_low) : 40'(partial_low);
    assign high_term = subtract[unit] ? ~(40'(partial_high) <<< 9) : (40'(partial_high) <<< 9);
    assign base_term = subtract[unit] ? {{3{base[unit][24]}}, base[unit], 12'hFFF} + 40'sd2 : 40'sd0;
    assign sum = base_term + low_term + high_term;

    always_ff @(posedge gated_clk) begin
      sum_q <= sum;
      shift_stage3 <= shift_stage2;
      width_stage3 <= width_stage2;
    end

    assign shifted = sum_q >>> shift_stage3;

    always_ff @(posedge gated_clk) begin
      result_q <= saturate(shifted, width_stage3);
    end

    assign result[unit] = result_q;
  end

  // OUTPUT
  logic signed [17:0] w0;

  if (OUTPUT_LOAD == 63) begin : g_w0_direct
    assign w0 = result[7][17:0];
  end else begin : g_w0_chain
    logic signed [17:0] w0_copy [hop(63, OUTPUT_LOAD) + 1];

    for (genvar copy = 0; copy < hop(63, OUTPUT_LOAD) + 1; copy++) begin : g_w0
      logic signed [17:0] w0_q;

      if (copy == 0) begin : g_load
        always_ff @(posedge load_clk[63]) w0_q <= result[7][17:0];
      end else begin : g_hop
        always_ff @(posedge load_clk[63 + 5 * copy]) w0_q <= w0_copy[copy-1];
      end

      assign w0_copy[copy] = w0_q;
    end

    assign w0 = w0_copy[hop(63, OUTPUT_LOAD)];
  end

  always_ff @(posedge load_clk[OUTPUT_LOAD]) begin
    weights[0] <= w0;
    weights[1] <= w1[hop(60, OUTPUT_LOAD)];
    weights[2] <= w2[hop(57, OUTPUT_LOAD)];
    weights[3] <= w3[hop(54, OUTPUT_LOAD)];
    flag <= flag_final[hop(44, OUTPUT_LOAD)];
  end

endmodule
