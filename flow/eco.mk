# Engineering changes on the routed database
# Each revision synthesizes its patched RTL copy with the base settings, then
# flow/eco.tcl patches the start database and ORFS writes the final views.

ECO_HOME := $(CURDIR)/build/eco
# The same thread count as the base flow, so that make signoff rebuilds the
# recorded ECO databases exactly
ECO_CORES ?= $(NUM_CORES)
ECO_PLATFORM_PATH := results/ihp-sg13g2/chalawan_lbt

eco_results = $(ECO_HOME)/$(1)/$(ECO_PLATFORM_PATH)/$(1)

# START_DB on the command line replaces the start of the revision made
eco_start = $(if $(and $(START_DB),$(filter $(1),$(MAKECMDGOALS))),$(abspath $(START_DB)),$(2))
eco_start_netlist = $(if $(and $(START_NETLIST),$(filter $(1),$(MAKECMDGOALS))),$(abspath $(START_NETLIST)),$(2))

ECO2_START_DB := $(call eco_start,eco2,$(RESULTS)/6_final.odb)
ECO2_START_NETLIST := $(call eco_start_netlist,eco2,$(RESULTS)/1_2_yosys.v)
ECO_START_DB := $(call eco_start,eco,$(call eco_results,eco2)/6_final.odb)
ECO_START_NETLIST := $(call eco_start_netlist,eco,$(call eco_results,eco2)/1_2_yosys.v)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_HOME)/$(1) \
	FLOW_VARIANT=$(1) \
	PROJECT_DIR=$(CURDIR) \
	DESIGN_JSON=$(ECO_HOME)/$(1)/src/design.json \
	NUM_CORES=$(ECO_CORES)

ECO_SCRIPTS = $(CURDIR)/flow/eco.tcl $(CURDIR)/flow/eco_slack.tcl $(CURDIR)/flow/corner_spef.tcl $(CURDIR)/scripts/eco_patch.py \
	$(CURDIR)/flow/eco_route.py $(CURDIR)/flow/eco_splice.py $(CURDIR)/flow/eco_wires.py \
	$(CURDIR)/flow/eco_timing.tcl $(CURDIR)/flow/eco_delays.py

# Metal-only changes: the patch is mapped onto the base's spare types (the
# mix of place.mk less the diode). A patch input on a start net pays for its
# new wire at ECO_WIRE_NS_PER_UM of the driver's setup slack, and must leave
# ECO_CRITICAL_NS there. The rate is about 0.2 fF/um on a sg13g2_buf_1 (4.4
# ns/pF at the slow corner), doubled for the slower edge at the next gates and
# rounded up: release 1.1's ECO one lost 0.75 ns on two such wires of 226 and
# 281 um.
export ECO_SPARE_TYPES := $(filter-out sg13g2_antennanp,$(filter sg13g2_%,\
	$(shell sed -n '/^export SPARE_MIX/,/[^\\]$$/p' flow/place.mk)))
export ECO_CRITICAL_NS = 0.3
export ECO_WIRE_NS_PER_UM = 0.004
# The spare choice is then improved on a timing model of the patch
# (flow/eco_timing.tcl): wire at 0.2 fF/um, the drive term scaled by 1.5 for
# the slower edge at the next gate, and every endpoint's estimate held to
# 0.6 ns where it can be, since the setup goal is 0.15 ns and the estimate
# leaves out the routed detours and the coupling.
export ECO_WIRE_FF_PER_UM = 0.2
export ECO_SLEW_FACTOR = 1.5
export ECO_MODEL_TARGET_NS = 0.6

.PHONY: eco2 eco eco2-synth eco-synth

eco2: $(call eco_results,eco2)/6_final.gds
eco: $(call eco_results,eco)/6_final.gds
eco2-synth: $(call eco_results,eco2)/1_2_yosys.v
eco-synth: $(call eco_results,eco)/1_2_yosys.v

# Revision REV from START_DB and START_NETLIST
define eco_revision
$(call eco_results,$(1))/1_2_yosys.v: build/eco/$(1)/src/design.json
	$(call ECO_ORFS,$(1)) synth

$(call eco_results,$(1))/6_1_fill.odb: $(call eco_results,$(1))/1_2_yosys.v $(2) $(3) $(ECO_SCRIPTS) $(wildcard $(4)/*.txt)
	mkdir -p $(call eco_results,$(1))
	ln -sf $(2) $(call eco_results,$(1))/6_eco_start.odb
	if [ -f $(basename $(2)).spef ]; then ln -sf $(basename $(2)).spef $(call eco_results,$(1))/6_eco_start.spef; \
		else rm -f $(call eco_results,$(1))/6_eco_start.spef; fi
	printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/chalawan_lbt_flow.sdc \
		> $(call eco_results,$(1))/6_eco_start.sdc
	ECO_START_NETLIST=$(3) ECO_PREFIX=$(1) ECO_CHANGE=$(CURDIR)/$(4) \
		$(call ECO_ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco

$(call eco_results,$(1))/6_final.odb: $(call eco_results,$(1))/6_1_fill.odb
	$(call ECO_ORFS,$(1)) do-6_report

$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.odb
	$(call ECO_ORFS,$(1)) do-gds
endef

$(eval $(call eco_revision,eco2,$(ECO2_START_DB),$(ECO2_START_NETLIST),eco/eco2))
$(eval $(call eco_revision,eco,$(ECO_START_DB),$(ECO_START_NETLIST),eco/eco1))
