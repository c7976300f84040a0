# ==========================================================================
# handoff.mk : hand-off views and clock report of the final block
# ==========================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

HANDOFF_SESSION := $(BUILD)/final.odb flow/handoff.tcl $(SETTINGS)
HANDOFF_TIMING  := $(HANDOFF_SESSION) $(SDC) /opt/signoff/sdc.tcl

HANDOFF_LAYOUT  := $(addprefix $(HANDOFF)/,mlseg.lef mlseg.v mlseg_pg.v)
HANDOFF_COPIES  := $(addprefix $(HANDOFF)/,mlseg.gds mlseg_synth.v mlseg_scan_chains.tsv)
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mlseg_$(corner).spef)
HANDOFF_LIB     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mlseg_$(corner).lib)
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/mlseg_$(mode).sdc)
HANDOFF_VIEWS   := $(HANDOFF_LAYOUT) $(HANDOFF_COPIES) $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC)

.PHONY: handoff clock-report clock-report-demo

# Every session takes $(THREADS) threads, so the views are built one after
# another, even under make -j.
.NOTPARALLEL: handoff clock-report clock-report-demo

handoff: $(HANDOFF_VIEWS)

# A session variable left in the caller's environment would turn one kind
# of session into another, so none is passed on.
unexport HANDOFF_VIEW HANDOFF_CORNER HANDOFF_MODE CLOCK_CORNER

# $(call handoff_session,LOG,VARIABLES)
define handoff_session
	@mkdir -p $(LOGS)
	$(2) $(OPENROAD) flow/handoff.tcl > $(LOGS)/$(1).log 2>&1 \
	    || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

# --------------------------------------------------------------------------
# Layout and netlists
# --------------------------------------------------------------------------

$(HANDOFF_LAYOUT) &: $(HANDOFF_SESSION)
	$(call handoff_session,handoff_layout,HANDOFF_VIEW=layout)

$(HANDOFF)/mlseg.gds: $(BUILD)/final.gds
$(HANDOFF)/mlseg_synth.v: $(BUILD)/synth.v
$(HANDOFF)/mlseg_scan_chains.tsv: $(BUILD)/scan_chains.tsv

$(HANDOFF_COPIES):
	@mkdir -p $(HANDOFF)
	cp $< $@.tmp && mv $@.tmp $@

# --------------------------------------------------------------------------
# Parasitics, timing models and constraints
# --------------------------------------------------------------------------

$(HANDOFF_SPEF): $(HANDOFF)/mlseg_%.spef: $(HANDOFF_SESSION)
	$(call handoff_session,handoff_spef_$*,HANDOFF_VIEW=spef HANDOFF_CORNER=$*)

$(HANDOFF_LIB): $(HANDOFF)/mlseg_%.lib: $(HANDOFF)/mlseg_%.spef $(HANDOFF_TIMING)
	$(call handoff_session,handoff_lib_$*,HANDOFF_VIEW=liberty HANDOFF_CORNER=$*)

$(HANDOFF_SDC): $(HANDOFF)/mlseg_%.sdc: $(HANDOFF_SPEF) $(HANDOFF_TIMING)
	$(call handoff_session,handoff_sdc_$*,HANDOFF_VIEW=sdc HANDOFF_MODE=$*)

# --------------------------------------------------------------------------
# Clock report
# --------------------------------------------------------------------------

CLOCK_CORNERS := slow fast

clock-report: $(BUILD)/final.odb $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF)/mlseg_$(corner).spef)
	@mkdir -p $(LOGS)
	@for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner $(OPENROAD) scripts/report_clock.tcl > $(LOGS)/clock_$$corner.log 2>&1 \
	        || { tail -30 $(LOGS)/clock_$$corner.log; exit 1; }; \
	    cat $(BUILD)/reports/clock_$$corner.txt; \
	done

# Shows that the report fails on a copy of the final database in which the
# first leaf buffer found has lost its input. The copy, its logs and any
# report stay in CLOCK_DEMO.
CLOCK_DEMO ?= $(BUILD)/demo/clock

define CLOCK_DEMO_CUT
source flow/clock_tree.tcl
read_db $(BUILD)/final.odb
foreach net [[ord::get_db_block] getNets] {
    if {[$$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $$net]
    if {$$driver eq "NULL" || ![is_tree_buffer [$$driver getInst]]} continue
    set leaf 1
    foreach iterm [$$net getITerms] {
        if {$$iterm ne $$driver && [is_tree_cell [$$iterm getInst]]} { set leaf 0 }
    }
    if {!$$leaf} continue
    set buffer [$$driver getInst]
    [clock_input $$buffer] disconnect
    puts "Leaf buffer cut off: [$$buffer getName]"
    write_db $(CLOCK_DEMO)/final.odb
    break
}
endef
export CLOCK_DEMO_CUT

clock-report-demo: $(BUILD)/final.odb $(HANDOFF)/mlseg_slow.spef
	@rm -rf $(CLOCK_DEMO) && mkdir -p $(CLOCK_DEMO)/handoff
	@ln -s $(abspath $(HANDOFF)/mlseg_slow.spef) $(CLOCK_DEMO)/handoff/mlseg_slow.spef
	@printf '%s\n' "$$CLOCK_DEMO_CUT" > $(CLOCK_DEMO)/cut_leaf.tcl
	@openroad -threads $(THREADS) -no_splash -exit $(CLOCK_DEMO)/cut_leaf.tcl > $(CLOCK_DEMO)/cut_leaf.log 2>&1 \
	    || { tail -20 $(CLOCK_DEMO)/cut_leaf.log; exit 1; }
	@buffer=$$(sed -n 's/^Leaf buffer cut off: //p' $(CLOCK_DEMO)/cut_leaf.log); \
	[ -n "$$buffer" ] || { echo "clock-report-demo: no leaf buffer found"; exit 1; }; \
	echo "clock-report-demo: $$buffer cut off its tree"; \
	if CLOCK_CORNER=slow FLOW_BUILD=$(CLOCK_DEMO) FLOW_THREADS=$(THREADS) openroad -threads $(THREADS) -no_splash \
	    -exit scripts/report_clock.tcl > $(CLOCK_DEMO)/clock_slow.log 2>&1; then \
	    echo "clock-report-demo: the report passed a tree with a cut leaf"; exit 1; \
	fi; \
	if ! grep "unreached tree cells" $(CLOCK_DEMO)/clock_slow.log | grep -qF "$$buffer"; then \
	    tail -5 $(CLOCK_DEMO)/clock_slow.log; \
	    echo "clock-report-demo: the report failed, but not on $$buffer"; exit 1; \
	fi; \
	grep "unreached tree cells" $(CLOCK_DEMO)/clock_slow.log; \
	echo "clock-report-demo: the report failed on the cut leaf, as it must"
