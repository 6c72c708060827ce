// ============================================================================
// step_proof.sv : proof target for the scaled output of dmi_f2i
// ============================================================================
// Stage 26 of the solver clamps and classifies the Newton step from the
// unrounded value of u_f2i_step instead of its rounded magnitude. ok is 1
// for every float a and every 16-bit n exactly when the three identities
// that it uses hold:
//   magnitude > n   exactly when  scaled > 2n   (clamp against the limit)
//   magnitude <= n  exactly when  scaled <= 2n  (step against the tolerance)
//   magnitude != 0  exactly when  scaled != 0   (sign tests of the step)
module step_proof
  import dmi_pkg::*;
(
  input  float_t      a,
  input  logic [15:0] n,
  output logic        ok
);
  logic [18:0] magnitude;
  logic [18:0] scaled;

  dmi_f2i #(
    .FRAC      (0),
    .OUT_W     (18),
    .MAX_POS   (65535),
    .MAX_NEG   (65535),
    .MAGNITUDE (1'b1)
  ) u_f2i (
    .a              (a),
    .y              (),
    .magnitude      (magnitude),
    .magnitude_less (),
    .scaled         (scaled),
    .overflow       ()
  );

  assign ok = ((magnitude > 19'(n)) == (scaled > {2'b00, n, 1'b0}))
           && ((magnitude <= 19'(n)) == (scaled <= {2'b00, n, 1'b0}))
           && ((magnitude != '0) == (scaled != '0));
endmodule
