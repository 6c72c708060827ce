# ============================================================================
# Makefile : synthesis, physical flow, bench and checks
# ============================================================================
SHELL     := /bin/bash
BUILD     ?= build/flow
export BUILD_DIR := $(BUILD)
THREADS   := 8
OPENROAD  := openroad -threads $(THREADS) -no_init -no_splash -exit
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ORFS_WORK  = $(CURDIR)/$(BUILD)/orfs
ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             NUM_CORES=$(THREADS) RTL_FILES="$(abspath $(RTL_FILES))"
SIGNOFF   := signoff run signoff/dmi.toml
PYTHON    := $(or $(PYTHON_EXE),python3)

.PHONY: all ci synth synth-solver floorplan scan pdn place early check-floorplan bench units
all: place

# A stage runs again only when the content of its inputs changes. Its hash
# covers the input files, their names and the upstream stage's hash.
# $(1) stage, $(2) input files, $(3) output file, $(4) command
define stage
	@mkdir -p $(BUILD)/logs
	@hash=$$( { echo "$(2)"; cat $(2); } | sha256sum | cut -c1-16 ); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	  rm -f $(BUILD)/$(1).hash; \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(BUILD)/$(1).hash; \
	fi
endef

# ============================================================================
# Synthesis
# ============================================================================
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/dmi/base

synth:
	$(call stage,synth,$(RTL_FILES) flow/config.mk constraints/func.sdc,$(BUILD)/synth.v,\
	  rm -rf $(ORFS_WORK) && \
	  $(ORFS) WORK_HOME=$(ORFS_WORK) synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v && \
	  python3 scripts/report_units.py $(BUILD)/synth.v > $(BUILD)/synth_units.txt)
	@cat $(BUILD)/synth_units.txt

SOLVER_WORK = $(CURDIR)/$(BUILD)/solver

synth-solver:
	$(call stage,synth-solver,$(RTL_FILES) flow/config.mk constraints/solver.sdc,$(BUILD)/solver.v,\
	  rm -rf $(SOLVER_WORK) && \
	  $(ORFS) WORK_HOME=$(SOLVER_WORK) DESIGN_NAME=dmi_solver SDC_FILE=$(CURDIR)/constraints/solver.sdc synth && \
	  cp $(SOLVER_WORK)/results/ihp-sg13g2/dmi_solver/base/1_2_yosys.v $(BUILD)/solver.v && \
	  python3 scripts/report_units.py --top dmi_solver $(BUILD)/solver.v > $(BUILD)/solver_units.txt)
	@cat $(BUILD)/solver_units.txt

units: synth
	python3 scripts/report_units.py $(BUILD)/synth.v

# ============================================================================
# Physical flow through placement
# ============================================================================
floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.hash flow/settings.tcl flow/floorplan.tcl constraints/func.sdc,$(BUILD)/floorplan.odb,\
	  $(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/reports/floorplan.txt

scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan.hash flow/settings.tcl flow/scan.tcl,$(BUILD)/scan.odb,\
	  $(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/scan.hash flow/settings.tcl flow/pdn.tcl,$(BUILD)/pdn.odb,\
	  $(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD)/pdn.hash flow/settings.tcl flow/place.tcl flow/stitch.tcl constraints/func.sdc,$(BUILD)/placed.odb,\
	  $(OPENROAD) flow/place.tcl && \
	  $(PYTHON) scripts/layout_image.py $(BUILD)/placed.def $(BUILD)/placed.png)
	@cat $(BUILD)/reports/place.txt

# ============================================================================
# Physical flow after placement
# ============================================================================
# BACKEND_DIR points the scripts at $(BUILD), so a run in another build
# folder needs only BUILD=... on the command line.
BACKEND       = BACKEND_DIR=$(BUILD) $(OPENROAD)
BACKEND_TCL  := flow/settings.tcl flow/backend.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
GDS_CELLS    := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# The SRAM libraries carry empty bit-cell placeholders.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: cts groute route eco eco-corners eco-limits final gds lef liberty netlist spef sdc views signoff

cts: place
	$(call stage,cts,$(BUILD)/place.hash $(BACKEND_TCL) flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_loads.tcl constraints/func.sdc,$(BUILD)/cts.odb,\
	  $(BACKEND) flow/cts.tcl)
	@cat $(BUILD)/reports/cts.txt

groute: cts
	$(call stage,groute,$(BUILD)/cts.hash $(BACKEND_TCL) flow/global_route.tcl flow/clock_balance.tcl flow/macro_diodes.tcl,$(BUILD)/grt.odb,\
	  $(BACKEND) flow/global_route.tcl)
	@cat $(BUILD)/reports/grt.txt

route: groute
	$(call stage,route,$(BUILD)/groute.hash $(BACKEND_TCL) flow/route.tcl,$(BUILD)/routed.odb,\
	  $(BACKEND) flow/route.tcl && \
	  $(PYTHON) scripts/layout_image.py $(BUILD)/routed.def $(BUILD)/routed.png)
	@cat $(BUILD)/reports/route.txt

eco: route
	$(call stage,eco,$(BUILD)/route.hash $(BACKEND_TCL) flow/eco_nets.tcl flow/clock_balance.tcl flow/clock_sizes.tcl flow/eco.tcl,$(BUILD)/eco.odb,\
	  $(BACKEND) flow/eco.tcl)

# More ECO rounds, each on parasitics extracted from the database before it
# at each corner as sign-off scales them, one corner a session; then the
# result's own corner extraction and its report
ECO_CORNER_ROUNDS := $(shell sed -n 's/^set eco_corner_rounds *//p' flow/eco_corners.tcl)
eco-corners: eco
	$(call stage,eco_corners,$(BUILD)/eco.hash $(BACKEND_TCL) flow/eco_nets.tcl flow/clock_loads.tcl flow/clock_balance.tcl flow/clock_sizes.tcl flow/corner_spef.tcl flow/corner_report.tcl flow/eco_corners.tcl,$(BUILD)/eco_corners.odb,\
	  for round in $$(seq 1 $(ECO_CORNER_ROUNDS)); do \
	    previous=$$( [ $$round = 1 ] && echo eco || echo eco_corners_$$((round - 1)) ); \
	    SPEF_STAGE=$$previous SPEF_CORNER=slow $(BACKEND) flow/corner_spef.tcl && \
	    SPEF_STAGE=$$previous SPEF_CORNER=fast $(BACKEND) flow/corner_spef.tcl && \
	    ECO_ROUND=$$round $(BACKEND) flow/eco_corners.tcl || exit 1; \
	  done && \
	  SPEF_STAGE=eco_corners SPEF_CORNER=slow $(BACKEND) flow/corner_spef.tcl && \
	  SPEF_STAGE=eco_corners SPEF_CORNER=fast $(BACKEND) flow/corner_spef.tcl && \
	  REPORT_STAGE=eco_corners $(BACKEND) flow/corner_report.tcl)
	@cat $(BUILD)/reports/eco_corners_extracted.txt

# SRAM inputs still over their slew limit on the corners' extraction get a
# buffer at their driver (run r35), then the corners' extraction and report
eco-limits: eco-corners
	$(call stage,eco_limits,$(BUILD)/eco_corners.hash $(BACKEND_TCL) flow/eco_nets.tcl flow/corner_spef.tcl flow/corner_report.tcl flow/eco_limits.tcl flow/macro_diodes.tcl,$(BUILD)/eco_limits.odb,\
	  $(BACKEND) flow/eco_limits.tcl && \
	  SPEF_STAGE=eco_limits SPEF_CORNER=slow $(BACKEND) flow/corner_spef.tcl && \
	  SPEF_STAGE=eco_limits SPEF_CORNER=fast $(BACKEND) flow/corner_spef.tcl && \
	  REPORT_STAGE=eco_limits $(BACKEND) flow/corner_report.tcl)
	@cat $(BUILD)/reports/eco_limits_extracted.txt

final: eco-limits
	$(call stage,final,$(BUILD)/eco_limits.hash $(BACKEND_TCL) flow/finish.tcl,$(BUILD)/final.odb,\
	  $(BACKEND) flow/finish.tcl)
	@cat $(BUILD)/reports/final.txt

# The technology file names its LEFs relative to the DEF's folder; from any
# other folder the GDS would lose its vias with only a warning.
gds: final
	$(call stage,gds,$(BUILD)/final.hash $(GDS_CELLS),$(BUILD)/final.gds,\
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dmi -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(BUILD)/final.gds \
	    -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# ============================================================================
# Hand-off views
# ============================================================================
views-%: final
	$(call stage,views-$*,$(BUILD)/final.hash $(BACKEND_TCL) flow/views.tcl,$(BUILD)/views/dmi_$*.lib,\
	  VIEW_CORNER=$* $(BACKEND) flow/views.tcl)

sdc-%: final
	$(call stage,sdc-$*,$(BUILD)/final.hash flow/settings.tcl flow/sdc_view.tcl constraints/$*.sdc,$(BUILD)/views/dmi_$*.sdc,\
	  VIEW_MODE=$* $(BACKEND) flow/sdc_view.tcl)

lef netlist: views-typ
liberty spef: views-slow views-typ views-fast
sdc: sdc-func sdc-shift
views: gds lef liberty netlist spef sdc

# Committed abstract and timing models
# The Liberty copies open with a comment that names their generator. The LEF
# is copied as written, because sign-off's rebuilt group compares LEF text
# with its comments; views/README.md names its generator instead.
HANDOFF_LIBERTY := dmi_slow.lib dmi_typ.lib dmi_fast.lib

.PHONY: handoff
handoff: lef liberty
	@mkdir -p views
	@cp $(BUILD)/views/dmi.lef views/dmi.lef && echo "handoff: views/dmi.lef"
	@for view in $(HANDOFF_LIBERTY); do \
	  { echo "/* Generated by flow/views.tcl (make views) from the routed dmi database; copied by make handoff. Do not edit. */"; \
	    cat $(BUILD)/views/$$view; } > views/$$view; \
	  echo "handoff: views/$$view"; \
	done

# The whole sign-off run, then the project's own checks. SIGNOFF_ARGS=--record
# renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: views
	$(SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) checks

# ============================================================================
# Checks
# ============================================================================
include scripts/checks.mk

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

early: place
	$(SIGNOFF) --early $(BUILD)/placed.odb

bench:
	tests/run_bench.sh

ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS)
	python3 model/run_tests.py
	tests/run_bench.sh
	$(MAKE) -C tests/unit/solver
	$(MAKE) -C tests/unit/solver proof
	$(MAKE) -C tests/unit/lanes
	$(MAKE) place
	$(SIGNOFF) --early $(BUILD)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl
