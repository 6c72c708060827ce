// ============================================================================
// dmi_sequencer.sv : frame, group and map bank control
// ============================================================================
module dmi_sequencer
  import dmi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic             frame_parity,
  input  logic [1:0]       set_stress,
  input  logic             coarse_done,
  input  logic             prescan_done,
  input  logic             prescan_paused,
  input  logic             fetch_done,
  input  logic             group_sent,
  input  logic             solver_active_idle,
  input  logic             queue_has_active,
  input  logic             skid_almost_full,
  output logic [1:0]       set_busy,
  output logic             coarse_start,
  output logic [3:0]       coarse_group,
  output logic             coarse_parity,
  output logic             coarse_bank,
  output logic             prescan_start,
  output logic [3:0]       prescan_group,
  output logic             prescan_parity,
  output logic             prescan_bank,
  output logic             active_valid,
  output logic [3:0]       active_group,
  output logic             active_parity,
  output logic             active_bank,
  output logic             active_stress,
  output logic [7:0]       active_macro,
  output logic [7:0]       prescan_macro,
  output logic             swap_waiting,
  output logic             swap,
  output logic             fetch_start,
  output logic [LANES-1:0] stall_lane,
  output logic             stall_fetch,
  output logic [7:0]       stall_macro
);

  typedef enum logic [1:0] {
    BANK_EMPTY,
    BANK_COARSE,
    BANK_SOLVED,
    BANK_PRESCAN
  } bank_state_t;

  bank_state_t bank_state;
  logic        inactive_bank;
  logic [3:0]  next_group;
  logic        next_parity;

  logic [1:0]  pending_frames;
  logic        pending_parity;
  logic [3:0]  pending_group;
  logic        launch;

  logic        prescan_busy;
  logic        fetch_finished;
  logic        retired;
  logic [1:0]  blank;
  logic        complete;
  logic        swap_ready;
  logic        retire;
  logic        stall_next;
  logic        prescan_launch;

  // Frames waiting for their coarse solves
  assign launch = (bank_state == BANK_EMPTY) & (pending_frames != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_frames <= '0;
      pending_parity <= 1'b0;
      pending_group  <= '0;
    end else begin
      if (frame_start & ~(launch & (pending_group == 4'd15))) begin
        pending_frames <= pending_frames + 2'd1;
      end else if (~frame_start & launch & (pending_group == 4'd15)) begin
        pending_frames <= pending_frames - 2'd1;
      end

      if (frame_start & (pending_frames == 2'd0)) begin
        pending_parity <= frame_parity;
        pending_group  <= '0;
      end else if (launch) begin
        pending_group <= pending_group + 4'd1;
        if (pending_group == 4'd15) begin
          pending_parity <= ~pending_parity;
        end
      end
    end
  end

  // Set in use from launch to retire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (frame_start & (frame_parity == s[0])) begin
          set_busy[s] <= 1'b1;
        end else if (retire & (active_parity == s[0])) begin
          set_busy[s] <= 1'b0;
        end
      end
    end
  end

  // Active group finished, swap and retire conditions
  assign complete   = active_valid & fetch_finished & group_sent & solver_active_idle & ~queue_has_active;
  assign retire     = complete & (active_group == 4'd15) & ~retired;
  assign swap_ready = (bank_state == BANK_PRESCAN) & (~prescan_busy | prescan_paused)
                    & (~active_valid | complete) & ~skid_almost_full & (blank == 2'd0);

  // Inactive bank: coarse solve, then pre-scan
  assign prescan_launch = (bank_state == BANK_SOLVED) & ~prescan_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state     <= BANK_EMPTY;
      inactive_bank  <= 1'b0;
      next_group     <= '0;
      next_parity    <= 1'b0;
      coarse_start   <= 1'b0;
      coarse_group   <= '0;
      coarse_parity  <= 1'b0;
      coarse_bank    <= 1'b0;
      prescan_start  <= 1'b0;
      prescan_group  <= '0;
      prescan_parity <= 1'b0;
      prescan_bank   <= 1'b0;
      prescan_busy   <= 1'b0;
    end else begin
      coarse_start  <= 1'b0;
      prescan_start <= 1'b0;

      if (prescan_done) begin
        prescan_busy <= 1'b0;
      end

      case (bank_state)
        BANK_EMPTY: begin
          if (launch) begin
            bank_state    <= BANK_COARSE;
            next_group    <= pending_group;
            next_parity   <= pending_parity;
            coarse_start  <= 1'b1;
            coarse_group  <= pending_group;
            coarse_parity <= pending_parity;
            coarse_bank   <= inactive_bank;
          end
        end
        BANK_COARSE: begin
          if (coarse_done) begin
            bank_state <= BANK_SOLVED;
          end
        end
        BANK_SOLVED: begin
          if (prescan_launch) begin
            bank_state     <= BANK_PRESCAN;
            prescan_start  <= 1'b1;
            prescan_busy   <= 1'b1;
            prescan_group  <= next_group;
            prescan_parity <= next_parity;
            prescan_bank   <= inactive_bank;
          end
        end
        BANK_PRESCAN: begin
          if (swap_ready) begin
            bank_state    <= BANK_EMPTY;
            inactive_bank <= ~inactive_bank;
          end
        end
        default: begin
          bank_state <= BANK_EMPTY;
        end
      endcase
    end
  end

  // Active bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid   <= 1'b0;
      active_group   <= '0;
      active_parity  <= 1'b0;
      active_bank    <= 1'b0;
      active_stress  <= 1'b0;
      swap           <= 1'b0;
      blank          <= '0;
      fetch_finished <= 1'b0;
      retired        <= 1'b0;
    end else begin
      swap <= swap_ready;

      if (retire) begin
        retired <= 1'b1;
      end

      // Inputs from the old group may lag the swap, so they are ignored for three cycles.
      // The group's mode is taken from its frame's set at the swap, while that frame holds
      // the set, because a retired frame's set takes the next frame's copy.
      if (swap_ready) begin
        active_valid   <= 1'b1;
        active_group   <= next_group;
        active_parity  <= next_parity;
        active_bank    <= inactive_bank;
        active_stress  <= set_stress[next_parity];
        blank          <= 2'd3;
        fetch_finished <= 1'b0;
        retired        <= 1'b0;
      end else begin
        if (blank != 2'd0) begin
          blank <= blank - 2'd1;
        end
        if (fetch_done & (blank == 2'd0)) begin
          fetch_finished <= 1'b1;
        end
      end
    end
  end

  assign fetch_start   = swap;
  assign swap_waiting  = active_valid & fetch_finished;

  // Lanes rest while nothing is ready to interpolate, except in stress frames
  assign stall_next = skid_almost_full
                    | (~swap_ready & (~active_valid | (fetch_finished & group_sent & ~active_stress)));

  // Copies of the stall register, one per lane, fetch and macro row. Each is its own instance
  // of a kept module, so synthesis cannot merge them, and each can be placed near its loads.
  for (genvar l = 0; l < LANES; l++) begin : g_stall_lane
    dmi_sync #(
      .STAGES      (1),
      .RESET_VALUE (1'b1)
    ) u_stall_lane (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (stall_next),
      .q     (stall_lane[l])
    );
  end

  dmi_sync #(
    .STAGES      (1),
    .RESET_VALUE (1'b1)
  ) u_stall_fetch (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stall_next),
    .q     (stall_fetch)
  );

  // Stall and bank selects of each map macro, so that each macro's port mux
  // starts at flops of its own. The copies take the next values of the bank
  // registers and of the stall.
  logic [1:0] active_next;
  logic [1:0] prescan_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      active_next[b]  = swap_ready ? (inactive_bank == b[0]) : (active_valid & (active_bank == b[0]));
      prescan_next[b] = prescan_launch ? (inactive_bank == b[0]) : (prescan_bank == b[0]);
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    dmi_sync #(
      .WIDTH       (3),
      .STAGES      (1),
      .RESET_VALUE ({1'b1, 1'b0, m < 4})
    ) u_select (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({stall_next, active_next[m / 4], prescan_next[m / 4]}),
      .q     ({stall_macro[m], active_macro[m], prescan_macro[m]})
    );
  end

endmodule
