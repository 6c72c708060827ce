// ============================================================================
// dmi_lane.sv : Hermite bicubic interpolation lane
// ============================================================================
module dmi_lane #(
  parameter int ROW_FIRST = 0,
  parameter int ROWS      = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               stall,

  // Cell from the fetch
  input  logic               cell_valid,
  output logic               cell_ready,
  input  logic               cell_take,
  input  dmi_pkg::map_word_t cell_a,
  input  dmi_pkg::map_word_t cell_b,
  input  dmi_pkg::map_word_t cell_c,
  input  dmi_pkg::map_word_t cell_d,
  input  logic [3:0]         cell_row,
  input  logic [3:0]         cell_col,
  input  logic [5:0]         cell_element,
  input  logic               cell_discard,

  // Entries to the merge
  output logic               entry_valid,
  output logic [31:0]        entry,
  output logic [5:0]         entry_element,
  output logic               entry_discard
);

  // The pixel value N = F * 2^22 is kept modulo 2^41. F lies within
  // [-2048, 264191], a span below 2^19, so the rounded integer part is still
  // unique modulo 2^19 and is decoded with an offset instead of a sign bit.
  localparam int VALUE_W  = 41;
  localparam int DELTA0_W = 39;
  localparam int DELTA1_W = 38;
  localparam int DELTA2_W = 36;

  // Row coefficients by difference order; each holds its exact value
  localparam int RING0_W = 33;
  localparam int RING1_W = 30;
  localparam int RING2_W = 29;
  localparam int RING3_W = 27;

  // Transform stage terms
  localparam int SLOPE_W = 34;
  localparam int TERM_W  = 33;

  // Cell setup takes the transform one cycle longer when the first row is not
  // the cell's first row, so it starts one cycle earlier.
  localparam int LATENCY    = (ROW_FIRST != 0) ? 2 : 1;
  localparam int LOAD_FIRST = 2 - LATENCY;
  localparam int LOAD_LAST  = LOAD_FIRST + 3;

  // Every lane shape decides to load at the same column, from the offer that
  // stood in the column before, and takes its cell in the same cycle, so the
  // lanes of one engine hand the fetch one common ready.
  localparam int DECIDE_COLUMN = 0;
  localparam int TAKE_COLUMN   = 4;

  // Row shift of the difference table, binomial coefficients
  localparam int SHIFT_1 = ROW_FIRST;
  localparam int SHIFT_2 = ROW_FIRST * (ROW_FIRST - 1) / 2;
  localparam int SHIFT_3 = ROW_FIRST * (ROW_FIRST - 1) * (ROW_FIRST - 2) / 6;

  localparam logic [2:0] ROW_LAST = 3'(ROWS - 1);

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic lane_clk;

  dmi_clock_gate u_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Pixel and row sequencing
  // ==========================================================================
  logic [2:0] column;
  logic [2:0] row_count;
  logic       row_busy;
  logic       window;
  logic       decide;
  logic       loading;
  logic       loaded;
  logic       setup_cycle;
  logic       ring_update;
  logic       row_load;
  logic       cell_pending;

  logic [3:0] current_row;
  logic [3:0] current_col;
  logic [5:0] current_element;
  logic       current_discard;
  logic [3:0] next_row;
  logic [3:0] next_col;
  logic [5:0] next_element;
  logic       next_discard;

  // A load runs from the decision to the take while the offer stands; an
  // offer withdrawn in between (the fetch unit's restart at a swap) ends it
  // untaken, and the lane then idles until the next decision. The cell
  // registers are written only on the fetch unit's handshake.
  assign window       = ~row_busy | (row_count == ROW_LAST);
  assign decide       = (column == 3'(DECIDE_COLUMN)) & window & cell_pending;
  assign setup_cycle  = ((LOAD_FIRST == DECIDE_COLUMN) & decide)
                      | (loading & (column >= 3'(LOAD_FIRST)) & (column <= 3'(LOAD_LAST)));
  assign cell_ready   = loading & cell_valid & (column == 3'(TAKE_COLUMN));

  // One copy of the row select and of each cell select for each operand
  // word, so that no single flop drives the four words' gates. The selects
  // lead by one cycle, because the selected operand is registered.
  logic [3:0] row_select_copy;
  logic [3:0] cell_select_copy [4];

  for (genvar j = 0; j < 4; j++) begin : g_cell_select
    for (genvar i = 0; i < 4; i++) begin : g_word
      dmi_copy u_cell_select (
        .clk   (lane_clk),
        .rst_n (rst_n),
        .d     (column == 3'(LOAD_FIRST + j - 2)),
        .q     (cell_select_copy[j][i])
      );
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_row_select
    dmi_copy u_row_select (
      .clk   (lane_clk),
      .rst_n (rst_n),
      .d     (column == 3'd4),
      .q     (row_select_copy[i])
    );
  end

  // Operand selects, ring and stack controls are registered from the column
  // one cycle ahead, because each of them drives a whole datapath word.
  // A cell starts loading only if it was already offered in the cycle
  // before the decision, since a lane's first column is registered then.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_update  <= 1'b0;
      row_load     <= 1'b0;
      cell_pending <= 1'b0;
    end else begin
      ring_update  <= ~window & (column >= 3'd1) & (column <= 3'd4);
      row_load     <= (column == 3'd6);
      cell_pending <= cell_valid & ~cell_take;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      column          <= '0;
      row_count       <= '0;
      row_busy        <= 1'b0;
      loading         <= 1'b0;
      loaded          <= 1'b0;
      current_row     <= '0;
      current_col     <= '0;
      current_element <= '0;
      current_discard <= 1'b0;
      next_row        <= '0;
      next_col        <= '0;
      next_element    <= '0;
      next_discard    <= 1'b0;
    end else begin
      column <= column + 3'd1;

      if (column == 3'(DECIDE_COLUMN)) begin
        loading <= decide & cell_valid;
      end else if ((column == 3'(TAKE_COLUMN)) | ~cell_valid) begin
        loading <= 1'b0;
      end

      // Cell taken, on the fetch unit's handshake
      if (cell_take) begin
        loaded       <= 1'b1;
        next_row     <= cell_row;
        next_col     <= cell_col;
        next_element <= cell_element;
        next_discard <= cell_discard;
      end

      // Row change
      if (column == 3'd7) begin
        loaded <= 1'b0;
        if (loaded) begin
          row_busy        <= 1'b1;
          row_count       <= '0;
          current_row     <= next_row;
          current_col     <= next_col;
          current_element <= next_element;
          current_discard <= next_discard;
        end else if (row_busy & (row_count != ROW_LAST)) begin
          row_count <= row_count + 3'd1;
        end else begin
          row_busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Hermite-to-difference transform, two stages
  // ==========================================================================
  // Both directions use one cubic: values y0, y1 and slopes m0, m1 at the
  // ends give the difference table 512 y0, 22 D + 49 m0 - 7 m1,
  // 36 D - 26 m0 - 10 m1 and 6 A, with D = y1 - y0 and A = m0 + m1 - 2 D.
  logic signed [17:0]        twist_sum;
  logic signed [RING0_W-1:0] ring0 [4];
  logic signed [RING1_W-1:0] ring1 [4];
  logic signed [RING2_W-1:0] ring2 [4];
  logic signed [RING3_W-1:0] ring3 [4];
  logic signed [RING0_W-1:0] ring0_next [4];
  logic signed [RING0_W-1:0] source [4];

  // Cell data is held from the cycle before the load until the cell is
  // taken, so the twist is summed in two registered steps and is ready when
  // its column is selected.
  logic signed [17:0] twist_x;
  logic signed [17:0] twist_z;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      twist_x   <= '0;
      twist_z   <= '0;
      twist_sum <= '0;
    end else begin
      twist_x   <= 18'(cell_c.grad_x) - 18'(cell_a.grad_x) + 18'(cell_d.grad_x) - 18'(cell_b.grad_x);
      twist_z   <= 18'(cell_b.grad_z) - 18'(cell_a.grad_z) + 18'(cell_d.grad_z) - 18'(cell_c.grad_z);
      twist_sum <= twist_x + twist_z;
    end
  end

  // Operand select: ring home position for a row, cell column for a cell
  logic signed [RING0_W-1:0] column_0 [4];
  logic signed [RING0_W-1:0] column_1 [4];
  logic signed [RING0_W-1:0] column_2 [4];
  logic signed [RING0_W-1:0] column_3 [4];
  logic signed [RING0_W-1:0] cell_source [4];

  always_comb begin
    column_0[0] = RING0_W'({1'b0, cell_a.delay, 4'd0});
    column_0[1] = RING0_W'({1'b0, cell_c.delay, 4'd0});
    column_0[2] = RING0_W'(signed'({cell_a.grad_z, 2'd0}));
    column_0[3] = RING0_W'(signed'({cell_c.grad_z, 2'd0}));
    column_1[0] = RING0_W'({1'b0, cell_b.delay, 4'd0});
    column_1[1] = RING0_W'({1'b0, cell_d.delay, 4'd0});
    column_1[2] = RING0_W'(signed'({cell_b.grad_z, 2'd0}));
    column_1[3] = RING0_W'(signed'({cell_d.grad_z, 2'd0}));
    column_2[0] = RING0_W'(signed'({cell_a.grad_x, 2'd0}));
    column_2[1] = RING0_W'(signed'({cell_c.grad_x, 2'd0}));
    column_2[2] = RING0_W'(twist_sum);
    column_2[3] = RING0_W'(twist_sum);
    column_3[0] = RING0_W'(signed'({cell_b.grad_x, 2'd0}));
    column_3[1] = RING0_W'(signed'({cell_d.grad_x, 2'd0}));
    column_3[2] = RING0_W'(twist_sum);
    column_3[3] = RING0_W'(twist_sum);
    for (int i = 0; i < 4; i++) begin
      cell_source[i] = ({RING0_W{cell_select_copy[0][i]}} & column_0[i])
                     | ({RING0_W{cell_select_copy[1][i]}} & column_1[i])
                     | ({RING0_W{cell_select_copy[2][i]}} & column_2[i])
                     | ({RING0_W{cell_select_copy[3][i]}} & column_3[i]);
    end
  end

  // A row takes the ring's home position as it is written
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= '{default: '0};
    end else begin
      for (int i = 0; i < 4; i++) begin
        source[i] <= row_select_copy[i] ? ring0_next[i] : cell_source[i];
      end
    end
  end

  // First stage
  logic signed [SLOPE_W-1:0] stage_slope;
  logic signed [TERM_W-1:0]  stage_term;
  logic signed [TERM_W-1:0]  stage_step;
  logic signed [RING0_W-1:0] stage_base;
  logic                      setup_stage;
  logic signed [SLOPE_W-1:0] slope_sum;
  logic signed [TERM_W-1:0]  term_sum;
  logic signed [TERM_W-1:0]  step_sum;

  dmi_adder #(.WIDTH(SLOPE_W), .OPERANDS(4)) u_slope_add (
    .a        (SLOPE_W'(source[2])),
    .b        (SLOPE_W'(source[3])),
    .c        (~(SLOPE_W'(source[1]) <<< 1)),
    .d        (SLOPE_W'(source[0]) <<< 1),
    .carry_in (3'b001),
    .sum      (slope_sum)
  );

  dmi_adder #(.WIDTH(TERM_W), .OPERANDS(4)) u_term_add (
    .a        (TERM_W'(source[1])),
    .b        (~TERM_W'(source[0])),
    .c        (TERM_W'(source[2]) <<< 3),
    .d        (~TERM_W'(source[2])),
    .carry_in (3'b011),
    .sum      (term_sum)
  );

  dmi_adder #(.WIDTH(TERM_W), .OPERANDS(3)) u_step_add (
    .a        (TERM_W'(source[1])),
    .b        (~TERM_W'(source[0])),
    .c        (~TERM_W'(source[2])),
    .d        ('0),
    .carry_in (3'b011),
    .sum      (step_sum)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_slope <= '0;
      stage_term  <= '0;
      stage_step  <= '0;
      stage_base  <= '0;
      setup_stage <= 1'b0;
    end else begin
      stage_slope <= slope_sum;
      stage_term  <= term_sum;
      stage_step  <= step_sum;
      stage_base  <= source[0];
      setup_stage <= setup_cycle;
    end
  end

  // Second stage
  logic signed [VALUE_W-1:0]  start_0;
  logic signed [DELTA0_W-1:0] start_1;
  logic signed [DELTA1_W-1:0] start_2;
  logic signed [DELTA2_W-1:0] start_3;

  assign start_0 = VALUE_W'(stage_base) <<< 9;

  dmi_adder #(.WIDTH(DELTA0_W), .OPERANDS(3)) u_start_1_add (
    .a        (DELTA0_W'(stage_term) <<< 3),
    .b        (~(DELTA0_W'(stage_slope) <<< 3)),
    .c        (DELTA0_W'(stage_slope)),
    .d        ('0),
    .carry_in (3'b001),
    .sum      (start_1)
  );

  dmi_adder #(.WIDTH(DELTA1_W), .OPERANDS(3)) u_start_2_add (
    .a        (DELTA1_W'(stage_step) <<< 4),
    .b        (~(DELTA1_W'(stage_slope) <<< 3)),
    .c        (~(DELTA1_W'(stage_slope) <<< 1)),
    .d        ('0),
    .carry_in (3'b011),
    .sum      (start_2)
  );

  dmi_adder #(.WIDTH(DELTA2_W), .OPERANDS(2)) u_start_3_add (
    .a        (DELTA2_W'(stage_slope) <<< 2),
    .b        (DELTA2_W'(stage_slope) <<< 1),
    .c        ('0),
    .d        ('0),
    .carry_in (3'b000),
    .sum      (start_3)
  );

  // ==========================================================================
  // Row coefficient ring
  // ==========================================================================
  // Four columns of row differences rotate by one place per cycle and are back
  // home in cycles 2 and 6. The head column is advanced by one row or replaced.
  logic signed [RING0_W-1:0] insert_0;
  logic signed [RING1_W-1:0] insert_1;
  logic signed [RING2_W-1:0] insert_2;
  logic signed [RING3_W-1:0] insert_3;
  logic signed [RING0_W-1:0] tail_0;
  logic signed [RING1_W-1:0] tail_1;
  logic signed [RING2_W-1:0] tail_2;
  logic signed [RING3_W-1:0] tail_3;
  logic                      ring_insert;

  if (ROW_FIRST == 0) begin : g_first_rows
    assign ring_insert = setup_stage;
    assign insert_0    = RING0_W'(start_0);
    assign insert_1    = RING1_W'(start_1);
    assign insert_2    = RING2_W'(start_2);
    assign insert_3    = RING3_W'(start_3);
  end else begin : g_later_rows
    logic signed [RING0_W-1:0] shifted_0;
    logic signed [RING1_W-1:0] shifted_1;
    logic signed [RING2_W-1:0] shifted_2;
    logic signed [RING3_W-1:0] shifted_3;
    logic                      setup_shift;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        shifted_0   <= '0;
        shifted_1   <= '0;
        shifted_2   <= '0;
        shifted_3   <= '0;
        setup_shift <= 1'b0;
      end else begin
        shifted_0   <= RING0_W'(start_0);
        shifted_1   <= RING1_W'(start_1);
        shifted_2   <= RING2_W'(start_2);
        shifted_3   <= RING3_W'(start_3);
        setup_shift <= setup_stage;
      end
    end

    assign ring_insert = setup_shift;
    assign insert_0    = shifted_0 + RING0_W'(SHIFT_1) * RING0_W'(shifted_1)
                       + RING0_W'(SHIFT_2) * RING0_W'(shifted_2) + RING0_W'(SHIFT_3) * RING0_W'(shifted_3);
    assign insert_1    = shifted_1 + RING1_W'(SHIFT_1) * RING1_W'(shifted_2) + RING1_W'(SHIFT_2) * RING1_W'(shifted_3);
    assign insert_2    = shifted_2 + RING2_W'(SHIFT_1) * RING2_W'(shifted_3);
    assign insert_3    = shifted_3;
  end

  logic signed [RING0_W-1:0] advance_0;
  logic signed [RING1_W-1:0] advance_1;
  logic signed [RING2_W-1:0] advance_2;

  dmi_adder #(.WIDTH(RING0_W), .OPERANDS(2)) u_advance_0_add (
    .a        (ring0[0]),
    .b        (RING0_W'(ring1[0])),
    .c        ('0),
    .d        ('0),
    .carry_in (3'b000),
    .sum      (advance_0)
  );

  dmi_adder #(.WIDTH(RING1_W), .OPERANDS(2)) u_advance_1_add (
    .a        (ring1[0]),
    .b        (RING1_W'(ring2[0])),
    .c        ('0),
    .d        ('0),
    .carry_in (3'b000),
    .sum      (advance_1)
  );

  dmi_adder #(.WIDTH(RING2_W), .OPERANDS(2)) u_advance_2_add (
    .a        (ring2[0]),
    .b        (RING2_W'(ring3[0])),
    .c        ('0),
    .d        ('0),
    .carry_in (3'b000),
    .sum      (advance_2)
  );

  always_comb begin
    if (ring_insert) begin
      tail_0 = insert_0;
      tail_1 = insert_1;
      tail_2 = insert_2;
      tail_3 = insert_3;
    end else if (ring_update) begin
      tail_0 = advance_0;
      tail_1 = advance_1;
      tail_2 = advance_2;
      tail_3 = ring3[0];
    end else begin
      tail_0 = ring0[0];
      tail_1 = ring1[0];
      tail_2 = ring2[0];
      tail_3 = ring3[0];
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ring0_next[i] = ring0[i+1];
    end
    ring0_next[3] = tail_0;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring0 <= '{default: '0};
      ring1 <= '{default: '0};
      ring2 <= '{default: '0};
      ring3 <= '{default: '0};
    end else begin
      ring0 <= ring0_next;
      for (int i = 0; i < 3; i++) begin
        ring1[i] <= ring1[i+1];
        ring2[i] <= ring2[i+1];
        ring3[i] <= ring3[i+1];
      end
      ring1[3] <= tail_1;
      ring2[3] <= tail_2;
      ring3[3] <= tail_3;
    end
  end

  // ==========================================================================
  // Pixel difference stack
  // ==========================================================================
  logic signed [VALUE_W-1:0]  value;
  logic signed [DELTA0_W-1:0] delta_0;
  logic signed [DELTA1_W-1:0] delta_1;
  logic signed [DELTA2_W-1:0] delta_2;
  logic signed [VALUE_W-1:0]  value_next;
  logic signed [DELTA0_W-1:0] delta_0_next;
  logic signed [DELTA1_W-1:0] delta_1_next;

  dmi_adder #(.WIDTH(VALUE_W), .OPERANDS(2)) u_value_add (
    .a        (value),
    .b        (VALUE_W'(delta_0)),
    .c        ('0),
    .d        ('0),
    .carry_in (3'b000),
    .sum      (value_next)
  );

  dmi_adder #(.WIDTH(DELTA0_W), .OPERANDS(2)) u_delta_0_add (
    .a        (delta_0),
    .b        (DELTA0_W'(delta_1)),
    .c        ('0),
    .d        ('0),
    .carry_in (3'b000),
    .sum      (delta_0_next)
  );

  dmi_adder #(.WIDTH(DELTA1_W), .OPERANDS(2)) u_delta_1_add (
    .a        (delta_1),
    .b        (DELTA1_W'(delta_2)),
    .c        ('0),
    .d        ('0),
    .carry_in (3'b000),
    .sum      (delta_1_next)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      value   <= '0;
      delta_0 <= '0;
      delta_1 <= '0;
      delta_2 <= '0;
    end else if (row_load) begin
      value   <= start_0;
      delta_0 <= start_1;
      delta_1 <= start_2;
      delta_2 <= start_3;
    end else begin
      value   <= value_next;
      delta_0 <= delta_0_next;
      delta_1 <= delta_1_next;
    end
  end

  // ==========================================================================
  // Rounding, clamp and entry
  // ==========================================================================
  logic [18:0] rounded;
  logic [17:0] delay;
  logic [2:0]  pixel_row;

  assign rounded   = value[40:22] + 19'(value[21]);
  assign pixel_row = 3'(ROW_FIRST) + row_count;

  // Negative values wrap to the top quarter of the 19-bit range
  always_comb begin
    if (rounded[18:17] == 2'b11) begin
      delay = '0;
    end else if (rounded[18]) begin
      delay = '1;
    end else begin
      delay = rounded[17:0];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= 1'b0;
      entry         <= '0;
      entry_element <= '0;
      entry_discard <= 1'b0;
    end else begin
      entry_valid   <= row_busy;
      entry         <= {delay, current_row, pixel_row, current_col, column};
      entry_element <= current_element;
      entry_discard <= current_discard;
    end
  end

endmodule
