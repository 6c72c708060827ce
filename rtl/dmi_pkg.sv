// ============================================================================
// dmi_pkg.sv : engine parameters, formats and configuration set
// ============================================================================
package dmi_pkg;

  // Lane count, 1 or 2
  localparam int LANES = 1;

  // Frame and map sizes
  localparam int ELEMENTS         = 64;
  localparam int GROUP_ELEMENTS   = 4;
  localparam int GROUPS           = ELEMENTS / GROUP_ELEMENTS;
  localparam int NODES            = 16;
  localparam int CELLS            = 15;
  localparam int CELL_PIXELS      = 8;
  localparam int MAP_PIXELS       = 120;
  localparam int ELEMENT_ENTRIES  = MAP_PIXELS * MAP_PIXELS;
  localparam int PROFILE_SEGMENTS = 128;

  // Word widths
  localparam int DELAY_W    = 18;
  localparam int GRAD_W     = 15;
  localparam int MAP_W      = DELAY_W + 2 * GRAD_W;
  localparam int POS_W      = 16;
  localparam int ENTRY_W    = 32;

  // Packet types
  localparam logic [7:0] PKT_GEOMETRY   = 8'h01;
  localparam logic [7:0] PKT_VELOCITY   = 8'h02;
  localparam logic [7:0] PKT_THRESHOLDS = 8'h03;
  localparam logic [7:0] PKT_PROFILE    = 8'h04;
  localparam logic [7:0] PKT_CONTROL    = 8'h05;

  // Configuration set
  typedef struct packed {
    logic signed [15:0] x0;
    logic signed [15:0] z0;
    logic signed [15:0] step_x;
    logic signed [15:0] step_z;
    logic signed [15:0] origin_x;
    logic signed [15:0] origin_z;
    logic        [15:0] pitch;
    logic signed [15:0] z_ref;
    logic        [15:0] slowness_wedge;
    logic        [15:0] slowness_part;
    logic        [15:0] flag_threshold;
    logic        [7:0]  tolerance;
    logic        [3:0]  iteration_cap;
    logic        [15:0] seed_min;
    logic        [3:0]  segment_shift;
    logic signed [15:0] x_start;
    logic               stress;
  } config_t;

  // Map word
  typedef struct packed {
    logic        [DELAY_W-1:0] delay;
    logic signed [GRAD_W-1:0]  grad_x;
    logic signed [GRAD_W-1:0]  grad_z;
  } map_word_t;

  // Recompute queue entry
  typedef struct packed {
    logic               parity;
    logic        [5:0]  element;
    logic        [3:0]  cell_row;
    logic        [3:0]  cell_col;
    logic signed [15:0] seed;
  } queue_entry_t;

  // Solver float: value = (-1)^sign * mantissa * 2^(exponent - 15), zero is all zero
  localparam int FLOAT_EXP_W = 9;

  typedef struct packed {
    logic                          sign;
    logic signed [FLOAT_EXP_W-1:0] exponent;
    logic        [15:0]            mantissa;
  } float_t;

  // Sum through a prefix carry network, Kogge-Stone (dense) or Sklansky.
  // The mapper turns a long adder written with '+' into a carry chain where
  // it has slack in its own delay model, and such chains missed the core
  // clock after layout. Callers take the low bits they need, and the network
  // of those bits does not depend on the bits above them.
  function automatic logic [63:0] prefix_add(input logic [63:0] a, input logic [63:0] b,
                                             input logic carry_in, input bit dense);
    logic [63:0] half_sum;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    logic [63:0] next_generate;
    logic [63:0] next_propagate;

    half_sum           = a ^ b;
    group_generate     = a & b;
    group_propagate    = half_sum;
    group_generate[0]  = group_generate[0] | (half_sum[0] & carry_in);

    for (int level = 0; level < 6; level++) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i < 64; i++) begin
        if (dense && i >= (1 << level)) begin
          next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
          next_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
        end else if (!dense && ((i >> level) & 1) == 1) begin
          next_generate[i]  = group_generate[i]
                            | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          next_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end

    return half_sum ^ {group_generate[62:0], carry_in};
  endfunction

  // Three-operand sum: one carry-save level ahead of the prefix network. The
  // low bit of the carry word is free, so a second carry-in goes there.
  function automatic logic [63:0] prefix_add3(input logic [63:0] a, input logic [63:0] b,
                                              input logic [63:0] c, input logic carry_in_0,
                                              input logic carry_in_1, input bit dense);
    logic [63:0] save_sum;
    logic [63:0] save_carry;

    save_sum   = a ^ b ^ c;
    save_carry = {(a[62:0] & b[62:0]) | (a[62:0] & c[62:0]) | (b[62:0] & c[62:0]), carry_in_1};
    return prefix_add(save_sum, save_carry, carry_in_0, dense);
  endfunction

  // Four-operand sum: two carry-save levels, with a carry-in in the free low
  // bit of each carry word
  function automatic logic [63:0] prefix_add4(input logic [63:0] a, input logic [63:0] b,
                                              input logic [63:0] c, input logic [63:0] d,
                                              input logic [2:0] carry_in, input bit dense);
    logic [63:0] save_sum;
    logic [63:0] save_carry;

    save_sum   = a ^ b ^ c;
    save_carry = {(a[62:0] & b[62:0]) | (a[62:0] & c[62:0]) | (b[62:0] & c[62:0]), carry_in[2]};
    return prefix_add3(save_sum, save_carry, d, carry_in[0], carry_in[1], dense);
  endfunction

endpackage
