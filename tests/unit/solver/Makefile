# ============================================================================
# Makefile : solver unit bench
# ============================================================================
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/solver
MODEL ?= $(ROOT)/model
RTL_DIR ?= $(ROOT)/rtl

RTL := $(addprefix $(RTL_DIR)/, dmi_pkg.sv dmi_clock_gate.sv dmi_fmul.sv dmi_fadd.sv dmi_i2f.sv \
         dmi_f2i.sv dmi_rsqrt_seed.sv dmi_recip_seed.sv dmi_divider.sv dmi_flat_seed.sv dmi_solver.sv)
CELLS := $(ROOT)/tb/cells/sg13g2_slgcp_1.v
VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: run primitives proof clean

run: primitives $(BUILD)/obj/Vtb_solver $(BUILD)/cases/cases.svh
	@cd $(BUILD)/cases && $(BUILD)/obj/Vtb_solver > $(BUILD)/run.log 2>&1; status=$$?; \
	  grep -v "^- " $(BUILD)/run.log; \
	  grep -v "^- " $(BUILD)/run.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$' && [ $$status -eq 0 ]

primitives: $(BUILD)/obj_primitives/Vtb_primitives
	@mkdir -p $(BUILD)/primitives
	@cd $(BUILD)/primitives && PYTHONPATH=$(MODEL) python3 $(CURDIR)/gen_primitives.py --out primitives.hex
	@cd $(BUILD)/primitives && $(BUILD)/obj_primitives/Vtb_primitives > run.log 2>&1; status=$$?; \
	  grep -v "^- " run.log; \
	  grep -v "^- " run.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$' && [ $$status -eq 0 ]

$(BUILD)/cases/cases.svh: gen_solver.py $(wildcard $(MODEL)/dmi_model/*.py)
	@PYTHONPATH=$(MODEL) python3 gen_solver.py --out $(BUILD)/cases

$(BUILD)/obj/Vtb_solver: $(RTL) $(CELLS) tb_solver.sv $(BUILD)/cases/cases.svh
	@$(VERILATOR) --top-module tb_solver -I$(BUILD)/cases --Mdir $(BUILD)/obj \
	  $(RTL) $(CELLS) tb_solver.sv > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; exit 1; }

$(BUILD)/obj_primitives/Vtb_primitives: $(RTL) tb_primitives.sv
	@mkdir -p $(BUILD)
	@$(VERILATOR) --top-module tb_primitives --Mdir $(BUILD)/obj_primitives \
	  $(RTL) $(CELLS) tb_primitives.sv > $(BUILD)/build_primitives.log 2>&1 \
	  || { cat $(BUILD)/build_primitives.log; exit 1; }

# SAT proof of the identities that stage 26 takes from dmi_f2i's scaled
# output, for every input. The same proof must fail on a copy of dmi_f2i
# that truncates instead of rounding half up, or the proof itself is broken.
YOSYS ?= yosys
PROOF = printf 'read_slang %s %s %s --top step_proof\nflatten\nopt\nsat -prove ok 1 -verify\n' \
          $(RTL_DIR)/dmi_pkg.sv $(1) $(CURDIR)/step_proof.sv > $(BUILD)/proof/$(2).ys && \
        $(YOSYS) -q -l $(BUILD)/proof/$(2).log $(BUILD)/proof/$(2).ys > /dev/null 2>&1; \
        grep -q "SAT proof finished - no model found: SUCCESS" $(BUILD)/proof/$(2).log

proof:
	@mkdir -p $(BUILD)/proof
	@$(call PROOF,$(RTL_DIR)/dmi_f2i.sv,proof) \
	  || { echo "step proof: FAIL, see $(BUILD)/proof/proof.log"; exit 1; }
	@sed 's/(scaled + 1.b1) >> 1/scaled >> 1/' $(RTL_DIR)/dmi_f2i.sv > $(BUILD)/proof/dmi_f2i_mutant.sv
	@! cmp -s $(RTL_DIR)/dmi_f2i.sv $(BUILD)/proof/dmi_f2i_mutant.sv \
	  || { echo "step proof: the mutant is no change"; exit 1; }
	@if $(call PROOF,$(BUILD)/proof/dmi_f2i_mutant.sv,mutant); then \
	    echo "step proof: the truncating mutant passed, the proof is broken"; exit 1; fi; \
	  grep -q "model found: FAIL" $(BUILD)/proof/mutant.log \
	  || { echo "step proof: the mutant run ended without a counterexample, see $(BUILD)/proof/mutant.log"; exit 1; }
	@echo "step proof: PASS (the truncating mutant fails it)"

clean:
	rm -rf $(BUILD)
