// ============================================================================
// dmi_flat_seed.sv : flat-surface seeds of a coarse group
// ============================================================================
module dmi_flat_seed
  import dmi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [3:0]        group,
  input  logic              parity,
  input  config_t           cfg0,
  input  config_t           cfg1,
  output logic              seed_valid,
  output logic [1:0]        seed_element,
  output logic signed [15:0] seed
);

  typedef enum logic [2:0] {
    IDLE,
    POSITION,
    MULTIPLY,
    DIVIDE,
    RESULT
  } state_t;

  state_t             state;
  logic [1:0]         element;
  logic signed [15:0] element_x;
  logic signed [15:0] element_z;
  logic [16:0]        multiplicand;
  logic [16:0]        multiplier;
  logic [33:0]        product;
  logic               negative;
  logic [4:0]         count;
  logic               divide_start;
  logic               divide_busy;
  logic               divide_done;
  logic [33:0]        quotient;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_z;
  logic signed [16:0] depth;
  logic signed [33:0] numerator;
  logic signed [33:0] numerator_q;
  logic signed [34:0] crossing;
  logic signed [15:0] crossing_sat;
  logic signed [15:0] crossing_q;
  logic signed [17:0] x_limit;
  logic signed [15:0] x_max;
  logic signed [15:0] x_max_q;

  function automatic logic signed [15:0] sat16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end else if (value < -24'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Settings of the group's set
  config_t cfg;

  assign cfg = parity ? cfg1 : cfg0;

  // Element position products, formed one state ahead of POSITION for the
  // element that follows. The products of both sets are formed and the
  // set's parity picks one at the end, so that the parity, which arrives
  // with start, is not ahead of the multiplies. The pick is written as
  // and-or, which resource sharing does not fold back into one multiply.
  logic [1:0]         next_element;
  logic [5:0]         element_index;
  logic signed [22:0] step_x_set [2];
  logic signed [22:0] step_z_set [2];
  logic signed [22:0] step_x_product;
  logic signed [22:0] step_z_product;
  logic signed [22:0] step_x_product_q;
  logic signed [22:0] step_z_product_q;

  assign next_element   = (state == IDLE) ? 2'd0 : element + 2'd1;
  assign element_index  = {group, next_element};
  assign step_x_set[0]  = signed'({1'b0, element_index}) * cfg0.step_x + 23'sd8;
  assign step_x_set[1]  = signed'({1'b0, element_index}) * cfg1.step_x + 23'sd8;
  assign step_z_set[0]  = signed'({1'b0, element_index}) * cfg0.step_z + 23'sd8;
  assign step_z_set[1]  = signed'({1'b0, element_index}) * cfg1.step_z + 23'sd8;
  assign step_x_product = (step_x_set[0] & {23{!parity}}) | (step_x_set[1] & {23{parity}});
  assign step_z_product = (step_z_set[0] & {23{!parity}}) | (step_z_set[1] & {23{parity}});

  // Registered operands. The signed product is complete a cycle before the
  // divider starts, so the divider takes it from a register, clear of its
  // own negation.
  always_ff @(posedge clk) begin
    x_max_q     <= x_max;
    numerator_q <= numerator;
    if (state == IDLE || state == RESULT) begin
      step_x_product_q <= step_x_product;
      step_z_product_q <= step_z_product;
    end
  end

  // Straight path to pixel (0, 0) crossing the reference height
  assign offset_x  = 17'(cfg.origin_x) - 17'(element_x);
  assign offset_z  = 17'(cfg.z_ref) - 17'(element_z);
  assign depth     = 17'(cfg.origin_z) - 17'(element_z);
  assign numerator = negative ? -signed'(product) : signed'(product);
  assign crossing  = 35'(element_x) + 35'(signed'(quotient));
  assign x_limit   = 18'(cfg.x_start) + 18'((18'd128 << cfg.segment_shift) - 18'd1);
  assign x_max     = (x_limit > 18'sd32767) ? 16'sh7fff : x_limit[15:0];

  always_comb begin
    if (crossing > 35'sd32767) begin
      crossing_sat = 16'sh7fff;
    end else if (crossing < -35'sd32768) begin
      crossing_sat = 16'sh8000;
    end else begin
      crossing_sat = crossing[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      element      <= '0;
      element_x    <= '0;
      element_z    <= '0;
      multiplicand <= '0;
      multiplier   <= '0;
      product      <= '0;
      negative     <= 1'b0;
      count        <= '0;
      divide_start <= 1'b0;
      seed_valid   <= 1'b0;
      seed_element <= '0;
      seed         <= '0;
      crossing_q   <= '0;
    end else begin
      divide_start <= 1'b0;
      seed_valid   <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            element <= '0;
            state   <= POSITION;
          end
        end
        POSITION: begin
          element_x <= sat16(24'(cfg.x0) + 24'(step_x_product_q >>> 4));
          element_z <= sat16(24'(cfg.z0) + 24'(step_z_product_q >>> 4));
          state     <= MULTIPLY;
          count     <= '0;
        end
        MULTIPLY: begin
          // Shift-and-add on magnitudes, one bit a cycle
          if (count == '0) begin
            multiplicand <= offset_x[16] ? 17'(-offset_x) : 17'(offset_x);
            multiplier   <= offset_z[16] ? 17'(-offset_z) : 17'(offset_z);
            negative     <= offset_x[16] ^ offset_z[16];
            product      <= '0;
            count        <= 5'd1;
          end else if (count <= 5'd17) begin
            product    <= (product << 1) + (multiplier[16] ? 34'(multiplicand) : 34'd0);
            multiplier <= multiplier << 1;
            count      <= count + 5'd1;
          end else begin
            divide_start <= 1'b1;
            state        <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            crossing_q <= crossing_sat;
            state      <= RESULT;
          end
        end
        RESULT: begin
          seed_valid   <= 1'b1;
          seed_element <= element;
          if (crossing_q < cfg.x_start) begin
            seed <= cfg.x_start;
          end else if (crossing_q > x_max_q) begin
            seed <= x_max_q;
          end else begin
            seed <= crossing_q;
          end
          element <= element + 2'd1;
          state   <= (element == 2'd3) ? IDLE : POSITION;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  dmi_divider #(
    .NUM_W (34),
    .DEN_W (17)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (numerator_q),
    .denominator (depth),
    .busy        (divide_busy),
    .done        (divide_done),
    .quotient    (quotient)
  );

endmodule
