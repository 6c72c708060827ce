// ============================================================================
// dmi_probes.sv : internal probes for the project's bench runs
// ============================================================================
// Built only by tests/run_bench.sh, since sign-off's bench must stay at the
// ports. Each probe writes the testbench's own copy of an internal signal.
module dmi_probes (
  input logic        store,
  input logic [3:0]  write_ptr,
  input logic        pop,
  input logic [2:0]  read_addr,
  input logic [32:0] read_word,
  input logic        cell_valid,
  input logic        cell_discard,
  input logic [5:0]  cell_element
);

  initial begin
    dmi_tb.probes_attached = 1'b1;
  end

  assign dmi_tb.probe_store        = store;
  assign dmi_tb.probe_write_addr   = write_ptr[2:0];
  assign dmi_tb.probe_pop          = pop;
  assign dmi_tb.probe_read_addr    = read_addr;
  assign dmi_tb.probe_read_word    = read_word;
  assign dmi_tb.probe_cell_valid   = cell_valid;
  assign dmi_tb.probe_cell_discard = cell_discard;
  assign dmi_tb.probe_cell_group   = cell_element[5:2];

endmodule

bind dmi dmi_probes u_probes (
  .store        (u_acq_if.store),
  .write_ptr    (u_acq_if.write_ptr),
  .pop          (u_decoder.pop),
  .read_addr    (u_decoder.read_addr),
  .read_word    (u_decoder.read_word),
  .cell_valid   (cell_valid),
  .cell_discard (cell_discard),
  .cell_element (cell_element)
);
