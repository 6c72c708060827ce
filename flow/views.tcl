# ============================================================================
# views.tcl : hand-off views of one corner
# ============================================================================
# One corner a session, because with several loaded the fast timing model
# takes the slow clock-to-output times.
source flow/settings.tcl
source flow/backend.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
open_stage $build_dir/final.odb
set views $build_dir/views
file mkdir $views

# ============================================================================
# Parasitics
# ============================================================================
extract_corner $corner $views/dmi_$corner.spef
read_spef $views/dmi_$corner.spef

# ============================================================================
# Abstract and netlist
# ============================================================================
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/dmi.lef
  write_verilog -remove_cells $fill_cells $views/dmi.v
}

# ============================================================================
# Timing model
# ============================================================================
# The ports' driving cell would count into every arc of the model, so it is
# taken off for the view.
set_drive 0 [all_inputs]
write_timing_model -library_name dmi_$corner -cell_name dmi $views/dmi_$corner.lib

