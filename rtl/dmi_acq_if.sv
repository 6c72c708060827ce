// ============================================================================
// dmi_acq_if.sv : input stream and crossing FIFO write side
// ============================================================================
module dmi_acq_if (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        core_reset_acq,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic [3:0]  read_gray,
  input  logic [2:0]  read_addr,
  output logic [3:0]  write_gray,
  output logic [32:0] read_word
);

  localparam int DEPTH = 8;

  logic [3:0]  write_ptr;
  logic [3:0]  write_ptr_next;
  logic [3:0]  write_gray_next;
  logic [3:0]  read_gray_sync;
  logic        accept;
  logic        store;
  logic        full_next;
  logic        in_packet;
  logic        in_packet_next;
  logic        discard;
  logic [DEPTH-1:0][32:0] storage;
  logic [DEPTH-1:0] entry_clk;

  // Read pointer from the core side
  dmi_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_read_gray_sync (
    .clk   (clk_acq),
    .rst_n (rst_acq_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign accept = s_axis_tvalid & s_axis_tready;
  assign store  = accept & ~discard;

  // Write pointer
  assign write_ptr_next  = write_ptr + {3'd0, store};
  assign write_gray_next = write_ptr_next ^ (write_ptr_next >> 1);
  assign full_next       = (write_gray_next == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (core_reset_acq) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_gray_next;
    end
  end

  // Ready from a flop, low while either side is in reset
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~core_reset_acq & ~full_next;
    end
  end

  // Packet position and discard after a core reset
  // The ready flop lags the reset copy by a cycle, so a word accepted then counts as well
  assign in_packet_next = accept ? ~s_axis_tlast : in_packet;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      in_packet <= 1'b0;
      discard   <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (core_reset_acq) begin
        discard <= in_packet_next;
      end else if (accept & s_axis_tlast) begin
        discard <= 1'b0;
      end
    end
  end

  // Storage, one gated clock per entry. The pointers say which entries hold
  // data, so the words take no reset: a word that the core side may still
  // read after an acquisition reset keeps its value until it is written again.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    dmi_clock_gate u_gate (
      .clk         (clk_acq),
      .enable      (store & (write_ptr[2:0] == i[2:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [32:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= {s_axis_tlast, s_axis_tdata};
    end

    assign storage[i] = entry;
  end

  assign read_word = storage[read_addr];

endmodule
