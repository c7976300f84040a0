# ==========================================================================
# final.mk : final revision, the base with the final RTL drop
# ==========================================================================

FINAL_BUILD  := build/final
FINAL_SRC    := $(FINAL_BUILD)/src
FINAL_DESIGN := eco/design_final.json
FINAL_CONFIG := signoff/mlseg_final.toml

# The base's database that the final revision starts from
BASE_BUILD ?= $(BUILD)

FINAL_RTL_PATCH ?= eco/rtl.patch
FINAL_TB_PATCH  ?= eco/tb.patch

FINAL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FINAL_DESIGN)"))["files"]))')

# Stages of the final revision run in a make of their own on its build
# folder. The base's floorplan target is marked old there, so that only
# flow/floorplan_final.tcl writes the final revision's floorplan.
# Its stages always run at FINAL_THREADS, whatever the base's own stages
# beside them use, so that two builds can be compared stage by stage.
FINAL_THREADS ?= 6
FINAL_MAKE := $(MAKE) --no-print-directory BUILD=$(FINAL_BUILD) BASE_BUILD=$(BASE_BUILD) FINAL_SHARE=0 \
              THREADS=$(FINAL_THREADS)
FINAL_RUN  := $(FINAL_MAKE) -o floorplan

.PHONY: final-src final-synth final-floorplan final-flow final-stage-synth final-stage-floorplan \
        final-layout-checks final-check-floorplan final-check-floorplan-demo final-regions \
        loop-slack final-scan-sim final-xcheck final-function final-signoff ci-final

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# A patch must apply exactly. A hunk that needs fuzz or is already applied
# fails, as does a missing patch file.
final-src:
	@rm -rf $(FINAL_SRC) $(FINAL_SRC).tmp
	@mkdir -p $(FINAL_SRC).tmp
	@cp -r rtl tb $(FINAL_SRC).tmp/
	@test -f $(FINAL_RTL_PATCH) || { echo "final-src: no $(FINAL_RTL_PATCH)"; exit 1; }
	@test -f $(FINAL_TB_PATCH) || { echo "final-src: no $(FINAL_TB_PATCH)"; exit 1; }
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC).tmp/rtl < $(FINAL_RTL_PATCH)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC).tmp/tb < $(FINAL_TB_PATCH)
	@for file in $(FINAL_SRC).tmp/rtl/*.sv; do \
	    case " $(FINAL_RTL) " in \
	        *" $(FINAL_SRC)/rtl/$${file##*/} "*) ;; \
	        *) echo "final-src: rtl/$${file##*/} is not listed in $(FINAL_DESIGN)"; exit 1;; \
	    esac; \
	done
	@mv $(FINAL_SRC).tmp $(FINAL_SRC)
	@for file in $(FINAL_RTL); do \
	    test -f $$file || { echo "final-src: $$file is listed in $(FINAL_DESIGN) but missing"; exit 1; }; \
	done
	@echo "final-src: $(FINAL_SRC) patched"

# --------------------------------------------------------------------------
# Synthesis and floorplan
# --------------------------------------------------------------------------

# The base's ORFS configuration reads design.json, so the final build passes
# the patched files on the command line, which takes precedence over it.
FINAL_VERILOG   := VERILOG_FILES="$(abspath $(FINAL_RTL))"
FINAL_SYNTH_RUN  = $(ORFS_MAKE) $(FINAL_VERILOG) clean_synth && $(ORFS_MAKE) $(FINAL_VERILOG) synth && \
                   cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/synth.odb && \
                   cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v

final-synth: final-src
	@$(FINAL_MAKE) final-stage-synth

final-floorplan: final-synth
	@$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) floorplan
	@$(FINAL_MAKE) final-stage-floorplan

final-stage-synth:
	$(call stage,synth,$(FINAL_DESIGN) $(FINAL_RTL) flow/config.mk,$(FINAL_SYNTH_RUN))

final-stage-floorplan:
	$(call stage,floorplan,$(BUILD)/synth.odb $(BASE_BUILD)/floorplan.odb flow/floorplan_final.tcl $(SETTINGS),\
	    BASE_FLOORPLAN=$(BASE_BUILD)/floorplan.odb $(OPENROAD) flow/floorplan_final.tcl)

# --------------------------------------------------------------------------
# Later stages
# --------------------------------------------------------------------------

# final-place, for example, runs the base's scripts from scan to place on
# the final build folder.
FINAL_STAGES := scan pdn spare global_place stitch place cts global_route detailed_route route eco \
                report check-constraints

.PHONY: $(addprefix final-,$(FINAL_STAGES))

$(addprefix final-,$(FINAL_STAGES)): final-floorplan
	@$(FINAL_RUN) $(@:final-%=%)

# Final database and GDS. The base's picture is left alone.
final-flow: final-floorplan
	@$(FINAL_RUN) final gds-check

final-layout-checks:
	@$(FINAL_RUN) layout-checks

# --------------------------------------------------------------------------
# Floorplan against the base
# --------------------------------------------------------------------------

# Both databases are read at the same stage. Every stage from pdn on holds
# the keep-out, the macros and the grid.
COMPARE_STAGE ?= final
FINAL_DEMO    := $(FINAL_BUILD)/demo

# Chains are checked only where they are stitched.
PRE_STITCH_STAGES := floorplan scan pdn spare global_place
CHECK_CHAINS      := $(if $(filter $(COMPARE_STAGE),$(PRE_STITCH_STAGES)),0,1)

final-check-floorplan:
	@mkdir -p $(FINAL_BUILD)/logs
	CHECK_DB=$(FINAL_BUILD)/$(COMPARE_STAGE).odb CHECK_BASE=$(BASE_BUILD)/$(COMPARE_STAGE).odb CHECK_FINAL_SHARE=0 \
	    CHECK_CHAINS=$(CHECK_CHAINS) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(FINAL_BUILD)/logs/check_floorplan_compare.log | sed -n '/^Check /,$$p'

define MOVE_MACRO_TCL
read_db $$::env(MOVE_IN)
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$$a getName] [$$b getName]}}} [$$block getInsts]] {
    if {![[$$inst getMaster] isBlock]} continue
    lassign [$$inst getOrigin] x y
    $$inst setPlacementStatus PLACED
    $$inst setOrigin [expr {$$x + 10 * [$$block getDbUnitsPerMicron]}] $$y
    $$inst setPlacementStatus LOCKED
    puts "Moved [$$inst getName] 10 um east"
    break
}
write_db $$::env(MOVE_OUT)
endef

$(FINAL_DEMO):
	@mkdir -p $@

$(FINAL_DEMO)/move_macro.tcl: flow/final.mk | $(FINAL_DEMO)
	$(file >$@,$(MOVE_MACRO_TCL))

# Shows that the comparison fails on a copy of the final database in which
# one macro has moved 10 um.
final-check-floorplan-demo: $(FINAL_DEMO)/move_macro.tcl
	@mkdir -p $(FINAL_BUILD)/logs
	MOVE_IN=$(FINAL_BUILD)/$(COMPARE_STAGE).odb MOVE_OUT=$(FINAL_DEMO)/moved.odb \
	    openroad -no_splash -exit $(FINAL_DEMO)/move_macro.tcl > $(FINAL_BUILD)/logs/move_macro.log 2>&1
	@grep "^Moved" $(FINAL_BUILD)/logs/move_macro.log
	@if CHECK_DB=$(FINAL_DEMO)/moved.odb CHECK_BASE=$(BASE_BUILD)/$(COMPARE_STAGE).odb CHECK_CHAINS=$(CHECK_CHAINS) \
	        $(OPENROAD) scripts/check_floorplan.tcl > $(FINAL_BUILD)/logs/check_floorplan_demo.log 2>&1; then \
	    echo "final-check-floorplan-demo: the check passed a moved macro"; exit 1; \
	fi
	@grep -q "^base macros .*FAIL$$" $(FINAL_BUILD)/logs/check_floorplan_demo.log || \
	    { echo "final-check-floorplan-demo: the check failed, but not on the macros"; exit 1; }
	@grep -E "^  (base|final) only|^base macros|check\(s\) failed" $(FINAL_BUILD)/logs/check_floorplan_demo.log
	@echo "final-check-floorplan-demo: the check failed on the moved macro, as it must"

# --------------------------------------------------------------------------
# Stage regions and decision loop
# --------------------------------------------------------------------------

# Each relabel stage's region, as the floorplan check measures it, at or
# below 65% on the final revision's own cells, with no share added. The
# check's other rows are judged elsewhere.
REGION_STAGE ?= final

final-regions:
	@mkdir -p $(FINAL_BUILD)/logs
	@CHECK_DB=$(FINAL_BUILD)/$(REGION_STAGE).odb CHECK_FINAL_SHARE=0 $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FINAL_BUILD)/logs/regions_$(REGION_STAGE).log 2>&1 || true
	@awk -v db=$(FINAL_BUILD)/$(REGION_STAGE).odb ' \
	    /^stage [0-9]+ region/ { print; rows++; if ($$NF == "FAIL") failed++ } \
	    END { \
	        if (!rows) { print "final-regions: no stage region in the check of " db; exit 1 } \
	        if (failed) { print "final-regions: " failed " region(s) over 65%"; exit 1 } \
	        print "final-regions: " rows " stage regions at or below 65%" }' \
	    $(FINAL_BUILD)/logs/regions_$(REGION_STAGE).log

# Slack of the decision loop at the slow corner, base and final revision
LOOP_STAGE     ?= final
LOOP_MIN_SLACK ?= 0.0

loop-slack:
	@status=0; \
	for build in $(BASE_BUILD) $(FINAL_BUILD); do \
	    mkdir -p $$build/logs; \
	    LOOP_STAGE=$(LOOP_STAGE) LOOP_MIN_SLACK=$(LOOP_MIN_SLACK) FINAL_SOURCE=$(FINAL_SOURCE) \
	    FLOW_BUILD=$$build FLOW_THREADS=$(THREADS) \
	        openroad -threads $(THREADS) -no_splash -exit scripts/report_loop.tcl \
	        > $$build/logs/loop_$(LOOP_STAGE).log 2>&1 || status=1; \
	    sed -n '/^Decision loop/,/^Worst loop slack/p' $$build/logs/loop_$(LOOP_STAGE).log; \
	    grep -q "^Worst loop slack" $$build/logs/loop_$(LOOP_STAGE).log || tail -5 $$build/logs/loop_$(LOOP_STAGE).log; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Scan shift and four-state reset on the final revision
# --------------------------------------------------------------------------

final-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_BUILD)/final.v \
	    SCAN_CHAINS=$(FINAL_BUILD)/scan_chains.tsv SCAN_BUILD=build/verif/scan_final

FINAL_XCHECK_DEMO := build/verif/xcheck_final_demo

.PHONY: final-xcheck-demo

final-xcheck: final-src
	scripts/run_xcheck.sh $(FINAL_SRC)/rtl build/verif/xcheck_final 2

# The same check on a copy of the final RTL in which UNRELIABLE_COUNT has
# lost its reset. The target passes only if the check fails on a read of it.
final-xcheck-demo: final-src
	@rm -rf $(FINAL_XCHECK_DEMO) && mkdir -p $(FINAL_XCHECK_DEMO)/rtl
	@cp $(FINAL_SRC)/rtl/*.sv $(FINAL_XCHECK_DEMO)/rtl/
	@sed -i "s/unreliable_count <= 17'd0;/unreliable_count <= unreliable_count;/" \
	    $(FINAL_XCHECK_DEMO)/rtl/mlseg_out_port.sv
	@if cmp -s $(FINAL_SRC)/rtl/mlseg_out_port.sv $(FINAL_XCHECK_DEMO)/rtl/mlseg_out_port.sv; then \
	    echo "final-xcheck-demo: the UNRELIABLE_COUNT reset was not found in mlseg_out_port.sv"; exit 1; \
	fi
	@if scripts/run_xcheck.sh $(FINAL_XCHECK_DEMO)/rtl $(FINAL_XCHECK_DEMO)/run 2; then \
	    echo "final-xcheck-demo: the check passed an UNRELIABLE_COUNT without reset"; exit 1; \
	fi
	@grep -qi "read of 1c: [0-9a-f]*x" $(FINAL_XCHECK_DEMO)/run/run.log || \
	    { echo "final-xcheck-demo: the check failed, but not on UNRELIABLE_COUNT"; exit 1; }
	@echo "final-xcheck-demo: the check failed on the UNRELIABLE_COUNT without reset, as it must"

# --------------------------------------------------------------------------
# Sign-off of the final revision
# --------------------------------------------------------------------------

FINAL_SIGNOFF_BUILD := build/signoff/mlseg_final

final-signoff: final-flow
	@$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) final
	@status=0; \
	echo "final antenna-deck: running beside the checks, log $(FINAL_BUILD)/logs/antenna_deck.log"; \
	$(FINAL_RUN) antenna-deck > $(FINAL_BUILD)/logs/antenna_deck.log 2>&1 & deck=$$!; \
	$(FINAL_MAKE) stage-record || status=1; \
	$(FINAL_MAKE) spare-report || status=1; \
	$(FINAL_RUN) acceptance-demo || status=1; \
	$(MAKE) --no-print-directory final-layout-checks || status=1; \
	$(MAKE) --no-print-directory final-check-floorplan COMPARE_STAGE=final || status=1; \
	$(MAKE) --no-print-directory final-regions REGION_STAGE=final || status=1; \
	$(MAKE) --no-print-directory loop-slack LOOP_STAGE=final || status=1; \
	$(MAKE) --no-print-directory final-scan-sim || status=1; \
	$(MAKE) --no-print-directory final-xcheck || status=1; \
	signoff run $(FINAL_CONFIG) -j $(THREADS) --out $(FINAL_SIGNOFF_BUILD) || status=1; \
	if wait $$deck; then tail -1 $(FINAL_BUILD)/logs/antenna_deck.log; \
	else echo "final antenna-deck: failed"; tail -30 $(FINAL_BUILD)/logs/antenna_deck.log; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "final-signoff: at least one part failed"; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

final-function: final-src
	signoff run $(FINAL_CONFIG) --only lock,design,bench -j $(THREADS) --out $(CI_BUILD)/final_function

# Through global placement, with the floorplan compared at the grid stage
ci-final: final-function final-global_place
	@$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) pdn
	@$(MAKE) --no-print-directory final-check-floorplan COMPARE_STAGE=pdn
	@$(MAKE) --no-print-directory final-xcheck
	@$(MAKE) --no-print-directory final-xcheck-demo
