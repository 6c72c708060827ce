// ============================================================================
// tb_group.sv : fetch, lanes and merge over one map group
// ============================================================================
module tb_group #(
  parameter int    LANES  = 1,
  parameter bit    STRESS = 1'b0,
  parameter string MAP    = "group",
  parameter int    SWAPS  = 0,
  parameter string NAME   = "group"
) (
  output int   result_passed,
  output int   result_failed,
  output logic result_done
);

  import dmi_pkg::*;

  `include "group_sizes.svh"

  localparam string CASE_DIR = `CASE_DIR;
  localparam int    SEED     = `SEED;
  localparam int    TIMEOUT  = 500000;

  // The run map flags runs of neighbouring cells, the group map spreads its flags
  localparam int    RECOMPUTED = (MAP == "runs") ? RUNS_RECOMPUTED_COUNT : RECOMPUTED_COUNT;
  localparam int    THRESHOLD  = (MAP == "runs") ? RUNS_THRESHOLD : GROUP_THRESHOLD;

  // Throughput run: output always ready, so the lanes stall only for the
  // recomputed beats that take the output while two lanes fill it. A stress
  // group interpolates all 900 cells, a normal group skips the flagged ones.
  localparam int    FLAGGED_CELLS    = STRESS ? 0 : RECOMPUTED / 64;
  localparam int    LANE_CYCLES      = (900 - FLAGGED_CELLS) * 64 / LANES;
  // Each recomputed beat that the run map has beyond the group map stalls the lanes a cycle.
  localparam int    THROUGHPUT_LIMIT = LANE_CYCLES + 800 + (STRESS ? 0 : (RECOMPUTED - RECOMPUTED_COUNT) / 2);

  bit throughput;
  int swap_limit;

  // Each pass takes four times as long in the stall run, so only the throughput run swaps
  initial begin
    throughput = $test$plusargs("throughput");
    swap_limit = throughput ? SWAPS : 0;
  end

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [47:0] map_memory [1024];
  logic [17:0] expected   [4 * 14400];
  logic [17:0] interpolated [4 * 14400];
  logic [37:0] recomputed [RECOMPUTED];
  logic        seen       [4 * 14400];

  initial begin
    $readmemh({CASE_DIR, "/", MAP, "_map.hex"}, map_memory);
    $readmemh({CASE_DIR, "/", MAP, "_expected.hex"}, expected);
    $readmemh({CASE_DIR, "/", MAP, "_interpolated.hex"}, interpolated);
    $readmemh({CASE_DIR, "/", MAP, "_recomputed.hex"}, recomputed);
    for (int i = 0; i < 4 * 14400; i++) begin
      seen[i] = 1'b0;
    end
  end

  // Xorshift generator
  logic [31:0] random;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      random <= 32'(SEED) | 32'h1;
    end else begin
      random <= random ^ (random << 13);
      random <= (random ^ (random << 13)) ^ ((random ^ (random << 13)) >> 17);
    end
  end

  logic [31:0] mixed;

  assign mixed = random ^ (random << 5);

  // ==========================================================================
  // Group control as the sequencer drives it
  // ==========================================================================
  config_t     cfg;
  logic        fetch_start;
  logic        stall_q;
  logic        skid_almost_full;
  int          cycles;

  always_comb begin
    cfg                = '0;
    cfg.flag_threshold = 16'(THRESHOLD);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_q <= 1'b1;
    end else begin
      stall_q <= skid_almost_full | (!throughput && mixed[4:0] == 5'd0);
    end
  end

  assign fetch_start = (cycles == 20);

  // ==========================================================================
  // Swaps while a stress group is replayed
  // ==========================================================================
  // Swap k comes k + 1 cycles ahead of the take that the lanes expect next, so that the
  // swaps meet each cycle in which the lanes may be deciding to load the offered cell.
  localparam int TAKE_PERIOD = 64 / LANES;

  logic swap;
  logic take;
  int   swaps_done;
  int   since_take;

  assign take = cell_valid & cell_ready & ~stall_q;
  assign swap = (swaps_done < swap_limit) && group_sent && (discarded >= 128) && cell_valid && cell_discard
                && !stall_q && (since_take == TAKE_PERIOD - 2 - swaps_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_take <= 0;
    end else if (take) begin
      since_take <= 0;
    end else if (!stall_q) begin
      since_take <= since_take + 1;
    end
  end

  // ==========================================================================
  // Map macros with capture registers
  // ==========================================================================
  logic        map_read;
  logic        map_read_all;
  logic [1:0]  map_element;
  logic [7:0]  map_addr;
  logic        map_capture;
  logic [47:0] map_dout    [4];
  logic [47:0] map_capture_q [4];
  logic [47:0] map_data;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if ((map_read && map_element == 2'(e)) || map_read_all) begin
        map_dout[e] <= map_memory[e * 256 + int'(map_addr)];
      end
      if (map_capture && map_element == 2'(e)) begin
        map_capture_q[e] <= map_dout[e];
      end
    end
  end

  assign map_data = map_capture_q[map_element];

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic       cell_valid;
  logic       cell_ready;
  logic [LANES-1:0] lane_cell_ready;
  map_word_t  cell_a;
  map_word_t  cell_b;
  map_word_t  cell_c;
  map_word_t  cell_d;
  logic [3:0] cell_row;
  logic [3:0] cell_col;
  logic [5:0] cell_element;
  logic       cell_discard;
  logic       fetch_done;

  logic [LANES-1:0]       lane_entry_valid;
  logic [LANES-1:0][31:0] lane_entry;
  logic [LANES-1:0][5:0]  lane_entry_element;
  logic [LANES-1:0]       lane_entry_discard;

  dmi_fetch u_fetch (
    .clk (clk), .rst_n (rst_n), .fetch_start (fetch_start), .swap (swap),
    .active_group (4'(GROUP_INDEX)), .active_parity (1'b0), .active_stress (STRESS),
    .cfg0 (cfg), .cfg1 (cfg), .stall_fetch (stall_q), .swap_waiting (STRESS && fetch_done), .fetch_done (fetch_done),
    .map_read (map_read), .map_read_all (map_read_all), .map_element (map_element), .map_addr (map_addr),
    .map_capture (map_capture), .map_data (map_data),
    .cell_valid (cell_valid), .cell_ready (cell_ready), .cell_a (cell_a), .cell_b (cell_b),
    .cell_c (cell_c), .cell_d (cell_d), .cell_row (cell_row), .cell_col (cell_col),
    .cell_element (cell_element), .cell_discard (cell_discard)
  );

  assign cell_ready = &lane_cell_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dmi_lane #(.ROW_FIRST(l * 8 / LANES), .ROWS(8 / LANES)) u_lane (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .stall (stall_q),
      .cell_valid (cell_valid), .cell_ready (lane_cell_ready[l]),
`ifndef LANE_WITHOUT_TAKE
      .cell_take (cell_valid & cell_ready),
`endif
      .cell_a (cell_a), .cell_b (cell_b), .cell_c (cell_c), .cell_d (cell_d),
      .cell_row (cell_row), .cell_col (cell_col), .cell_element (cell_element), .cell_discard (cell_discard),
      .entry_valid (lane_entry_valid[l]), .entry (lane_entry[l]),
      .entry_element (lane_entry_element[l]), .entry_discard (lane_entry_discard[l])
    );
  end

  // Recomputed entries offered at most every second cycle
  int          solver_index;
  logic        solver_valid;
  logic        merge_ready;
  logic        merge_almost_full;
  logic        group_sent;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [5:0]  m_axis_tuser;

  // Recomputed entries of a stress frame are dropped before the merge
  assign solver_valid = !STRESS && (solver_index < RECOMPUTED) && cycles[0] && cycles > 40;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_index <= 0;
    end else if (merge_ready) begin
      solver_index <= solver_index + 1;
    end
  end

  dmi_out #(.LANES(LANES)) u_out (
    .clk (clk), .rst_n (rst_n), .swap (swap),
    .lane_entry_valid (lane_entry_valid), .lane_entry (lane_entry),
    .lane_entry_element (lane_entry_element), .lane_entry_discard (lane_entry_discard),
    .stall_lane ({LANES{stall_q}}), .skid_almost_full (skid_almost_full),
    .solver_entry_valid (solver_valid),
    .solver_entry_element (recomputed[(solver_index < RECOMPUTED) ? solver_index : 0][37:32]),
    .solver_entry (recomputed[(solver_index < RECOMPUTED) ? solver_index : 0][31:0]),
    .merge_ready (merge_ready), .merge_almost_full (merge_almost_full), .group_sent (group_sent),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (m_axis_tready),
    .m_axis_tlast (m_axis_tlast), .m_axis_tuser (m_axis_tuser)
  );

  // Output ready: mostly high, one long hold, random gaps
  assign m_axis_tready = throughput || (!(cycles >= 9000 && cycles < 11000) && (mixed[9:8] != 2'd0));

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int element_entries [4];
  int last_beats [4];
  int discarded = 0;
  int fetch_started = 0;
  int wrap_up = 0;

  initial begin
    for (int e = 0; e < 4; e++) begin
      element_entries[e] = 0;
      last_beats[e]      = 0;
    end
  end

  task automatic check_entry(input logic [5:0] element, input logic [31:0] value);
    int index;
    index = int'(element[1:0]) * 14400 + int'(value[13:7]) * 120 + int'(value[6:0]);
    if (element[5:2] != 4'(GROUP_INDEX) || value[13:7] > 7'd119 || value[6:0] > 7'd119) begin
      failed++;
      $display("%s: entry %08x of element %0d out of range", NAME, value, element);
    end else if (seen[index]) begin
      failed++;
      $display("%s: entry %08x of element %0d repeated", NAME, value, element);
    end else if (value[31:14] !== (STRESS ? interpolated[index] : expected[index])) begin
      failed++;
      if (failed < 10) begin
        $display("%s: entry %08x of element %0d, expected delay %05x", NAME, value, element,
                 STRESS ? interpolated[index] : expected[index]);
      end
    end else begin
      passed++;
    end
    if (index < 4 * 14400) begin
      seen[index] = 1'b1;
    end
    element_entries[element[1:0]]++;
  endtask

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles == 5) begin
      rst_n <= 1'b1;
    end

    if (int'(u_out.skid_count) > u_out.SKID_DEPTH) begin
      failed++;
      $display("%s: skid buffer overflow at cycle %0d", NAME, cycles);
    end

    // Stress frames read all four macros in every cycle that the fetch runs
    if (map_read_all !== (STRESS && fetch_started != 0 && !stall_q)) begin
      failed++;
      if (failed < 10) begin
        $display("%s: map_read_all %0d at cycle %0d", NAME, map_read_all, cycles);
      end
    end
    if (fetch_start) begin
      fetch_started = 1;
    end

    // Replayed cells leave the lanes marked for discard and never reach the output
    for (int l = 0; l < LANES; l++) begin
      if (lane_entry_valid[l] && !stall_q && lane_entry_discard[l]) begin
        discarded++;
      end
    end

    if (m_axis_tvalid && m_axis_tready) begin
      check_entry(m_axis_tuser, m_axis_tdata[31:0]);
      check_entry(m_axis_tuser, m_axis_tdata[63:32]);
      if (m_axis_tlast !== (element_entries[m_axis_tuser[1:0]] == 14400)) begin
        failed++;
        $display("%s: tlast %0d after %0d entries of element %0d", NAME,
                 m_axis_tlast, element_entries[m_axis_tuser[1:0]], m_axis_tuser);
      end
      if (m_axis_tlast) begin
        last_beats[m_axis_tuser[1:0]]++;
      end
    end

    // Every pass before a swap must be complete, and the next one starts afresh
    if (swap) begin
      for (int e = 0; e < 4; e++) begin
        if (element_entries[e] != 14400 || last_beats[e] != 1) begin
          failed++;
          $display("%s: element %0d has %0d entries and %0d last beats at swap %0d", NAME, e,
                   element_entries[e], last_beats[e], swaps_done);
        end
        element_entries[e] = 0;
        last_beats[e]      = 0;
      end
      for (int i = 0; i < 4 * 14400; i++) begin
        seen[i] = 1'b0;
      end
      discarded = 0;
      swaps_done <= swaps_done + 1;
    end

    // A stress group runs on until two replayed cells have left the lanes
    if (group_sent && (!STRESS || discarded >= 128) && swaps_done == swap_limit) begin
      wrap_up++;
    end

    if (!result_done && (wrap_up == 1 || cycles == TIMEOUT)) begin
      for (int e = 0; e < 4; e++) begin
        if (element_entries[e] != 14400 || last_beats[e] != 1) begin
          failed++;
          $display("%s: element %0d has %0d entries and %0d last beats", NAME, e, element_entries[e], last_beats[e]);
        end
      end
      if (!group_sent || !fetch_done) begin
        failed++;
        $display("%s: group_sent %0d, fetch_done %0d at the time limit", NAME, group_sent, fetch_done);
      end
      if (STRESS && discarded < 128) begin
        failed++;
        $display("%s: %0d replayed entries at the time limit", NAME, discarded);
      end
      if (!STRESS && discarded != 0) begin
        failed++;
        $display("%s: %0d entries marked for discard outside stress", NAME, discarded);
      end
      if (swaps_done != swap_limit) begin
        failed++;
        $display("%s: %0d of %0d swaps at the time limit", NAME, swaps_done, swap_limit);
      end
      if (throughput && group_cycles > THROUGHPUT_LIMIT) begin
        failed++;
        $display("%s: %0d cycles for the group, limit %0d", NAME, group_cycles, THROUGHPUT_LIMIT);
      end
      $display("%s %s run: lanes %0d, entries %0d, recomputed %0d, replayed %0d, cycles %0d", NAME,
               throughput ? "throughput" : "stall", LANES, passed, STRESS ? 0 : RECOMPUTED, discarded, group_cycles);
      result_passed = passed;
      result_failed = failed;
      result_done   = 1'b1;
    end
  end

  // Group length up to its last m_axis_tlast
  int group_cycles = 0;

  always @(posedge clk) begin
    if (!group_sent && swaps_done == 0) begin
      group_cycles <= cycles - 19;
    end
  end

  initial begin
    cycles      = 0;
    swaps_done  = 0;
    result_done = 1'b0;
  end

endmodule
