// ============================================================================
// dmi_fmul.sv : solver float multiply, two stages, truncating
// ============================================================================
module dmi_fmul
  import dmi_pkg::*;
(
  input  logic   clk,
  input  float_t a,
  input  float_t b,
  output float_t y
);

  // Carry-save tree, 16 rows down to 2 in six levels of full adders
  localparam int LEVELS = 7;
  localparam int ROWS [LEVELS] = '{16, 11, 8, 6, 4, 3, 2};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [31:0] rows [ROWS[level]];
    if (level == 0) begin : g_partial
      for (genvar i = 0; i < 16; i++) begin : g_row
        assign rows[i] = b.mantissa[i] ? (32'(a.mantissa) << i) : 32'd0;
      end
    end else begin : g_reduce
      localparam int TRIPLES = ROWS[level-1] / 3;
      localparam int REST   = ROWS[level-1] - 3 * TRIPLES;
      for (genvar g = 0; g < TRIPLES; g++) begin : g_group
        logic [31:0] x;
        logic [31:0] u;
        logic [31:0] v;
        assign x = g_level[level-1].rows[3*g];
        assign u = g_level[level-1].rows[3*g+1];
        assign v = g_level[level-1].rows[3*g+2];
        assign rows[2*g]   = x ^ u ^ v;
        assign rows[2*g+1] = ((x & u) | (x & v) | (u & v)) << 1;
      end
      for (genvar r = 0; r < REST; r++) begin : g_rest
        assign rows[2*TRIPLES+r] = g_level[level-1].rows[3*TRIPLES+r];
      end
    end
  end

  logic [31:0]                   sum_q;
  logic [31:0]                   carry_q;
  logic                          sign_q;
  logic signed [FLOAT_EXP_W-1:0] exponent_q;
  logic                          zero_q;

  always_ff @(posedge clk) begin
    sum_q      <= g_level[LEVELS-1].rows[0];
    carry_q    <= g_level[LEVELS-1].rows[1];
    sign_q     <= a.sign ^ b.sign;
    exponent_q <= a.exponent + b.exponent;
    zero_q     <= !(a.mantissa[15] && b.mantissa[15]);
  end

  // Final add and normalise
  logic [31:0] product;

  assign product = sum_q + carry_q;

  always_comb begin
    if (zero_q) begin
      y = '0;
    end else if (product[31]) begin
      y.sign     = sign_q;
      y.exponent = exponent_q + 1'b1;
      y.mantissa = product[31:16];
    end else begin
      y.sign     = sign_q;
      y.exponent = exponent_q;
      y.mantissa = product[30:15];
    end
  end

endmodule
