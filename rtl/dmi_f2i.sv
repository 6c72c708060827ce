// ============================================================================
// dmi_f2i.sv : solver float to saturated integer, round half up
// ============================================================================
module dmi_f2i
  import dmi_pkg::*;
#(
  parameter int FRAC      = 0,
  parameter int OUT_W     = 18,
  parameter int MAX_POS   = 65535,
  parameter int MAX_NEG   = 65535,
  parameter bit MAGNITUDE = 1'b0
) (
  input  float_t                   a,
  output logic signed [OUT_W-1:0]  y,
  output logic [18:0]              magnitude,
  output logic [18:0]              magnitude_less,
  output logic [18:0]              scaled,
  output logic                     overflow
);

  // Every limit is below 2^18, so a shift above 3 always saturates
  logic signed [FLOAT_EXP_W:0] shift;
  logic        [18:0]          rounded;
  logic                        saturate;

  assign shift    = {a.exponent[FLOAT_EXP_W-1], a.exponent} + (FLOAT_EXP_W + 1)'(FRAC - 14);
  assign saturate = a.mantissa[15] && (shift > 3);

  // scaled = floor(M * 2^(E - 14 + FRAC)), one bit below the rounding point
  always_comb begin
    if (shift >= 0) begin
      scaled = {3'b000, a.mantissa} << shift[1:0];
    end else if (shift < -16) begin
      scaled = '0;
    end else begin
      scaled = {3'b000, a.mantissa} >> (-shift);
    end
  end

  assign rounded = (scaled + 1'b1) >> 1;

  // Magnitude outputs for a caller that clamps and signs the result itself.
  // magnitude_less is the magnitude less one, formed beside the rounding
  // increment, so that a negative result needs no negation after the clamp.
  // scaled is twice the magnitude before rounding: for any integer n,
  // magnitude > n exactly when scaled > 2n, so a caller compares without
  // waiting for the increment.
  if (MAGNITUDE) begin : g_magnitude
    assign y              = '0;
    assign magnitude      = rounded;
    assign magnitude_less = (scaled - 1'b1) >> 1;
    assign overflow       = saturate;
  end else begin : g_value
    assign magnitude      = '0;
    assign magnitude_less = '0;
    assign overflow       = 1'b0;

    always_comb begin
      if (a.sign) begin
        if (saturate || 32'(rounded) > MAX_NEG) begin
          y = -OUT_W'(MAX_NEG);
        end else begin
          y = -OUT_W'(rounded);
        end
      end else begin
        if (saturate || 32'(rounded) > MAX_POS) begin
          y = OUT_W'(MAX_POS);
        end else begin
          y = OUT_W'(rounded);
        end
      end
    end
  end

endmodule
