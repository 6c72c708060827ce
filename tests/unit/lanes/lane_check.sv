// ============================================================================
// lane_check.sv : cell driver and entry checker for one lane
// ============================================================================
module lane_check #(
  parameter int    ROW_FIRST  = 0,
  parameter int    ROWS       = 4,
  parameter int    CELL_COUNT = 1,
  parameter int    SEED       = 1,
  parameter string CASE_DIR   = "."
) (
  input  logic clk,
  input  logic rst_n,
  output int   passed,
  output int   failed,
  output int   bubbles,
  output logic done
);

  import dmi_pkg::*;

  localparam int ENTRY_COUNT = CELL_COUNT * ROWS * 8;
  localparam int QUIET_CELLS = CELL_COUNT / 3;

  logic [206:0] cells    [CELL_COUNT];
  logic [31:0]  expected [ENTRY_COUNT];

  initial begin
    $readmemh({CASE_DIR, "/cells.hex"}, cells);
    $readmemh({CASE_DIR, "/entries_", $sformatf("%0d_%0d", ROW_FIRST, ROWS), ".hex"}, expected);
  end

  logic       stall;
  logic       cell_valid;
  logic       cell_ready;
  map_word_t  cell_a;
  map_word_t  cell_b;
  map_word_t  cell_c;
  map_word_t  cell_d;
  logic [3:0] cell_row;
  logic [3:0] cell_col;
  logic [5:0] cell_element;
  logic       cell_discard;
  logic       entry_valid;
  logic [31:0] entry;
  logic [5:0] entry_element;
  logic       entry_discard;

  dmi_lane #(
    .ROW_FIRST (ROW_FIRST),
    .ROWS      (ROWS)
  ) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stall         (stall),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
`ifndef LANE_WITHOUT_TAKE
    .cell_take     (cell_valid & cell_ready),
`endif
    .cell_a        (cell_a),
    .cell_b        (cell_b),
    .cell_c        (cell_c),
    .cell_d        (cell_d),
    .cell_row      (cell_row),
    .cell_col      (cell_col),
    .cell_element  (cell_element),
    .cell_discard  (cell_discard),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_element (entry_element),
    .entry_discard (entry_discard)
  );

  // Cell driver: back to back with no stall first, then random gaps and stalls
  int cell_index;
  int entry_index;
  logic [31:0] random;
  logic quiet;

  // Xorshift generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  assign quiet = (entry_index < QUIET_CELLS * ROWS * 8);
  assign {cell_discard, cell_element, cell_row, cell_col, cell_a, cell_b, cell_c, cell_d} =
         cells[(cell_index < CELL_COUNT) ? cell_index : 0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_index <= 0;
      cell_valid <= 1'b0;
      stall      <= 1'b0;
      random     <= 32'(SEED) | 32'h1;
    end else begin
      random <= next_random(random);
      stall  <= !quiet && (random[2:0] < 3'd2);
      if (!stall && cell_valid && cell_ready) begin
        cell_index <= cell_index + 1;
        cell_valid <= quiet && (cell_index + 1 < CELL_COUNT);
      end else if (!cell_valid && cell_index < CELL_COUNT) begin
        cell_valid <= quiet || (random[9:8] != 2'd0);
      end
    end
  end

  // Entry checker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= 0;
      passed      <= 0;
      failed      <= 0;
      bubbles     <= 0;
    end else begin
      if (entry_valid && !stall) begin
        if (entry_index >= ENTRY_COUNT) begin
          failed <= failed + 1;
          $display("lane %0d: unexpected entry %08x", ROW_FIRST, entry);
        end else begin
          automatic int cell_number = entry_index / (ROWS * 8);
          automatic logic [206:0] origin = cells[cell_number];
          if (entry === expected[entry_index] && entry_element === origin[205:200]
              && entry_discard === origin[206]) begin
            passed <= passed + 1;
          end else begin
            failed <= failed + 1;
            if (failed < 10) begin
              $display("lane %0d: entry %0d is %08x (element %0d, discard %0d), expected %08x (element %0d, discard %0d)",
                       ROW_FIRST, entry_index, entry, entry_element, entry_discard,
                       expected[entry_index], origin[205:200], origin[206]);
            end
          end
        end
        entry_index <= entry_index + 1;
      end else if (entry_index > 0 && entry_index < QUIET_CELLS * ROWS * 8) begin
        // No gap is allowed while cells come back to back and nothing stalls
        bubbles <= bubbles + 1;
      end
    end
  end

  assign done = (entry_index >= ENTRY_COUNT);

endmodule
