// ============================================================================
// dmi.sv : delay-map interpolation engine top level
// ============================================================================
module dmi
  import dmi_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [5:0]  m_axis_tuser,
  output logic        status_cfg_error,
  output logic        status_solve_limit,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic rst_acq_sync_n;
  logic acq_reset_sync;
  logic acq_reset_core;
  logic core_running_sync;
  logic core_reset_sync;
  logic core_reset_acq;

  dmi_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  dmi_reset_sync u_reset_acq (
    .clk       (clk_acq),
    .rst_in_n  (rst_acq_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_acq_sync_n)
  );

  // Each domain sees the other's reset as a synchronous clear
  dmi_sync #(
    .STAGES (2)
  ) u_acq_reset_core (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (~rst_acq_n),
    .q     (acq_reset_sync)
  );

  // The copy carries "core running" and so leaves an acquisition reset as
  // "core in reset". The write side then waits until it has sampled the core
  // reset, which may still be asserted.
  dmi_sync #(
    .STAGES (2)
  ) u_core_reset_acq (
    .clk   (clk_acq),
    .rst_n (rst_acq_sync_n),
    .d     (rst_core_n),
    .q     (core_running_sync)
  );

  assign core_reset_sync = ~core_running_sync;

  assign acq_reset_core = scan_mode ? ~rst_acq_n : acq_reset_sync;
  assign core_reset_acq = scan_mode ? ~rst_core_n : core_reset_sync;

  // Each unit and each macro row takes its reset from a flop of its own, one
  // cycle behind the synchronised reset, so the recovery paths stay local.
  // Every copy is released in the same cycle, and scan drives them from the
  // port like the synchronisers.
  logic reset_copy_decoder;
  logic reset_copy_sequencer;
  logic reset_copy_solver;
  logic reset_copy_prescan;
  logic reset_copy_queue;
  logic reset_copy_fetch;
  logic reset_copy_lane;
  logic reset_copy_output;
  logic reset_copy_band;
  logic reset_copy_north;
  logic reset_copy_south;
  logic rst_decoder_n;
  logic rst_sequencer_n;
  logic rst_solver_n;
  logic rst_prescan_n;
  logic rst_queue_n;
  logic rst_fetch_n;
  logic rst_lane_n;
  logic rst_output_n;
  logic rst_band_n;
  logic rst_north_n;
  logic rst_south_n;
  logic row_rst_n [2];

  dmi_sync #(
    .STAGES (1)
  ) u_reset_decoder (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_decoder)
  );

  assign rst_decoder_n = scan_mode ? rst_core_n : reset_copy_decoder;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_sequencer (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_sequencer)
  );

  assign rst_sequencer_n = scan_mode ? rst_core_n : reset_copy_sequencer;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_solver (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_solver)
  );

  assign rst_solver_n = scan_mode ? rst_core_n : reset_copy_solver;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_prescan (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_prescan)
  );

  assign rst_prescan_n = scan_mode ? rst_core_n : reset_copy_prescan;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_queue (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_queue)
  );

  assign rst_queue_n = scan_mode ? rst_core_n : reset_copy_queue;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_fetch (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_fetch)
  );

  assign rst_fetch_n = scan_mode ? rst_core_n : reset_copy_fetch;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_lane (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_lane)
  );

  assign rst_lane_n = scan_mode ? rst_core_n : reset_copy_lane;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_output (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_output)
  );

  assign rst_output_n = scan_mode ? rst_core_n : reset_copy_output;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_band (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_band)
  );

  assign rst_band_n = scan_mode ? rst_core_n : reset_copy_band;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_north (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_north)
  );

  assign rst_north_n = scan_mode ? rst_core_n : reset_copy_north;

  dmi_sync #(
    .STAGES (1)
  ) u_reset_south (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_copy_south)
  );

  assign rst_south_n = scan_mode ? rst_core_n : reset_copy_south;

  assign row_rst_n[0] = rst_north_n;
  assign row_rst_n[1] = rst_south_n;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Input stream and decoder
  // ==========================================================================

  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [2:0]  read_addr;
  logic [32:0] read_word;
  config_t     cfg0;
  config_t     cfg1;
  logic        frame_start;
  logic        frame_parity;
  logic        profile_write_req;
  logic [7:0]  profile_write_addr;
  logic [31:0] profile_write_data;
  logic        profile_write_ack;
  logic [1:0]  set_busy;

  dmi_acq_if u_acq_if (
    .clk_acq        (clk_acq),
    .rst_acq_n      (rst_acq_sync_n),
    .core_reset_acq (core_reset_acq),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .read_gray      (read_gray),
    .read_addr      (read_addr),
    .write_gray     (write_gray),
    .read_word      (read_word)
  );

  dmi_decoder u_decoder (
    .clk                (clk_core),
    .rst_n              (rst_decoder_n),
    .scan_en            (scan_en),
    .write_gray         (write_gray),
    .acq_reset_core     (acq_reset_core),
    .read_word          (read_word),
    .read_gray          (read_gray),
    .read_addr          (read_addr),
    .set_busy           (set_busy),
    .cfg0               (cfg0),
    .cfg1               (cfg1),
    .frame_start        (frame_start),
    .frame_parity       (frame_parity),
    .profile_write_req  (profile_write_req),
    .profile_write_addr (profile_write_addr),
    .profile_write_data (profile_write_data),
    .profile_write_ack  (profile_write_ack),
    .status_cfg_error   (status_cfg_error)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic             coarse_start;
  logic [3:0]       coarse_group;
  logic             coarse_parity;
  logic             coarse_bank;
  logic             coarse_done;
  logic             prescan_start;
  logic [3:0]       prescan_group;
  logic             prescan_parity;
  logic             prescan_bank;
  logic             prescan_done;
  logic             prescan_paused;
  logic             active_valid;
  logic [3:0]       active_group;
  logic             active_parity;
  logic             active_bank;
  logic             active_stress;
  logic [7:0]       active_macro;
  logic [7:0]       prescan_macro;
  logic             swap_waiting;
  logic             swap;
  logic             fetch_start;
  logic             fetch_done;
  logic             group_sent;
  logic             solver_active_idle;
  logic             queue_has_active;
  logic             skid_almost_full;
  logic [LANES-1:0] stall_lane;
  logic             stall_fetch;
  logic [7:0]       stall_macro;

  dmi_sequencer u_sequencer (
    .clk                (clk_core),
    .rst_n              (rst_sequencer_n),
    .frame_start        (frame_start),
    .frame_parity       (frame_parity),
    .set_stress         ({cfg1.stress, cfg0.stress}),
    .coarse_done        (coarse_done),
    .prescan_done       (prescan_done),
    .prescan_paused     (prescan_paused),
    .fetch_done         (fetch_done),
    .group_sent         (group_sent),
    .solver_active_idle (solver_active_idle),
    .queue_has_active   (queue_has_active),
    .skid_almost_full   (skid_almost_full),
    .set_busy           (set_busy),
    .coarse_start       (coarse_start),
    .coarse_group       (coarse_group),
    .coarse_parity      (coarse_parity),
    .coarse_bank        (coarse_bank),
    .prescan_start      (prescan_start),
    .prescan_group      (prescan_group),
    .prescan_parity     (prescan_parity),
    .prescan_bank       (prescan_bank),
    .active_valid       (active_valid),
    .active_group       (active_group),
    .active_parity      (active_parity),
    .active_bank        (active_bank),
    .active_stress      (active_stress),
    .active_macro       (active_macro),
    .prescan_macro      (prescan_macro),
    .swap_waiting       (swap_waiting),
    .swap               (swap),
    .fetch_start        (fetch_start),
    .stall_lane         (stall_lane),
    .stall_fetch        (stall_fetch),
    .stall_macro        (stall_macro)
  );

  // Stress reads of idle memories while any frame in flight runs in stress mode
  logic stress_read;

  always_ff @(posedge clk_core or negedge rst_band_n) begin
    if (!rst_band_n) begin
      stress_read <= 1'b0;
    end else begin
      stress_read <= (set_busy[0] & cfg0.stress) | (set_busy[1] & cfg1.stress);
    end
  end

  // ==========================================================================
  // Solver
  // ==========================================================================

  logic         profile_read;
  logic [7:0]   profile_addr;
  logic [31:0]  profile_data;
  logic         queue_valid;
  queue_entry_t queue_data;
  logic         queue_pop;
  logic         solver_map_write;
  logic [1:0]   solver_map_element;
  logic [7:0]   solver_map_addr;
  logic [47:0]  solver_map_data;
  logic         solver_entry_valid;
  logic [5:0]   solver_entry_element;
  logic [31:0]  solver_entry;
  logic         solve_limit;
  logic         merge_ready;
  logic         merge_almost_full;

  dmi_solver u_solver (
    .clk                (clk_core),
    .rst_n              (rst_solver_n),
    .scan_en            (scan_en),
    .coarse_start       (coarse_start),
    .coarse_group       (coarse_group),
    .coarse_parity      (coarse_parity),
    .cfg0               (cfg0),
    .cfg1               (cfg1),
    .profile_data       (profile_data),
    .queue_valid        (queue_valid),
    .queue_data         (queue_data),
    .active_valid       (active_valid),
    .active_group       (active_group),
    .active_parity      (active_parity),
    .merge_ready        (merge_ready),
    .merge_almost_full  (merge_almost_full),
    .profile_read       (profile_read),
    .profile_addr       (profile_addr),
    .queue_pop          (queue_pop),
    .map_write          (solver_map_write),
    .map_write_element  (solver_map_element),
    .map_write_addr     (solver_map_addr),
    .map_write_data     (solver_map_data),
    .coarse_done        (coarse_done),
    .entry_valid        (solver_entry_valid),
    .entry_element      (solver_entry_element),
    .entry              (solver_entry),
    .solver_active_idle (solver_active_idle),
    .solve_limit        (solve_limit)
  );

  always_ff @(posedge clk_core or negedge rst_band_n) begin
    if (!rst_band_n) begin
      status_solve_limit <= 1'b0;
    end else if (solve_limit) begin
      status_solve_limit <= 1'b1;
    end
  end

  // ==========================================================================
  // Profile memory, read by the solver in issue cycles and written by the decoder in the others
  // ==========================================================================

  logic        profile_write;
  logic        profile_sram_read;
  logic [7:0]  profile_sram_addr;
  logic [7:0]  profile_last_addr;
  logic        profile_capture;

  assign profile_write     = profile_write_req & ~profile_read;
  assign profile_write_ack = profile_write;
  assign profile_sram_read = profile_read | (stress_read & ~profile_write);

  always_comb begin
    if (profile_read) begin
      profile_sram_addr = profile_addr;
    end else if (profile_write) begin
      profile_sram_addr = profile_write_addr;
    end else begin
      profile_sram_addr = profile_last_addr;
    end
  end

  always_ff @(posedge clk_core or negedge rst_north_n) begin
    if (!rst_north_n) begin
      profile_last_addr <= '0;
      profile_capture   <= 1'b0;
    end else begin
      profile_last_addr <= profile_sram_addr;
      profile_capture   <= profile_read;
    end
  end

  dmi_sram_word u_profile (
    .clk     (clk_core),
    .rst_n   (rst_north_n),
    .read    (profile_sram_read),
    .write   (profile_write),
    .addr    (profile_sram_addr),
    .wdata   (profile_write_data),
    .capture (profile_capture),
    .rdata   (profile_data)
  );

  // ==========================================================================
  // Recompute queue
  // ==========================================================================

  logic         push;
  queue_entry_t push_data;
  logic         push_overwrite;
  logic         queue_full;
  logic         queue_sram_read;
  logic         queue_sram_write;
  logic [7:0]   queue_sram_addr;
  logic [31:0]  queue_sram_wdata;
  logic         queue_sram_capture;
  logic [31:0]  queue_sram_rdata;

  // The stress bit of the scanned frame is static while the pre-scan runs
  always_ff @(posedge clk_core or negedge rst_band_n) begin
    if (!rst_band_n) begin
      push_overwrite <= 1'b0;
    end else begin
      push_overwrite <= prescan_parity ? cfg1.stress : cfg0.stress;
    end
  end

  dmi_queue u_recompute_queue (
    .clk              (clk_core),
    .rst_n            (rst_queue_n),
    .push             (push),
    .push_data        (push_data),
    .push_overwrite   (push_overwrite),
    .pop              (queue_pop),
    .active_valid     (active_valid),
    .active_group     (active_group),
    .active_parity    (active_parity),
    .stress_read      (stress_read),
    .full             (queue_full),
    .head_valid       (queue_valid),
    .head_data        (queue_data),
    .queue_has_active (queue_has_active),
    .sram_read        (queue_sram_read),
    .sram_write       (queue_sram_write),
    .sram_addr        (queue_sram_addr),
    .sram_wdata       (queue_sram_wdata),
    .sram_capture     (queue_sram_capture),
    .sram_rdata       (queue_sram_rdata)
  );

  dmi_sram_word u_queue (
    .clk     (clk_core),
    .rst_n   (rst_south_n),
    .read    (queue_sram_read),
    .write   (queue_sram_write),
    .addr    (queue_sram_addr),
    .wdata   (queue_sram_wdata),
    .capture (queue_sram_capture),
    .rdata   (queue_sram_rdata)
  );

  // ==========================================================================
  // Pre-scan
  // ==========================================================================

  logic        prescan_read;
  logic [7:0]  prescan_addr;
  logic        prescan_capture;
  logic        prescan_grant;
  logic [47:0] prescan_data [4];

  dmi_prescan u_prescan (
    .clk            (clk_core),
    .rst_n          (rst_prescan_n),
    .prescan_start  (prescan_start),
    .prescan_group  (prescan_group),
    .prescan_parity (prescan_parity),
    .cfg0           (cfg0),
    .cfg1           (cfg1),
    .map_data0      (prescan_data[0]),
    .map_data1      (prescan_data[1]),
    .map_data2      (prescan_data[2]),
    .map_data3      (prescan_data[3]),
    .queue_full     (queue_full),
    .read_grant     (prescan_grant),
    .map_read       (prescan_read),
    .map_addr       (prescan_addr),
    .map_capture    (prescan_capture),
    .push           (push),
    .push_data      (push_data),
    .prescan_done   (prescan_done),
    .prescan_paused (prescan_paused)
  );

  // ==========================================================================
  // Corner fetch, lanes and output
  // ==========================================================================

  logic               fetch_read;
  logic               fetch_read_all;
  logic [1:0]         fetch_element;
  logic [7:0]         fetch_addr;
  logic               fetch_capture;
  logic [47:0]        fetch_data;
  logic               cell_valid;
  logic               cell_ready;
  map_word_t          cell_a;
  map_word_t          cell_b;
  map_word_t          cell_c;
  map_word_t          cell_d;
  logic [3:0]         cell_row;
  logic [3:0]         cell_col;
  logic [5:0]         cell_element;
  logic               cell_discard;
  logic [LANES-1:0]   lane_ready;
  logic [LANES-1:0]   lane_entry_valid;
  logic [LANES-1:0][31:0] lane_entry;
  logic [LANES-1:0][5:0]  lane_entry_element;
  logic [LANES-1:0]   lane_entry_discard;

  dmi_fetch u_fetch (
    .clk           (clk_core),
    .rst_n         (rst_fetch_n),
    .fetch_start   (fetch_start),
    .swap          (swap),
    .active_group  (active_group),
    .active_parity (active_parity),
    .active_stress (active_stress),
    .cfg0          (cfg0),
    .cfg1          (cfg1),
    .stall_fetch   (stall_fetch),
    .swap_waiting  (swap_waiting),
    .fetch_done    (fetch_done),
    .map_read      (fetch_read),
    .map_read_all  (fetch_read_all),
    .map_element   (fetch_element),
    .map_addr      (fetch_addr),
    .map_capture   (fetch_capture),
    .map_data      (fetch_data),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_a        (cell_a),
    .cell_b        (cell_b),
    .cell_c        (cell_c),
    .cell_d        (cell_d),
    .cell_row      (cell_row),
    .cell_col      (cell_col),
    .cell_element  (cell_element),
    .cell_discard  (cell_discard)
  );

  // Every lane decides at the same column from the same offer and takes the cell only on
  // this handshake, so the lanes take each cell in the same cycle
  logic cell_take;

  assign cell_ready = &lane_ready;
  assign cell_take  = cell_valid & cell_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dmi_lane #(
      .ROW_FIRST (l * (CELL_PIXELS / LANES)),
      .ROWS      (CELL_PIXELS / LANES)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (rst_lane_n),
      .scan_en       (scan_en),
      .stall         (stall_lane[l]),
      .cell_valid    (cell_valid),
      .cell_ready    (lane_ready[l]),
      .cell_take     (cell_take),
      .cell_a        (cell_a),
      .cell_b        (cell_b),
      .cell_c        (cell_c),
      .cell_d        (cell_d),
      .cell_row      (cell_row),
      .cell_col      (cell_col),
      .cell_element  (cell_element),
      .cell_discard  (cell_discard),
      .entry_valid   (lane_entry_valid[l]),
      .entry         (lane_entry[l]),
      .entry_element (lane_entry_element[l]),
      .entry_discard (lane_entry_discard[l])
    );
  end

  dmi_out u_out (
    .clk                  (clk_core),
    .rst_n                (rst_output_n),
    .swap                 (swap),
    .lane_entry_valid     (lane_entry_valid),
    .lane_entry           (lane_entry),
    .lane_entry_element   (lane_entry_element),
    .lane_entry_discard   (lane_entry_discard),
    .stall_lane           (stall_lane),
    .skid_almost_full     (skid_almost_full),
    .solver_entry_valid   (solver_entry_valid),
    .solver_entry_element (solver_entry_element),
    .solver_entry         (solver_entry),
    .merge_ready          (merge_ready),
    .merge_almost_full    (merge_almost_full),
    .group_sent           (group_sent),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tuser         (m_axis_tuser)
  );

  // ==========================================================================
  // Map banks
  // ==========================================================================

  logic        map_read     [2][4];
  logic        map_write    [2][4];
  logic [7:0]  map_addr     [2][4];
  logic [7:0]  map_last     [2][4];
  logic        map_capture  [2][4];
  logic [47:0] map_rdata    [2][4];
  logic        fetch_here   [2][4];
  logic        prescan_here [2][4];
  logic [3:0]  fetch_select;
  logic [1:0]  fetch_data_element;
  logic        prescan_shares_active;

  // Coarse writes reach each macro row through a register of that row, so the
  // wire along the row starts at a flop. A write lands one cycle after the
  // solver issues it, which is still ahead of the pre-scan's first read.
  logic        row_write         [2];
  logic [1:0]  row_write_element [2];
  logic [7:0]  row_write_addr    [2];
  logic [47:0] row_write_data    [2];

  for (genvar b = 0; b < 2; b++) begin : g_row_write
    dmi_sync #(
      .WIDTH  (59),
      .STAGES (1)
    ) u_row_write (
      .clk   (clk_core),
      .rst_n (row_rst_n[b]),
      .d     ({solver_map_write & (coarse_bank == b[0]), solver_map_element, solver_map_addr, solver_map_data}),
      .q     ({row_write[b], row_write_element[b], row_write_addr[b], row_write_data[b]})
    );
  end

  // The fetch reads the active bank one element at a time, or all four under stress
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < 4; e++) begin
        prescan_here[b][e] = prescan_read & prescan_macro[b * 4 + e];
        fetch_here[b][e]   = active_macro[b * 4 + e] & fetch_read & ~stall_macro[b * 4 + e]
                           & (fetch_read_all | (fetch_element == e[1:0]));
        map_write[b][e]  = row_write[b] & (row_write_element[b] == e[1:0]);
      end
    end
  end

  // Unaddressed macros read their last word under stress, so a pending capture still sees its data
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < 4; e++) begin
        if (map_write[b][e]) begin
          map_addr[b][e] = row_write_addr[b];
        end else if (fetch_here[b][e]) begin
          map_addr[b][e] = fetch_addr;
        end else if (prescan_here[b][e]) begin
          map_addr[b][e] = prescan_addr;
        end else begin
          map_addr[b][e] = map_last[b][e];
        end
        map_read[b][e] = fetch_here[b][e] | prescan_here[b][e] | (stress_read & ~map_write[b][e]);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_map_last
    logic [7:0] last [4];

    always_ff @(posedge clk_core or negedge row_rst_n[b]) begin
      if (!row_rst_n[b]) begin
        for (int e = 0; e < 4; e++) begin
          last[e] <= '0;
        end
      end else begin
        for (int e = 0; e < 4; e++) begin
          last[e] <= map_addr[b][e];
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_element
      assign map_last[b][e] = last[e];
    end
  end

  // Fetch captures follow its last read and are held by the row's stall copy
  always_ff @(posedge clk_core or negedge rst_band_n) begin
    if (!rst_band_n) begin
      fetch_select       <= '0;
      fetch_data_element <= '0;
    end else begin
      if (fetch_read & ~stall_fetch) begin
        fetch_select <= fetch_read_all ? 4'hf : (4'd1 << fetch_element);
      end
      if (fetch_read & ~stall_fetch) begin
        fetch_data_element <= fetch_element;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < 4; e++) begin
        map_capture[b][e] = (prescan_capture & prescan_macro[b * 4 + e])
                          | (fetch_capture & ~stall_macro[b * 4 + e] & active_macro[b * 4 + e] & fetch_select[e]);
      end
    end
  end

  // Read data to the fetch and the pre-scan. The fetch's source is kept one-hot
  // in flops loaded with its capture, so each select drives one word's gates.
  logic [3:0] fetch_pick [2];

  always_ff @(posedge clk_core or negedge rst_band_n) begin
    if (!rst_band_n) begin
      fetch_pick[0] <= '0;
      fetch_pick[1] <= '0;
    end else if (fetch_capture & ~stall_fetch) begin
      fetch_pick[0] <= active_bank ? 4'd0 : (4'd1 << fetch_data_element);
      fetch_pick[1] <= active_bank ? (4'd1 << fetch_data_element) : 4'd0;
    end
  end

  always_comb begin
    fetch_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < 4; e++) begin
        fetch_data = fetch_data | (map_rdata[b][e] & {48{fetch_pick[b][e]}});
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_prescan_data
    assign prescan_data[e] = prescan_macro[4 + e] ? map_rdata[1][e] : map_rdata[0][e];
  end

  // A pre-scan that resumed on the active bank reads only while the fetch holds
  // a cell for the lanes or has finished the group. The fetch then has no read
  // in flight and reads again only in a later cycle, so no capture register is
  // shared. The grant is registered from the values that hold in the next
  // cycle, so the pre-scan's read reaches the macros from flops.
  logic prescan_grant_q;

  assign prescan_shares_active = (active_macro[0] & prescan_macro[0]) | (active_macro[4] & prescan_macro[4]);

  always_ff @(posedge clk_core or negedge rst_band_n) begin
    if (!rst_band_n) begin
      prescan_grant_q <= 1'b0;
    end else if (prescan_shares_active) begin
      prescan_grant_q <= (cell_valid & ~(cell_ready & ~stall_fetch)) | fetch_done;
    end else begin
      prescan_grant_q <= ~(solver_map_write & (coarse_bank == prescan_bank));
    end
  end

  assign prescan_grant = prescan_grant_q;

  dmi_sram_map u_map_0_0 (
    .clk     (clk_core),
    .rst_n   (rst_north_n),
    .read    (map_read[0][0]),
    .write   (map_write[0][0]),
    .addr    (map_addr[0][0]),
    .wdata   (row_write_data[0]),
    .capture (map_capture[0][0]),
    .rdata   (map_rdata[0][0])
  );

  dmi_sram_map u_map_0_1 (
    .clk     (clk_core),
    .rst_n   (rst_north_n),
    .read    (map_read[0][1]),
    .write   (map_write[0][1]),
    .addr    (map_addr[0][1]),
    .wdata   (row_write_data[0]),
    .capture (map_capture[0][1]),
    .rdata   (map_rdata[0][1])
  );

  dmi_sram_map u_map_0_2 (
    .clk     (clk_core),
    .rst_n   (rst_north_n),
    .read    (map_read[0][2]),
    .write   (map_write[0][2]),
    .addr    (map_addr[0][2]),
    .wdata   (row_write_data[0]),
    .capture (map_capture[0][2]),
    .rdata   (map_rdata[0][2])
  );

  dmi_sram_map u_map_0_3 (
    .clk     (clk_core),
    .rst_n   (rst_north_n),
    .read    (map_read[0][3]),
    .write   (map_write[0][3]),
    .addr    (map_addr[0][3]),
    .wdata   (row_write_data[0]),
    .capture (map_capture[0][3]),
    .rdata   (map_rdata[0][3])
  );

  dmi_sram_map u_map_1_0 (
    .clk     (clk_core),
    .rst_n   (rst_south_n),
    .read    (map_read[1][0]),
    .write   (map_write[1][0]),
    .addr    (map_addr[1][0]),
    .wdata   (row_write_data[1]),
    .capture (map_capture[1][0]),
    .rdata   (map_rdata[1][0])
  );

  dmi_sram_map u_map_1_1 (
    .clk     (clk_core),
    .rst_n   (rst_south_n),
    .read    (map_read[1][1]),
    .write   (map_write[1][1]),
    .addr    (map_addr[1][1]),
    .wdata   (row_write_data[1]),
    .capture (map_capture[1][1]),
    .rdata   (map_rdata[1][1])
  );

  dmi_sram_map u_map_1_2 (
    .clk     (clk_core),
    .rst_n   (rst_south_n),
    .read    (map_read[1][2]),
    .write   (map_write[1][2]),
    .addr    (map_addr[1][2]),
    .wdata   (row_write_data[1]),
    .capture (map_capture[1][2]),
    .rdata   (map_rdata[1][2])
  );

  dmi_sram_map u_map_1_3 (
    .clk     (clk_core),
    .rst_n   (rst_south_n),
    .read    (map_read[1][3]),
    .write   (map_write[1][3]),
    .addr    (map_addr[1][3]),
    .wdata   (row_write_data[1]),
    .capture (map_capture[1][3]),
    .rdata   (map_rdata[1][3])
  );

endmodule
