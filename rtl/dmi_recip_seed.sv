// ============================================================================
// dmi_recip_seed.sv : reciprocal seed, two stages
// ============================================================================
module dmi_recip_seed
  import dmi_pkg::*;
(
  input  logic   clk,
  input  float_t d,
  output float_t y
);

  logic [16:0] base;
  logic [9:0]  slope;

  // base = round(2^22 / (64 + index)), slope = base - next base
  always_comb begin
    case (d.mantissa[14:9])
      6'd0  : begin base = 17'd65536; slope = 10'd1008; end
      6'd1  : begin base = 17'd64528; slope = 10'd978 ; end
      6'd2  : begin base = 17'd63550; slope = 10'd948 ; end
      6'd3  : begin base = 17'd62602; slope = 10'd921 ; end
      6'd4  : begin base = 17'd61681; slope = 10'd894 ; end
      6'd5  : begin base = 17'd60787; slope = 10'd868 ; end
      6'd6  : begin base = 17'd59919; slope = 10'd844 ; end
      6'd7  : begin base = 17'd59075; slope = 10'd821 ; end
      6'd8  : begin base = 17'd58254; slope = 10'd798 ; end
      6'd9  : begin base = 17'd57456; slope = 10'd776 ; end
      6'd10 : begin base = 17'd56680; slope = 10'd756 ; end
      6'd11 : begin base = 17'd55924; slope = 10'd736 ; end
      6'd12 : begin base = 17'd55188; slope = 10'd717 ; end
      6'd13 : begin base = 17'd54471; slope = 10'd698 ; end
      6'd14 : begin base = 17'd53773; slope = 10'd681 ; end
      6'd15 : begin base = 17'd53092; slope = 10'd663 ; end
      6'd16 : begin base = 17'd52429; slope = 10'd647 ; end
      6'd17 : begin base = 17'd51782; slope = 10'd632 ; end
      6'd18 : begin base = 17'd51150; slope = 10'd616 ; end
      6'd19 : begin base = 17'd50534; slope = 10'd602 ; end
      6'd20 : begin base = 17'd49932; slope = 10'd587 ; end
      6'd21 : begin base = 17'd49345; slope = 10'd574 ; end
      6'd22 : begin base = 17'd48771; slope = 10'd561 ; end
      6'd23 : begin base = 17'd48210; slope = 10'd547 ; end
      6'd24 : begin base = 17'd47663; slope = 10'd536 ; end
      6'd25 : begin base = 17'd47127; slope = 10'd524 ; end
      6'd26 : begin base = 17'd46603; slope = 10'd512 ; end
      6'd27 : begin base = 17'd46091; slope = 10'd501 ; end
      6'd28 : begin base = 17'd45590; slope = 10'd490 ; end
      6'd29 : begin base = 17'd45100; slope = 10'd480 ; end
      6'd30 : begin base = 17'd44620; slope = 10'd469 ; end
      6'd31 : begin base = 17'd44151; slope = 10'd460 ; end
      6'd32 : begin base = 17'd43691; slope = 10'd451 ; end
      6'd33 : begin base = 17'd43240; slope = 10'd441 ; end
      6'd34 : begin base = 17'd42799; slope = 10'd432 ; end
      6'd35 : begin base = 17'd42367; slope = 10'd424 ; end
      6'd36 : begin base = 17'd41943; slope = 10'd415 ; end
      6'd37 : begin base = 17'd41528; slope = 10'd407 ; end
      6'd38 : begin base = 17'd41121; slope = 10'd400 ; end
      6'd39 : begin base = 17'd40721; slope = 10'd391 ; end
      6'd40 : begin base = 17'd40330; slope = 10'd384 ; end
      6'd41 : begin base = 17'd39946; slope = 10'd377 ; end
      6'd42 : begin base = 17'd39569; slope = 10'd370 ; end
      6'd43 : begin base = 17'd39199; slope = 10'd363 ; end
      6'd44 : begin base = 17'd38836; slope = 10'd356 ; end
      6'd45 : begin base = 17'd38480; slope = 10'd350 ; end
      6'd46 : begin base = 17'd38130; slope = 10'd343 ; end
      6'd47 : begin base = 17'd37787; slope = 10'd338 ; end
      6'd48 : begin base = 17'd37449; slope = 10'd331 ; end
      6'd49 : begin base = 17'd37118; slope = 10'd326 ; end
      6'd50 : begin base = 17'd36792; slope = 10'd320 ; end
      6'd51 : begin base = 17'd36472; slope = 10'd314 ; end
      6'd52 : begin base = 17'd36158; slope = 10'd309 ; end
      6'd53 : begin base = 17'd35849; slope = 10'd304 ; end
      6'd54 : begin base = 17'd35545; slope = 10'd299 ; end
      6'd55 : begin base = 17'd35246; slope = 10'd293 ; end
      6'd56 : begin base = 17'd34953; slope = 10'd289 ; end
      6'd57 : begin base = 17'd34664; slope = 10'd284 ; end
      6'd58 : begin base = 17'd34380; slope = 10'd280 ; end
      6'd59 : begin base = 17'd34100; slope = 10'd275 ; end
      6'd60 : begin base = 17'd33825; slope = 10'd271 ; end
      6'd61 : begin base = 17'd33554; slope = 10'd266 ; end
      6'd62 : begin base = 17'd33288; slope = 10'd262 ; end
      6'd63 : begin base = 17'd33026; slope = 10'd258 ; end
      default : begin base = 17'd0;     slope = 10'd0;    end
    endcase
  end

  // Interpolation product slope * fraction as a carry-save pair, nine rows
  // down to two in four levels of full adders
  localparam int LEVELS = 5;
  localparam int ROWS [LEVELS] = '{9, 6, 4, 3, 2};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [18:0] rows [ROWS[level]];
    if (level == 0) begin : g_partial
      for (genvar i = 0; i < 9; i++) begin : g_row
        assign rows[i] = d.mantissa[i] ? (19'(slope) << i) : 19'd0;
      end
    end else begin : g_reduce
      localparam int TRIPLES = ROWS[level-1] / 3;
      localparam int REST    = ROWS[level-1] - 3 * TRIPLES;
      for (genvar g = 0; g < TRIPLES; g++) begin : g_group
        logic [18:0] x;
        logic [18:0] u;
        logic [18:0] v;
        assign x = g_level[level-1].rows[3*g];
        assign u = g_level[level-1].rows[3*g+1];
        assign v = g_level[level-1].rows[3*g+2];
        assign rows[2*g]   = x ^ u ^ v;
        assign rows[2*g+1] = ((x & u) | (x & v) | (u & v)) << 1;
      end
      for (genvar r = 0; r < REST; r++) begin : g_rest
        assign rows[2*TRIPLES+r] = g_level[level-1].rows[3*TRIPLES+r];
      end
    end
  end

  logic [16:0]                   base_next_q;
  logic [18:0]                   sum_q;
  logic [18:0]                   carry_q;
  logic signed [FLOAT_EXP_W-1:0] exponent_q;
  logic                          zero_q;

  always_ff @(posedge clk) begin
    base_next_q <= base + 17'd1;
    sum_q       <= g_level[LEVELS-1].rows[0];
    carry_q     <= g_level[LEVELS-1].rows[1];
    exponent_q  <= d.exponent;
    zero_q      <= !d.mantissa[15];
  end

  // seed = base - floor(product / 2^9), formed as
  // (base * 2^9 + 2^9 - 1 - sum - carry) >> 9 with the complements of the
  // pair, so a single carry-propagate adder follows one level of full adders
  logic [25:0] first;
  logic [25:0] second;
  logic [25:0] third;
  logic [25:0] total;
  logic [16:0] seed;

  assign first  = {base_next_q, 9'd1};
  assign second = ~{7'd0, sum_q};
  assign third  = ~{7'd0, carry_q};
  assign total  = (first ^ second ^ third) + (((first & second) | (first & third) | (second & third)) << 1);
  assign seed   = total[25:9];

  // The seed lies in [2^15, 2^16]; a zero input gives zero
  always_comb begin
    y.sign = 1'b0;
    if (zero_q) begin
      y.mantissa = '0;
      y.exponent = '0;
    end else if (seed[16]) begin
      y.mantissa = seed[16:1];
      y.exponent = FLOAT_EXP_W'(0) - exponent_q;
    end else begin
      y.mantissa = seed[15:0];
      y.exponent = FLOAT_EXP_W'(-1) - exponent_q;
    end
  end

endmodule
