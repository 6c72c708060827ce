# ============================================================================
# dmi.toml : sign-off configuration of the engine
# ============================================================================
include = "signoff/dmi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low and leaves scan_in unread"

# Synthesis maps the solver's delay line fdz2_q, an unpacked array of eight
# floats, as a memory and names its bits by word and offset, so the rtl check
# can't pair them by name. The equiv check proves the netlist against the
# synthesised one register by register.
[[retimed]]
registers = ["u_solver.fdz2_q*", "u_solver.fdx2_q*"]
reason = "Yosys maps the delay lines fdz2_q (eight words) and fdx2_q (nine words) as memories and renames their bits"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_acq_n"]
modes = ["func"]
reason = "each reset is released through its own domain's synchroniser and reaches the other domain through a two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_acq_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so in shift the tester drives every flop's reset straight from its port"

[[crossing]]
scheme = "synchroniser"
from = ["u_acq_if/write_gray*", "u_decoder/read_gray*"]
stages = 3
reason = "Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_acq_if/g_entry*"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchroniser"

# ============================================================================
# Power
# ============================================================================
# The rails enter only at the TopMetal2 trunk ends, three a rail at each
# short end of the strip, at the outline frozen with the RTL. Each source is
# the middle of a tap, on the bar that joins the trunk's two straps.
[power]
workload = "test=virus,seed=7"
mode = "func"
sources.VDD = [["TopMetal2", 1.0, 210.03], ["TopMetal2", 1.0, 501.09], ["TopMetal2", 1.0, 792.15],
               ["TopMetal2", 4343.96, 210.03], ["TopMetal2", 4343.96, 501.09], ["TopMetal2", 4343.96, 792.15]]
sources.VSS = [["TopMetal2", 1.0, 64.5], ["TopMetal2", 1.0, 355.56], ["TopMetal2", 1.0, 646.62],
               ["TopMetal2", 4343.96, 64.5], ["TopMetal2", 4343.96, 355.56], ["TopMetal2", 4343.96, 646.62]]

# ============================================================================
# Hand-off views
# ============================================================================
# make handoff copies these from the views of the final database.
[[rebuilt]]
committed = "views/dmi.lef"
built = "build/flow/views/dmi.lef"

[[rebuilt]]
committed = "views/dmi_slow.lib"
built = "build/flow/views/dmi_slow.lib"

[[rebuilt]]
committed = "views/dmi_typ.lib"
built = "build/flow/views/dmi_typ.lib"

[[rebuilt]]
committed = "views/dmi_fast.lib"
built = "build/flow/views/dmi_fast.lib"
