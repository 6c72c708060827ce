# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================
CHECKS_DIR      := build/checks
CHECKS_THREADS  := 3
CHECKS_PYTHON   := python3
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_OPENROAD := openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit

# Each check runs on the latest database that it can judge
CHECKS_DB       ?= $(firstword $(wildcard build/flow/final.odb) build/flow/placed.odb)
CHECKS_CLOCK_DB ?= $(firstword $(wildcard build/flow/final.odb build/flow/cts.odb) build/flow/placed.odb)

.PHONY: checks checks-selftest check_floorplan scan_shift x_after_reset utilization clock_report ir_maps em port_budgets \
        clock_breakdown antenna_strict

# ============================================================================
# Checks
# ============================================================================
# The floorplan and scan check on the placed database as it stands, without
# the flow stages that check-floorplan rebuilds first
check_floorplan:
	$(CHECKS_OPENROAD) scripts/check_floorplan.tcl

scan_shift:
	$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_DB) --jobs $(CHECKS_THREADS)

x_after_reset:
	$(CHECKS_PYTHON) scripts/x_after_reset.py

utilization:
	$(CHECKS_PYTHON) scripts/utilization.py $(CHECKS_DB)

clock_report:
	$(CHECKS_PYTHON) scripts/clock_report.py $(CHECKS_CLOCK_DB) --threads $(CHECKS_THREADS)

ir_maps:
	$(CHECKS_PYTHON) scripts/ir_maps.py $(CHECKS_DB) --threads $(CHECKS_THREADS)

# Reads the currents that ir_maps leaves, so it runs after it
em:
	$(CHECKS_PYTHON) scripts/em_check.py $(CHECKS_DB)

# Clock power by part on the activity that ir_maps leaves, so it runs after
# it. Insertion is timed on the views' SPEF when they exist.
clock_breakdown:
	$(CHECKS_PYTHON) scripts/clock_breakdown.py $(CHECKS_CLOCK_DB) --threads $(CHECKS_THREADS) \
	  $(if $(wildcard build/flow/views/dmi_slow.spef),--spef-dir build/flow/views)

# One corner a session, on the final database and the SPEF of its views
port_budgets:
	for corner in slow typ fast; do \
	  CORNER=$$corner DB=build/flow/final.odb SPEF=build/flow/views/dmi_$$corner.spef \
	    $(CHECKS_OPENROAD) scripts/port_budgets.tcl || exit 1; \
	done

# Antenna ratios on the final layout, the SRAMs' metal and gates included.
# Over half an hour on the full block.
antenna_strict:
	$(CHECKS_PYTHON) scripts/antenna_strict.py build/flow/final.gds --threads $(CHECKS_THREADS)

# Every check runs, and the first failure does not hide the others
CHECKS_ALL := check_floorplan scan_shift x_after_reset utilization clock_report ir_maps em antenna_strict

checks:
	@failed=""; \
	for check in $(CHECKS_ALL); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# ============================================================================
# Bad inputs
# ============================================================================
# Each check must fail on its bad input. A copy of the placed database with
# the synthesised area doubled, as if the outline had missed a synthesis.
define SELFTEST_AREA_TCL
read_db build/flow/placed.odb
set property [odb::dbDoubleProperty_find [ord::get_db_block] synth_cell_area]
$property setValue [expr {2.0 * [$property getValue]}]
write_db build/checks/selftest/doubled_area.odb
endef

# A copy in which the first stage of the clk_core reset copy into clk_acq is
# moved to the end of chain 0, where execute_dft_plan could put it.
define SELFTEST_CHAIN_TCL
read_db build/flow/placed.odb
set block [ord::get_db_block]
set flop [$block findInst {u_core_reset_acq/stage\[1\]$_DFF_PN0_}]
set before [[$flop findITerm SCD] getNet]
set after [[$flop findITerm Q] getNet]
foreach iterm [$after getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $before
  }
}
set port [$block findBTerm {scan_out[0]}]
set tail [$port getNet]
$port disconnect
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $tail
$port connect $after
write_db build/checks/selftest/chain_end.odb
endef

define SELFTEST_NETLIST_TCL
read_db build/flow/placed.odb
write_verilog build/checks/selftest/scan_good.v
endef

SELFTEST := $(CHECKS_DIR)/selftest
SELFTEST_ANTENNA := $(CHECKS_PYTHON) scripts/antenna_strict.py --threads $(CHECKS_THREADS)

# $(1) check name, $(2) command that must fail with a line '$(1): FAIL'
define expect_fail
	@echo "selftest $(1): $(2)"
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest $(1): the check passed on its bad input"; exit 1; \
	fi; \
	grep '^$(1): FAIL' $(SELFTEST)/$(1).log || { echo "selftest $(1): no FAIL line"; exit 1; }
endef

$(SELFTEST):
	mkdir -p $@

checks-selftest: | $(SELFTEST)
	$(call expect_fail,x_after_reset,$(CHECKS_PYTHON) scripts/x_after_reset.py --no-reset --cycles 200)
	$(file >$(SELFTEST)/doubled_area.tcl,$(value SELFTEST_AREA_TCL))
	$(CHECKS_OPENROAD) $(SELFTEST)/doubled_area.tcl > $(SELFTEST)/doubled_area.log 2>&1
	$(call expect_fail,utilization,$(CHECKS_PYTHON) scripts/utilization.py $(SELFTEST)/doubled_area.odb --build $(SELFTEST)/utilization)
	$(call expect_fail,port_budgets,CORNER=slow DB=$(CHECKS_CLOCK_DB) SPEF=$(SELFTEST)/missing.spef $(CHECKS_OPENROAD) scripts/port_budgets.tcl)
	$(call expect_fail,clock_report,$(CHECKS_PYTHON) scripts/clock_report.py build/flow/placed.odb --build $(SELFTEST)/clock_report)
	$(call expect_fail,clock_breakdown,$(CHECKS_PYTHON) scripts/clock_breakdown.py build/flow/placed.odb --build $(SELFTEST)/clock_breakdown)
	$(call expect_fail,ir_maps,$(CHECKS_PYTHON) scripts/ir_maps.py build/flow/scan.odb --activity default --build $(SELFTEST)/ir_maps --threads $(CHECKS_THREADS))
	rm -rf $(SELFTEST)/em_overload $(SELFTEST)/em_none $(SELFTEST)/em_unbalanced
	mkdir -p $(SELFTEST)/em_overload $(SELFTEST)/em_none $(SELFTEST)/em_unbalanced
	awk '$$1 == "Total" { for (i = 2; i <= 5; i++) $$i = sprintf("%.6e", 40 * $$i) } { print }' \
	  $(CHECKS_DIR)/ir_maps/power.steady.txt > $(SELFTEST)/em_overload/power.steady.txt
	for net in VDD VSS; do \
	  awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = sprintf("%.4e", 40 * $$7) } { print }' \
	    $(CHECKS_DIR)/ir_maps/$$net.steady.current.csv > $(SELFTEST)/em_overload/$$net.steady.current.csv; \
	  cp $(CHECKS_DIR)/ir_maps/$$net.loc $(SELFTEST)/em_overload/; \
	done
	$(call expect_fail,em_check,$(CHECKS_PYTHON) scripts/em_check.py $(CHECKS_DB) --ir $(SELFTEST)/em_overload --build $(SELFTEST)/em_check)
	awk '$$1 == "Total" { for (i = 2; i <= 5; i++) $$i = sprintf("%.6e", 1.01 * $$i) } { print }' \
	  $(CHECKS_DIR)/ir_maps/power.steady.txt > $(SELFTEST)/em_unbalanced/power.steady.txt
	for net in VDD VSS; do \
	  cp $(CHECKS_DIR)/ir_maps/$$net.steady.current.csv $(CHECKS_DIR)/ir_maps/$$net.loc $(SELFTEST)/em_unbalanced/; \
	done
	$(call expect_fail,em_check,$(CHECKS_PYTHON) scripts/em_check.py $(CHECKS_DB) --ir $(SELFTEST)/em_unbalanced --build $(SELFTEST)/em_check)
	@grep -q 'taps carry .* off the' $(SELFTEST)/em_check.log || { echo "selftest em_check: no gap between taps and power"; exit 1; }
	$(call expect_fail,em_check,$(CHECKS_PYTHON) scripts/em_check.py $(CHECKS_DB) --ir $(SELFTEST)/em_none --build $(SELFTEST)/em_check)
	$(file >$(SELFTEST)/scan_good.tcl,$(value SELFTEST_NETLIST_TCL))
	$(CHECKS_OPENROAD) $(SELFTEST)/scan_good.tcl > $(SELFTEST)/scan_good.log 2>&1
	awk '/\.SCE\(/ && ++count == 2000 { sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)") } { print }' \
	  $(SELFTEST)/scan_good.v > $(SELFTEST)/scan_broken.v
	$(call expect_fail,scan_shift,$(CHECKS_PYTHON) scripts/scan_shift.py $(SELFTEST)/scan_broken.v --build $(SELFTEST)/scan_shift)
	$(file >$(SELFTEST)/chain_end.tcl,$(value SELFTEST_CHAIN_TCL))
	$(CHECKS_OPENROAD) $(SELFTEST)/chain_end.tcl > $(SELFTEST)/chain_end.log 2>&1
	@if FLOORPLAN_DB=$(SELFTEST)/chain_end.odb $(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST)/check_floorplan.log 2>&1; then \
	  echo "selftest check_floorplan: the check passed on its bad input"; exit 1; \
	fi; \
	grep "^FAIL  chain 0 does not end on a synchroniser's first stage" $(SELFTEST)/check_floorplan.log || \
	  { echo "selftest check_floorplan: no first-stage failure"; exit 1; }
	rm -rf $(SELFTEST)/antenna_strict_inputs
	$(CHECKS_PYTHON) scripts/antenna_strict.py --make-selftest $(SELFTEST)/antenna_strict_inputs
	$(call expect_fail,antenna_strict,$(SELFTEST_ANTENNA) $(SELFTEST)/antenna_strict_inputs/antenna_bad.gds --topcell antenna_bad --build $(SELFTEST)/antenna_strict_bad)
	@grep '^antenna_strict: FAIL .* items in .*(Ant\.b_Metal3' $(SELFTEST)/antenna_strict.log > /dev/null || \
	  { echo "selftest antenna_strict: no Ant.b_Metal3 item"; exit 1; }
	$(call expect_fail,antenna_strict,$(SELFTEST_ANTENNA) $(SELFTEST)/antenna_strict_inputs/antenna_late.gds --topcell antenna_late --build $(SELFTEST)/antenna_strict_late)
	@grep '^antenna_strict: FAIL .* items in .*(Ant\.b_Metal2' $(SELFTEST)/antenna_strict.log > /dev/null || \
	  { echo "selftest antenna_strict: no Ant.b_Metal2 item under a diode joined on Metal3"; exit 1; }
	$(SELFTEST_ANTENNA) $(SELFTEST)/antenna_strict_inputs/antenna_good.gds --topcell antenna_good \
	  --build $(SELFTEST)/antenna_strict_good > $(SELFTEST)/antenna_strict_good.log 2>&1 || \
	  { echo "selftest antenna_strict: the diode joined on Metal2 was not counted"; exit 1; }
	@echo "checks-selftest: every check failed on its bad input"
