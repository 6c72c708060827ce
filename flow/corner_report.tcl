# ============================================================================
# corner_report.tcl : a stage's timing on the corners' own extraction
# ============================================================================
# Reads the slow and fast SPEFs that corner_spef.tcl wrote for the stage and
# writes reports/STAGE_extracted.txt. The stage's own report times slow
# cells on nominal wires.
source flow/settings.tcl
source flow/backend.tcl
set stage $::env(REPORT_STAGE)
open_routed_stage $build_dir/$stage.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
}
report_stage ${stage}_extracted
