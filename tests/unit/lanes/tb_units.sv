// ============================================================================
// tb_units.sv : runs the lane bench and the group bench together
// ============================================================================
module tb_units;

  int   lanes_passed;
  int   lanes_failed;
  logic lanes_done;
  int   group_passed [5];
  int   group_failed [5];
  logic group_done [5];
  int   groups_passed;
  int   groups_failed;

  tb_lanes u_lanes (
    .result_passed (lanes_passed),
    .result_failed (lanes_failed),
    .result_done   (lanes_done)
  );

  // Two lanes, one lane, and one lane in a stress frame
  tb_group #(.LANES(2), .STRESS(1'b0), .NAME("group 2 lanes")) u_group_two (
    .result_passed (group_passed[0]),
    .result_failed (group_failed[0]),
    .result_done   (group_done[0])
  );

  tb_group #(.LANES(1), .STRESS(1'b0), .NAME("group 1 lane")) u_group_one (
    .result_passed (group_passed[1]),
    .result_failed (group_failed[1]),
    .result_done   (group_done[1])
  );

  tb_group #(.LANES(1), .STRESS(1'b1), .NAME("group 1 lane stress")) u_group_stress (
    .result_passed (group_passed[2]),
    .result_failed (group_failed[2]),
    .result_done   (group_done[2])
  );

  // Two lanes over runs of flagged cells, so that cells are offered after the lanes went idle
  tb_group #(.LANES(2), .STRESS(1'b0), .MAP("runs"), .NAME("runs 2 lanes")) u_group_runs (
    .result_passed (group_passed[3]),
    .result_failed (group_failed[3]),
    .result_done   (group_done[3])
  );

  // Two lanes in a stress group, swapped three times while they replay it
  tb_group #(.LANES(2), .STRESS(1'b1), .SWAPS(3), .NAME("stress 2 lanes swaps")) u_group_swaps (
    .result_passed (group_passed[4]),
    .result_failed (group_failed[4]),
    .result_done   (group_done[4])
  );

  // The throughput run repeats the lane bench unchanged, so only its group results count
  initial begin
    wait (lanes_done && group_done[0] && group_done[1] && group_done[2] && group_done[3] && group_done[4]);
    groups_passed = 0;
    groups_failed = 0;
    for (int i = 0; i < 5; i++) begin
      groups_passed += group_passed[i];
      groups_failed += group_failed[i];
    end
    if ($test$plusargs("throughput")) begin
      $display("%0d passed, %0d failed", groups_passed, groups_failed);
    end else begin
      $display("%0d passed, %0d failed", lanes_passed + groups_passed, lanes_failed + groups_failed);
    end
    $finish;
  end

endmodule
