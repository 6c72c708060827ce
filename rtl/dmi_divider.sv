// ============================================================================
// dmi_divider.sv : sequential signed divider, truncating toward zero
// ============================================================================
module dmi_divider #(
  parameter int NUM_W = 34,
  parameter int DEN_W = 17
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,
  output logic             busy,
  output logic             done,
  output logic [NUM_W-1:0] quotient
);

  localparam int COUNT_W = $clog2(NUM_W + 1);

  logic [NUM_W-1:0]   dividend;
  logic [DEN_W-1:0]   divisor;
  logic [DEN_W:0]     remainder;
  logic [NUM_W-1:0]   result;
  logic               negate;
  logic [COUNT_W-1:0] count;
  logic [DEN_W:0]     trial;
  logic [DEN_W:0]     difference;
  logic               fits;

  // One quotient bit a cycle on the magnitudes
  assign trial      = {remainder[DEN_W-1:0], dividend[NUM_W-1]};
  assign difference = trial - {1'b0, divisor};
  assign fits       = !difference[DEN_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      count     <= '0;
      dividend  <= '0;
      divisor   <= '0;
      remainder <= '0;
      result    <= '0;
      negate    <= 1'b0;
      quotient  <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        count     <= COUNT_W'(NUM_W);
        dividend  <= numerator[NUM_W-1] ? -numerator : numerator;
        divisor   <= denominator[DEN_W-1] ? -denominator : denominator;
        remainder <= '0;
        negate    <= numerator[NUM_W-1] ^ denominator[DEN_W-1];
      end else if (busy && count != '0) begin
        dividend  <= dividend << 1;
        remainder <= fits ? difference : trial;
        result    <= {result[NUM_W-2:0], fits};
        count     <= count - 1'b1;
      end else if (busy) begin
        busy <= 1'b0;
        done <= 1'b1;
        if (divisor == '0) begin
          quotient <= '0;
        end else if (negate) begin
          quotient <= -result;
        end else begin
          quotient <= result;
        end
      end
    end
  end

endmodule
