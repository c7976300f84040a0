# ==========================================================================
# Makefile : mlseg physical flow through placement
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
LOGS      := $(BUILD)/logs

OPENROAD := FLOW_BUILD=$(BUILD) openroad -threads 8 -no_splash -exit

ORFS_WORK    := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/mlseg/base
ORFS_MAKE    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=8

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/mlseg_func.sdc constraints/mlseg_shift.sdc constraints/mlseg_ports.sdc
SETTINGS := flow/settings.tcl

.PHONY: synth floorplan scan pdn global_place place report check-constraints \
        check-floorplan check-floorplan-demo ci-flow clean-flow

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# $(call stage,NAME,INPUTS,COMMAND) runs COMMAND unless $(BUILD)/NAME.odb
# exists and the md5 sums of INPUTS equal those of its last run.
define stage
	@mkdir -p $(LOGS)
	@sum=$$(md5sum $(2) | md5sum | cut -c1-32); \
	if [ -f $(BUILD)/$(1).odb ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).md5 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log $(LOGS)/$(1).log"; \
	    rm -f $(BUILD)/$(1).md5; \
	    ( $(3) ) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	    echo $$sum > $(BUILD)/$(1).md5; \
	fi
endef

# --------------------------------------------------------------------------
# Synthesis (ORFS)
# --------------------------------------------------------------------------

SYNTH_RUN = $(ORFS_MAKE) clean_synth && $(ORFS_MAKE) synth && \
            cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/synth.odb && \
            cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v

synth:
	$(call stage,synth,design.json $(RTL) flow/config.mk,$(SYNTH_RUN))

# --------------------------------------------------------------------------
# Physical stages
# --------------------------------------------------------------------------

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.odb flow/floorplan.tcl $(SETTINGS),$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan.odb flow/scan.tcl $(SETTINGS),$(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/scan.odb flow/pdn.tcl $(SETTINGS),$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call stage,global_place,$(BUILD)/pdn.odb flow/global_place.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call stage,place,$(BUILD)/global_place.odb flow/place.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/place.tcl)

report: place
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/report.tcl > $(LOGS)/report.log 2>&1 || { tail -30 $(LOGS)/report.log; exit 1; }
	@echo "report: $(BUILD)/reports/place_timing.rpt"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check-constraints: place
	@mkdir -p $(LOGS)
	for mode in func shift; do \
	    CHECK_DB=$(BUILD)/place.odb CHECK_MODE=$$mode $(OPENROAD) flow/check_constraints.tcl \
	        2>&1 | tee $(LOGS)/check_constraints_$$mode.log | grep "^$$mode:" || exit 1; \
	done

check-floorplan: place
	@mkdir -p $(LOGS)
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log | sed -n '/^Check /,$$p'

# Shows that the check fails on a copy of the database with a macro flipped.
check-floorplan-demo: place
	@mkdir -p $(LOGS) $(BUILD)/demo
	FLIP_IN=$(BUILD)/place.odb FLIP_OUT=$(BUILD)/demo/flipped.odb $(OPENROAD) flow/flip_macro.tcl \
	    > $(LOGS)/flip_macro.log 2>&1
	@if CHECK_DB=$(BUILD)/demo/flipped.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(LOGS)/check_floorplan_demo.log 2>&1; then \
	    echo "check-floorplan-demo: the check passed a flipped macro"; exit 1; \
	fi
	@grep -A1 -E "^macro orientation|check\(s\) failed" $(LOGS)/check_floorplan_demo.log
	@echo "check-floorplan-demo: the check failed on the flipped macro, as it must"

ci-flow: place report check-constraints check-floorplan

clean-flow:
	rm -rf $(BUILD)

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

CI_BUILD := build/ci

.PHONY: ci ci-function ci-model ci-early

ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --output $(CI_BUILD)/cases > /dev/null
	diff -r -q tests/cases $(CI_BUILD)/cases

ci-function:
	signoff run signoff/mlseg.toml --only lock,design,bench,mutants -j 8 --out $(CI_BUILD)/function

ci-early: ci-flow
	signoff run signoff/mlseg.toml --early $(BUILD)/place.odb -j 8 --out $(CI_BUILD)/early
