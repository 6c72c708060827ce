// ============================================================================
// dmi_fadd.sv : solver float add, two stages, truncating
// ============================================================================
module dmi_fadd
  import dmi_pkg::*;
(
  input  logic   clk,
  input  float_t a,
  input  float_t b,
  output float_t y
);

  // Order by magnitude, a wins a tie. A zero operand is the smaller one and
  // aligns to nothing, so the other operand passes unchanged. Both
  // alignments are formed before the order is known to keep the swap select
  // off the shifter path.
  logic                 a_zero;
  logic                 b_zero;
  logic                 b_larger;
  logic                 swap;
  logic [FLOAT_EXP_W:0] a_minus_b;
  logic [FLOAT_EXP_W:0] b_minus_a;
  logic [17:0]          aligned_a;
  logic [17:0]          aligned_b;
  float_t               bigger;
  logic [17:0]          aligned;

  assign a_zero    = !a.mantissa[15];
  assign b_zero    = !b.mantissa[15];
  assign a_minus_b = {a.exponent[FLOAT_EXP_W-1], a.exponent} - {b.exponent[FLOAT_EXP_W-1], b.exponent};
  assign b_minus_a = {b.exponent[FLOAT_EXP_W-1], b.exponent} - {a.exponent[FLOAT_EXP_W-1], a.exponent};
  assign b_larger  = {!b.exponent[FLOAT_EXP_W-1], b.exponent[FLOAT_EXP_W-2:0], b.mantissa}
                   > {!a.exponent[FLOAT_EXP_W-1], a.exponent[FLOAT_EXP_W-2:0], a.mantissa};
  assign swap      = a_zero || (!b_zero && b_larger);

  // Align, two guard bits
  always_comb begin
    if (a_zero || b_zero || a_minus_b[FLOAT_EXP_W] || a_minus_b > 17) begin
      aligned_b = '0;
    end else begin
      aligned_b = {b.mantissa, 2'b00} >> a_minus_b[4:0];
    end
    if (a_zero || b_zero || b_minus_a[FLOAT_EXP_W] || b_minus_a > 17) begin
      aligned_a = '0;
    end else begin
      aligned_a = {a.mantissa, 2'b00} >> b_minus_a[4:0];
    end
  end

  assign bigger  = swap ? b : a;
  assign aligned = swap ? aligned_a : aligned_b;

  logic                          sign_q;
  logic signed [FLOAT_EXP_W-1:0] exponent_q;
  logic [15:0]                   mantissa_q;
  logic [17:0]                   aligned_q;
  logic                          subtract_q;

  always_ff @(posedge clk) begin
    sign_q     <= bigger.sign;
    exponent_q <= bigger.exponent;
    mantissa_q <= bigger.mantissa;
    aligned_q  <= aligned;
    subtract_q <= a.sign != b.sign;
  end

  // Add and normalise
  logic [18:0]                   total;
  logic [4:0]                    leading;
  logic [18:0]                   normalised;
  logic signed [FLOAT_EXP_W-1:0] exponent;

  always_comb begin
    if (subtract_q) begin
      total = {1'b0, mantissa_q, 2'b00} - {1'b0, aligned_q};
    end else begin
      total = {1'b0, mantissa_q, 2'b00} + {1'b0, aligned_q};
    end
  end

  always_comb begin
    leading = 5'd19;
    for (int i = 0; i < 19; i++) begin
      if (total[i]) begin
        leading = 5'(18 - i);
      end
    end
  end

  assign normalised = total << leading;
  assign exponent   = exponent_q + 1'b1 - FLOAT_EXP_W'(leading);

  always_comb begin
    if (total == '0) begin
      y = '0;
    end else begin
      y.sign     = sign_q;
      y.exponent = exponent;
      y.mantissa = normalised[18:3];
    end
  end

endmodule
