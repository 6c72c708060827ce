// ============================================================================
// dmi_adder.sv : prefix adder of two to four operands
// ============================================================================
// Kept as its own level, so the mapper times the sum by itself. Inside a
// larger module its area recovery let the sum grow to that module's
// slowest path.
(* keep_hierarchy *)
module dmi_adder #(
  parameter int WIDTH    = 32,
  parameter int OPERANDS = 2
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic [2:0]       carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [63:0] total;

  if (OPERANDS == 2) begin : g_two
    assign total = dmi_pkg::prefix_add(64'(a), 64'(b), carry_in[0], 1'b1);
  end else if (OPERANDS == 3) begin : g_three
    assign total = dmi_pkg::prefix_add3(64'(a), 64'(b), 64'(c), carry_in[0], carry_in[1], 1'b1);
  end else begin : g_four
    assign total = dmi_pkg::prefix_add4(64'(a), 64'(b), 64'(c), 64'(d), carry_in, 1'b1);
  end

  assign sum = total[WIDTH-1:0];

endmodule
