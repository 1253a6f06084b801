# ORFS design configuration of chalawan_lbt

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = chalawan_lbt
export DESIGN_NICKNAME = chalawan_lbt
export FLOW_VARIANT ?= base

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_DIR

# RTL as design.json lists it
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '(.inc // [])[]' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/constraints/chalawan_lbt_flow.sdc
export FLOW_SDC = $(SDC_FILE)
# The flow reads its own SDC and the shared part; the mode SDCs are sign-off's.
SDC_PARTS = $(PROJECT_DIR)/constraints/chalawan_lbt_flow.sdc $(PROJECT_DIR)/constraints/chalawan_lbt.sdc

# Macros and corners
MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
MACRO_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
MACRO_TYP_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Hold is judged at the typical corner too, where sign-off found misses that
# the fast corner's repair had left.
export CORNERS = slow fast typ
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS)
export TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(MACRO_TYP_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# No pad ring: keep the platform's I/O views out
export LOAD_ADDITIONAL_FILES = 0

export PLATFORM_TCL = $(FLOW_DIR)/setup.tcl
export SKIP_REPORT_METRICS ?= 0

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# Stages follow their own settings and scripts
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(DESIGN_JSON) $(FLOW_DIR)/synth.mk
$(STAGE_RESULTS)/1_synth.odb: $(FLOW_DIR)/synth_report.tcl $(FLOW_DIR)/setup.tcl $(SDC_PARTS)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.mk $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/setup.tcl
$(STAGE_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/rows.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/floorplan.mk
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/place.mk $(FLOW_DIR)/place.tcl $(FLOW_DIR)/tie_share.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: $(FLOW_DIR)/place.mk
$(STAGE_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/place.mk $(FLOW_DIR)/place_repair.tcl $(FLOW_DIR)/place_checks.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts.mk $(FLOW_DIR)/clock_gates.tcl $(FLOW_DIR)/clock.tcl $(FLOW_DIR)/clock_probe.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/set_rc.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/route.mk $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/grt_repair.tcl $(FLOW_DIR)/clock_leaves.tcl $(FLOW_DIR)/clock_probe.tcl $(FLOW_DIR)/clock_balance.tcl
$(STAGE_RESULTS)/5_2_route.odb: $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/clock_leaves.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/corner_spef.tcl $(FLOW_DIR)/route.mk
$(STAGE_RESULTS)/5_3_fillcell.odb: $(FLOW_DIR)/clock_repair.tcl $(FLOW_DIR)/corner_spef.tcl $(FLOW_DIR)/extract.tcl
