// ============================================================================
// dmi_rsqrt_seed.sv : reciprocal square root seed, two stages
// ============================================================================
module dmi_rsqrt_seed
  import dmi_pkg::*;
(
  input  logic   clk,
  input  float_t q,
  output float_t y
);

  logic [16:0] scaled;
  logic [5:0]  index;
  logic [9:0]  fraction;
  logic [16:0] base;
  logic [10:0] slope;

  // Mantissa doubled for an odd exponent, so the exponent can be halved
  assign scaled   = q.exponent[0] ? {q.mantissa, 1'b0} : {1'b0, q.mantissa};
  assign index    = scaled[16:11];
  assign fraction = scaled[10:1];

  // base = round(2^18 / sqrt(index)), slope = base - next base
  always_comb begin
    case (index)
      6'd16 : begin base = 17'd65536; slope = 11'd1957; end
      6'd17 : begin base = 17'd63579; slope = 11'd1791; end
      6'd18 : begin base = 17'd61788; slope = 11'd1648; end
      6'd19 : begin base = 17'd60140; slope = 11'd1523; end
      6'd20 : begin base = 17'd58617; slope = 11'd1412; end
      6'd21 : begin base = 17'd57205; slope = 11'd1316; end
      6'd22 : begin base = 17'd55889; slope = 11'd1228; end
      6'd23 : begin base = 17'd54661; slope = 11'd1151; end
      6'd24 : begin base = 17'd53510; slope = 11'd1081; end
      6'd25 : begin base = 17'd52429; slope = 11'd1018; end
      6'd26 : begin base = 17'd51411; slope = 11'd961 ; end
      6'd27 : begin base = 17'd50450; slope = 11'd909 ; end
      6'd28 : begin base = 17'd49541; slope = 11'd862 ; end
      6'd29 : begin base = 17'd48679; slope = 11'd818 ; end
      6'd30 : begin base = 17'd47861; slope = 11'd779 ; end
      6'd31 : begin base = 17'd47082; slope = 11'd741 ; end
      6'd32 : begin base = 17'd46341; slope = 11'd708 ; end
      6'd33 : begin base = 17'd45633; slope = 11'd676 ; end
      6'd34 : begin base = 17'd44957; slope = 11'd647 ; end
      6'd35 : begin base = 17'd44310; slope = 11'd619 ; end
      6'd36 : begin base = 17'd43691; slope = 11'd595 ; end
      6'd37 : begin base = 17'd43096; slope = 11'd571 ; end
      6'd38 : begin base = 17'd42525; slope = 11'd548 ; end
      6'd39 : begin base = 17'd41977; slope = 11'd528 ; end
      6'd40 : begin base = 17'd41449; slope = 11'd509 ; end
      6'd41 : begin base = 17'd40940; slope = 11'd490 ; end
      6'd42 : begin base = 17'd40450; slope = 11'd473 ; end
      6'd43 : begin base = 17'd39977; slope = 11'd457 ; end
      6'd44 : begin base = 17'd39520; slope = 11'd442 ; end
      6'd45 : begin base = 17'd39078; slope = 11'd427 ; end
      6'd46 : begin base = 17'd38651; slope = 11'd413 ; end
      6'd47 : begin base = 17'd38238; slope = 11'd401 ; end
      6'd48 : begin base = 17'd37837; slope = 11'd388 ; end
      6'd49 : begin base = 17'd37449; slope = 11'd376 ; end
      6'd50 : begin base = 17'd37073; slope = 11'd365 ; end
      6'd51 : begin base = 17'd36708; slope = 11'd355 ; end
      6'd52 : begin base = 17'd36353; slope = 11'd345 ; end
      6'd53 : begin base = 17'd36008; slope = 11'd335 ; end
      6'd54 : begin base = 17'd35673; slope = 11'd326 ; end
      6'd55 : begin base = 17'd35347; slope = 11'd317 ; end
      6'd56 : begin base = 17'd35030; slope = 11'd308 ; end
      6'd57 : begin base = 17'd34722; slope = 11'd301 ; end
      6'd58 : begin base = 17'd34421; slope = 11'd293 ; end
      6'd59 : begin base = 17'd34128; slope = 11'd285 ; end
      6'd60 : begin base = 17'd33843; slope = 11'd279 ; end
      6'd61 : begin base = 17'd33564; slope = 11'd272 ; end
      6'd62 : begin base = 17'd33292; slope = 11'd265 ; end
      6'd63 : begin base = 17'd33027; slope = 11'd259 ; end
      default : begin base = 17'd0;     slope = 11'd0;    end
    endcase
  end

  // Interpolation product slope * fraction as a carry-save pair, ten rows
  // down to two in five levels of full adders
  localparam int LEVELS = 6;
  localparam int ROWS [LEVELS] = '{10, 7, 5, 4, 3, 2};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [20:0] rows [ROWS[level]];
    if (level == 0) begin : g_partial
      for (genvar i = 0; i < 10; i++) begin : g_row
        assign rows[i] = fraction[i] ? (21'(slope) << i) : 21'd0;
      end
    end else begin : g_reduce
      localparam int TRIPLES = ROWS[level-1] / 3;
      localparam int REST    = ROWS[level-1] - 3 * TRIPLES;
      for (genvar g = 0; g < TRIPLES; g++) begin : g_group
        logic [20:0] x;
        logic [20:0] u;
        logic [20:0] v;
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
  logic [20:0]                   sum_q;
  logic [20:0]                   carry_q;
  logic signed [FLOAT_EXP_W-1:0] half_q;

  always_ff @(posedge clk) begin
    base_next_q <= base + 17'd1;
    sum_q       <= g_level[LEVELS-1].rows[0];
    carry_q     <= g_level[LEVELS-1].rows[1];
    half_q      <= {q.exponent[FLOAT_EXP_W-1], q.exponent[FLOAT_EXP_W-1:1]};
  end

  // seed = base - floor(product / 2^10), formed as
  // (base * 2^10 + 2^10 - 1 - sum - carry) >> 10 with the complements of the
  // pair, so a single carry-propagate adder follows one level of full adders
  logic [26:0] first;
  logic [26:0] second;
  logic [26:0] third;
  logic [26:0] total;
  logic [16:0] seed;

  assign first  = {base_next_q, 10'd1};
  assign second = ~{6'd0, sum_q};
  assign third  = ~{6'd0, carry_q};
  assign total  = (first ^ second ^ third) + (((first & second) | (first & third) | (second & third)) << 1);
  assign seed   = total[26:10];

  // The seed lies in [2^15, 2^16]
  always_comb begin
    y.sign = 1'b0;
    if (seed[16]) begin
      y.mantissa = seed[16:1];
      y.exponent = FLOAT_EXP_W'(0) - half_q;
    end else begin
      y.mantissa = seed[15:0];
      y.exponent = FLOAT_EXP_W'(-1) - half_q;
    end
  end

endmodule
