// ============================================================================
// dmi_flag.sv : corner gradient disagreement test of one cell
// ============================================================================
module dmi_flag (
  input  logic               clk,
  input  logic               rst_n,
  input  dmi_pkg::map_word_t a,
  input  dmi_pkg::map_word_t b,
  input  dmi_pkg::map_word_t c,
  input  dmi_pkg::map_word_t d,
  input  logic [15:0]        threshold,
  output logic               flagged
);

  logic [16:0] distance_ab;
  logic [16:0] distance_cd;
  logic [16:0] distance_ac;
  logic [16:0] distance_bd;
  logic [16:0] distance_ab_q;
  logic [16:0] distance_cd_q;
  logic [16:0] distance_ac_q;
  logic [16:0] distance_bd_q;

  // Delays take no part in the test
  logic unused_delays;

  assign unused_delays = ^{a.delay, b.delay, c.delay, d.delay};

  // Manhattan distance of two corner gradients
  function automatic logic [16:0] distance(input logic signed [14:0] first_x, input logic signed [14:0] first_z,
                                           input logic signed [14:0] second_x, input logic signed [14:0] second_z);
    logic signed [15:0] step_x;
    logic signed [15:0] step_z;
    logic [15:0]        size_x;
    logic [15:0]        size_z;
    step_x = 16'(first_x) - 16'(second_x);
    step_z = 16'(first_z) - 16'(second_z);
    size_x = step_x[15] ? 16'(-step_x) : 16'(step_x);
    size_z = step_z[15] ? 16'(-step_z) : 16'(step_z);
    return 17'(size_x) + 17'(size_z);
  endfunction

  assign distance_ab = distance(a.grad_x, a.grad_z, b.grad_x, b.grad_z);
  assign distance_cd = distance(c.grad_x, c.grad_z, d.grad_x, d.grad_z);
  assign distance_ac = distance(a.grad_x, a.grad_z, c.grad_x, c.grad_z);
  assign distance_bd = distance(b.grad_x, b.grad_z, d.grad_x, d.grad_z);

  // Distances registered, so the test takes one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_ab_q <= '0;
      distance_cd_q <= '0;
      distance_ac_q <= '0;
      distance_bd_q <= '0;
    end else begin
      distance_ab_q <= distance_ab;
      distance_cd_q <= distance_cd;
      distance_ac_q <= distance_ac;
      distance_bd_q <= distance_bd;
    end
  end

  // Flagged when any distance exceeds the threshold
  assign flagged = (distance_ab_q > 17'(threshold)) | (distance_cd_q > 17'(threshold))
                 | (distance_ac_q > 17'(threshold)) | (distance_bd_q > 17'(threshold));

endmodule
