// ============================================================================
// dmi_fetch.sv : corner fetch from the active map bank
// ============================================================================
module dmi_fetch (
  input  logic               clk,
  input  logic               rst_n,

  // Group control
  input  logic               fetch_start,
  input  logic               swap,
  input  logic [3:0]         active_group,
  input  logic               active_parity,
  input  logic               active_stress,
  input  dmi_pkg::config_t   cfg0,
  input  dmi_pkg::config_t   cfg1,
  input  logic               stall_fetch,
  input  logic               swap_waiting,
  output logic               fetch_done,

  // Active bank
  output logic               map_read,
  output logic               map_read_all,
  output logic [1:0]         map_element,
  output logic [7:0]         map_addr,
  output logic               map_capture,
  input  logic [47:0]        map_data,

  // Cell to the lanes
  output logic               cell_valid,
  input  logic               cell_ready,
  output dmi_pkg::map_word_t cell_a,
  output dmi_pkg::map_word_t cell_b,
  output dmi_pkg::map_word_t cell_c,
  output dmi_pkg::map_word_t cell_d,
  output logic [3:0]         cell_row,
  output logic [3:0]         cell_col,
  output logic [5:0]         cell_element,
  output logic               cell_discard
);

  import dmi_pkg::*;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_HAND,
    FETCH_HOLD,
    FETCH_END
  } fetch_state_t;

  // Corner codes of the read tags
  localparam logic [1:0] CORNER_A = 2'd0;
  localparam logic [1:0] CORNER_B = 2'd1;
  localparam logic [1:0] CORNER_C = 2'd2;
  localparam logic [1:0] CORNER_D = 2'd3;

  localparam logic [3:0] LAST_CELL = 4'd14;

  fetch_state_t state;
  logic         start;
  logic         started;
  logic         replay;
  logic         finished;
  logic [1:0]   element;
  logic [3:0]   row;
  logic [3:0]   col;
  logic [1:0]   read_step;
  logic [1:0]   read_corner;
  logic         read_last;
  logic         read_issue;
  logic         tag_read_valid;
  logic [1:0]   tag_read_corner;
  logic         tag_data_valid;
  logic [1:0]   tag_data_corner;
  logic [15:0]  threshold;
  logic         flagged;
  logic         flagged_q;
  logic         settle;
  logic         skip;
  logic         take;
  logic         advance;

  assign start     = fetch_start | swap;
  assign threshold = active_parity ? cfg1.flag_threshold : cfg0.flag_threshold;

  // Only the flag threshold of a configuration set is used here
  logic unused_config;

  assign unused_config = ^{cfg0, cfg1};

  // ==========================================================================
  // Reads: four corners for the first cell of a row, then the right column
  // ==========================================================================
  always_comb begin
    if (col == 4'd0) begin
      case (read_step)
        2'd0:    read_corner = CORNER_A;
        2'd1:    read_corner = CORNER_C;
        2'd2:    read_corner = CORNER_B;
        default: read_corner = CORNER_D;
      endcase
      read_last = (read_step == 2'd3);
    end else begin
      read_corner = read_step[0] ? CORNER_D : CORNER_B;
      read_last   = (read_step == 2'd1);
    end
  end

  assign read_issue   = (state == FETCH_READ) & ~stall_fetch;
  assign map_read     = read_issue;
  assign map_read_all = active_stress & started & ~stall_fetch;
  assign map_element  = element;
  assign map_addr     = {row + 4'(read_corner[1]), col + 4'(read_corner[0])};
  assign map_capture  = tag_read_valid & ~stall_fetch;

  // ==========================================================================
  // Flag test and hand-over
  // ==========================================================================
  dmi_flag u_flag (
    .clk       (clk),
    .rst_n     (rst_n),
    .a         (cell_a),
    .b         (cell_b),
    .c         (cell_c),
    .d         (cell_d),
    .threshold (threshold),
    .flagged   (flagged)
  );

  // The distances are registered inside the test and its result here, so
  // the wait state holds the complete corners for two cycles before the
  // hand-over reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged_q <= 1'b0;
    end else begin
      flagged_q <= flagged;
    end
  end

  assign skip = flagged_q & ~active_stress;
  assign take = cell_valid & cell_ready & ~stall_fetch;

  // The corners are read straight into the cell register, which the lanes
  // read until they take the cell. A flagged cell is passed over unseen.
  assign advance      = ((state == FETCH_HAND) & ~stall_fetch & skip) | ((state == FETCH_HOLD) & take);
  assign cell_row     = row;
  assign cell_col     = col;
  assign cell_element = {active_group, element};
  assign cell_discard = replay;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= FETCH_IDLE;
      started         <= 1'b0;
      replay          <= 1'b0;
      finished        <= 1'b0;
      fetch_done      <= 1'b0;
      element         <= '0;
      row             <= '0;
      col             <= '0;
      read_step       <= '0;
      tag_read_valid  <= 1'b0;
      tag_read_corner <= '0;
      tag_data_valid  <= 1'b0;
      tag_data_corner <= '0;
      settle          <= 1'b0;
    end else if (start) begin
      state          <= FETCH_READ;
      started        <= 1'b1;
      replay         <= 1'b0;
      finished       <= 1'b0;
      fetch_done     <= 1'b0;
      element        <= '0;
      row            <= '0;
      col            <= '0;
      read_step      <= '0;
      tag_read_valid <= 1'b0;
      tag_data_valid <= 1'b0;
      settle         <= 1'b0;
    end else if (!stall_fetch) begin
      tag_read_valid  <= read_issue;
      tag_read_corner <= read_corner;
      tag_data_valid  <= tag_read_valid;
      tag_data_corner <= tag_read_corner;

      if (finished & ~cell_valid) begin
        fetch_done <= 1'b1;
      end

      case (state)
        FETCH_READ: begin
          read_step <= read_step + 2'd1;
          if (read_last) begin
            read_step <= '0;
            state     <= FETCH_WAIT;
          end
        end

        FETCH_WAIT: begin
          if (~tag_read_valid & ~tag_data_valid) begin
            settle <= 1'b1;
            if (settle) begin
              settle <= 1'b0;
              state  <= FETCH_HAND;
            end
          end
        end

        FETCH_HAND: begin
          if (~skip) begin
            state <= FETCH_HOLD;
          end
        end

        // Stress frames replay the group, discarded, until the swap
        FETCH_END: begin
          if (active_stress & swap_waiting) begin
            state  <= FETCH_READ;
            replay <= 1'b1;
          end
        end

        // Idle, or the cell waits for the lanes
        default: begin
        end
      endcase

      // Next cell, after a take or a skip
      if (advance) begin
        state <= FETCH_READ;
        if (col != LAST_CELL) begin
          col <= col + 4'd1;
        end else begin
          col <= '0;
          if (row != LAST_CELL) begin
            row <= row + 4'd1;
          end else begin
            row     <= '0;
            element <= element + 2'd1;
            if (element == 2'd3) begin
              state    <= FETCH_END;
              finished <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Cell register; the right column moves left for the next cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_a <= '0;
      cell_b <= '0;
      cell_c <= '0;
      cell_d <= '0;
    end else if (!stall_fetch) begin
      if (advance) begin
        cell_a <= cell_b;
        cell_c <= cell_d;
      end
      if (tag_data_valid) begin
        case (tag_data_corner)
          CORNER_A: cell_a <= map_data;
          CORNER_B: cell_b <= map_data;
          CORNER_C: cell_c <= map_data;
          default:  cell_d <= map_data;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else if (start) begin
      cell_valid <= 1'b0;
    end else if (!stall_fetch) begin
      if ((state == FETCH_HAND) & ~skip) begin
        cell_valid <= 1'b1;
      end else if (take) begin
        cell_valid <= 1'b0;
      end
    end
  end

endmodule
