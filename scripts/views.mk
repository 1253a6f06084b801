# Hand-off views of one revision, their check, and the committed copies
# Included from the top Makefile. The ECO revision calls the same targets
# with its own VIEWS_REVISION and VIEWS_RESULTS.

VIEWS_REVISION ?= base
VIEWS_RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/chalawan_lbt/base
VIEWS_OUT ?= $(CURDIR)/build/views/$(VIEWS_REVISION)
VIEWS_COMMITTED ?= views/$(VIEWS_REVISION)
VIEWS_THREADS ?= 2

VIEWS_TOP := chalawan_lbt
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CHECK_OUT = $(VIEWS_OUT)/check
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_NOTCH := $(shell sed -n 's/^export FROZEN_NOTCH_AREA = //p' flow/floorplan.mk)
VIEWS_OPENROAD = openroad -exit -no_init -threads $(VIEWS_THREADS)

# Liberty and LEF of each corner: the cells as the flow and sign-off read
# them, from the platform, and the SRAMs from the kit
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_MACROS := $(shell jq -r '.macros[]' $(DESIGN_JSON))
views_cells_slow = slow_1p08V_125C
views_cells_typ = typ_1p20V_25C
views_cells_fast = fast_1p32V_m40C
views_macros_slow = slow_1p08V_125C
views_macros_typ = typ_1p20V_25C
views_macros_fast = fast_1p32V_m55C
views_liberty = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(views_cells_$(1)).lib \
	$(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lib/$(macro)_$(views_macros_$(1)).lib)
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_CELL_LEFS = $(VIEWS_TECH_LEF) $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lef/$(macro).lef)

VIEWS_GDS_FILE = $(VIEWS_OUT)/$(VIEWS_TOP).gds
VIEWS_NETLIST = $(VIEWS_OUT)/$(VIEWS_TOP).v
VIEWS_LEF = $(VIEWS_OUT)/$(VIEWS_TOP).lef
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_TOP)_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_TOP)_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(VIEWS_TOP)_$(mode).sdc)

.PHONY: views views-commit views-check views-check-selftest views-order-selftest

views: $(VIEWS_GDS_FILE) $(VIEWS_NETLIST) $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

$(VIEWS_OUT) $(VIEWS_WORK) $(VIEWS_CHECK_OUT):
	mkdir -p $@

$(VIEWS_GDS_FILE): $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_OUT)
	cp $< $@

$(VIEWS_NETLIST): $(VIEWS_DB) scripts/views_netlist.tcl | $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$@ VIEWS_REVISION=$(VIEWS_REVISION) \
		$(VIEWS_OPENROAD) scripts/views_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/netlist.log; exit 1; }

$(VIEWS_LEF): $(VIEWS_DB) scripts/views_lef.tcl flow/floorplan.mk | $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ VIEWS_NOTCH="$(VIEWS_NOTCH)" VIEWS_REVISION=$(VIEWS_REVISION) \
		$(VIEWS_OPENROAD) scripts/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/lef.log; exit 1; }

# Parasitics
# The kit ships one set of extraction rules, at nominal RC. Each corner's
# SPEF is that extraction with the corner's capacitance scale in its unit
# line, as sign-off reads the slow and fast corners (EXTRACT_CAP_SCALE of
# flow/route.mk, flow/corner_spef.tcl).
VIEWS_CAP_SCALE := $(shell sed -n 's/^export EXTRACT_CAP_SCALE = //p' flow/route.mk)
$(VIEWS_WORK)/nominal.spef: $(VIEWS_DB) flow/extract.tcl | $(VIEWS_WORK)
	EXTRACT_DB=$(VIEWS_DB) EXTRACT_SPEF=$@ RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
		$(VIEWS_OPENROAD) flow/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/extract.log; exit 1; }

$(VIEWS_OUT)/$(VIEWS_TOP)_%.spef: $(VIEWS_WORK)/nominal.spef scripts/views_spef.tcl flow/corner_spef.tcl flow/route.mk
	test -n "$(VIEWS_CAP_SCALE)"
	VIEWS_NOMINAL_SPEF=$< VIEWS_SPEF=$@ VIEWS_CORNER=$* EXTRACT_CAP_SCALE="$(VIEWS_CAP_SCALE)" \
		$(VIEWS_OPENROAD) scripts/views_spef.tcl > $(VIEWS_WORK)/spef_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/spef_$*.log; exit 1; }

# Constraints for the timing models
# The models are written from a run-time copy of the functional constraints
# without set_driving_cell and set_load. write_timing_model counts a driving
# cell into every arc, and an output load that was on the parasitics when
# they were reduced stays in the clock-to-output base delay although the
# writer sets the load aside, so the tables would count it twice.
$(VIEWS_WORK)/$(VIEWS_TOP).sdc: constraints/chalawan_lbt.sdc scripts/views.mk | $(VIEWS_WORK)
	sed '/^set_driving_cell /d; /^set_load /d' $< > $@
	grep -q '^set_driving_cell ' $<
	grep -q '^set_load ' $<
	! grep -q 'set_driving_cell\|set_load' $@

$(VIEWS_WORK)/$(VIEWS_TOP)_func.sdc: constraints/chalawan_lbt_func.sdc $(VIEWS_WORK)/$(VIEWS_TOP).sdc
	sed 's|^source constraints/chalawan_lbt.sdc$$|source $(VIEWS_WORK)/$(VIEWS_TOP).sdc|' $< > $@
	grep -q '^source $(VIEWS_WORK)/$(VIEWS_TOP).sdc$$' $@

# Timing models, one corner after another
$(VIEWS_OUT)/$(VIEWS_TOP)_%.lib: $(VIEWS_DB) $(VIEWS_OUT)/$(VIEWS_TOP)_%.spef $(VIEWS_WORK)/$(VIEWS_TOP)_func.sdc \
		scripts/views_lib.tcl scripts/views_lib_order.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_OUT)/$(VIEWS_TOP)_$*.spef VIEWS_SDC=$(VIEWS_WORK)/$(VIEWS_TOP)_func.sdc \
		VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_CORNER=$* VIEWS_LIB=$@ VIEWS_REVISION=$(VIEWS_REVISION) \
		$(VIEWS_OPENROAD) scripts/views_lib.tcl > $(VIEWS_WORK)/lib_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/lib_$*.log; exit 1; }

$(VIEWS_OUT)/$(VIEWS_TOP)_typ.lib: | $(VIEWS_OUT)/$(VIEWS_TOP)_slow.lib
$(VIEWS_OUT)/$(VIEWS_TOP)_fast.lib: | $(VIEWS_OUT)/$(VIEWS_TOP)_typ.lib

# Mode constraints written out flat, with the clock-arrival reference pins of
# the slow corner
$(VIEWS_OUT)/$(VIEWS_TOP)_%.sdc: $(VIEWS_DB) $(VIEWS_OUT)/$(VIEWS_TOP)_slow.spef constraints/chalawan_lbt_%.sdc constraints/chalawan_lbt.sdc scripts/views_sdc.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_OUT)/$(VIEWS_TOP)_slow.spef VIEWS_MODE_SDC=constraints/chalawan_lbt_$*.sdc \
		VIEWS_LIBERTY="$(call views_liberty,slow)" VIEWS_CORNER=slow VIEWS_MODE=$* VIEWS_SDC=$@ VIEWS_REVISION=$(VIEWS_REVISION) \
		$(VIEWS_OPENROAD) scripts/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# Committed abstract and timing models, overwritten by each rebuild
views-commit: $(VIEWS_LEF) $(VIEWS_LIBS)
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# Port timing through the views against flat timing, at each corner
VIEWS_INPUT_TOLERANCE_PS ?= 1
VIEWS_OUTPUT_TOLERANCE_PS ?= 20
VIEWS_CHECK_SIDE_RUN = VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_NOTCH="$(VIEWS_NOTCH)" \
	VIEWS_MODE_SDC=constraints/chalawan_lbt_func.sdc VIEWS_COMMON_SDC=constraints/chalawan_lbt.sdc \
	$(VIEWS_OPENROAD) scripts/views_check.tcl
VIEWS_COMPARE = tclsh scripts/views_compare.tcl

$(VIEWS_CHECK_OUT)/flat_%.txt: $(VIEWS_NETLIST) $(VIEWS_OUT)/$(VIEWS_TOP)_%.spef scripts/views_check.tcl \
		constraints/chalawan_lbt_func.sdc constraints/chalawan_lbt.sdc scripts/views.mk | $(VIEWS_CHECK_OUT)
	VIEWS_CHECK_SIDE=flat VIEWS_CORNER=$* VIEWS_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_LIBERTY="$(call views_liberty,$*)" \
		VIEWS_SPEF=$(VIEWS_OUT)/$(VIEWS_TOP)_$*.spef VIEWS_FIGURES=$@ \
		$(VIEWS_CHECK_SIDE_RUN) > $(VIEWS_CHECK_OUT)/flat_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_CHECK_OUT)/flat_$*.log; exit 1; }

$(VIEWS_CHECK_OUT)/flat_typ.txt: | $(VIEWS_CHECK_OUT)/flat_slow.txt
$(VIEWS_CHECK_OUT)/flat_fast.txt: | $(VIEWS_CHECK_OUT)/flat_typ.txt

views-check: views $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_OUT)/flat_$(corner).txt)
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_CHECK_SIDE=model VIEWS_CORNER=$$corner VIEWS_LEFS=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_LEF) \
			VIEWS_LIB=$(VIEWS_OUT)/$(VIEWS_TOP)_$$corner.lib VIEWS_TOP=$(VIEWS_CHECK_OUT)/top.v \
			VIEWS_FIGURES=$(VIEWS_CHECK_OUT)/model_$$corner.txt \
			$(VIEWS_CHECK_SIDE_RUN) > $(VIEWS_CHECK_OUT)/model_$$corner.log 2>&1 \
		|| { tail -n 5 $(VIEWS_CHECK_OUT)/model_$$corner.log; status=1; continue; }; \
		$(VIEWS_COMPARE) $$corner $(VIEWS_CHECK_OUT)/flat_$$corner.txt $(VIEWS_CHECK_OUT)/model_$$corner.txt \
			$(VIEWS_INPUT_TOLERANCE_PS) $(VIEWS_OUTPUT_TOLERANCE_PS) || status=1; \
	done; \
	exit $$status

# Planted faults: a model with one clock-to-output scaled, and an abstract
# with an obstruction in the notch
VIEWS_FAULT_PIN ?= lbt_irq
VIEWS_FAULT_SCALE ?= 1.02
VIEWS_FAULT = $(VIEWS_CHECK_OUT)/fault

views-check-selftest: views $(VIEWS_CHECK_OUT)/flat_slow.txt
	mkdir -p $(VIEWS_FAULT)
	tclsh scripts/views_fault.tcl lib $(VIEWS_OUT)/$(VIEWS_TOP)_slow.lib $(VIEWS_FAULT)/scaled.lib \
		$(VIEWS_FAULT_PIN) $(VIEWS_FAULT_SCALE)
	VIEWS_CHECK_SIDE=model VIEWS_CORNER=slow VIEWS_LEFS=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_LEF) \
		VIEWS_LIB=$(VIEWS_FAULT)/scaled.lib VIEWS_TOP=$(VIEWS_FAULT)/top.v VIEWS_FIGURES=$(VIEWS_FAULT)/scaled.txt \
		$(VIEWS_CHECK_SIDE_RUN) > $(VIEWS_FAULT)/scaled.log 2>&1
	! $(VIEWS_COMPARE) slow $(VIEWS_CHECK_OUT)/flat_slow.txt $(VIEWS_FAULT)/scaled.txt \
		$(VIEWS_INPUT_TOLERANCE_PS) $(VIEWS_OUTPUT_TOLERANCE_PS) > $(VIEWS_FAULT)/scaled_compare.log
	grep "^FAIL output_max $(VIEWS_FAULT_PIN) " $(VIEWS_FAULT)/scaled_compare.log
	tclsh scripts/views_fault.tcl lef $(VIEWS_LEF) $(VIEWS_FAULT)/notch.lef
	! VIEWS_CHECK_SIDE=model VIEWS_CORNER=slow VIEWS_LEFS=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_FAULT)/notch.lef \
		VIEWS_LIB=$(VIEWS_OUT)/$(VIEWS_TOP)_slow.lib VIEWS_TOP=$(VIEWS_FAULT)/top.v VIEWS_FIGURES=$(VIEWS_FAULT)/notch.txt \
		$(VIEWS_CHECK_SIDE_RUN) > $(VIEWS_FAULT)/notch.log 2>&1
	grep "^VIEWS FAIL: obstruction on .* in the notch" $(VIEWS_FAULT)/notch.log
	@echo "views check failed on the scaled arc and on the obstruction in the notch"

# Group order of the timing models: the committed models, shuffled copies of
# them and a copy with a changed value
VIEWS_ORDER_WORK ?= $(CURDIR)/build/views/order_selftest

views-order-selftest:
	scripts/views_order_selftest.sh $(VIEWS_ORDER_WORK)

# make signoff builds and checks the views before sign-off compares the
# committed ones with them
own-checks: views-check
own-selftest: views-check-selftest views-order-selftest
