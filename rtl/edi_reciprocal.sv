// Pivot reciprocal by a seed table and one Newton step, seven cycles from pivot to result.
module edi_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic [6:0]         step_clk,   // gated clocks that rise 0 to 6 cycles after valid
  input  logic signed [19:0] pivot,
  output logic        [15:0] mantissa,   // 1 / (pivot / 2^16) = mantissa * 2^-exponent
  output logic        [4:0]  exponent
);

  // CONTROL
  logic [3:1] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[2:1], valid};
    end
  end

  // CLAMP AND LEADING ONE
  logic [18:0] clamped;
  logic [4:0]  leading;
  logic [18:0] pivot_q;
  logic [4:0]  exponent_q;

  always_comb begin
    clamped = (pivot > 20'sd0) ? pivot[18:0] : 19'd1;
    leading = '0;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (clamped[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge step_clk[0]) begin
    pivot_q <= clamped;
    exponent_q <= leading;
  end

  // NORMALISE TO 16 BITS
  logic [18:0] normalised;
  logic [15:0] mantissa_in;

  assign normalised = pivot_q << (5'd18 - exponent_q);

  always_ff @(posedge step_clk[1]) begin
    mantissa_in <= normalised[18:3];
  end

  // SEED TABLE
  logic [15:0] seed_next;
  logic [15:0] seed;

  always_comb begin
    unique case (mantissa_in[14:9])
      6'd0: seed_next = 16'd65027;
      6'd1: seed_next = 16'd64035;
      6'd2: seed_next = 16'd63072;
      6'd3: seed_next = 16'd62137;
      6'd4: seed_next = 16'd61230;
      6'd5: seed_next = 16'd60349;
      6'd6: seed_next = 16'd59493;
      6'd7: seed_next = 16'd58661;
      6'd8: seed_next = 16'd57852;
      6'd9: seed_next = 16'd57065;
      6'd10: seed_next = 16'd56299;
      6'd11: seed_next = 16'd55553;
      6'd12: seed_next = 16'd54827;
      6'd13: seed_next = 16'd54120;
      6'd14: seed_next = 16'd53430;
      6'd15: seed_next = 16'd52758;
      6'd16: seed_next = 16'd52103;
      6'd17: seed_next = 16'd51463;
      6'd18: seed_next = 16'd50840;
      6'd19: seed_next = 16'd50231;
      6'd20: seed_next = 16'd49636;
      6'd21: seed_next = 16'd49056;
      6'd22: seed_next = 16'd48489;
      6'd23: seed_next = 16'd47934;
      6'd24: seed_next = 16'd47393;
      6'd25: seed_next = 16'd46863;
      6'd26: seed_next = 16'd46345;
      6'd27: seed_next = 16'd45839;
      6'd28: seed_next = 16'd45343;
      6'd29: seed_next = 16'd44858;
      6'd30: seed_next = 16'd44384;
      6'd31: seed_next = 16'd43919;
      6'd32: seed_next = 16'd43464;
      6'd33: seed_next = 16'd43018;
      6'd34: seed_next = 16'd42581;
      6'd35: seed_next = 16'd42153;
      6'd36: seed_next = 16'd41734;
      6'd37: seed_next = 16'd41323;
      6'd38: seed_next = 16'd40920;
      6'd39: seed_next = 16'd40524;
      6'd40: seed_next = 16'd40136;
      6'd41: seed_next = 16'd39756;
      6'd42: seed_next = 16'd39383;
      6'd43: seed_next = 16'd39016;
      6'd44: seed_next = 16'd38657;
      6'd45: seed_next = 16'd38304;
      6'd46: seed_next = 16'd37957;
      6'd47: seed_next = 16'd37617;
      6'd48: seed_next = 16'd37282;
      6'd49: seed_next = 16'd36954;
      6'd50: seed_next = 16'd36631;
      6'd51: seed_next = 16'd36314;
      6'd52: seed_next = 16'd36002;
      6'd53: seed_next = 16'd35696;
      6'd54: seed_next = 16'd35394;
      6'd55: seed_next = 16'd35098;
      6'd56: seed_next = 16'd34807;
      6'd57: seed_next = 16'd34521;
      6'd58: seed_next = 16'd34239;
      6'd59: seed_next = 16'd33961;
      6'd60: seed_next = 16'd33689;
      6'd61: seed_next = 16'd33420;
      6'd62: seed_next = 16'd33156;
      6'd63: seed_next = 16'd32896;
    endcase
  end

  always_ff @(posedge step_clk[2]) begin
    seed <= seed_next;
  end

  // SHARED MULTIPLIER
  // The seed multiplies the normalised pivot in cycle 3 and the product's upper half in cycle 5.
  logic [15:0] multiplier;
  logic [15:0] product_high;
  logic [23:0] partial_low;
  logic [23:0] partial_high;

  assign multiplier = valid_delay[3] ? mantissa_in : product_high;

  always_ff @(posedge clk) begin
    partial_low <= seed * multiplier[7:0];
    partial_high <= seed * multiplier[15:8];
  end

  // FIRST PRODUCT
  logic [31:0] product;

  assign product = {8'd0, partial_low} + {partial_high, 8'd0};

  always_ff @(posedge step_clk[4]) begin
    product_high <= product[31:16];
  end

  // NEWTON STEP
  // seed * (2^16 - product_high) is formed as seed * 2^16 minus the second product.
  logic [32:0] refined;
  logic [4:0]  exponent_hold;

  assign refined = {1'b0, seed, 16'd0} - {9'd0, partial_low} - {1'b0, partial_high, 8'd0};

  always_ff @(posedge step_clk[5]) begin
    exponent_hold <= exponent_q;
  end

  always_ff @(posedge step_clk[6]) begin
    mantissa <= refined[30:15];
    exponent <= exponent_hold;
  end

endmodule
