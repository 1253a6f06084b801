# Own sign-off checks on the flow's results, and a planted fault for each
# Included from the top Makefile, which sets RESULTS.

RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/chalawan_lbt/base
OWN := $(CURDIR)/build/own
PYTHON_EXE ?= python3

FINAL_GDS ?= $(RESULTS)/6_final.gds
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_CORNERS = slow typ fast
CLOCK_MODES = func shift
CLOCK_THREADS ?= 4
SCAN_FAULT = 3:100
XPROP_SOURCES ?=
CLOCK_REPORT = CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -threads $(CLOCK_THREADS) scripts/clock_report.tcl

.PHONY: own-checks own-scan own-xprop own-topmetal2 own-clock own-spares own-ir-sources \
	own-selftest own-scan-selftest own-xprop-selftest own-topmetal2-selftest own-clock-selftest \
	own-spares-selftest

own-checks: own-scan own-xprop own-topmetal2 own-clock own-spares

# Scan flush through every chain of the newest stitched database
own-scan:
	scripts/scan_shift_sim.sh $(SCAN_DB)

# Four-state reset test of the RTL; XPROP_SOURCES=FILE=COPY replaces a file
own-xprop:
	scripts/xprop_sim.sh $(XPROP_SOURCES)

own-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS)

# One session per corner and mode, so that no corner's views or mode's
# constraints mix with another's. A session that ends without its verdict
# line counts as failed.
own-clock:
	mkdir -p $(OWN)
	failed=0; \
	rm -f $(OWN)/clock_report.txt; \
	for corner in $(CLOCK_CORNERS); do \
		for mode in $(CLOCK_MODES); do \
			report=$(OWN)/clock_$${corner}_$$mode.txt; \
			rm -f $$report; \
			CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_REPORT=$$report \
				$(CLOCK_REPORT) > $(OWN)/clock_$${corner}_$$mode.log 2>&1 || failed=1; \
			grep -q "^CLOCK PASS" $$report 2> /dev/null || failed=1; \
			cat $$report >> $(OWN)/clock_report.txt 2> /dev/null || \
				echo "FAIL no clock report at $$corner $$mode" >> $(OWN)/clock_report.txt; \
		done; \
	done; \
	cat $(OWN)/clock_report.txt; \
	exit $$failed

# Spare cells within reach of every register, their area and keep-outs
SPARE_DB ?= $(RESULTS)/6_final.odb
SPARE_CHECK = openroad -exit -no_init scripts/spare_reach.tcl

own-spares:
	mkdir -p $(OWN)
	rm -f $(OWN)/spare_reach.txt
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(OWN)/spare_reach.txt $(SPARE_CHECK) > $(OWN)/spare_reach.log 2>&1 || \
		{ cat $(OWN)/spare_reach.txt 2> /dev/null || tail -20 $(OWN)/spare_reach.log; exit 1; }
	cat $(OWN)/spare_reach.txt
	grep -q "^SPARE PASS$$" $(OWN)/spare_reach.txt

# Feed points for signoff's [power] table, from the placed database
own-ir-sources:
	mkdir -p $(OWN)
	IR_DB=$(RESULTS)/3_place.odb IR_TOML=$(OWN)/ir_sources.toml openroad -exit -no_init scripts/ir_sources.tcl

# Planted faults
own-selftest: own-scan-selftest own-xprop-selftest own-topmetal2-selftest own-clock-selftest \
	own-spares-selftest own-masks-selftest own-eco-route-selftest

# One chain connection skips a register, so that chain shifts one cycle short
own-scan-selftest:
	! SCAN_OUT=$(OWN)/scan_fault SCAN_BREAK=$(SCAN_FAULT) scripts/scan_shift_sim.sh $(SCAN_DB) > $(OWN)/scan_fault.log 2>&1
	grep -q "^chain $(firstword $(subst :, ,$(SCAN_FAULT))): .*FAIL" $(OWN)/scan_fault.log
	@echo "scan flush failed on the broken chain"

# The busy flops lose their reset in a patched copy of the segmenter
own-xprop-selftest:
	mkdir -p $(OWN)
	sed "s/busy_state <= 1'b0;/busy_state <= busy_state;/" rtl/lbt_segmenter.sv > $(OWN)/lbt_segmenter_no_reset.sv
	! cmp -s rtl/lbt_segmenter.sv $(OWN)/lbt_segmenter_no_reset.sv
	! XPROP_OUT=$(OWN)/xprop_fault scripts/xprop_sim.sh $(XPROP_SOURCES) rtl/lbt_segmenter.sv=$(OWN)/lbt_segmenter_no_reset.sv > $(OWN)/xprop_fault.log 2>&1
	grep -q "lbt_busy x" $(OWN)/xprop_fault/sim.log
	@echo "four-state test failed on the busy flops without reset"

own-topmetal2-selftest:
	mkdir -p $(OWN)
	$(PYTHON_EXE) tests/cases/topmetal2_fault.py $(OWN)/topmetal2_fault.gds
	! $(PYTHON_EXE) scripts/check_topmetal2.py $(OWN)/topmetal2_fault.gds > $(OWN)/topmetal2_fault.log
	grep -q "^TopMetal2.drawing .*: 1 shapes" $(OWN)/topmetal2_fault.log
	@echo "TopMetal2 check failed on the planted strap"

# The buffer that feeds the leaf of the latest clk_core register becomes a
# sg13g2_buf_1. Against a run on the real database at the same corner, the
# report must add a clk_core skew failure and a slew failure on that buffer's
# net.
own-clock-selftest:
	mkdir -p $(OWN)
	rm -f $(OWN)/clock_fault_base.txt $(OWN)/clock_fault.txt
	CLOCK_CORNER=typ CLOCK_MODE=func CLOCK_REPORT=$(OWN)/clock_fault_base.txt \
		$(CLOCK_REPORT) > $(OWN)/clock_fault_base.log 2>&1 || true
	grep -q "^register clock pins " $(OWN)/clock_fault_base.txt
	! CLOCK_DOWNSIZE=sg13g2_buf_1 CLOCK_CORNER=typ CLOCK_MODE=func CLOCK_REPORT=$(OWN)/clock_fault.txt \
		$(CLOCK_REPORT) > $(OWN)/clock_fault.log 2>&1
	comm -13 <(grep "^FAIL" $(OWN)/clock_fault_base.txt | sort) <(grep "^FAIL" $(OWN)/clock_fault.txt | sort) \
		> $(OWN)/clock_fault_added.txt
	grep -q "^FAIL skew clk_core " $(OWN)/clock_fault_added.txt
	grep -q "^planted: " $(OWN)/clock_fault.txt
	grep -q "^FAIL slew " $(OWN)/clock_fault_added.txt
	@echo "clock report failed on the downsized clock buffers"

# The spare cluster nearest one register is removed. Against a run on the
# real database, the report must add a reach failure.
own-spares-selftest:
	mkdir -p $(OWN)
	rm -f $(OWN)/spare_fault.odb $(OWN)/spare_fault_base.txt $(OWN)/spare_fault.txt
	FAULT_IN=$(SPARE_DB) FAULT_OUT=$(OWN)/spare_fault.odb openroad -exit -no_init scripts/spare_reach_fault.tcl \
		> $(OWN)/spare_fault_plant.log 2>&1
	grep "^planted: " $(OWN)/spare_fault_plant.log
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(OWN)/spare_fault_base.txt $(SPARE_CHECK) > $(OWN)/spare_fault_base.log 2>&1 || true
	grep -q "^SPARE " $(OWN)/spare_fault_base.txt
	! SPARE_DB=$(OWN)/spare_fault.odb SPARE_REPORT=$(OWN)/spare_fault.txt $(SPARE_CHECK) > $(OWN)/spare_fault.log 2>&1
	comm -13 <(grep -o "^FAIL reach [^:]*" $(OWN)/spare_fault_base.txt | sort) <(grep -o "^FAIL reach [^:]*" $(OWN)/spare_fault.txt | sort) \
		> $(OWN)/spare_fault_added.txt
	grep "^FAIL reach " $(OWN)/spare_fault.txt
	test -s $(OWN)/spare_fault_added.txt
	grep -q "^SPARE FAIL$$" $(OWN)/spare_fault.txt
	@echo "spare check failed on the removed cluster"

# Own checks on an ECO revision's database: scan flush, four-state test of
# the patched RTL, TopMetal2, clock report against the frozen tree's figures,
# and the views check
ECO_RESULTS = $(CURDIR)/build/eco/$(REV)/results/ihp-sg13g2/chalawan_lbt/$(REV)
ECO_RTL = $(shell jq -r '.files[]' design.json)

.PHONY: own-checks-eco
own-checks-eco:
	test -n "$(REV)"
	status=0; \
	SCAN_OUT=$(OWN)/$(REV)/scan scripts/scan_shift_sim.sh $(ECO_RESULTS)/6_final.odb || status=1; \
	XPROP_OUT=$(OWN)/$(REV)/xprop scripts/xprop_sim.sh \
		$(foreach file,$(ECO_RTL),$(file)=build/eco/$(REV)/src/$(file)) || status=1; \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(ECO_RESULTS)/6_final.gds || status=1; \
	$(MAKE) own-clock OWN=$(OWN)/$(REV) CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) views-check VIEWS_REVISION=$(REV) VIEWS_RESULTS=$(ECO_RESULTS) || status=1; \
	$(MAKE) own-masks REV=$(REV) || status=1; \
	exit $$status

# Masks that a metal-only revision changes against the revision before, from
# the two routed DEFs; the layers held by its [frozen] table must not change
HELD_MASKS = Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
MASK_START_eco2 = $(RESULTS)/6_final.def
MASK_START_eco = $(CURDIR)/build/eco/eco2/results/ihp-sg13g2/chalawan_lbt/eco2/6_final.def

# A load pin leaves a base net whose branch to it runs on Metal5: the ECO's
# router must stop rather than cut a held layer
ECO_FAULT_LEFS = TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)"

.PHONY: own-eco-route-selftest
own-eco-route-selftest:
	mkdir -p $(OWN)/eco_route_fault
	$(ECO_FAULT_LEFS) FAULT_DEF=$(RESULTS)/6_final.def FAULT_DIR=$(OWN)/eco_route_fault \
		openroad -python -exit scripts/eco_route_fault.py > $(OWN)/eco_route_fault/plant.log 2>&1
	grep "^planted: " $(OWN)/eco_route_fault/plant.log
	! $(ECO_FAULT_LEFS) ECO_ROUTE_DEF=$(OWN)/eco_route_fault/fault.def \
		ECO_ROUTE_CHANGES=$(OWN)/eco_route_fault/fault_changes.txt ECO_ROUTE_OUT=$(OWN)/eco_route_fault/routes.json \
		ECO_ROUTE_DIR=$(OWN)/eco_route_fault openroad -python -exit flow/eco_route.py > $(OWN)/eco_route_fault/route.log 2>&1
	grep -q "FLW-0990.*would lose shapes on a held layer" $(OWN)/eco_route_fault/route.log
	@echo "ECO routing stopped where a cut would reach a held layer"

.PHONY: own-masks own-masks-selftest
own-masks:
	test -n "$(REV)"
	mkdir -p $(OWN)/$(REV)
	$(PYTHON_EXE) scripts/mask_diff.py $(MASK_START_$(REV)) $(ECO_RESULTS)/6_final.def --held "$(HELD_MASKS)" \
		| tee $(OWN)/$(REV)/masks.txt

# One Metal5 wire of the base moved by 1 um must fail the held masks
own-masks-selftest:
	mkdir -p $(OWN)
	line=$$(grep -m1 -n "NEW Metal5 ( " $(RESULTS)/6_final.def | cut -d: -f1); \
	test -n "$$line"; \
	sed "$${line}s/NEW Metal5 ( \([0-9]*\)/NEW Metal5 ( 1000\1/" $(RESULTS)/6_final.def > $(OWN)/masks_fault.def
	! $(PYTHON_EXE) scripts/mask_diff.py $(RESULTS)/6_final.def $(OWN)/masks_fault.def --held "$(HELD_MASKS)" \
		> $(OWN)/masks_fault.log
	grep -q "^FAIL held masks changed: Metal5$$" $(OWN)/masks_fault.log
	@echo "mask comparison failed on the moved Metal5 wire"
	line=$$(grep -m1 -n "NEW Metal5 ( [0-9]* [0-9]* ) RECT ( -575 -100 0 100 )" $(RESULTS)/6_final.def | cut -d: -f1); \
	test -n "$$line"; \
	sed "$${line}s/NEW Metal5 ( \([0-9]*\) \([0-9]*\) ) RECT ( -575 -100 0 100 )/NEW Metal5 ( \1 \2 ) RECT ( -575 -100 0 1100 )/" \
		$(RESULTS)/6_final.def > $(OWN)/masks_rect_fault.def; \
	! cmp -s $(RESULTS)/6_final.def $(OWN)/masks_rect_fault.def
	! $(PYTHON_EXE) scripts/mask_diff.py $(RESULTS)/6_final.def $(OWN)/masks_rect_fault.def --held "$(HELD_MASKS)" \
		> $(OWN)/masks_rect_fault.log
	grep -q "^FAIL held masks changed: Metal5$$" $(OWN)/masks_rect_fault.log
	@echo "mask comparison failed on the grown Metal5 patch"
