# ============================================================================
# corner_spef.tcl : parasitics of one corner of a stage's database
# ============================================================================
# The corner's parasitics as sign-off takes them (extract_corner). One
# corner a session, and the database is not written, since extraction drops
# the router's patches.
source flow/settings.tcl
source flow/backend.tcl
set stage $::env(SPEF_STAGE)
set corner $::env(SPEF_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
open_stage $build_dir/$stage.odb

extract_corner $corner $build_dir/${stage}_$corner.spef
