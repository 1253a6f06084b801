# Chalawan-LBT build: RTL to layout through ORFS, sign-off and own checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/chalawan_lbt.toml

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/chalawan_lbt/base
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/chalawan_lbt/base
PLACED := $(WORK_HOME)/placed.odb

# ORFS runs from the project root, so that the SDC sources its parts by
# relative path as sign-off does.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	PROJECT_DIR=$(CURDIR) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	NUM_CORES=$(NUM_CORES)

export TMPDIR := /tmp

.PHONY: all synth floorplan place cts route gds placed-report routed-report check-floorplan \
	check-floorplan-selftest early ci clean-flow

all: place

build:
	mkdir -p $(WORK_HOME)

# Flow stages
synth floorplan place cts route: | build
	$(ORFS) $@

gds: | build
	$(ORFS) finish

$(PLACED): place
	cp -p $(RESULTS)/3_place.odb $@

# Timing, area and pictures of the placed design
placed-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

# Pictures of the routed design of the last make gds, which it leaves as it
# is: ORFS streams the GDS again on every finish.
routed-report: | build
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl RUN_LOG_NAME_STEM=routed_report

# Own floorplan and scan check, and its run on a faulty copy
CHECK_FLOORPLAN = openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(PLACED)
	CHECK_DB=$(PLACED) CHECK_SETTINGS="flow/floorplan.mk flow/route.mk" $(CHECK_FLOORPLAN)

check-floorplan-selftest: $(PLACED)
	FAULT_IN=$(PLACED) FAULT_OUT=$(WORK_HOME)/faulty.odb openroad -exit -no_init scripts/check_floorplan_fault.tcl
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal2/' flow/route.mk > $(WORK_HOME)/faulty_route.mk
	! CHECK_DB=$(WORK_HOME)/faulty.odb CHECK_SETTINGS="flow/floorplan.mk $(WORK_HOME)/faulty_route.mk" \
		$(CHECK_FLOORPLAN) > $(WORK_HOME)/faulty_check.log
	for item in "history bank orientation" "pin sides" "notch instances" "routing layers" "frozen outline"; do \
		grep -q "^FAIL $$item" $(WORK_HOME)/faulty_check.log || { echo "no failure on $$item"; exit 1; }; \
	done
	@echo "check_floorplan failed on each planted fault"
	OUTLINE_DB=$(RESULTS)/1_synth.odb openroad -exit -no_init scripts/outline_fault.tcl > $(WORK_HOME)/outline_fault.log 2>&1 || true
	grep -q "FLW-0902" $(WORK_HOME)/outline_fault.log || { echo "no FLW-0902 on a netlist over the frozen outline"; exit 1; }
	@echo "outline.tcl stopped on a netlist over the frozen outline"

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

ci: | build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) $(PLACED)
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(PLACED)

# Own checks beside sign-off, and the whole sign-off from a clean checkout
include scripts/signoff.mk
-include scripts/views.mk
-include eco/eco.mk
-include flow/eco.mk

.PHONY: signoff signoff-base signoff-rev
# Once the base is routed, three branches run side by side, each with its log
# under build/logs: the base's own checks, planted faults and sign-off run;
# ECO two's views, own checks and sign-off run once make eco2 has ended; and
# ECO one (built on ECO two) with its views, own checks and sign-off run.
# Each branch runs every step and fails if any failed; so does make signoff.
SIGNOFF_LOGS := $(CURDIR)/build/logs

signoff: gds
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) signoff-base > $(SIGNOFF_LOGS)/signoff_base.log 2>&1 & base=$$!; \
	if $(MAKE) eco2 > $(SIGNOFF_LOGS)/eco2_build.log 2>&1; then \
		$(MAKE) signoff-rev REV=eco2 > $(SIGNOFF_LOGS)/signoff_eco2.log 2>&1 & eco2=$$!; \
		{ $(MAKE) eco > $(SIGNOFF_LOGS)/eco_build.log 2>&1 && \
			$(MAKE) signoff-rev REV=eco > $(SIGNOFF_LOGS)/signoff_eco.log 2>&1; } || status=1; \
		wait $$eco2 || status=1; \
	else \
		echo "make eco2 failed: $(SIGNOFF_LOGS)/eco2_build.log"; status=1; \
	fi; \
	wait $$base || status=1; \
	for log in signoff_base signoff_eco2 signoff_eco; do \
		test -f $(SIGNOFF_LOGS)/$$log.log || continue; \
		echo "== $$log (build/logs/$$log.log)"; \
		grep -E "^(SIGNOFF|FAIL|PASS|CLOCK|VIEWS)|make(\[[0-9]+\])?: \*\*\*" $(SIGNOFF_LOGS)/$$log.log || true; \
	done; \
	exit $$status

signoff-base:
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-selftest || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-rev:
	test -n "$(REV)"
	status=0; \
	results=$(CURDIR)/build/eco/$(REV)/results/ihp-sg13g2/chalawan_lbt/$(REV); \
	$(MAKE) views VIEWS_REVISION=$(REV) VIEWS_RESULTS=$$results || status=1; \
	$(MAKE) own-checks-eco REV=$(REV) || status=1; \
	signoff run signoff/chalawan_lbt-$(REV).toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status
