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

.PHONY: handoff clock-report

# Every session takes $(THREADS) threads, so the views are built one after
# another, even under make -j.
.NOTPARALLEL: handoff clock-report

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
