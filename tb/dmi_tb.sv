// ============================================================================
// dmi_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module dmi_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int STREAM_WORDS = 8192;
  localparam int EXPECT_WORDS = 131072;
  localparam int MAX_SLOTS    = 8;
  localparam int MAX_FULL     = 4;
  localparam int ENTRIES      = 14400;
  localparam int CELLS        = 225;
  localparam int ELEMENT_SIGN = 226;
  localparam int SLOT_HEADER  = 20;

  // stream commands
  localparam logic [3:0] CMD_WORD        = 4'h0;
  localparam logic [3:0] CMD_LAST        = 4'h1;
  localparam logic [3:0] CMD_CHECK_ERROR = 4'h2;
  localparam logic [3:0] CMD_RESET       = 4'h3;
  localparam logic [3:0] CMD_WAIT_GROUPS = 4'h4;
  localparam logic [3:0] CMD_MARK        = 4'h5;
  localparam logic [3:0] CMD_FRAME_BASE  = 4'h6;
  localparam logic [3:0] CMD_HOLD_READY  = 4'h7;
  localparam logic [3:0] CMD_END         = 4'hF;

  localparam int RESET_CORE = 1;
  localparam int RESET_ACQ  = 2;
  localparam int RESET_BOTH = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PERCENT = 3;

  localparam int NO_PROGRESS_CYCLES = 100000;

  // A frame launched by mistake after the last one would send its first beats within this time.
  localparam int TAIL_CYCLES = 30000;

  // The virus run's lanes restart on group 0 while its swap waits for the queued cells, and a
  // replayed entry that leaked would reach the port within this time.
  localparam int REPLAY_CYCLES = 3000;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk_core = 1'b0;
  logic        clk_acq = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_acq_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic [5:0]  m_axis_tuser;
  logic        status_cfg_error;
  logic        status_solve_limit;
  logic [7:0]  scan_out;
  logic        scan_mode = 1'b0;

  dmi dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_acq            (clk_acq),
    .rst_acq_n          (rst_acq_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .status_cfg_error   (status_cfg_error),
    .status_solve_limit (status_solve_limit),
    .scan_en            (1'b0),
    .scan_mode          (scan_mode),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Run settings, random numbers, messages
  // ==========================================================================
  string       test = "flat";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  real         core_period = 7.142;
  real         acq_period = 10.0;
  real         reset_length = 80.0;
  int          errors = 0;
  int          trace_beats = 0;
  int          error_limit = 20;
  bit          finished = 1'b0;
  bit          clocks_on = 1'b0;
  longint      core_cycle = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic real random_real(input real span);
    return span * real'(next_random() % 100000) / 100000.0;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t, core cycle %0d: %s", $time, core_cycle, text);
    end
    if (errors >= error_limit) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_on);
    #(random_real(acq_period));
    forever begin
      #(acq_period / 2.0);
      clk_acq = ~clk_acq;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [35:0] stream_memory [0:STREAM_WORDS-1];
  logic [31:0] expect_memory [0:EXPECT_WORDS-1];
  int          slot_count;
  int          full_count;
  int          slot_offset [MAX_SLOTS];
  int          slot_checked [MAX_SLOTS];
  int          full_offset [MAX_FULL];
  int          full_slot [MAX_FULL];
  int          full_element [MAX_FULL];
  int          total_checked;
  longint      watchdog_cycles;
  int          section_start [16];
  int          section_count;

  task automatic load_cases();
    string folder;
    int    position;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = test;
    end
    folder = {"tests/cases/", folder, "/"};
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_memory[i] = {CMD_END, 32'h0};
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expect_memory[i] = '0;
    end
    $readmemh({folder, "stream.hex"}, stream_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    if (expect_memory[0] != 32'h444D_4954) begin
      fail({"no case data in ", folder});
      finish_run();
    end

    // header
    slot_count = int'(expect_memory[1]);
    full_count = int'(expect_memory[2]);
    total_checked = int'(expect_memory[5]);
    watchdog_cycles = longint'(expect_memory[6]);
    if (slot_count > MAX_SLOTS || full_count > MAX_FULL) begin
      fail("case data exceeds the bench's tables");
      finish_run();
    end

    // frame blocks
    position = 16;
    for (int slot = 0; slot < slot_count; slot++) begin
      slot_offset[slot] = position;
      slot_checked[slot] = int'(expect_memory[position]);
      position += SLOT_HEADER + slot_checked[slot] * 4 * ELEMENT_SIGN;
    end
    for (int index = 0; index < full_count; index++) begin
      full_slot[index] = int'(expect_memory[position]);
      full_element[index] = int'(expect_memory[position + 1]);
      full_offset[index] = position + 2;
      position += 2 + ENTRIES;
    end

    // stream sections
    section_count = 1;
    section_start[0] = 0;
    for (int i = 0; i < STREAM_WORDS && section_count < 16; i++) begin
      if (stream_memory[i][35:32] == CMD_MARK) begin
        section_start[section_count] = i + 1;
        section_count++;
      end
      if (stream_memory[i][35:32] == CMD_END) begin
        break;
      end
    end
  endtask

  function automatic int unsigned mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x = x * 32'h7FEB352D;
    x ^= x >> 15;
    x = x * 32'h846CA68B;
    x ^= x >> 16;
    return x;
  endfunction

  // ==========================================================================
  // Input stream driver (acquisition controller)
  // ==========================================================================
  logic [32:0] transmit_queue [$];
  int          transmit_accepted = 0;
  int          gap_percent = 0;
  bit          acq_handshake;

  always @(posedge clk_acq) begin
    acq_handshake = s_axis_tvalid && s_axis_tready;
    if (acq_handshake) begin
      transmit_accepted++;
      if (transmit_queue.size() > 0) begin
        void'(transmit_queue.pop_front());
      end
    end

    // next word, or hold the offered one
    if (!rst_acq_n) begin
      s_axis_tvalid <= 1'b0;
    end
    else if (s_axis_tvalid && !acq_handshake) begin
      s_axis_tvalid <= 1'b1;
    end
    else if (transmit_queue.size() > 0 && (next_random() % 100) >= gap_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= transmit_queue[0][31:0];
      s_axis_tlast <= transmit_queue[0][32];
    end
    else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  function automatic bit transmit_idle();
    return transmit_queue.size() == 0 && !s_axis_tvalid;
  endfunction

  task automatic wait_transmit_idle();
    while (!transmit_idle()) begin
      @(posedge clk_acq);
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic send(input logic [31:0] data, input bit last);
    transmit_queue.push_back({last, data});
  endtask

  // ==========================================================================
  // Output ready
  // ==========================================================================
  int ready_mode = READY_HIGH;
  int ready_run = 0;
  int ready_percent = 90;

  always @(posedge clk_core) begin
    if (ready_mode == READY_HIGH) begin
      m_axis_tready <= 1'b1;
    end
    else if (ready_mode == READY_LOW) begin
      m_axis_tready <= 1'b0;
    end
    else if (ready_mode == READY_PERCENT) begin
      m_axis_tready <= (next_random() % 100) < ready_percent;
    end
    else if (ready_run > 0) begin
      ready_run--;
    end
    else if (m_axis_tready) begin
      m_axis_tready <= 1'b0;
      ready_run = int'(random_range(0, 11));
    end
    else begin
      m_axis_tready <= 1'b1;
      ready_run = int'(random_range(0, 40));
    end
  end

  task automatic hold_ready(input int cycles);
    int previous;
    previous = ready_mode;
    ready_mode = READY_LOW;
    wait_core_cycles(cycles);
    ready_mode = previous;
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  int          monitor_slot = 0;
  int          monitor_group = 0;
  bit          monitor_idle = 1'b1;
  int          groups_done = 0;
  int          checked_done = 0;
  int          group_beats = 0;
  longint      beats_total = 0;
  longint      last_progress = 0;
  longint      first_beat_cycle = -1;
  longint      group_completion [64];
  int          element_count [4];
  bit          element_done [4];
  logic [31:0] cell_sum [4][CELLS];
  logic [31:0] element_fold [4];
  bit          seen [4][ENTRIES];
  logic [17:0] received [4][ENTRIES];
  int          full_index [4];
  int          mismatches_shown = 0;
  event        monitor_event;

  task automatic clear_group();
    group_beats = 0;
    for (int k = 0; k < 4; k++) begin
      element_count[k] = 0;
      element_done[k] = 1'b0;
      element_fold[k] = '0;
      full_index[k] = -1;
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        cell_sum[k][cell_index] = '0;
      end
      for (int pixel = 0; pixel < ENTRIES; pixel++) begin
        seen[k][pixel] = 1'b0;
      end
    end
    for (int index = 0; index < full_count; index++) begin
      if (full_slot[index] == monitor_slot && full_element[index] / 4 == monitor_group) begin
        full_index[full_element[index] % 4] = full_offset[index];
      end
    end
  endtask

  task automatic set_frame_base(input int slot);
    monitor_slot = slot;
    monitor_group = 0;
    groups_done = 0;
    monitor_idle = 1'b0;
    clear_group();
  endtask

  function automatic bit group_checked();
    return monitor_slot < slot_count && monitor_group < slot_checked[monitor_slot];
  endfunction

  function automatic int signature_offset(input int k);
    return slot_offset[monitor_slot] + SLOT_HEADER + (monitor_group * 4 + k) * ELEMENT_SIGN;
  endfunction

  task automatic take_entry(input int k, input logic [31:0] entry);
    int row;
    int col;
    int pixel;
    int cell_index;
    logic [31:0] hashed;
    logic [17:0] expected;
    row = int'(entry[13:7]);
    col = int'(entry[6:0]);
    if (row >= 120 || col >= 120) begin
      fail($sformatf("element %0d: pixel (%0d, %0d) out of range", monitor_group * 4 + k, row, col));
      return;
    end
    pixel = row * 120 + col;
    cell_index = (row / 8) * 15 + col / 8;
    if (seen[k][pixel]) begin
      fail($sformatf("element %0d: pixel (%0d, %0d) sent twice", monitor_group * 4 + k, row, col));
    end
    seen[k][pixel] = 1'b1;
    received[k][pixel] = entry[31:14];
    element_count[k]++;
    hashed = mix(entry);
    cell_sum[k][cell_index] += hashed;
    element_fold[k] ^= hashed;
    if (full_index[k] >= 0) begin
      expected = expect_memory[full_index[k] + pixel][17:0];
      if (expected != entry[31:14]) begin
        mismatches_shown++;
        if (mismatches_shown <= 8) begin
          fail($sformatf("frame %0d element %0d pixel (%0d, %0d): delay %0d, expected %0d",
                          monitor_slot, monitor_group * 4 + k, row, col, entry[31:14], expected));
        end
      end
    end
  endtask

  task automatic close_element(input int k);
    int offset;
    int wrong;
    int element;
    element = monitor_group * 4 + k;
    element_done[k] = 1'b1;
    if (element_count[k] != ENTRIES) begin
      fail($sformatf("element %0d: m_axis_tlast after %0d entries", element, element_count[k]));
    end
    if (!group_checked()) begin
      return;
    end
    offset = signature_offset(k);
    wrong = 0;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      if (cell_sum[k][cell_index] != expect_memory[offset + cell_index]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("frame %0d element %0d cell (%0d, %0d): signature %08x, expected %08x; first delays %0d %0d %0d %0d",
                          monitor_slot, element, cell_index / 15, cell_index % 15, cell_sum[k][cell_index], expect_memory[offset + cell_index],
                          received[k][(cell_index / 15) * 960 + (cell_index % 15) * 8],
                          received[k][(cell_index / 15) * 960 + (cell_index % 15) * 8 + 1],
                          received[k][(cell_index / 15) * 960 + (cell_index % 15) * 8 + 2],
                          received[k][(cell_index / 15) * 960 + (cell_index % 15) * 8 + 3]));
        end
      end
    end
    if (element_fold[k] != expect_memory[offset + CELLS]) begin
      fail($sformatf("frame %0d element %0d: XOR signature %08x, expected %08x (%0d cells differ)",
                      monitor_slot, element, element_fold[k], expect_memory[offset + CELLS], wrong));
    end
  endtask

  // status_solve_limit at the close of a group, within the bounds of the case data
  task automatic check_group_limit();
    bit lower;
    bit upper;
    lower = expect_memory[slot_offset[monitor_slot] + 2][monitor_group];
    upper = expect_memory[slot_offset[monitor_slot] + 3][monitor_group];
    if (lower && status_solve_limit !== 1'b1) begin
      fail($sformatf("frame %0d group %0d: status_solve_limit %0d at the close, but a ray of the frame reached the iteration cap",
                      monitor_slot, monitor_group, status_solve_limit));
    end
    if (!upper && status_solve_limit !== 1'b0) begin
      fail($sformatf("frame %0d group %0d: status_solve_limit %0d at the close, but no ray solved so far reached the iteration cap",
                      monitor_slot, monitor_group, status_solve_limit));
    end
  endtask

  task automatic close_group();
    int flagged;
    flagged = int'(expect_memory[slot_offset[monitor_slot] + 4 + monitor_group]);
    if (groups_done < 64) begin
      group_completion[groups_done] = core_cycle;
    end
    if (group_checked()) begin
      check_group_limit();
      checked_done++;
      $display("frame %0d group %2d checked at core cycle %0d (%0d flagged cells)",
               monitor_slot, monitor_group, core_cycle, flagged);
    end
    else begin
      $display("frame %0d group %2d complete at core cycle %0d (stream rules only)",
               monitor_slot, monitor_group, core_cycle);
    end
    groups_done++;
    -> monitor_event;
    monitor_group++;
    if (monitor_group == 16) begin
      monitor_group = 0;
      monitor_slot++;
    end
    clear_group();
  endtask

  task automatic take_beat(input logic [63:0] data, input logic last, input logic [5:0] element);
    int k;
    if (monitor_idle) begin
      fail($sformatf("beat of element %0d with no frame started since the core reset", element));
      return;
    end
    if (monitor_slot >= slot_count) begin
      fail($sformatf("beat of element %0d beyond the launched frames", element));
      return;
    end
    if (int'(element) / 4 != monitor_group) begin
      fail($sformatf("beat of element %0d while group %0d is incomplete", element, monitor_group));
      return;
    end
    k = int'(element) % 4;
    if (element_done[k]) begin
      fail($sformatf("beat of element %0d after its m_axis_tlast", element));
      return;
    end
    group_beats++;
    take_entry(k, data[31:0]);
    take_entry(k, data[63:32]);
    if (last) begin
      close_element(k);
    end
    else if (element_count[k] >= ENTRIES) begin
      fail($sformatf("element %0d: %0d entries without m_axis_tlast", element, element_count[k]));
      element_done[k] = 1'b1;
    end
    if (element_done[0] && element_done[1] && element_done[2] && element_done[3]) begin
      close_group();
    end
  endtask

  // handshakes and stream rules
  bit          core_started = 1'b0;
  bit          output_pending = 1'b0;
  logic [70:0] output_held;

  realtime core_reset_time = 0.0;
  realtime acq_reset_time = 0.0;

  always @(negedge rst_acq_n) begin
    acq_reset_time = $realtime;
  end

  // a reset asserted in this very time step may not have reached the flops yet
  function automatic bit core_reset_settled();
    return !rst_core_n && $realtime - core_reset_time > 0.5;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      output_pending = 1'b0;
    end
    if (core_reset_settled()) begin
      if (core_started && m_axis_tvalid) begin
        fail("m_axis_tvalid high while the core is in reset");
      end
      if (core_started && (status_cfg_error || status_solve_limit)) begin
        fail("status bits set while the core is in reset");
      end
    end
    else if (rst_core_n && core_started) begin
      if (output_pending && !(m_axis_tvalid && {m_axis_tlast, m_axis_tuser, m_axis_tdata} == output_held)) begin
        fail("m_axis beat changed or withdrawn while not ready");
      end
      output_pending = m_axis_tvalid && !m_axis_tready;
      output_held = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if (beats_total < longint'(trace_beats)) begin
          $display("beat %0d cycle %0d element %0d last %0d: (%0d, %0d) %0d, (%0d, %0d) %0d", beats_total, core_cycle,
                   m_axis_tuser, m_axis_tlast, m_axis_tdata[13:7], m_axis_tdata[6:0], m_axis_tdata[31:14],
                   m_axis_tdata[45:39], m_axis_tdata[38:32], m_axis_tdata[63:46]);
        end
        beats_total++;
        last_progress = core_cycle;
        if (beats_total % 1024 == 1) begin
          -> monitor_event;
        end
        if (first_beat_cycle < 0) begin
          first_beat_cycle = core_cycle;
        end
        take_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);
      end
    end
  end

  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
    monitor_idle = 1'b1;
    #0.01;
    if (core_started && m_axis_tvalid) begin
      fail("m_axis_tvalid still high after rst_core_n fell");
    end
  end

  // input side in reset: the core reset reaches the write side through a two-flop copy
  int acq_edges_in_core_reset = 0;
  bit input_pending = 1'b0;
  logic [32:0] input_held;

  always @(posedge clk_acq) begin
    if (!rst_core_n) begin
      acq_edges_in_core_reset++;
    end
    else begin
      acq_edges_in_core_reset = 0;
    end
    if (core_started && !rst_acq_n && $realtime - acq_reset_time > 0.5 && s_axis_tready) begin
      fail("s_axis_tready high while rst_acq_n is asserted");
    end
    if (core_started && acq_edges_in_core_reset > 3 && s_axis_tready) begin
      fail("s_axis_tready high while the core is in reset");
    end
    if (rst_acq_n && input_pending && !(s_axis_tvalid && {s_axis_tlast, s_axis_tdata} == input_held)) begin
      fail("bench: s_axis word changed while not ready");
    end
    input_pending = rst_acq_n && s_axis_tvalid && !s_axis_tready;
    input_held = {s_axis_tlast, s_axis_tdata};
    if (s_axis_tvalid && s_axis_tready) begin
      last_progress = core_cycle;
    end
  end

  // input side after a release: s_axis_tready rises at the later of the fifth
  // clk_acq edge after rst_acq_n rises and the third after rst_core_n rises, so
  // a waiting word goes one edge later
  localparam int ACQ_READY_EDGE  = 5;
  localparam int CORE_READY_EDGE = 3;
  localparam int EDGE_COUNT_LIMIT = 1000;

  int acq_edges_after_acq = EDGE_COUNT_LIMIT;
  int acq_edges_after_core = EDGE_COUNT_LIMIT;
  bit ready_seen = 1'b1;
  bit accept_seen = 1'b1;

  always @(posedge clk_acq) begin
    if (!rst_acq_n) begin
      acq_edges_after_acq = 0;
      ready_seen = 1'b0;
      accept_seen = 1'b0;
    end
    else if (acq_edges_after_acq < EDGE_COUNT_LIMIT) begin
      acq_edges_after_acq++;
    end
    if (!rst_core_n) begin
      acq_edges_after_core = 0;
      ready_seen = 1'b0;
      accept_seen = 1'b0;
    end
    else if (acq_edges_after_core < EDGE_COUNT_LIMIT) begin
      acq_edges_after_core++;
    end

    if (core_started && !scan_mode && rst_acq_n && rst_core_n && !accept_seen && s_axis_tvalid && s_axis_tready) begin
      accept_seen = 1'b1;
      $display("- first word accepted at clk_acq edge %0d after rst_acq_n, %0d after rst_core_n",
               acq_edges_after_acq, acq_edges_after_core);
    end
    if (core_started && !scan_mode && rst_acq_n && rst_core_n && !ready_seen) begin
      if (s_axis_tready) begin
        ready_seen = 1'b1;
        $display("- s_axis_tready rose at clk_acq edge %0d after rst_acq_n, %0d after rst_core_n",
                 acq_edges_after_acq - 1, acq_edges_after_core - 1);
      end
      if (s_axis_tready && (acq_edges_after_acq <= ACQ_READY_EDGE || acq_edges_after_core <= CORE_READY_EDGE)) begin
        fail($sformatf("s_axis_tready rose at clk_acq edge %0d after rst_acq_n, %0d after rst_core_n",
                        acq_edges_after_acq - 1, acq_edges_after_core - 1));
      end
      if (!s_axis_tready && acq_edges_after_acq > ACQ_READY_EDGE && acq_edges_after_core > CORE_READY_EDGE) begin
        ready_seen = 1'b1;
        fail($sformatf("s_axis_tready still low after clk_acq edge %0d after rst_acq_n, %0d after rst_core_n",
                        acq_edges_after_acq - 1, acq_edges_after_core - 1));
      end
    end
  end

  // core side after a release: a packet error in a word that waited in the FIFO
  // sets status_cfg_error at the eighth clk_core edge after rst_core_n rises
  localparam int ERROR_EDGE = 8;

  bit core_release_check = 1'b0;
  int core_edges_released = 0;
  int error_edge = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_released = 0;
    end
    else if (core_release_check) begin
      core_edges_released++;
      if (status_cfg_error && error_edge == 0) begin
        error_edge = core_edges_released - 1;
      end
    end
  end

  // ==========================================================================
  // Crossing FIFO words
  // ==========================================================================
  // Copies of internal signals, written by tb/dmi_probes.sv where the bench is built with it.
  // A run that needs them fails without them.
  bit          probes_attached = 1'b0;
  logic        probe_store = 1'b0;
  logic [2:0]  probe_write_addr = '0;
  logic        probe_pop = 1'b0;
  logic [2:0]  probe_read_addr = '0;
  logic [32:0] probe_read_word = '0;
  logic        probe_cell_valid = 1'b0;
  logic        probe_cell_discard = 1'b0;
  logic [3:0]  probe_cell_group = '0;

  // Every word that the decoder pops must be the word written into that entry. An acquisition
  // reset reaches the read side two or three clk_core edges late, so the decoder may still pop
  // words written before it in that time.
  bit          fifo_check = 1'b0;
  int          fifo_pops = 0;
  int          fifo_pops_in_reset = 0;
  logic [32:0] fifo_written [8];

  always @(posedge clk_acq) begin
    if (fifo_check && probe_store) begin
      fifo_written[probe_write_addr] = {s_axis_tlast, s_axis_tdata};
    end
  end

  always @(posedge clk_core) begin
    if (fifo_check && rst_core_n && probe_pop) begin
      fifo_pops++;
      if (!rst_acq_n) begin
        fifo_pops_in_reset++;
      end
      if (probe_read_word !== fifo_written[probe_read_addr]) begin
        fail($sformatf("decoder popped FIFO entry %0d as %09x, written as %09x%s",
                        probe_read_addr, probe_read_word,
                        fifo_written[probe_read_addr], rst_acq_n ? "" : " (rst_acq_n asserted)"));
      end
    end
  end

  // ==========================================================================
  // Replayed groups
  // ==========================================================================
  // Lanes replay a group with cell_discard only in stress frames. The replayed group has sent
  // its entries or is sending the last of them, so it is the monitor's group or the one before.
  bit replay_check = 1'b0;
  int replay_reported = -1;

  always @(posedge clk_core) begin
    int group;
    int slot;
    if (replay_check && rst_core_n && probe_cell_valid && probe_cell_discard) begin
      group = int'(probe_cell_group);
      slot = monitor_slot;
      if (group != monitor_group && monitor_group == 0) begin
        slot = monitor_slot - 1;
      end
      if (slot >= 0 && slot < slot_count && expect_memory[slot_offset[slot] + 1] == 0
          && replay_reported != slot * 16 + group) begin
        replay_reported = slot * 16 + group;
        fail($sformatf("lanes replay group %0d of frame %0d, which is not a stress frame", group, slot));
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge clk_core) begin
    if (clocks_on && !finished) begin
      if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d core cycles (frame %0d group %0d, %0d beats in group)",
                        watchdog_cycles, monitor_slot, monitor_group, group_beats));
        finish_run();
      end
      if (core_cycle - last_progress > longint'(NO_PROGRESS_CYCLES)) begin
        fail($sformatf("watchdog: no transfer on either port for %0d cycles (frame %0d group %0d, %0d beats in group)",
                        NO_PROGRESS_CYCLES, monitor_slot, monitor_group, group_beats));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic assert_reset(input int kind);
    if ((kind & RESET_ACQ) != 0) begin
      transmit_queue.delete();
    end
    if ((kind & RESET_CORE) != 0) begin
      rst_core_n = 1'b0;
    end
    if ((kind & RESET_ACQ) != 0) begin
      rst_acq_n = 1'b0;
    end
  endtask

  task automatic release_reset();
    rst_core_n = 1'b1;
    rst_acq_n = 1'b1;
  endtask

  task automatic pulse_reset(input int kind);
    assert_reset(kind);
    #(reset_length);
    release_reset();
  endtask

  task automatic check_status(input bit cfg_error, input bit solve_limit, input string where);
    if (status_cfg_error !== cfg_error) begin
      fail($sformatf("%s: status_cfg_error %0d, expected %0d", where, status_cfg_error, cfg_error));
    end
    if (status_solve_limit !== solve_limit) begin
      fail($sformatf("%s: status_solve_limit %0d, expected %0d", where, status_solve_limit, solve_limit));
    end
  endtask

  // ==========================================================================
  // Stream player
  // ==========================================================================
  int stream_position = 0;

  task automatic play(input bit commands_only = 1'b0);
    logic [3:0]  code;
    logic [31:0] data;
    forever begin
      code = stream_memory[stream_position][35:32];
      data = stream_memory[stream_position][31:0];
      stream_position++;
      case (code)
        CMD_WORD: begin
          if (!commands_only) begin
            send(data, 1'b0);
          end
        end
        CMD_LAST: begin
          if (!commands_only) begin
            send(data, 1'b1);
          end
        end
        CMD_CHECK_ERROR: begin
          wait_transmit_idle();
          wait_core_cycles(200);
          if (status_cfg_error !== data[0]) begin
            fail($sformatf("stream line %0d: status_cfg_error %0d, expected %0d",
                            stream_position - 1, status_cfg_error, data[0]));
          end
        end
        CMD_RESET: begin
          wait_transmit_idle();
          wait_core_cycles(50);
          #(core_period / 3.0);
          pulse_reset(int'(data[1:0]));
          if (data[0]) begin
            set_frame_base(int'(data[23:8]));
          end
          wait_core_cycles(20);
        end
        CMD_WAIT_GROUPS: begin
          while (groups_done < int'(data)) begin
            @(monitor_event);
          end
        end
        CMD_FRAME_BASE: begin
          set_frame_base(int'(data));
        end
        CMD_HOLD_READY: begin
          hold_ready(int'(data));
        end
        CMD_MARK: begin
          return;
        end
        default: begin
          stream_position--;
          return;
        end
      endcase
    end
  endtask

  task automatic play_section(input int section);
    stream_position = section_start[section];
    play();
  endtask

  // commands of a section whose words were already queued
  task automatic play_commands(input int section);
    stream_position = section_start[section];
    play(1'b1);
  endtask

  // ==========================================================================
  // Release order
  // ==========================================================================
  localparam int ORDER_HOLD_MIN = 40;
  localparam int ORDER_HOLD_MAX = 200;

  logic [32:0] order_words [$];

  // Releases one reset and holds the other for many clk_acq cycles. With the
  // core held, the controller offers order_words from the first cycle and none
  // may be taken until the core reset is released and synchronised. The ready
  // edges themselves are checked by the input side monitor.
  task automatic release_in_order(input int first_kind);
    int hold;
    int accepted;
    int first;
    hold = int'(random_range(ORDER_HOLD_MIN, ORDER_HOLD_MAX));
    wait_transmit_idle();
    wait_core_cycles(20);
    #(random_real(acq_period) + 0.0137);
    assert_reset(RESET_BOTH);
    #(reset_length);
    if (first_kind == RESET_ACQ) begin
      $display("order: release rst_acq_n, rst_core_n held for %0d clk_acq cycles", hold);
      rst_acq_n = 1'b1;
      push_words(order_words, first);
      accepted = transmit_accepted;
    end
    else begin
      $display("order: release rst_core_n, rst_acq_n held for %0d clk_acq cycles", hold);
      rst_core_n = 1'b1;
      monitor_idle = 1'b1;
    end
    repeat (hold) @(posedge clk_acq);
    #(random_real(acq_period) + 0.0137);
    if (first_kind == RESET_ACQ) begin
      if (transmit_accepted != accepted) begin
        fail($sformatf("order: %0d words accepted while rst_core_n was asserted", transmit_accepted - accepted));
      end
      rst_core_n = 1'b1;
      monitor_idle = 1'b1;
      repeat (CORE_READY_EDGE) @(posedge clk_acq);
      #0.01;
      if (transmit_accepted != accepted) begin
        fail($sformatf("order: %0d words accepted before the core reset was synchronised", transmit_accepted - accepted));
      end
    end
    else begin
      rst_acq_n = 1'b1;
    end
    wait_core_cycles(20);
    check_status(1'b0, 1'b0, "order: after the release");
  endtask

  // ==========================================================================
  // Reset sweep
  // ==========================================================================
  localparam int  SWEEP_STEPS = 16;
  localparam real SWEEP_SPAN  = 60.0;

  logic [32:0] set_words [$];
  logic [32:0] start_words [$];
  logic [32:0] packet_words [$];
  logic [32:0] next_words [$];
  logic [32:0] restart_words [$];
  int          packet_first;
  int          restart_first;

  // absolute index of the first pushed word: accepted words plus those still queued
  task automatic push_words(input logic [32:0] words [$], output int first);
    first = transmit_accepted + transmit_queue.size();
    foreach (words[i]) begin
      transmit_queue.push_back(words[i]);
    end
  endtask

  task automatic fill_section(input int section, output logic [32:0] words [$]);
    words.delete();
    for (int i = section_start[section]; i < STREAM_WORDS; i++) begin
      if (stream_memory[i][35:32] == CMD_WORD || stream_memory[i][35:32] == CMD_LAST) begin
        words.push_back({stream_memory[i][32], stream_memory[i][31:0]});
      end
      else if (stream_memory[i][35:32] == CMD_MARK || stream_memory[i][35:32] == CMD_END) begin
        break;
      end
    end
  endtask

  // A geometry packet far too long. An undiscarded tail decodes as unknown headers.
  task automatic long_packet(input int length, output logic [32:0] words [$]);
    words.delete();
    words.push_back({1'b0, 32'h0100_0000});
    for (int i = 1; i < length; i++) begin
      words.push_back({i == length - 1, 8'hEE, 24'(next_random())});
    end
  endtask

  // frame A is well into its first group
  task automatic wait_mid_output();
    while (!(monitor_slot == 0 && group_beats >= 5000)) begin
      @(monitor_event);
    end
  endtask

  function automatic real sweep_offset(input int step);
    return SWEEP_SPAN * real'(step) / real'(SWEEP_STEPS) + random_real(SWEEP_SPAN / real'(SWEEP_STEPS)) + 0.0137;
  endfunction

  // Applies a reset at offset ns after word first + cut is accepted. A reset of the acquisition
  // side also resets the controller, which abandons its packet and offers the restart words
  // in the first cycle after release. After a core reset alone it carries on with its packet.
  task automatic cut_at(input int first, input int cut, input int kind, input real offset);
    while (transmit_accepted <= first + cut) begin
      @(posedge clk_acq);
    end
    #(offset);
    assert_reset(kind);
    #(reset_length / 2.0);
    if ((kind & RESET_ACQ) != 0) begin
      push_words(restart_words, restart_first);
    end
    #(reset_length / 2.0);
    release_reset();
    if ((kind & RESET_CORE) != 0) begin
      monitor_idle = 1'b1;
    end
  endtask

  task automatic run_reset_test(input int kind);
    real offset;
    int  cut;
    int  settings;
    gap_percent = 0;
    ready_mode = READY_HIGH;
    fill_section(0, set_words);
    fill_section(1, start_words);

    // random start: a packet cut by the first reset of the sweep
    long_packet(int'(random_range(20, 90)), packet_words);
    push_words(packet_words, packet_first);

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offset = sweep_offset(step);
      cut = int'(random_range(3, 15));
      long_packet(48, next_words);
      restart_words.delete();
      settings = 0;
      if (kind == RESET_ACQ) begin
        if (step == 0) begin
          restart_words = set_words;
          settings = set_words.size();
        end
        if (step < SWEEP_STEPS - 1) begin
          foreach (next_words[i]) begin
            restart_words.push_back(next_words[i]);
          end
        end
        else begin
          restart_words = start_words;
        end
      end
      else if (kind == RESET_BOTH && step < SWEEP_STEPS - 1) begin
        restart_words = start_words;
      end
      $display("sweep %2d: reset %0d at %0.3f ns after word %0d", step, kind, offset, cut);
      // the unknown packet of section 0 set status_cfg_error, and no acquisition reset clears it
      if (kind == RESET_ACQ && step > 0) begin
        while (transmit_accepted <= packet_first + cut) begin
          @(posedge clk_acq);
        end
        check_status(1'b1, 1'b0, $sformatf("sweep %0d before the reset", step));
      end
      cut_at(packet_first, cut, kind, offset);

      // effect of the reset
      wait_core_cycles(4);
      if (kind != RESET_ACQ) begin
        check_status(1'b0, 1'b0, $sformatf("sweep %0d after release", step));
      end
      if (kind == RESET_ACQ) begin
        packet_first = restart_first + settings;
        continue;
      end
      // the last reset of the sweep clears the sets for frame A
      if (step == SWEEP_STEPS - 1) begin
        break;
      end
      wait_transmit_idle();
      wait_core_cycles(200);
      if (kind == RESET_CORE) begin
        check_status(1'b0, 1'b0, $sformatf("sweep %0d after the discarded tail", step));
        play_section(1);
      end
      else if (status_cfg_error !== 1'b1) begin
        fail($sformatf("sweep %0d: start word offered right after release not decoded as a start on cleared sets", step));
      end

      // sets valid again before the next reset
      push_words(set_words, settings);
      packet_words = next_words;
      push_words(packet_words, packet_first);
    end

    // frame A, then a reset in mid-packet and mid-output
    if (kind == RESET_ACQ) begin
      play_commands(1);
      stream_position = section_start[2];
      wait_mid_output();
      fill_section(2, packet_words);
      fill_section(3, restart_words);
      push_words(packet_words, packet_first);
      offset = random_real(SWEEP_SPAN);
      cut = int'(random_range(20, 100));
      $display("mid-output: reset %0d at %0.3f ns after word %0d of the next profile", kind, offset, cut);
      cut_at(packet_first, cut, kind, offset);
      play_commands(3);
    end
    else begin
      if (kind == RESET_BOTH) begin
        fill_section(2, order_words);
        release_in_order(RESET_CORE);
        release_in_order(RESET_ACQ);
        play_commands(2);
      end
      else begin
        wait_transmit_idle();
        play_section(2);
      end
      wait_mid_output();
      fill_section(3, packet_words);
      fill_section(4, restart_words);
      push_words(packet_words, packet_first);
      offset = random_real(SWEEP_SPAN);
      cut = int'(random_range(20, 100));
      $display("mid-output: reset %0d at %0.3f ns after word %0d of the next profile", kind, offset, cut);
      cut_at(packet_first, cut, kind, offset);
      wait_core_cycles(4);
      check_status(1'b0, 1'b0, "after the reset in mid-output");
      if (kind == RESET_BOTH) begin
        play_commands(4);
      end
      else begin
        wait_transmit_idle();
        play_section(4);
      end
    end
  endtask

  // A core reset at a slow clk_core, so the word offered in the first clk_acq
  // cycle after the release is in the FIFO before the core leaves reset. Only
  // then does the core's own release set the time of its first decode.
  localparam real SLOW_CORE_PERIOD = 40.0;

  task automatic check_core_release();
    wait_transmit_idle();
    wait_core_cycles(50);
    #(core_period / 3.0);
    rst_core_n = 1'b0;
    core_period = SLOW_CORE_PERIOD;
    #(12.0 * SLOW_CORE_PERIOD);
    send(32'hEE00_0000, 1'b1);
    #(random_real(SLOW_CORE_PERIOD));
    core_release_check = 1'b1;
    rst_core_n = 1'b1;
    monitor_idle = 1'b1;
    wait_core_cycles(ERROR_EDGE + 8);
    if (error_edge != ERROR_EDGE) begin
      fail($sformatf("slow clk_core: status_cfg_error set at clk_core edge %0d after the release, expected %0d",
                      error_edge, ERROR_EDGE));
    end
    core_release_check = 1'b0;
  endtask

  task automatic need_probes();
    if (!probes_attached) begin
      fail("this run needs the internal probes of tb/dmi_probes.sv");
    end
  endtask

  // ==========================================================================
  // Acquisition reset in a FIFO read
  // ==========================================================================
  localparam int  FIFO_STEPS   = 24;
  localparam int  FIFO_PACKETS = 8;
  localparam real FIFO_SPAN    = 36.0;

  // Velocity packets at the full input rate, with rst_acq_n asserted at a swept time after the
  // last word of one of them is accepted, so that the decoder pops that word in the cycles
  // before the reset reaches the core side.
  task automatic run_fifo_test();
    logic [32:0] words [$];
    real         offset;
    int          first;
    int          cut;
    gap_percent = 0;
    ready_mode = READY_HIGH;
    fifo_check = 1'b1;
    need_probes();
    play();
    wait_transmit_idle();
    wait_core_cycles(200);
    fill_section(1, packet_words);

    for (int step = 0; step < FIFO_STEPS; step++) begin
      words.delete();
      for (int packet = 0; packet < FIFO_PACKETS; packet++) begin
        foreach (packet_words[i]) begin
          words.push_back(packet_words[i]);
        end
      end
      push_words(words, first);
      cut = packet_words.size() * int'(random_range(1, FIFO_PACKETS - 2)) - 1;
      offset = FIFO_SPAN * real'(step) / real'(FIFO_STEPS) + random_real(FIFO_SPAN / real'(FIFO_STEPS)) + 0.0137;
      while (transmit_accepted <= first + cut) begin
        @(posedge clk_acq);
      end
      #(offset);
      $display("fifo %2d: rst_acq_n at %0.3f ns, %0.3f ns after word %0d", step, $realtime, offset, cut);
      pulse_reset(RESET_ACQ);
      wait_core_cycles(40);
      check_status(1'b0, 1'b0, $sformatf("fifo %0d after the reset", step));
    end
    $display("fifo: %0d words popped, %0d of them with rst_acq_n asserted", fifo_pops, fifo_pops_in_reset);
    if (fifo_pops_in_reset == 0) begin
      fail("fifo: no word was popped while rst_acq_n was asserted");
    end

    play_section(2);
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================
  task automatic final_checks();
    logic [31:0] limit;
    longint      last_beats;
    while (checked_done < total_checked) begin
      @(monitor_event);
    end
    last_beats = beats_total;
    wait_core_cycles(20);
    if (slot_count > 0 && slot_checked[slot_count - 1] == 16) begin
      wait_core_cycles(TAIL_CYCLES);
      if (beats_total != last_beats) begin
        fail($sformatf("%0d beats after the last launched frame", beats_total - last_beats));
      end
    end
    if (status_cfg_error !== expect_memory[3][0]) begin
      fail($sformatf("final status_cfg_error %0d, expected %0d", status_cfg_error, expect_memory[3][0]));
    end
    limit = expect_memory[4];
    if (limit[2] && limit[0] && !status_solve_limit) begin
      fail("status_solve_limit clear, but a checked group had a ray at the iteration cap");
    end
    if (limit[2] && !limit[1] && status_solve_limit) begin
      fail("status_solve_limit set, but no ray of the run reaches the iteration cap");
    end
  endtask

  task automatic report_throughput();
    longint longest;
    longint interval;
    int     lanes;
    longest = 0;
    for (int group = 1; group < groups_done && group < 64; group++) begin
      interval = group_completion[group] - group_completion[group - 1];
      $display("group %0d interval %0d cycles", group, interval);
      if (interval > longest) begin
        longest = interval;
      end
    end
    lanes = dmi_pkg::LANES;
    $display("FIGURE group_cycles %0d", longest);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", core_cycle);
    if (groups_done < 3) begin
      fail("throughput: fewer than three groups completed");
    end
    if (longest * lanes > 64000) begin
      fail($sformatf("throughput: %0d cycles a group with %0d lanes exceeds 32000 two-lane cycles", longest, lanes));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "flat";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    if ($test$plusargs("scan_mode")) begin
      scan_mode = 1'b1;
    end
    if (!$value$plusargs("trace_beats=%d", trace_beats)) begin
      trace_beats = 0;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.142;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    $timeformat(-9, 3, " ns", 0);
    reset_length = (12.0 * core_period > 8.0 * acq_period) ? 12.0 * core_period : 8.0 * acq_period;
    load_cases();
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_acq %0.3f ns, %0d frames, %0d groups checked",
             test, seed, core_period, acq_period, slot_count, total_checked);
    clocks_on = 1'b1;

    // power-up reset at the minimum length, from whatever state the flops start in
    #1.0;
    // Flops that start at random values are cleared at their first clock edge in reset,
    // because the simulator sees no reset edge where the synchroniser already starts low.
    rst_core_n = 1'b0;
    rst_acq_n = 1'b0;
    #(reset_length / 2.0);
    core_started = 1'b1;
    #(reset_length / 2.0);
    release_reset();
    set_frame_base(0);
    wait_core_cycles(10);

    case (test)
      "config", "flat", "kink", "queue_full", "frames", "scan": begin
        gap_percent = (test == "config") ? 20 : 10;
        play();
      end
      "stall": begin
        gap_percent = 30;
        play();
        while (beats_total < 64) begin
          @(posedge clk_core);
        end
        ready_mode = READY_LOW;
        wait_core_cycles(2000);
        ready_mode = READY_RANDOM;
      end
      "throughput": begin
        play();
      end
      "normal_stress": begin
        replay_check = 1'b1;
        need_probes();
        play();
      end
      "stress_swap": begin
        ready_mode = READY_PERCENT;
        replay_check = 1'b1;
        need_probes();
        play();
      end
      "reset_fifo": run_fifo_test();
      "virus": begin
        play();
        while (first_beat_cycle < 0) begin
          @(monitor_event);
        end
        $display("FIGURE virus_steady_ns %0d", $time);
        wait_core_cycles(30000);
        $display("FIGURE virus_end_ns %0d", $time);
      end
      "reset_core": run_reset_test(RESET_CORE);
      "reset_acq": run_reset_test(RESET_ACQ);
      "reset_both": run_reset_test(RESET_BOTH);
      default: begin
        fail({"unknown test ", test});
        finish_run();
      end
    endcase

    final_checks();
    if (test == "reset_core") begin
      check_core_release();
    end
    if (test == "virus" || test == "stress_swap" || test == "normal_stress") begin
      wait_core_cycles(REPLAY_CYCLES);
    end
    if (test == "throughput") begin
      report_throughput();
    end
    $display("%0d beats, %0d groups checked, %0d core cycles", beats_total, checked_done, core_cycle);
    finish_run();
  end

endmodule
