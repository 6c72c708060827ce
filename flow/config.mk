# ============================================================================
# config.mk : synthesis settings for the flow scripts' synthesis stage
# ============================================================================
flow_dir := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME        ?= dmi
export DESIGN_NICKNAME     = $(DESIGN_NAME)
export PLATFORM            = ihp-sg13g2
export VERILOG_FILES       = $(RTL_FILES)
export SDC_FILE           ?= $(flow_dir)../constraints/func.sdc

# ============================================================================
# Synthesis
# ============================================================================
# Hierarchical synthesis keeps each unit's cells under its instance name, and
# the area script, which maps for delay, meets the core clock.
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 1
export ABC_AREA            = 1

# ============================================================================
# Views: both macros from the kit, both corners
# ============================================================================
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_masters = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(sram_masters),$(sram_dir)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(sram_masters),$(sram_dir)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(sram_masters),$(sram_dir)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(sram_masters),$(sram_dir)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(sram_masters),$(sram_dir)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Mapping uses the slow corner, at which the limits are set
export CORNERS              = slow fast
export LIB_FILES            = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
