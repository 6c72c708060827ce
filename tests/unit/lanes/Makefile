# ============================================================================
# Makefile : lane, flag, fetch and merge unit benches
# ============================================================================
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lanes
RTL_DIR ?= $(ROOT)/rtl
SEED  ?= 1
CELLS ?= 300
# +define+LANE_WITHOUT_TAKE builds the benches for a lane without the cell_take input
DEFINES ?=

RTL   := $(addprefix $(RTL_DIR)/,dmi_pkg.sv dmi_adder.sv dmi_copy.sv dmi_clock_gate.sv dmi_flag.sv dmi_lane.sv dmi_fetch.sv dmi_out.sv)
CASES := $(BUILD)/cases
# The benches run for well under a second, so the C++ is built unoptimised
VFLAGS = --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -I$(CASES) \
         +define+CASE_DIR=\"$(CASES)\" +define+SEED=$(SEED) $(DEFINES)
BENCH := sg13g2_slgcp_1.sv lane_check.sv tb_lanes.sv tb_group.sv tb_units.sv
MODEL := $(ROOT)/model/dmi_model/interp.py $(ROOT)/model/dmi_model/flag.py

.PHONY: run clean

# Every run prints "N passed, M failed" last; the totals are summed here
run: $(BUILD)/obj/Vtb_units
	@$(BUILD)/obj/Vtb_units > $(BUILD)/units.log 2>&1; echo "exit $$?" >> $(BUILD)/units.log
	@$(BUILD)/obj/Vtb_units +throughput > $(BUILD)/throughput.log 2>&1; echo "exit $$?" >> $(BUILD)/throughput.log
	@python3 summary.py $(BUILD)/units.log $(BUILD)/throughput.log

$(CASES)/sizes.svh: gen_cases.py $(MODEL)
	@python3 gen_cases.py --seed $(SEED) --cells $(CELLS) --out $(CASES)

$(CASES)/group_sizes.svh: gen_group.py $(MODEL)
	@python3 gen_group.py --seed $(SEED) --out $(CASES)

$(BUILD)/obj/Vtb_units: $(RTL) $(BENCH) $(CASES)/sizes.svh $(CASES)/group_sizes.svh
	@verilator $(VFLAGS) --top-module tb_units --Mdir $(BUILD)/obj $(RTL) $(BENCH) \
	  > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
