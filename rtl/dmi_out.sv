// ============================================================================
// dmi_out.sv : entry merge, skid buffer and output stream
// ============================================================================
module dmi_out #(
  parameter int LANES = dmi_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   swap,

  // Lane entries
  input  logic [LANES-1:0]       lane_entry_valid,
  input  logic [LANES-1:0][31:0] lane_entry,
  input  logic [LANES-1:0][5:0]  lane_entry_element,
  input  logic [LANES-1:0]       lane_entry_discard,
  input  logic [LANES-1:0]       stall_lane,
  output logic                   skid_almost_full,

  // Recomputed entries from the solver
  input  logic                   solver_entry_valid,
  input  logic [5:0]             solver_entry_element,
  input  logic [31:0]            solver_entry,
  output logic                   merge_ready,
  output logic                   merge_almost_full,

  // Group completion
  output logic                   group_sent,

  // Output stream
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic [5:0]             m_axis_tuser
);

  // One lane sends a beat every second cycle, two lanes one every cycle
  localparam int SKID_DEPTH    = (LANES == 1) ? 4 : 8;
  localparam int SKID_ADDR_W   = $clog2(SKID_DEPTH);
  localparam int ELEMENT_BEATS = 7200;
  localparam int BEAT_W        = 70;

  // The stall reaches the lanes two cycles after the count, so one more beat
  // can arrive after the flag is raised; one slot is kept spare on top.
  localparam int ALMOST_FULL   = SKID_DEPTH - 2;

  // A lane beat is stored as its first entry, the second delay and the
  // element within the group. The second pixel differs from the first only
  // in one index bit (the next column for one lane, row 4 of the cell for
  // two), and every beat in the buffer belongs to the active group.
  localparam int LANE_BEAT_W = 2 + 18 + 32;
  localparam int SECOND_BIT  = (LANES == 1) ? 0 : 9;

  // ==========================================================================
  // Lane beats
  // ==========================================================================
  logic                   lane_push;
  logic [LANE_BEAT_W-1:0] lane_beat;
  logic [3:0]             lane_group;

  if (LANES == 2) begin : g_two_lanes
    assign lane_push = lane_entry_valid[0] & ~stall_lane[0] & ~lane_entry_discard[0];
    assign lane_beat    = {lane_entry_element[0][1:0], lane_entry[1][31:14], lane_entry[0]};
    assign lane_group   = lane_entry_element[0][5:2];

    // Both lanes run in step, so lane 1 only supplies its entry
    logic unused_second;

    assign unused_second = ^{lane_entry_valid[1], lane_entry_element[1], lane_entry_discard[1], stall_lane[1],
                             lane_entry[1][13:0]};
  end else begin : g_one_lane
    logic        lane_take;
    logic        first_valid;
    logic [31:0] first_entry;

    assign lane_take = lane_entry_valid[0] & ~stall_lane[0] & ~lane_entry_discard[0];
    assign lane_push = lane_take & first_valid;
    assign lane_beat    = {lane_entry_element[0][1:0], lane_entry[0][31:14], first_entry};
    assign lane_group   = lane_entry_element[0][5:2];

    logic unused_index;

    assign unused_index = ^lane_entry[0][13:0];

    // First entry of a pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
        first_entry <= '0;
      end else if (lane_take) begin
        first_valid <= ~first_valid;
        first_entry <= lane_entry[0];
      end
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  logic [LANE_BEAT_W-1:0] skid [SKID_DEPTH];
  logic [SKID_ADDR_W-1:0] skid_write;
  logic [SKID_ADDR_W-1:0] skid_read;
  logic [SKID_ADDR_W:0]   skid_count;
  logic [SKID_ADDR_W:0]   skid_count_next;
  logic                   skid_pop;
  logic [3:0]             skid_group;

  assign skid_count_next = skid_count + (SKID_ADDR_W+1)'(lane_push) - (SKID_ADDR_W+1)'(skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid             <= '{default: '0};
      skid_write       <= '0;
      skid_read        <= '0;
      skid_count       <= '0;
      skid_group       <= '0;
      skid_almost_full <= 1'b0;
    end else begin
      if (lane_push) begin
        skid[skid_write] <= lane_beat;
        skid_write       <= skid_write + 1'b1;
        skid_group       <= lane_group;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 1'b1;
      end
      skid_count       <= skid_count_next;
      skid_almost_full <= (skid_count_next >= (SKID_ADDR_W+1)'(ALMOST_FULL));
    end
  end

  // Full beat at the head of the buffer
  logic [LANE_BEAT_W-1:0] skid_head;
  logic [31:0]            skid_second;
  logic [BEAT_W-1:0]      skid_beat;

  assign skid_head   = skid[skid_read];
  assign skid_second = {skid_head[49:32], skid_head[13:0] | 14'(1 << SECOND_BIT)};
  assign skid_beat   = {skid_group, skid_head[51:50], skid_second, skid_head[31:0]};

  // ==========================================================================
  // Recomputed entries, paired per element
  // ==========================================================================
  logic [3:0]        held_valid;
  logic [31:0]       held [4];
  logic [1:0]        solver_slot;
  logic              pending_valid;
  logic [BEAT_W-1:0] pending_beat;
  logic              pending_pop;

  assign solver_slot = solver_entry_element[1:0];
  assign merge_ready = solver_entry_valid & (~held_valid[solver_slot] | ~pending_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid    <= '0;
      pending_valid <= 1'b0;
    end else begin
      if (pending_pop) begin
        pending_valid <= 1'b0;
      end
      if (merge_ready) begin
        if (held_valid[solver_slot]) begin
          held_valid[solver_slot] <= 1'b0;
          pending_valid           <= 1'b1;
        end else begin
          held_valid[solver_slot] <= 1'b1;
        end
      end
    end
  end

  // The data registers load whenever they are free, so their enables come
  // from local flags and not from the solver's handshake. What an empty
  // register takes is ignored until its flag is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held         <= '{default: '0};
      pending_beat <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (~held_valid[e]) begin
          held[e] <= solver_entry;
        end
      end
      if (~pending_valid) begin
        pending_beat <= {solver_entry_element, solver_entry, held[solver_slot]};
      end
    end
  end

  // ==========================================================================
  // Output register, recomputed beats first
  // ==========================================================================
  logic              output_load;
  logic              output_take;
  logic [BEAT_W-1:0] next_beat;
  logic [1:0]        next_slot;
  logic [12:0]       beat_count [4];
  logic [3:0]        beat_last;
  logic [3:0]        element_sent;

  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign pending_pop = output_load & pending_valid;
  assign skid_pop    = output_load & ~pending_valid & (skid_count != '0);
  assign output_take = pending_pop | skid_pop;
  assign next_beat   = pending_valid ? pending_beat : skid_beat;
  assign next_slot   = next_beat[65:64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tuser  <= '0;
      m_axis_tlast  <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= output_take;
      if (output_take) begin
        m_axis_tdata <= next_beat[63:0];
        m_axis_tuser <= next_beat[69:64];
        m_axis_tlast <= beat_last[next_slot];
      end
    end
  end

  // Beats per element. Each count has its own incrementer and a flag for its
  // last beat, so only a select follows the head of the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '{default: '0};
      beat_last  <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (output_take & (next_slot == e[1:0])) begin
          beat_count[e] <= beat_count[e] + 13'd1;
          beat_last[e]  <= (beat_count[e] == 13'(ELEMENT_BEATS - 2));
        end else if (swap) begin
          beat_count[e] <= '0;
          beat_last[e]  <= 1'b0;
        end
      end
    end
  end

  // Group completion, cleared by the next swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_sent <= '0;
    end else if (swap) begin
      element_sent <= '0;
    end else if (m_axis_tvalid & m_axis_tready & m_axis_tlast) begin
      element_sent[m_axis_tuser[1:0]] <= 1'b1;
    end
  end

  assign group_sent = &element_sent;

  // Solver told to start no new cell while its beats cannot leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_almost_full <= 1'b0;
    end else begin
      merge_almost_full <= pending_valid & m_axis_tvalid & ~m_axis_tready;
    end
  end

endmodule
