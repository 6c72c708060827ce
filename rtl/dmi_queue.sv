// ============================================================================
// dmi_queue.sv : recompute queue control and read buffer
// ============================================================================
module dmi_queue
  import dmi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  queue_entry_t push_data,
  input  logic         push_overwrite,
  input  logic         pop,
  input  logic         active_valid,
  input  logic [3:0]   active_group,
  input  logic         active_parity,
  input  logic         stress_read,
  output logic         full,
  output logic         head_valid,
  output queue_entry_t head_data,
  output logic         queue_has_active,
  output logic         sram_read,
  output logic         sram_write,
  output logic [7:0]   sram_addr,
  output logic [31:0]  sram_wdata,
  output logic         sram_capture,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  sram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int DEPTH = 256;

  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic [8:0]   stored;
  logic         sram_full;
  logic         drop;
  logic         fetch;
  logic         read_q;
  logic         data_q;
  logic [1:0]   buffered;
  logic [1:0]   in_flight;
  queue_entry_t buffer [2];

  // Runs of entries of one group, oldest first
  logic [4:0]   push_tag;
  logic [4:0]   active_tag;
  logic [4:0]   run_tag   [2];
  logic [8:0]   run_count [2];
  logic [8:0]   count_next [2];
  logic [4:0]   tag_next   [2];
  logic [1:0]   drop_position;

  // Full is kept as a flag beside the count, so the pre-scan's push sees one gate after a flop
  assign full      = sram_full & ~push_overwrite;
  assign drop      = push & sram_full;
  assign in_flight = {1'b0, read_q} + {1'b0, data_q};
  assign fetch     = ~push & (stored != 9'd0) & (buffered + in_flight < 2'd2);

  // Memory port: writes first, reads into the buffer in other cycles
  assign sram_write   = push;
  assign sram_read    = fetch | (stress_read & ~push);
  assign sram_addr    = push ? write_ptr : read_ptr;
  assign sram_wdata   = {1'b0, push_data};
  assign sram_capture = read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      sram_full <= 1'b0;
      read_q    <= 1'b0;
      data_q    <= 1'b0;
    end else begin
      read_q <= fetch;
      data_q <= read_q;

      if (push) begin
        write_ptr <= write_ptr + 8'd1;
      end

      // A push into a full memory in stress mode overwrites the oldest stored entry
      if (fetch | drop) begin
        read_ptr <= read_ptr + 8'd1;
      end

      if (push & ~drop) begin
        stored    <= stored + 9'd1;
        sram_full <= (stored == 9'(DEPTH - 1));
      end else if (fetch) begin
        stored    <= stored - 9'd1;
        sram_full <= 1'b0;
      end
    end
  end

  // Two-entry register buffer at the read side. Reads are issued only while the buffer and the
  // reads in flight hold fewer than two entries, so an arriving word finds at most one entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered  <= '0;
      buffer[0] <= '0;
      buffer[1] <= '0;
    end else begin
      case ({data_q, pop & head_valid})
        2'b10: begin
          buffer[buffered[0]] <= queue_entry_t'(sram_rdata[30:0]);
          buffered            <= buffered + 2'd1;
        end
        2'b01: begin
          buffer[0] <= buffer[1];
          buffered  <= buffered - 2'd1;
        end
        2'b11: begin
          buffer[0] <= queue_entry_t'(sram_rdata[30:0]);
        end
        default: begin
        end
      endcase
    end
  end

  assign head_valid = (buffered != 2'd0);
  assign head_data  = buffer[0];

  // Group runs, so the sequencer knows whether a cell of the active group waits
  assign push_tag      = {push_data.parity, push_data.element[5:2]};
  assign active_tag    = {active_parity, active_group};
  assign drop_position = buffered + in_flight;

  // Each run count moves by the sum of its increments and decrements, so one adder serves it
  logic       push_first;
  logic       push_extend;
  logic       push_second;
  logic       drop_first;
  logic [1:0] first_down;
  logic [1:0] second_down;

  assign push_first  = push & (run_count[0] == 9'd0) & (run_count[1] == 9'd0);
  assign push_extend = push & (run_count[0] != 9'd0) & (run_count[1] == 9'd0) & (run_tag[0] == push_tag);
  assign push_second = push & ~push_first & ~push_extend;
  assign drop_first  = drop & (run_count[0] > 9'(drop_position));
  assign first_down  = {1'b0, pop & head_valid} + {1'b0, drop_first};
  assign second_down = {1'b0, drop & ~drop_first};

  always_comb begin
    tag_next[0] = push_first ? push_tag : run_tag[0];
    tag_next[1] = (push_second & (run_count[1] == 9'd0)) ? push_tag : run_tag[1];
    count_next[0] = run_count[0] + 9'(push_first | push_extend) - 9'(first_down);
    count_next[1] = run_count[1] + 9'(push_second) - 9'(second_down);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        run_count[r] <= '0;
        run_tag[r]   <= '0;
      end
    end else if ((count_next[0] == 9'd0) & (count_next[1] != 9'd0)) begin
      run_count[0] <= count_next[1];
      run_tag[0]   <= tag_next[1];
      run_count[1] <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        run_count[r] <= count_next[r];
        run_tag[r]   <= tag_next[r];
      end
    end
  end

  assign queue_has_active = active_valid
                          & (((run_count[0] != 9'd0) & (run_tag[0] == active_tag))
                          |  ((run_count[1] != 9'd0) & (run_tag[1] == active_tag)));

endmodule
