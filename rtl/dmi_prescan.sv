// ============================================================================
// dmi_prescan.sv : flag test of a solved group and recompute seeds
// ============================================================================
module dmi_prescan
  import dmi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prescan_start,
  input  logic [3:0]   prescan_group,
  input  logic         prescan_parity,
  input  config_t      cfg0,
  input  config_t      cfg1,
  input  logic [47:0]  map_data0,
  input  logic [47:0]  map_data1,
  input  logic [47:0]  map_data2,
  input  logic [47:0]  map_data3,
  input  logic         queue_full,
  input  logic         read_grant,
  output logic         map_read,
  output logic [7:0]   map_addr,
  output logic         map_capture,
  output logic         push,
  output queue_entry_t push_data,
  output logic         prescan_done,
  output logic         prescan_paused
);

  typedef enum logic [4:0] {
    IDLE,
    READ_TOP,
    READ_BOTTOM,
    WAIT_DATA,
    EVALUATE,
    DRAIN,
    SELECT,
    OPERANDS,
    MULTIPLY,
    POSITION,
    ABSOLUTE,
    CHECK,
    DIVIDE,
    SUM,
    RESULT,
    PUSH,
    NEXT
  } state_t;

  // Multiplier jobs of one seed
  typedef enum logic [2:0] {
    JOB_XE,
    JOB_ZE,
    JOB_XT,
    JOB_ZT,
    JOB_NUMERATOR
  } job_t;

  state_t      state;
  job_t        job;
  logic        parity;
  logic [3:0]  group;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [3:0]  cell_column;
  logic [1:0]  element;
  logic [1:0]  pick;
  logic        stress;
  /* verilator lint_off UNUSEDSIGNAL */
  config_t     cfg;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gradient pairs {gx, gz} of the left and right column, per element
  logic [29:0] left_top     [4];
  logic [29:0] left_bottom  [4];
  logic [29:0] right_top    [4];
  logic [29:0] right_bottom [4];
  logic [47:0] map_data     [4];
  logic [1:0]  checked;
  logic [3:0]  post;

  logic        read_top_q;
  logic        read_bottom_q;
  logic        data_top;
  logic        data_bottom;
  logic        bottom_stored;

  // Settings of the scanned frame, registered where the pre-scan sits
  logic        [15:0] threshold;
  logic        [15:0] seed_min;
  logic signed [15:0] x_start;
  logic signed [15:0] z_ref;
  logic        [3:0]  segment_shift;
  logic signed [15:0] x_max;
  logic signed [17:0] x_max_wide;

  assign cfg = parity ? cfg1 : cfg0;

  assign map_data[0] = map_data0;
  assign map_data[1] = map_data1;
  assign map_data[2] = map_data2;
  assign map_data[3] = map_data3;

  assign x_max_wide = 18'(x_start) + 18'((19'sd128 <<< segment_shift) - 19'sd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold     <= '0;
      seed_min      <= '0;
      x_start       <= '0;
      z_ref         <= '0;
      segment_shift <= '0;
      x_max         <= '0;
    end else begin
      threshold     <= cfg.flag_threshold;
      seed_min      <= cfg.seed_min;
      x_start       <= cfg.x_start;
      z_ref         <= cfg.z_ref;
      segment_shift <= cfg.segment_shift;
      x_max         <= (x_max_wide > 18'sd32767) ? 16'sd32767 : 16'(x_max_wide);
    end
  end

  // ==========================================================================
  // Map reads: top node then bottom node of the right column
  // ==========================================================================
  assign map_read    = read_grant & ((state == READ_TOP) | (state == READ_BOTTOM));
  assign map_addr    = (state == READ_BOTTOM) ? {row + 4'd1, column} : {row, column};
  assign map_capture = read_top_q | read_bottom_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_top_q    <= 1'b0;
      read_bottom_q <= 1'b0;
      data_top      <= 1'b0;
      data_bottom   <= 1'b0;
    end else begin
      read_top_q    <= map_read & (state == READ_TOP);
      read_bottom_q <= map_read & (state == READ_BOTTOM);
      data_top      <= read_top_q;
      data_bottom   <= read_bottom_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        right_top[e]    <= '0;
        right_bottom[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (data_top) begin
          right_top[e] <= map_data[e][29:0];
        end else if (state == EVALUATE) begin
          right_top[e] <= right_top[(e + 1) % 4];
        end
        if (data_bottom) begin
          right_bottom[e] <= map_data[e][29:0];
        end else if (state == EVALUATE) begin
          right_bottom[e] <= right_bottom[(e + 1) % 4];
        end
      end
    end
  end

  // ==========================================================================
  // Flag test, one element a cycle in three stages
  // ==========================================================================
  // The test is the corner gradient test of the fetch, split into difference,
  // sum and compare so that each stage holds one carry chain. The stored
  // columns rotate by one element a cycle while they are tested, so the
  // element under test always sits in entry 0 and needs no select.
  logic signed [15:0] difference   [8];
  logic signed [15:0] difference_q [8];
  logic               stage1_valid;
  logic        [1:0]  stage1_element;
  logic        [16:0] distance [4];
  logic        [3:0]  distance_sign;
  logic        [16:0] sum [4];
  logic               stage2_valid;
  logic        [1:0]  stage2_element;
  logic        [3:0]  carry_z;

  // Pairs AB, CD, AC, BD; x then z of each
  always_comb begin
    difference[0] = 16'($signed(left_top[0][29:15]))    - 16'($signed(right_top[0][29:15]));
    difference[1] = 16'($signed(left_top[0][14:0]))     - 16'($signed(right_top[0][14:0]));
    difference[2] = 16'($signed(left_bottom[0][29:15])) - 16'($signed(right_bottom[0][29:15]));
    difference[3] = 16'($signed(left_bottom[0][14:0]))  - 16'($signed(right_bottom[0][14:0]));
    difference[4] = 16'($signed(left_top[0][29:15]))    - 16'($signed(left_bottom[0][29:15]));
    difference[5] = 16'($signed(left_top[0][14:0]))     - 16'($signed(left_bottom[0][14:0]));
    difference[6] = 16'($signed(right_top[0][29:15]))   - 16'($signed(right_bottom[0][29:15]));
    difference[7] = 16'($signed(right_top[0][14:0]))    - 16'($signed(right_bottom[0][14:0]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_element <= '0;
      for (int i = 0; i < 8; i++) begin
        difference_q[i] <= '0;
      end
    end else begin
      stage1_valid   <= (state == EVALUATE);
      stage1_element <= checked;
      for (int i = 0; i < 8; i++) begin
        difference_q[i] <= difference[i];
      end
    end
  end

  // |x| + |z| as the ones' complements plus the x sign; the z sign is added in the compare
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      distance[p] = 17'(difference_q[2*p] ^ {16{difference_q[2*p][15]}})
                  + 17'(difference_q[2*p+1] ^ {16{difference_q[2*p+1][15]}})
                  + 17'(difference_q[2*p][15]);
      distance_sign[p] = difference_q[2*p+1][15];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid   <= 1'b0;
      stage2_element <= '0;
      for (int p = 0; p < 4; p++) begin
        sum[p] <= '0;
      end
      carry_z <= '0;
    end else begin
      stage2_valid   <= stage1_valid;
      stage2_element <= stage1_element;
      for (int p = 0; p < 4; p++) begin
        sum[p] <= distance[p];
      end
      carry_z <= distance_sign;
    end
  end

  // distance + carry > threshold, the carry being the z sign left over
  logic flagged;

  always_comb begin
    flagged = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if ((sum[p] > 17'(threshold)) | (carry_z[p] & (sum[p] == 17'(threshold)))) begin
        flagged = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Seed: one shift-and-add unit multiplies, then divides in the same registers
  // ==========================================================================
  logic signed [15:0] xe;
  logic signed [15:0] ze;
  logic signed [15:0] xt;
  logic signed [15:0] zt;
  logic signed [14:0] corner_gx;
  logic signed [14:0] corner_gz;
  logic        [14:0] corner_gz_abs;
  logic               use_flat;

  logic signed [16:0] multiplicand;
  logic signed [18:0] product_high;
  logic        [16:0] product_low;
  logic        [4:0]  multiply_step;
  logic signed [18:0] partial;
  logic signed [18:0] accumulated;
  logic signed [15:0] position_base;
  logic signed [19:0] position_offset;
  logic signed [20:0] position_sum;
  logic signed [15:0] position;

  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [15:0] operand_base;
  logic signed [16:0] denominator;
  logic               quotient_negative;
  logic               divide_by_zero;
  logic               quotient_large;
  logic signed [17:0] trial;
  logic        [17:0] quotient_size;
  logic signed [19:0] seed_sum;
  logic signed [15:0] seed_sat;
  logic signed [15:0] seed;

  assign corner_gz_abs = corner_gz[14] ? 15'(-corner_gz) : corner_gz;

  // Operands by job. The products are e * step, 8C * pitch, 8R * pitch and the seed numerator.
  always_comb begin
    operand_a    = '0;
    operand_b    = '0;
    operand_base = '0;
    case (job)
      JOB_XE: begin
        operand_a    = 17'(cfg.step_x);
        operand_b    = {11'd0, group, element};
        operand_base = cfg.x0;
      end
      JOB_ZE: begin
        operand_a    = 17'(cfg.step_z);
        operand_b    = {11'd0, group, element};
        operand_base = cfg.z0;
      end
      JOB_XT: begin
        operand_a    = {1'b0, cfg.pitch};
        operand_b    = {10'd0, cell_column, 3'd0};
        operand_base = cfg.origin_x;
      end
      JOB_ZT: begin
        operand_a    = {1'b0, cfg.pitch};
        operand_b    = {10'd0, row, 3'd0};
        operand_base = cfg.origin_z;
      end
      default: begin
        operand_a    = use_flat ? 17'(17'(xt) - 17'(xe)) : 17'(corner_gx);
        operand_b    = use_flat ? 17'(17'(z_ref) - 17'(ze)) : 17'(17'(zt) - 17'(z_ref));
        operand_base = use_flat ? xe : xt;
      end
    endcase
  end

  // Signed multiplier bit by bit, low bits first; the sign bit subtracts. The high half starts
  // at the rounding constant, so the product arrives with the 8 of (p + 8) >>> 4 already added.
  assign partial     = product_low[0] ? 19'(multiplicand) : '0;
  assign accumulated = (multiply_step == 5'd16) ? product_high - partial : product_high + partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand  <= '0;
      product_high  <= '0;
      product_low   <= '0;
      multiply_step <= '0;
      position_base <= '0;
      denominator   <= '0;
    end else if (state == OPERANDS) begin
      multiplicand  <= operand_a;
      product_high  <= (job == JOB_NUMERATOR) ? 19'sd0 : 19'sd8;
      product_low   <= operand_b;
      multiply_step <= '0;
      position_base <= operand_base;
      denominator   <= use_flat ? 17'(17'(zt) - 17'(ze)) : 17'(corner_gz);
    end else if (state == ABSOLUTE) begin
      multiplicand  <= multiplicand[16] ? -multiplicand : multiplicand;
      product_low   <= product_low[16] ? 17'(-$signed(product_low)) : product_low;
      denominator   <= denominator[16] ? -denominator : denominator;
    end else if (state == MULTIPLY) begin
      product_high  <= accumulated >>> 1;
      product_low   <= {accumulated[0], product_low[16:1]};
      multiply_step <= multiply_step + 5'd1;
    end else if (state == CHECK) begin
      multiply_step <= '0;
    end else if (state == DIVIDE) begin
      if (~trial[17]) begin
        product_high <= 19'(trial);
      end else begin
        product_high <= {product_high[17:0], product_low[16]};
      end
      product_low   <= {product_low[15:0], ~trial[17]};
      multiply_step <= multiply_step + 5'd1;
    end
  end

  // Restoring division of the product's magnitude by the denominator's, one
  // quotient bit a cycle. A quotient of 2^17 or more saturates the seed
  // whatever the base, so it is found at once from the high half and the
  // division then needs only 17 steps.
  assign trial = 18'({product_high[16:0], product_low[16]}) - 18'(denominator);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_negative <= 1'b0;
      divide_by_zero    <= 1'b0;
      quotient_large    <= 1'b0;
    end else if (state == ABSOLUTE) begin
      quotient_negative <= multiplicand[16] ^ product_low[16] ^ denominator[16];
    end else if (state == CHECK) begin
      divide_by_zero <= (denominator == '0);
      quotient_large <= (product_high >= 19'(denominator));
    end
  end

  always_comb begin
    if (divide_by_zero) begin
      quotient_size = '0;
    end else if (quotient_large) begin
      quotient_size = 18'd131072;
    end else begin
      quotient_size = {1'b0, product_low};
    end
  end

  // Position from the rounded product
  assign position_offset = {product_high[6:0], product_low[16:4]};
  assign position_sum    = 21'(position_base) + 21'(position_offset);
  assign position        = (position_sum > 21'sd32767) ? 16'sd32767
                         : (position_sum < -21'sd32768) ? -16'sd32768 : 16'(position_sum);

  // Straight-path crossing, or the gradient traced back to the reference height
  assign seed_sum = (use_flat ^ quotient_negative) ? 20'(position_base) + 20'(quotient_size)
                                                : 20'(position_base) - 20'(quotient_size);

  always_comb begin
    if (stress) begin
      seed = x_start;
    end else if (seed_sat < x_start) begin
      seed = x_start;
    end else if (seed_sat > x_max) begin
      seed = x_max;
    end else begin
      seed = seed_sat;
    end
  end

  // Queue entry
  assign push           = (state == PUSH) & ~queue_full;
  assign prescan_paused = (state == PUSH) & queue_full;

  always_comb begin
    if (post[0]) begin
      pick = 2'd0;
    end else if (post[1]) begin
      pick = 2'd1;
    end else if (post[2]) begin
      pick = 2'd2;
    end else begin
      pick = 2'd3;
    end
  end

  // ==========================================================================
  // Sequence over the group's cells
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      job           <= JOB_XE;
      parity        <= 1'b0;
      group         <= '0;
      row           <= '0;
      column        <= '0;
      cell_column   <= '0;
      element       <= '0;
      stress        <= 1'b0;
      post          <= '0;
      checked       <= '0;
      bottom_stored <= 1'b0;
      use_flat      <= 1'b0;
      corner_gx     <= '0;
      corner_gz     <= '0;
      xe            <= '0;
      ze            <= '0;
      xt            <= '0;
      zt            <= '0;
      seed_sat      <= '0;
      push_data     <= '0;
      prescan_done  <= 1'b0;
      for (int e = 0; e < 4; e++) begin
        left_top[e]    <= '0;
        left_bottom[e] <= '0;
      end
    end else begin
      prescan_done <= 1'b0;

      if (data_bottom) begin
        bottom_stored <= 1'b1;
      end

      if (stage2_valid & flagged) begin
        post[stage2_element] <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (prescan_start) begin
            state  <= READ_TOP;
            parity <= prescan_parity;
            group  <= prescan_group;
            stress <= prescan_parity ? cfg1.stress : cfg0.stress;
            row    <= '0;
            column <= '0;
          end
        end
        READ_TOP: begin
          if (read_grant) begin
            state <= READ_BOTTOM;
          end
        end
        READ_BOTTOM: begin
          if (read_grant) begin
            state         <= WAIT_DATA;
            bottom_stored <= 1'b0;
          end
        end
        WAIT_DATA: begin
          if (bottom_stored) begin
            cell_column <= column - 4'd1;
            if (column == 4'd0) begin
              state <= NEXT;
            end else if (stress) begin
              post  <= 4'hf;
              state <= SELECT;
            end else begin
              checked <= '0;
              state   <= EVALUATE;
            end
          end
        end
        EVALUATE: begin
          for (int e = 0; e < 4; e++) begin
            left_top[e]    <= left_top[(e + 1) % 4];
            left_bottom[e] <= left_bottom[(e + 1) % 4];
          end
          checked <= checked + 2'd1;
          if (checked == 2'd3) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (~stage1_valid & ~stage2_valid) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          job       <= JOB_XE;
          element   <= pick;
          corner_gx <= left_top[pick][29:15];
          corner_gz <= left_top[pick][14:0];
          if (post == 4'd0) begin
            state <= NEXT;
          end else if (stress) begin
            state <= RESULT;
          end else begin
            state <= OPERANDS;
          end
        end
        OPERANDS: begin
          if (job == JOB_XE) begin
            use_flat <= {1'b0, corner_gz_abs} < seed_min;
          end
          state <= (job == JOB_NUMERATOR) ? ABSOLUTE : MULTIPLY;
        end
        ABSOLUTE: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (multiply_step == 5'd16) begin
            state <= (job == JOB_NUMERATOR) ? CHECK : POSITION;
          end
        end
        POSITION: begin
          case (job)
            JOB_XE: begin
              xe  <= position;
              job <= JOB_ZE;
            end
            JOB_ZE: begin
              ze  <= position;
              job <= JOB_XT;
            end
            JOB_XT: begin
              xt  <= position;
              job <= JOB_ZT;
            end
            default: begin
              zt  <= position;
              job <= JOB_NUMERATOR;
            end
          endcase
          state <= OPERANDS;
        end
        CHECK: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (divide_by_zero | quotient_large | (multiply_step == 5'd16)) begin
            state <= SUM;
          end
        end
        SUM: begin
          if (seed_sum > 20'sd32767) begin
            seed_sat <= 16'sd32767;
          end else if (seed_sum < -20'sd32768) begin
            seed_sat <= -16'sd32768;
          end else begin
            seed_sat <= 16'(seed_sum);
          end
          state <= RESULT;
        end
        RESULT: begin
          push_data.parity   <= parity;
          push_data.element  <= {group, element};
          push_data.cell_row <= row;
          push_data.cell_col <= cell_column;
          push_data.seed     <= seed;
          post[element]      <= 1'b0;
          state              <= PUSH;
        end
        PUSH: begin
          if (~queue_full) begin
            state <= SELECT;
          end
        end
        NEXT: begin
          for (int e = 0; e < 4; e++) begin
            left_top[e]    <= right_top[e];
            left_bottom[e] <= right_bottom[e];
          end
          if (column != 4'd15) begin
            column <= column + 4'd1;
            state  <= READ_TOP;
          end else if (row != 4'd14) begin
            row    <= row + 4'd1;
            column <= '0;
            state  <= READ_TOP;
          end else begin
            state        <= IDLE;
            prescan_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
