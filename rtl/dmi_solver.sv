// ============================================================================
// dmi_solver.sv : Newton ray solver, 16 slots, 32-stage pass
// ============================================================================
module dmi_solver
  import dmi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  config_t      cfg0,
  input  config_t      cfg1,
  input  logic         coarse_start,
  input  logic [3:0]   coarse_group,
  input  logic         coarse_parity,
  output logic         profile_read,
  output logic [7:0]   profile_addr,
  input  logic [31:0]  profile_data,
  input  logic         queue_valid,
  input  queue_entry_t queue_data,
  output logic         queue_pop,
  input  logic         active_valid,
  input  logic [3:0]   active_group,
  input  logic         active_parity,
  output logic         map_write,
  output logic [1:0]   map_write_element,
  output logic [7:0]   map_write_addr,
  output logic [47:0]  map_write_data,
  output logic         coarse_done,
  output logic         entry_valid,
  output logic [5:0]   entry_element,
  output logic [31:0]  entry,
  input  logic         merge_ready,
  input  logic         merge_almost_full,
  output logic         solver_active_idle,
  output logic         solve_limit
);

  localparam int MULS = 15;
  localparam int ADDS = 6;

  localparam float_t ONE   = '{sign: 1'b0, exponent: 9'sd0, mantissa: 16'h8000};
  localparam float_t THREE = '{sign: 1'b0, exponent: 9'sd1, mantissa: 16'hc000};
  localparam float_t W_MIN = '{sign: 1'b0, exponent: -9'sd16, mantissa: 16'h8000};

  typedef struct packed {
    logic               valid;
    logic               recompute;
    logic               parity;
    logic [5:0]         element;
    logic [6:0]         row;
    logic [6:0]         col;
    logic signed [15:0] x;
    logic signed [16:0] lo;
    logic signed [16:0] hi;
    logic               last_positive;
    logic               last_negative;
    logic [3:0]         passes;
    logic [6:0]         segment;
  } slot_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic signed [15:0] sat16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end else if (value < -24'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic float_t fneg(input float_t value);
    float_t result;
    result      = value;
    result.sign = value.mantissa[15] ? !value.sign : 1'b0;
    return result;
  endfunction

  function automatic float_t fscale(input float_t value, input logic signed [FLOAT_EXP_W-1:0] shift);
    float_t result;
    result          = value;
    result.exponent = value.mantissa[15] ? value.exponent + shift : '0;
    return result;
  endfunction

  function automatic float_t nonzero(input float_t value);
    return value.mantissa[15] ? value : ONE;
  endfunction

  function automatic config_t select_cfg(input logic parity, input config_t set0, input config_t set1);
    return parity ? set1 : set0;
  endfunction

  // Last valid estimate, min(x_start + 128 * 2^sh - 1, 32767)
  function automatic logic signed [15:0] x_last(input config_t cfg);
    logic signed [17:0] limit;
    limit = 18'(cfg.x_start) + 18'((18'd128 << cfg.segment_shift) - 18'd1);
    return (limit > 18'sd32767) ? 16'sh7fff : limit[15:0];
  endfunction

  // Half a segment less x_start, so that the nearest vertex offset is a
  // masked sum
  function automatic logic signed [17:0] vertex_bias(input config_t cfg);
    return 18'((18'd1 << cfg.segment_shift) >> 1) - 18'(cfg.x_start);
  endfunction

  // Floor of w: positive and at least 2^-16
  function automatic float_t w_floor(input float_t value);
    if (value.mantissa[15] && !value.sign && value.exponent >= -9'sd16) begin
      return value;
    end
    return W_MIN;
  endfunction

  // ==========================================================================
  // Phase and pipeline clocks
  // ==========================================================================
  // A ray occupies odd stages while phase_b is low and even stages while it
  // is high. Registers written by odd stages run on clk_a, by even stages on
  // clk_b, so every register holds its value for two cycles. The middle
  // registers of the shared units take a new operation every cycle on
  // clk_unit.
  slot_t       ring [16];
  logic [15:0] slot_valid;
  logic        phase_b;
  logic        live;
  logic        clk_a;
  logic        clk_b;
  logic        clk_unit;
  logic        cell_active;
  logic [3:0]  coarse_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_b <= 1'b0;
    end else begin
      phase_b <= !phase_b;
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_valid
    assign slot_valid[j] = ring[j].valid;
  end

  assign live = (|slot_valid) || cell_active || (|coarse_ready);

  dmi_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (live && !phase_b),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  dmi_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (live && phase_b),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  dmi_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (live),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // Operand selects, one copy per unit input. The copies are kept apart
  // because a single phase flop would drive about 1,100 mux inputs.
  (* keep *) logic [2*MULS-1:0] mul_even;
  (* keep *) logic [2*ADDS-1:0] add_even;
  (* keep *) logic              result_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_even     <= '0;
      add_even     <= '0;
      result_even  <= '0;
    end else begin
      mul_even     <= ~mul_even;
      add_even     <= ~add_even;
      result_even  <= ~result_even;
    end
  end

  // Constants of both sets for the write-back and the vertex probe. They
  // are registered to keep the set select off those paths, which is safe
  // because a set never changes while a ray of its parity is live.
  logic signed [15:0] last_q [2];
  logic signed [16:0] before_q [2];
  logic signed [17:0] bias_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q[0]   <= '0;
      last_q[1]   <= '0;
      before_q[0] <= '0;
      before_q[1] <= '0;
      bias_q[0]   <= '0;
      bias_q[1]   <= '0;
    end else begin
      last_q[0]   <= x_last(cfg0);
      last_q[1]   <= x_last(cfg1);
      before_q[0] <= 17'(cfg0.x_start) - 17'sd1;
      before_q[1] <= 17'(cfg1.x_start) - 17'sd1;
      bias_q[0]   <= vertex_bias(cfg0);
      bias_q[1]   <= vertex_bias(cfg1);
    end
  end

  // ==========================================================================
  // Shared units
  // ==========================================================================
  float_t mul_odd_a [MULS];
  float_t mul_odd_b [MULS];
  float_t mul_even_a [MULS];
  float_t mul_even_b [MULS];
  float_t mul_y [MULS];
  float_t add_odd_a [ADDS];
  float_t add_odd_b [ADDS];
  float_t add_even_a [ADDS];
  float_t add_even_b [ADDS];
  float_t add_y [ADDS];

  for (genvar i = 0; i < MULS; i++) begin : g_mul
    dmi_fmul u_fmul (
      .clk (clk_unit),
      .a   (mul_even[2*i] ? mul_even_a[i] : mul_odd_a[i]),
      .b   (mul_even[2*i+1] ? mul_even_b[i] : mul_odd_b[i]),
      .y   (mul_y[i])
    );
  end

  for (genvar i = 0; i < ADDS; i++) begin : g_add
    dmi_fadd u_fadd (
      .clk (clk_unit),
      .a   (add_even[2*i] ? add_even_a[i] : add_odd_a[i]),
      .b   (add_even[2*i+1] ? add_even_b[i] : add_odd_b[i]),
      .y   (add_y[i])
    );
  end

  // ==========================================================================
  // Stage values
  // ==========================================================================
  // Index k of a carried value holds it 2k+1 and 2k+2 stages after the stage
  // that produced it.
  logic signed [15:0] ze_q;
  logic signed [15:0] zt_q;
  logic signed [15:0] z_q;
  logic signed [15:0] slope_q;
  logic signed [15:0] h_q;
  float_t             fdx1_q [3];
  float_t             fdx2_q [9];
  float_t             fdz1_q;
  float_t             fdz2_q [8];
  float_t             fm_q;
  logic [15:0]        limit_q [11];
  float_t             sqx1_q;
  float_t             sqx2_q;
  float_t             sqz1_q;
  float_t             sqz2_q;
  float_t             mz1_q;
  float_t             mz2_q;
  float_t             msq_q;
  float_t             q1_q [2];
  float_t             q2_q [2];
  float_t             a1_q;
  float_t             a2_q;
  float_t             g_q [3];
  float_t             r1_q [3];
  float_t             r2_q [3];
  float_t             u1_q;
  float_t             u2_q;
  float_t             z1_q [3];
  float_t             z2_q [3];
  float_t             sw_q [4];
  float_t             sp_q [4];
  float_t             pf_q [3];
  float_t             uu1_q;
  float_t             uu2_q;
  float_t             t1_q;
  float_t             t2_q;
  float_t             su1_q;
  float_t             su2_q;
  float_t             w1_q;
  float_t             w2_q;
  float_t             p1_q;
  float_t             p2_q;
  float_t             tt1_q;
  float_t             tt2_q;
  float_t             d1_q [3];
  float_t             pw1_q;
  float_t             pw2_q;
  float_t             zl1_q;
  float_t             zl2_q;
  float_t             c_q;
  float_t             d2_q;
  float_t             sl1_q;
  float_t             sl2_q;
  float_t             cx_q;
  float_t             cz_q;
  float_t             recip_q;
  logic signed [14:0] gx_q [3];
  logic signed [14:0] gz_q [3];
  float_t             pr_q;
  float_t             ds_q;
  logic signed [17:0] step_q;
  logic               step_positive_q;
  logic               step_negative_q;
  logic               step_small_q;
  logic [8:0]         in_offset_q;
  logic [17:0]        delay_q;

  // ==========================================================================
  // Stages 31 to 5: positions, profile, surface height
  // ==========================================================================
  logic signed [15:0] step_x_s31_q;
  logic signed [15:0] step_z_s31_q;
  logic        [15:0] pitch_s31_q;
  logic signed [15:0] x_start_s31_q;
  logic        [3:0]  shift_s31_q;
  logic signed [15:0] x0_s1_q;
  logic signed [15:0] z0_s1_q;
  logic signed [15:0] origin_x_s1_q;
  logic signed [15:0] origin_z_s1_q;
  logic signed [15:0] x_start_s1_q;
  logic        [3:0]  shift_s1_q;
  logic        [3:0]  shift_s3_q;
  config_t            set_s31;
  config_t            set_s1;
  config_t            set_s3;
  logic signed [22:0] element_x_product_q;
  logic signed [22:0] element_z_product_q;
  logic [22:0]        target_x_product_q;
  logic [22:0]        target_z_product_q;
  logic signed [15:0] element_x_q;
  logic signed [15:0] element_z_q;
  logic signed [15:0] target_x_q;
  logic signed [15:0] target_z_q;
  logic [8:0]         offset_s1_q;

  // Settings of the slot's set for stages 31, 1 and 3, registered in the
  // stage before each (30, 32 and 2), in which the slot already sits in the
  // same ring position. The ring moves only on clk_a, which never fires on
  // two edges in a row, so at every clk_a edge each register holds the set
  // select of the slot that its stage reads, sampled one edge earlier. A set
  // never changes while a ray of its parity is live, so the registered value
  // equals the direct select; the assertion settings_follow_slot checks it.
  // The set select is thereby off the position products, the positions and
  // the slope shift.
  assign set_s31 = select_cfg(ring[14].parity, cfg0, cfg1);
  assign set_s1  = select_cfg(ring[15].parity, cfg0, cfg1);
  assign set_s3  = select_cfg(ring[0].parity, cfg0, cfg1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_x_s31_q  <= '0;
      step_z_s31_q  <= '0;
      pitch_s31_q   <= '0;
      x_start_s31_q <= '0;
      shift_s31_q   <= '0;
      x0_s1_q       <= '0;
      z0_s1_q       <= '0;
      origin_x_s1_q <= '0;
      origin_z_s1_q <= '0;
      x_start_s1_q  <= '0;
      shift_s1_q    <= '0;
      shift_s3_q    <= '0;
    end else begin
      step_x_s31_q  <= set_s31.step_x;
      step_z_s31_q  <= set_s31.step_z;
      pitch_s31_q   <= set_s31.pitch;
      x_start_s31_q <= set_s31.x_start;
      shift_s31_q   <= set_s31.segment_shift;
      x0_s1_q       <= set_s1.x0;
      z0_s1_q       <= set_s1.z0;
      origin_x_s1_q <= set_s1.origin_x;
      origin_z_s1_q <= set_s1.origin_z;
      x_start_s1_q  <= set_s1.x_start;
      shift_s1_q    <= set_s1.segment_shift;
      shift_s3_q    <= set_s3.segment_shift;
    end
  end

  // Element and pixel position products: stage 31. The slot's element, row
  // and column are fixed from the write-back on, so the products are formed
  // in the carry stages, away from the surface height.
  always_ff @(posedge clk_a) begin
    element_x_product_q <= signed'({1'b0, ring[14].element}) * step_x_s31_q + 23'sd8;
    element_z_product_q <= signed'({1'b0, ring[14].element}) * step_z_s31_q + 23'sd8;
    target_x_product_q  <= ring[14].col * pitch_s31_q + 23'd8;
    target_z_product_q  <= ring[14].row * pitch_s31_q + 23'd8;
  end

  // Positions and segment offset: stage 1
  logic [16:0] segment_offset;
  logic [8:0]  segment_mask;

  assign segment_offset = 17'(ring[15].x) - 17'(x_start_s1_q);
  assign segment_mask   = 9'((10'd1 << shift_s1_q) - 10'd1);

  always_ff @(posedge clk_a) begin
    element_x_q <= sat16(24'(x0_s1_q) + 24'(element_x_product_q >>> 4));
    element_z_q <= sat16(24'(z0_s1_q) + 24'(element_z_product_q >>> 4));
    target_x_q  <= sat16(24'(origin_x_s1_q) + 24'(target_x_product_q >> 4));
    target_z_q  <= sat16(24'(origin_z_s1_q) + 24'(target_z_product_q >> 4));
    offset_s1_q <= segment_offset[8:0] & segment_mask;
  end

  // Differences to element and target: stage 4 (x) and stage 5 (z). Both
  // signs of every difference are formed side by side, so the converters
  // start from a magnitude without a negation in front.
  logic signed [16:0] dz1;
  logic signed [16:0] dz2;
  logic [16:0]        dx1_abs;
  logic [16:0]        dx2_abs;
  logic [16:0]        dz1_abs;
  logic [16:0]        dz2_abs;
  float_t             convert_x [2];
  float_t             convert_z [2];

  // The x differences are formed a stage early from the slot that enters
  // ring[1] at the same edge, so the converter starts from a register.
  logic signed [16:0] dx1_next;
  logic signed [16:0] dx2_next;
  logic               dx1_negative_q;
  logic               dx2_negative_q;
  logic [16:0]        dx1_abs_q;
  logic [16:0]        dx2_abs_q;

  assign dx1_next = 17'(ring[0].x) - 17'(element_x_q);
  assign dx2_next = 17'(target_x_q) - 17'(ring[0].x);

  always_ff @(posedge clk_a) begin
    dx1_negative_q <= dx1_next[16];
    dx2_negative_q <= dx2_next[16];
    dx1_abs_q      <= dx1_next[16] ? 17'(17'(element_x_q) - 17'(ring[0].x)) : dx1_next;
    dx2_abs_q      <= dx2_next[16] ? 17'(17'(ring[0].x) - 17'(target_x_q)) : dx2_next;
  end

  // The z differences feed the converters in the same stage, so both signs
  // are formed through prefix carry networks.
  function automatic logic [16:0] difference(input logic signed [15:0] a, input logic signed [15:0] b);
    return 17'(prefix_add(64'(17'(a)), ~64'(17'(b)), 1'b1, 1'b0));
  endfunction

  assign dz1     = difference(h_q, ze_q);
  assign dz2     = difference(zt_q, h_q);
  assign dx1_abs = dx1_abs_q;
  assign dx2_abs = dx2_abs_q;
  assign dz1_abs = dz1[16] ? difference(ze_q, h_q) : dz1;
  assign dz2_abs = dz2[16] ? difference(h_q, zt_q) : dz2;

  // Each difference has a converter of its own, so that no select sits
  // between a difference and its converter, and a z difference has no path
  // into an x register or the reverse.
  logic [16:0] convert_x_in [2];
  logic [16:0] convert_z_in [2];
  logic        convert_x_sign [2];
  logic        convert_z_sign [2];
  float_t      convert_x_magnitude [2];
  float_t      convert_z_magnitude [2];

  assign convert_x_in[0]   = dx1_abs;
  assign convert_x_in[1]   = dx2_abs;
  assign convert_z_in[0]   = dz1_abs;
  assign convert_z_in[1]   = dz2_abs;
  assign convert_x_sign[0] = dx1_negative_q;
  assign convert_x_sign[1] = dx2_negative_q;
  assign convert_z_sign[0] = dz1[16];
  assign convert_z_sign[1] = dz2[16];

  for (genvar i = 0; i < 2; i++) begin : g_convert
    dmi_i2f #(
      .WIDTH  (17),
      .SIGNED (1'b0)
    ) u_i2f_x (
      .value (convert_x_in[i]),
      .y     (convert_x_magnitude[i])
    );

    dmi_i2f #(
      .WIDTH  (17),
      .SIGNED (1'b0)
    ) u_i2f_z (
      .value (convert_z_in[i]),
      .y     (convert_z_magnitude[i])
    );

    always_comb begin
      convert_x[i]      = convert_x_magnitude[i];
      convert_x[i].sign = convert_x_sign[i];
      convert_z[i]      = convert_z_magnitude[i];
      convert_z[i].sign = convert_z_sign[i];
    end
  end

  // Slope and offset in the segment: stage 3
  logic signed [15:0] profile_z;
  logic signed [15:0] profile_dz;
  logic signed [27:0] slope_wide;
  logic signed [15:0] slope;

  assign profile_z  = profile_data[15:0];
  assign profile_dz = profile_data[31:16];
  assign slope_wide = 28'(profile_dz) <<< (4'd12 - shift_s3_q);

  always_comb begin
    if (slope_wide > 28'sd32767) begin
      slope = 16'sh7fff;
    end else if (slope_wide < -28'sd32768) begin
      slope = 16'sh8000;
    end else begin
      slope = slope_wide[15:0];
    end
  end


  // Surface height: product in stage 3, sum in stage 4. The product takes
  // the profile slope before its shift, so it does not wait for the
  // saturation; a saturated slope uses its own constant products instead.
  // Stage 3 also registers the slot's segment shift and which of the three
  // rises applies, so that stage 4 holds only the shift, the sum and its
  // saturation. The slot's configuration set does not change between its
  // stages 3 and 4, since a set is written only while no slot uses it.
  logic               slope_high;
  logic               slope_low;
  logic signed [24:0] rise_product;
  logic signed [24:0] rise_product_q;
  logic signed [13:0] rise_fixed_q;
  logic               rise_saturated_q;
  logic         [3:0] rise_shift_q;
  logic signed [20:0] rise;
  logic signed [15:0] height;

  assign slope_high   = slope_wide >= 28'sd32767;
  assign slope_low    = slope_wide <= -28'sd32768;
  assign rise_product = profile_dz * signed'({1'b0, offset_s1_q});

  always_ff @(posedge clk_a) begin
    rise_product_q     <= rise_product;
    rise_shift_q       <= shift_s3_q;
    rise_saturated_q <= slope_high || slope_low;
    if (slope_high) begin
      rise_fixed_q <= 14'((25'sd32767 * signed'({1'b0, offset_s1_q})) >>> 12);
    end else begin
      rise_fixed_q <= -14'(signed'({1'b0, offset_s1_q, 3'b000}));
    end
  end

  always_comb begin
    if (rise_saturated_q) begin
      rise = 21'(rise_fixed_q);
    end else begin
      rise = 21'(rise_product_q >>> rise_shift_q);
    end
  end

  assign height = sat16(24'(z_q) + 24'(rise));

  // Slope as a float: stage 5
  float_t slope_float;

  dmi_i2f #(
    .WIDTH  (16),
    .SIGNED (1'b1)
  ) u_i2f_slope (
    .value (slope_q),
    .y     (slope_float)
  );

  // Step limit: stage 5
  logic [17:0] dz_sum;
  logic [15:0] limit;

  assign dz_sum  = 18'(dz1_abs) + 18'(dz2_abs);

  // Capped at 65535, which the step never exceeds
  always_comb begin
    if (dz_sum[17]) begin
      limit = 16'hffff;
    end else if (dz_sum[16:1] == '0) begin
      limit = 16'd1;
    end else begin
      limit = dz_sum[16:1];
    end
  end

  // ==========================================================================
  // Stages 10 to 11 and 22 to 23: seeds
  // ==========================================================================
  float_t rsqrt1;
  float_t rsqrt2;
  float_t recip;

  dmi_rsqrt_seed u_rsqrt1 (
    .clk (clk_b),
    .q   (nonzero(q1_q[0])),
    .y   (rsqrt1)
  );

  dmi_rsqrt_seed u_rsqrt2 (
    .clk (clk_b),
    .q   (nonzero(q2_q[0])),
    .y   (rsqrt2)
  );

  dmi_recip_seed u_recip (
    .clk (clk_b),
    .d   (d2_q),
    .y   (recip)
  );

  // Slownesses and pitch as floats: stage 14
  config_t cfg_s14;
  float_t  sw_float;
  float_t  sp_float;
  float_t  pf_float;

  assign cfg_s14 = select_cfg(ring[6].parity, cfg0, cfg1);

  dmi_i2f #(
    .WIDTH  (16),
    .SIGNED (1'b0)
  ) u_i2f_sw (
    .value (cfg_s14.slowness_wedge),
    .y     (sw_float)
  );

  dmi_i2f #(
    .WIDTH  (16),
    .SIGNED (1'b0)
  ) u_i2f_sp (
    .value (cfg_s14.slowness_part),
    .y     (sp_float)
  );

  dmi_i2f #(
    .WIDTH  (16),
    .SIGNED (1'b0)
  ) u_i2f_pf (
    .value (cfg_s14.pitch),
    .y     (pf_float)
  );

  // ==========================================================================
  // Operand schedule of the shared units
  // ==========================================================================
  // Each unit takes one operation in an even stage and one in an odd stage.
  // The comment gives the stage in which the operands enter; the result is
  // registered at the end of the next stage.
  always_comb begin
    mul_even_a[0]  = a1_q;               mul_even_b[0]  = r1_q[0];           // 12: u1
    mul_even_a[1]  = a2_q;               mul_even_b[1]  = r2_q[0];           // 12: u2
    mul_even_a[2]  = u1_q;               mul_even_b[2]  = u1_q;              // 14: u1^2
    mul_even_a[3]  = u2_q;               mul_even_b[3]  = u2_q;              // 14: u2^2
    mul_even_a[4]  = sw_q[0];            mul_even_b[4]  = r1_q[2];           // 16: p1
    mul_even_a[5]  = sp_q[0];            mul_even_b[5]  = r2_q[2];           // 16: p2
    mul_even_a[6]  = p1_q;               mul_even_b[6]  = w1_q;              // 18: p1 w1
    mul_even_a[7]  = p2_q;               mul_even_b[7]  = w2_q;              // 18: p2 w2
    mul_even_a[8]  = fdz1_q;             mul_even_b[8]  = fdz1_q;            // 6: dz1^2
    mul_even_a[9]  = fdz2_q[0];          mul_even_b[9]  = fdz2_q[0];         // 6: dz2^2
    mul_even_a[10] = fm_q;               mul_even_b[10] = fdz1_q;            // 6: m dz1
    mul_even_a[11] = fm_q;               mul_even_b[11] = fdz2_q[0];         // 6: m dz2
    mul_even_a[12] = fdx1_q[0];          mul_even_b[12] = fdx1_q[0];         // 6: dx1^2
    mul_even_a[13] = fdx2_q[0];          mul_even_b[13] = fdx2_q[0];         // 6: dx2^2
    mul_even_a[14] = d1_q[2];            mul_even_b[14] = recip_q;           // 24: d1 / d2

    mul_odd_a[0]   = q1_q[1];            mul_odd_b[0]   = r1_q[0];           // 13: z1
    mul_odd_a[1]   = q2_q[1];            mul_odd_b[1]   = r2_q[0];           // 13: z2
    mul_odd_a[2]   = sw_q[0];            mul_odd_b[2]   = u1_q;              // 15: sw u1
    mul_odd_a[3]   = sp_q[0];            mul_odd_b[3]   = u2_q;              // 15: sp u2
    mul_odd_a[4]   = z1_q[0];            mul_odd_b[4]   = r1_q[1];           // 15: t1
    mul_odd_a[5]   = z2_q[0];            mul_odd_b[5]   = r2_q[1];           // 15: t2
    mul_odd_a[6]   = sw_q[3];            mul_odd_b[6]   = fscale(zl1_q, -9'sd1); // 21: sw L1
    mul_odd_a[7]   = sp_q[3];            mul_odd_b[7]   = fscale(zl2_q, -9'sd1); // 21: sp L2
    mul_odd_a[8]   = z1_q[2];            mul_odd_b[8]   = tt1_q;             // 19: z1 (3 - t1)
    mul_odd_a[9]   = z2_q[2];            mul_odd_b[9]   = tt2_q;             // 19: z2 (3 - t2)
    mul_odd_a[10]  = fm_q;               mul_odd_b[10]  = fm_q;              // 7: m^2
    mul_odd_a[11]  = p2_q;               mul_odd_b[11]  = pf_q[2];           // 19: c
    mul_odd_a[12]  = c_q;                mul_odd_b[12]  = fdx2_q[8];         // 21: c dx2
    mul_odd_a[13]  = c_q;                mul_odd_b[13]  = fdz2_q[7];         // 21: c dz2
    mul_odd_a[14]  = d1_q[2];            mul_odd_b[14]  = recip_q;

    add_even_a[0]  = sqx1_q;             add_even_b[0]  = sqz1_q;            // 8: q1
    add_even_a[1]  = sqx2_q;             add_even_b[1]  = sqz2_q;            // 8: q2
    add_even_a[2]  = g_q[2];             add_even_b[2]  = fneg(uu1_q);       // 16: w1
    add_even_a[3]  = g_q[2];             add_even_b[3]  = fneg(uu2_q);       // 16: w2
    add_even_a[4]  = pw1_q;              add_even_b[4]  = pw2_q;             // 20: d2
    add_even_a[5]  = sl1_q;              add_even_b[5]  = sl2_q;             // 24: delay sum

    add_odd_a[0]   = fdx1_q[2];          add_odd_b[0]   = mz1_q;             // 9: a1
    add_odd_a[1]   = fdx2_q[2];          add_odd_b[1]   = mz2_q;             // 9: a2
    add_odd_a[2]   = THREE;              add_odd_b[2]   = fneg(t1_q);        // 17: 3 - t1
    add_odd_a[3]   = THREE;              add_odd_b[3]   = fneg(t2_q);        // 17: 3 - t2
    add_odd_a[4]   = su1_q;              add_odd_b[4]   = fneg(su2_q);       // 17: d1
    add_odd_a[5]   = ONE;                add_odd_b[5]   = msq_q;             // 9: g
  end

  // ==========================================================================
  // Damped step: stage 26
  // ==========================================================================
  config_t            cfg_s26;
  logic signed [17:0] step;
  logic signed [17:0] step_limit;
  logic [18:0]        step_magnitude;
  logic [18:0]        step_magnitude_less;
  logic [18:0]        step_scaled;
  logic               step_overflow;
  logic               step_exceeds;
  logic               step_nonzero;
  logic               step_small;
  logic [16:0]        in_offset;

  assign cfg_s26    = select_cfg(ring[12].parity, cfg0, cfg1);
  assign step_limit = 18'(limit_q[10]);

  dmi_f2i #(
    .FRAC      (0),
    .OUT_W     (18),
    .MAX_POS   (65535),
    .MAX_NEG   (65535),
    .MAGNITUDE (1'b1)
  ) u_f2i_step (
    .a              (pr_q),
    .y              (),
    .magnitude      (step_magnitude),
    .magnitude_less (step_magnitude_less),
    .scaled         (step_scaled),
    .overflow       (step_overflow)
  );

  // The limit is at most 65535, so clamping the magnitude to it also covers
  // the integer saturation. A negative step is the complement of the
  // magnitude less one, which keeps the negation off this path. The clamp
  // compares the unrounded value: magnitude > limit exactly when
  // scaled > 2 x limit, so the rounding increment runs beside the compare.
  assign step_exceeds = step_overflow || (step_scaled > {2'b00, limit_q[10], 1'b0});

  // The step's sign and its magnitude against the tolerance, registered here
  // for the convergence test and the bracket update of stage 27. |step| is
  // the limit when clamped and the rounded magnitude otherwise, and the
  // rounded magnitude is at most the tolerance exactly when
  // scaled <= 2 x tolerance. A step of zero is neither positive nor negative.
  assign step_nonzero = step_exceeds ? (limit_q[10] != '0) : (step_scaled != '0);
  assign step_small   = step_exceeds ? (limit_q[10] <= 16'(cfg_s26.tolerance))
                                     : (step_scaled <= {10'd0, cfg_s26.tolerance, 1'b0});

  always_comb begin
    if (pr_q.sign) begin
      step = step_exceeds ? -step_limit : ~18'(step_magnitude_less);
    end else begin
      step = step_exceeds ? step_limit : 18'(step_magnitude);
    end
  end

  assign in_offset = (17'(ring[12].x) - 17'(cfg_s26.x_start))
                   & 17'((17'd1 << cfg_s26.segment_shift) - 17'd1);

  // ==========================================================================
  // Delay and gradients: stages 23 and 27
  // ==========================================================================
  logic signed [18:0] delay_int;
  logic signed [14:0] gx_int;
  logic signed [14:0] gz_int;

  dmi_f2i #(
    .FRAC    (0),
    .OUT_W   (19),
    .MAX_POS (262143),
    .MAX_NEG (0)
  ) u_f2i_delay (
    .a              (ds_q),
    .y              (delay_int),
    .magnitude      (),
    .magnitude_less (),
    .scaled         (),
    .overflow       ()
  );

  dmi_f2i #(
    .FRAC    (5),
    .OUT_W   (15),
    .MAX_POS (16383),
    .MAX_NEG (16384)
  ) u_f2i_gx (
    .a              (cx_q),
    .y              (gx_int),
    .magnitude      (),
    .magnitude_less (),
    .scaled         (),
    .overflow       ()
  );

  dmi_f2i #(
    .FRAC    (5),
    .OUT_W   (15),
    .MAX_POS (16383),
    .MAX_NEG (16384)
  ) u_f2i_gz (
    .a              (cz_q),
    .y              (gz_int),
    .magnitude      (),
    .magnitude_less (),
    .scaled         (),
    .overflow       ()
  );

  // ==========================================================================
  // Value registers
  // ==========================================================================
  always_ff @(posedge clk_a) begin
    ze_q        <= element_z_q;
    zt_q        <= target_z_q;
    z_q         <= profile_z;
    slope_q     <= slope;
    fdz1_q      <= convert_z[0];
    fdz2_q[0]   <= convert_z[1];
    for (int k = 1; k < 8; k++) begin
      fdz2_q[k] <= fdz2_q[k-1];
    end
    fm_q        <= fscale(slope_float, -9'sd12);
    limit_q[0]  <= limit;
    for (int k = 1; k < 11; k++) begin
      limit_q[k] <= limit_q[k-1];
    end
    sqz1_q      <= mul_y[8];
    sqz2_q      <= mul_y[9];
    mz1_q       <= mul_y[10];
    mz2_q       <= mul_y[11];
    sqx1_q      <= mul_y[12];
    sqx2_q      <= mul_y[13];
    q1_q[0]     <= add_y[0];
    q2_q[0]     <= add_y[1];
    q1_q[1]     <= q1_q[0];
    q2_q[1]     <= q2_q[0];
    r1_q[0]     <= rsqrt1;
    r2_q[0]     <= rsqrt2;
    for (int k = 1; k < 3; k++) begin
      r1_q[k] <= r1_q[k-1];
      r2_q[k] <= r2_q[k-1];
    end
    u1_q        <= mul_y[0];
    u2_q        <= mul_y[1];
    uu1_q       <= mul_y[2];
    uu2_q       <= mul_y[3];
    p1_q        <= mul_y[4];
    p2_q        <= mul_y[5];
    w1_q        <= w_floor(add_y[2]);
    w2_q        <= w_floor(add_y[3]);
    pw1_q       <= mul_y[6];
    pw2_q       <= mul_y[7];
    d2_q        <= add_y[4];
    recip_q     <= recip;
    gx_q[0]     <= gx_int;
    gz_q[0]     <= gz_int;
    for (int k = 1; k < 3; k++) begin
      gx_q[k] <= gx_q[k-1];
      gz_q[k] <= gz_q[k-1];
    end
    pr_q        <= mul_y[14];
    ds_q        <= add_y[5];
    delay_q     <= delay_int[17:0];
  end

  always_ff @(posedge clk_b) begin
    h_q         <= height;
    fdx1_q[0]   <= convert_x[0];
    fdx2_q[0]   <= convert_x[1];
    for (int k = 1; k < 3; k++) begin
      fdx1_q[k] <= fdx1_q[k-1];
    end
    for (int k = 1; k < 9; k++) begin
      fdx2_q[k] <= fdx2_q[k-1];
    end
    msq_q       <= mul_y[10];
    a1_q        <= add_y[0];
    a2_q        <= add_y[1];
    g_q[0]      <= add_y[5];
    for (int k = 1; k < 3; k++) begin
      g_q[k] <= g_q[k-1];
    end
    z1_q[0]     <= mul_y[0];
    z2_q[0]     <= mul_y[1];
    for (int k = 1; k < 3; k++) begin
      z1_q[k] <= z1_q[k-1];
      z2_q[k] <= z2_q[k-1];
    end
    sw_q[0]     <= fscale(sw_float, -9'sd13);
    sp_q[0]     <= fscale(sp_float, -9'sd13);
    pf_q[0]     <= fscale(pf_float, -9'sd4);
    for (int k = 1; k < 4; k++) begin
      sw_q[k] <= sw_q[k-1];
      sp_q[k] <= sp_q[k-1];
    end
    for (int k = 1; k < 3; k++) begin
      pf_q[k] <= pf_q[k-1];
    end
    su1_q       <= mul_y[2];
    su2_q       <= mul_y[3];
    t1_q        <= mul_y[4];
    t2_q        <= mul_y[5];
    tt1_q       <= add_y[2];
    tt2_q       <= add_y[3];
    d1_q[0]     <= add_y[4];
    for (int k = 1; k < 3; k++) begin
      d1_q[k] <= d1_q[k-1];
    end
    zl1_q       <= mul_y[8];
    zl2_q       <= mul_y[9];
    c_q         <= mul_y[11];
    sl1_q       <= mul_y[6];
    sl2_q       <= mul_y[7];
    cx_q        <= mul_y[12];
    cz_q        <= mul_y[13];
    step_q          <= step;
    step_positive_q <= !pr_q.sign && step_nonzero;
    step_negative_q <= pr_q.sign && step_nonzero;
    step_small_q    <= step_small;
    in_offset_q <= in_offset[8:0];
  end

  // ==========================================================================
  // Stages 27 and 28: bracket, convergence and next estimate
  // ==========================================================================
  config_t            cfg_s27;
  config_t            cfg_s28;
  logic signed [18:0] target;
  logic signed [16:0] lo_new;
  logic signed [16:0] hi_new;
  logic signed [18:0] seg_distance;
  logic               in_segment;
  logic               converged;
  logic               reversed;
  logic               probe;
  logic signed [16:0] middle;
  logic [3:0]         passes_new;

  logic signed [18:0] target_q;
  logic signed [16:0] lo_q;
  logic signed [16:0] hi_q;
  logic signed [16:0] middle_q;
  logic signed [17:0] lo_offset_q;
  logic signed [17:0] hi_offset_q;
  logic               converged_q;
  logic               probe_q;
  logic               positive_q;
  logic               negative_q;
  logic [3:0]         passes_q;

  assign cfg_s27 = select_cfg(ring[12].parity, cfg0, cfg1);
  assign cfg_s28 = select_cfg(ring[13].parity, cfg0, cfg1);

  assign target       = 19'(ring[12].x) - 19'(step_q);
  assign lo_new       = (step_negative_q && 17'(ring[12].x) > ring[12].lo) ? 17'(ring[12].x) : ring[12].lo;
  assign hi_new       = (step_positive_q && 17'(ring[12].x) < ring[12].hi) ? 17'(ring[12].x) : ring[12].hi;
  assign seg_distance = 19'(signed'({1'b0, in_offset_q})) - 19'(step_q);
  assign in_segment   = !seg_distance[18]
                     && (seg_distance <= 19'(signed'({1'b0, (10'd1 << cfg_s27.segment_shift) - 10'd1})));
  assign converged    = (step_small_q && in_segment)
                     || (18'(hi_new) - 18'(lo_new) <= 18'sd1);
  assign reversed     = (step_positive_q && ring[12].last_negative) || (step_negative_q && ring[12].last_positive);
  assign probe        = !(19'(lo_new) < target && target < 19'(hi_new)) || (reversed && !in_segment);
  assign middle       = 17'((18'(lo_new) + 18'(hi_new)) >>> 1);
  assign passes_new   = ring[12].passes + 4'd1;

  always_ff @(posedge clk_a) begin
    target_q    <= target;
    lo_q        <= lo_new;
    hi_q        <= hi_new;
    middle_q    <= middle;
    lo_offset_q <= 18'(lo_new) - 18'(cfg_s27.x_start) + 18'sd1;
    hi_offset_q <= 18'(hi_new) - 18'(cfg_s27.x_start);
    converged_q <= converged;
    probe_q     <= probe;
    positive_q  <= step_positive_q;
    negative_q  <= step_negative_q;
    passes_q    <= passes_new;
  end

  // Vertex probe: stage 28. No range clamp is needed because the next
  // estimate always lies strictly inside the bracket, which lies inside the
  // profile range.
  logic signed [17:0] vertex_offset;
  logic signed [17:0] vertex;
  logic signed [17:0] vertex_low;
  logic signed [17:0] probe_target;
  logic signed [15:0] x_next;
  logic [3:0]         cap;
  logic               capped;

  // The vertex is found relative to x_start, and its bracket test compares
  // offsets taken in stage 27, so one adder stands before the compares.
  logic signed [17:0] vertex_mask;

  assign vertex_mask   = 18'((18'd1 << cfg_s28.segment_shift) - 18'd1);
  assign vertex_offset = (18'(middle_q) + bias_q[ring[13].parity]) & ~vertex_mask;
  assign vertex        = 18'(cfg_s28.x_start) + vertex_offset;
  assign vertex_low    = 18'(cfg_s28.x_start) - 18'sd1 + vertex_offset;

  // lo < vertex < hi, then lo < vertex - 1 < hi
  always_comb begin
    if (lo_offset_q <= vertex_offset && vertex_offset < hi_offset_q) begin
      probe_target = vertex;
    end else if (lo_offset_q < vertex_offset && vertex_offset <= hi_offset_q) begin
      probe_target = vertex_low;
    end else begin
      probe_target = 18'(middle_q);
    end
  end

  assign x_next = probe_q ? probe_target[15:0] : target_q[15:0];
  assign cap    = (cfg_s28.iteration_cap == '0) ? 4'd1 : cfg_s28.iteration_cap;
  assign capped = !converged_q && passes_q == cap;

  logic signed [15:0] x_next_q;
  logic signed [16:0] lo_next_q;
  logic signed [16:0] hi_next_q;
  logic               positive_next_q;
  logic               negative_next_q;
  logic [3:0]         passes_next_q;
  logic               converged_next_q;
  logic               capped_q;

  always_ff @(posedge clk_b) begin
    x_next_q         <= x_next;
    lo_next_q        <= lo_q;
    hi_next_q        <= hi_q;
    positive_next_q  <= positive_q;
    negative_next_q  <= negative_q;
    passes_next_q    <= passes_q;
    converged_next_q <= converged_q;
    capped_q         <= capped;
  end

  // ==========================================================================
  // Results: stage 28 loads the output registers for stage 29
  // ==========================================================================
  logic finished_s28;
  logic stress_s28;

  assign finished_s28 = ring[13].valid && (converged_q || capped);
  assign stress_s28   = cfg_s28.stress;

  // Write-back decisions that do not wait for the merge unit. They are
  // qualified again by the slot's valid bit because clk_b stops while the
  // solver is idle, which leaves them stale for an empty slot.
  logic finished_q;
  logic offer_q;
  logic chain_q;

  always_ff @(posedge clk_b) begin
    finished_q <= finished_s28;
    offer_q    <= finished_s28 && ring[13].recompute && !stress_s28;
    chain_q    <= finished_s28 && !ring[13].recompute && ring[13].col != 7'd120;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write         <= 1'b0;
      map_write_element <= '0;
      map_write_addr    <= '0;
      map_write_data    <= '0;
      entry_valid       <= 1'b0;
      entry_element     <= '0;
      entry             <= '0;
    end else begin
      map_write   <= phase_b && finished_s28 && !ring[13].recompute;
      entry_valid <= phase_b && finished_s28 && ring[13].recompute && !stress_s28;
      if (result_even) begin
        map_write_element <= ring[13].element[1:0];
        map_write_addr    <= {ring[13].row[6:3], ring[13].col[6:3]};
        map_write_data    <= {delay_q, gx_q[2], gz_q[2]};
        entry_element     <= ring[13].element;
        entry             <= {delay_q, ring[13].row, ring[13].col};
      end
    end
  end

  // ==========================================================================
  // Stage 29: write-back, chain continuation and issue

  // ==========================================================================
  slot_t              current;
  slot_t              writeback;
  slot_t              candidate;
  logic               candidate_valid;
  logic               candidate_recompute;
  logic               finished;
  logic               hold;
  logic               leave;
  logic               chain_next;
  logic               take;
  logic signed [15:0] entry_x;
  config_t            cfg_candidate;

  assign current    = ring[13];
  assign finished   = current.valid && finished_q;
  assign hold       = current.valid && offer_q && !merge_ready;
  assign chain_next = current.valid && chain_q;
  assign leave      = finished && !hold && !chain_next;
  assign take       = !phase_b && (!current.valid || leave) && candidate_valid;
  assign entry_x    = converged_next_q ? current.x : x_next_q;

  always_comb begin
    writeback = current;
    if (!current.valid || leave) begin
      writeback       = candidate;
      writeback.valid = candidate_valid;
    end else if (hold) begin
      writeback = current;
    end else if (chain_next) begin
      writeback.col           = current.col + 7'd8;
      writeback.x             = entry_x;
      writeback.lo            = before_q[current.parity];
      writeback.hi            = 17'(last_q[current.parity]) + 17'sd1;
      writeback.last_positive = 1'b0;
      writeback.last_negative = 1'b0;
      writeback.passes        = '0;
    end else begin
      writeback.x             = x_next_q;
      writeback.lo            = lo_next_q;
      writeback.hi            = hi_next_q;
      writeback.last_positive = positive_next_q;
      writeback.last_negative = negative_next_q;
      writeback.passes        = passes_next_q;
    end
  end

  // ==========================================================================
  // Slot ring
  // ==========================================================================
  logic signed [16:0] segment_distance;

  assign segment_distance = 17'(ring[14].x) - 17'(x_start_s31_q);

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        ring[j] <= '0;
      end
    end else begin
      ring[0] <= ring[15];
      for (int j = 1; j < 16; j++) begin
        ring[j] <= ring[j-1];
      end
      ring[14]         <= writeback;
      ring[15].segment <= 7'(segment_distance >>> shift_s31_q);
    end
  end

  // Profile read in stage 1, only in odd-stage cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_read <= 1'b0;
      profile_addr <= '0;
    end else begin
      profile_read <= phase_b && ring[15].valid;
      profile_addr <= {ring[15].parity, ring[15].segment};
    end
  end

  // ==========================================================================
  // Recompute cells
  // ==========================================================================
  queue_entry_t queued;
  logic [5:0]   pixel;
  logic         pop_now;

  assign pop_now = !cell_active && !queue_pop && queue_valid && active_valid
                && queue_data.element[5:2] == active_group
                && queue_data.parity == active_parity
                && !merge_almost_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued        <= '0;
      cell_active <= 1'b0;
      pixel       <= '0;
      queue_pop   <= 1'b0;
    end else begin
      queue_pop <= pop_now;
      if (pop_now) begin
        queued        <= queue_data;
        cell_active <= 1'b1;
        pixel       <= '0;
      end else if (take && candidate_recompute) begin
        pixel <= pixel + 6'd1;
        if (pixel == 6'd63) begin
          cell_active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Coarse chains
  // ==========================================================================
  logic [3:0]         group_q;
  logic               parity_q;
  logic [4:0]         next_row [4];
  logic [3:0]         seed_ready;
  logic signed [15:0] row_seed [4];
  logic [1:0]         chain;
  logic [10:0]        written;
  logic               flat_valid;
  logic [1:0]         flat_element;
  logic signed [15:0] flat_seed;
  logic               row_first;

  for (genvar k = 0; k < 4; k++) begin : g_ready
    assign coarse_ready[k] = seed_ready[k] && !next_row[k][4];
  end

  always_comb begin
    chain = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (coarse_ready[k]) begin
        chain = 2'(k);
      end
    end
  end

  // Node (r, 0) seeds row r + 1
  assign row_first = !phase_b && finished && !current.recompute && !hold
                  && current.col == 7'd0 && current.row != 7'd120;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_q     <= '0;
      parity_q    <= 1'b0;
      seed_ready  <= '0;
      written     <= '0;
      coarse_done <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        next_row[k] <= '0;
        row_seed[k] <= '0;
      end
    end else begin
      coarse_done <= map_write && written == 11'd1023;
      if (map_write) begin
        written <= written + 11'd1;
      end
      if (coarse_start) begin
        group_q    <= coarse_group;
        parity_q   <= coarse_parity;
        seed_ready <= '0;
        written    <= '0;
        for (int k = 0; k < 4; k++) begin
          next_row[k] <= '0;
        end
      end else begin
        if (flat_valid) begin
          seed_ready[flat_element] <= 1'b1;
          row_seed[flat_element]   <= flat_seed;
        end
        if (row_first) begin
          seed_ready[current.element[1:0]] <= 1'b1;
          row_seed[current.element[1:0]]   <= entry_x;
        end
        if (take && !candidate_recompute) begin
          seed_ready[chain] <= 1'b0;
          next_row[chain]   <= next_row[chain] + 5'd1;
        end
      end
    end
  end

  dmi_flat_seed u_flat_seed (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (coarse_start),
    .group        (coarse_group),
    .parity       (coarse_parity),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .seed_valid   (flat_valid),
    .seed_element (flat_element),
    .seed         (flat_seed)
  );

  // ==========================================================================
  // New ray: the next pixel of the queued cell first, else a coarse row
  // ==========================================================================
  logic signed [15:0] candidate_x;
  logic signed [15:0] candidate_last;
  logic               candidate_parity;

  assign candidate_recompute = cell_active;
  assign candidate_valid     = cell_active || (|coarse_ready);
  assign candidate_parity    = candidate_recompute ? queued.parity : parity_q;
  assign cfg_candidate       = select_cfg(candidate_parity, cfg0, cfg1);
  assign candidate_x         = candidate_recompute ? queued.seed : row_seed[chain];
  assign candidate_last      = last_q[candidate_parity];

  always_comb begin
    candidate               = '0;
    candidate.valid         = 1'b1;
    candidate.recompute     = candidate_recompute;
    candidate.lo            = before_q[candidate_parity];
    candidate.hi            = 17'(candidate_last) + 17'sd1;
    if (candidate_x < cfg_candidate.x_start) begin
      candidate.x = cfg_candidate.x_start;
    end else if (candidate_x > candidate_last) begin
      candidate.x = candidate_last;
    end else begin
      candidate.x = candidate_x;
    end
    if (candidate_recompute) begin
      candidate.parity  = queued.parity;
      candidate.element = queued.element;
      candidate.row     = {queued.cell_row, pixel[5:3]};
      candidate.col     = {queued.cell_col, pixel[2:0]};
    end else begin
      candidate.parity  = parity_q;
      candidate.element = {group_q, chain};
      candidate.row     = {next_row[chain][3:0], 3'b000};
      candidate.col     = 7'd0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic [15:0] slot_recompute;

  for (genvar j = 0; j < 16; j++) begin : g_recompute
    assign slot_recompute[j] = ring[j].valid && ring[j].recompute;
  end

  assign solver_active_idle = !cell_active && !(|slot_recompute);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_limit <= 1'b0;
    end else begin
      solve_limit <= !phase_b && finished && capped_q && !hold;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A ray read in stage 1 reaches the write-back 28 cycles later, and a ray
  // kept there reads again 4 cycles later, so every pass takes 32 cycles.
  // The reset clears the ring, so a window that a reset enters is not checked.
  // Each check names the reset over its whole window rather than using
  // disable iff, whose sampling of $past stops while the reset is low.
  property pass_reaches_writeback;
    @(posedge clk)
      (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10) && $past(rst_n, 11) && $past(rst_n, 12) && $past(rst_n, 13) && $past(rst_n, 14) && $past(rst_n, 15) && $past(rst_n, 16) && $past(rst_n, 17) && $past(rst_n, 18) && $past(rst_n, 19) && $past(rst_n, 20) && $past(rst_n, 21) && $past(rst_n, 22) && $past(rst_n, 23) && $past(rst_n, 24) && $past(rst_n, 25) && $past(rst_n, 26) && $past(rst_n, 27) && $past(rst_n, 28) && $past(profile_read, 28)) |-> (current.valid && !phase_b);
  endproperty

  property kept_ray_reads_again;
    @(posedge clk)
      (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(!phase_b && current.valid && !leave, 4)) |-> profile_read;
  endproperty

  // At every clk_a edge, which captures stages 31, 1 and 3, the registered
  // settings of a valid slot in ring positions 14, 15 and 0 equal the
  // direct select of the slot's set.
  property settings_follow_slot;
    @(posedge clk)
      (rst_n && live && !phase_b && !scan_en) |->
        ((!ring[14].valid
          || {step_x_s31_q, step_z_s31_q, pitch_s31_q, x_start_s31_q, shift_s31_q}
             == {set_s31.step_x, set_s31.step_z, set_s31.pitch, set_s31.x_start, set_s31.segment_shift})
         && (!ring[15].valid
          || {x0_s1_q, z0_s1_q, origin_x_s1_q, origin_z_s1_q, x_start_s1_q, shift_s1_q}
             == {set_s1.x0, set_s1.z0, set_s1.origin_x, set_s1.origin_z, set_s1.x_start, set_s1.segment_shift})
         && (!ring[0].valid || shift_s3_q == set_s3.segment_shift));
  endproperty

  assert property (pass_reaches_writeback);
  assert property (kept_ray_reads_again);
  assert property (settings_follow_slot);

endmodule
