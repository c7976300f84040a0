# ==========================================================================
# metal.mk : stepping 1 of revision 1, the metal-only fix
# ==========================================================================

METAL_BUILD  := build/metal
METAL_SRC    := $(METAL_BUILD)/src
METAL_DESIGN := eco/design_metal.json
METAL_CONFIG := signoff/mlseg_metal.toml

METAL_RTL_PATCH ?= eco/metal_rtl.patch
METAL_TB_PATCH  ?= eco/metal_tb.patch

# Read only when the design file exists, so that a make without it stays
# quiet and metal-src can name what is missing.
METAL_RTL := $(if $(wildcard $(METAL_DESIGN)),$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))'))

.PHONY: metal-src metal-function metal-xcheck

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# Both patches apply to the base's rtl and tb exactly. A hunk that needs
# fuzz or is already applied fails, as does a missing patch or design file.
metal-src:
	@rm -rf $(METAL_SRC) $(METAL_SRC).tmp
	@mkdir -p $(METAL_SRC).tmp
	@cp -r rtl tb $(METAL_SRC).tmp/
	@test -f $(METAL_RTL_PATCH) || { echo "metal-src: no $(METAL_RTL_PATCH)"; exit 1; }
	@test -f $(METAL_TB_PATCH) || { echo "metal-src: no $(METAL_TB_PATCH)"; exit 1; }
	@test -f $(METAL_DESIGN) || { echo "metal-src: no $(METAL_DESIGN)"; exit 1; }
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC).tmp/rtl < $(METAL_RTL_PATCH)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC).tmp/tb < $(METAL_TB_PATCH)
	@for file in $(METAL_SRC).tmp/rtl/*.sv; do \
	    case " $(METAL_RTL) " in \
	        *" $(METAL_SRC)/rtl/$${file##*/} "*) ;; \
	        *) echo "metal-src: rtl/$${file##*/} is not listed in $(METAL_DESIGN)"; exit 1;; \
	    esac; \
	done
	@mv $(METAL_SRC).tmp $(METAL_SRC)
	@for file in $(METAL_RTL); do \
	    test -f $$file || { echo "metal-src: $$file is listed in $(METAL_DESIGN) but missing"; exit 1; }; \
	done
	@echo "metal-src: $(METAL_SRC) patched"

# --------------------------------------------------------------------------
# Bench and four-state reset check
# --------------------------------------------------------------------------

metal-function: metal-src
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(THREADS) --out $(CI_BUILD)/metal_function

# The stepping is checked as revision 1, stepping 1, with the base's file list.
metal-xcheck: metal-src
	scripts/run_xcheck.sh $(METAL_SRC)/rtl build/verif/xcheck_metal 1 1

# --------------------------------------------------------------------------
# Synthesis of the stepping's RTL
# --------------------------------------------------------------------------

# Sign-off proves the changed netlist against this synthesis. The layout
# itself starts from revision 1's final database.
METAL_THREADS ?= 4
METAL_MAKE    := $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) BASE_BUILD=$(BASE_BUILD) THREADS=$(METAL_THREADS)
METAL_VERILOG := VERILOG_FILES="$(abspath $(METAL_RTL))"
METAL_SYNTH_RUN = $(ORFS_MAKE) $(METAL_VERILOG) clean_synth && $(ORFS_MAKE) $(METAL_VERILOG) synth && \
                  cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/synth.odb && \
                  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v

.PHONY: metal-synth metal-stage-synth metal-flow metal-layout metal-stage-edit metal-stage-route metal-stage-final \
        metal-scan-sim metal-mask-diff metal-signoff metal-checks

metal-synth: metal-src
	@$(METAL_MAKE) metal-stage-synth

metal-stage-synth:
	$(call stage,synth,$(METAL_DESIGN) $(METAL_RTL) flow/config.mk,$(METAL_SYNTH_RUN))

# --------------------------------------------------------------------------
# Metal-only change
# --------------------------------------------------------------------------

# Spare groups that the change draws on, each list in order of preference:
# the register file's group and the stage 1 groups below it for the register
# decodes and the read data, and the output-port groups nearest the label
# pins, then the stage 4 and 5 groups beside them, for the stall flag, and
# spine groups half way for the buffers of the two signals that cross.
METAL_GROUPS := METAL_REGS_GROUPS="spare_regs_0 spare_stage1_2 spare_stage1_1 spare_stats_0 spare_stage1_0 spare_spine_1" \
                METAL_STATUS_GROUPS="spare_stage1_2 spare_regs_0 spare_stage1_1 spare_stats_0 spare_stage1_0 spare_spine_1" \
                METAL_STALL_GROUPS="spare_out_2 spare_out_1 spare_out_0 spare_stage4_3 spare_stage5_0" \
                METAL_CLEAR_GROUPS="spare_out_1 spare_out_2 spare_out_0 spare_stage4_3 spare_stage5_0" \
                METAL_MID_GROUPS="spare_spine_4 spare_spine_3 spare_spine_5"

metal-flow: metal-synth
	@$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) final
	@$(MAKE) --no-print-directory metal-layout

# The stepping's layout from a base that is already built, without asking
# make for the base's stages.
metal-layout:
	@test -f $(BASE_BUILD)/final.odb || { echo "metal-layout: no $(BASE_BUILD)/final.odb"; exit 1; }
	@$(METAL_MAKE) metal-stage-final
	@$(METAL_MAKE) gds GDS_STAGE=final
	@cp $(BASE_BUILD)/scan_chains.tsv $(METAL_BUILD)/scan_chains.tsv

metal-stage-edit:
	$(call stage,metal_edit,$(BASE_BUILD)/final.odb flow/metal_eco.tcl flow/metal.mk $(SETTINGS),\
	    METAL_BASE=$(BASE_BUILD)/final.odb $(METAL_GROUPS) $(OPENROAD) flow/metal_eco.tcl)

metal-stage-route: metal-stage-edit
	$(call stage,metal_route,$(BUILD)/metal_edit.odb flow/metal_route.tcl flow/antenna.tcl flow/diode_strips.tcl $(SETTINGS),\
	    $(OPENROAD) flow/metal_route.tcl)

# The final stage takes the routed nets' wires into the edited database, so
# that every other net keeps revision 1's wire exactly.
metal-stage-final: metal-stage-route
	$(call stage,final,$(BUILD)/metal_route.odb flow/metal_final.tcl flow/antenna.tcl flow/diode_strips.tcl $(SETTINGS),$(OPENROAD) flow/metal_final.tcl)

# --------------------------------------------------------------------------
# Checks of the stepping
# --------------------------------------------------------------------------

# The change leaves the scan chains as they are, so the stepping keeps a
# copy of the base's chain file.
metal-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(METAL_BUILD)/final.v \
	    SCAN_CHAINS=$(METAL_BUILD)/scan_chains.tsv SCAN_BUILD=build/verif/scan_metal

metal-mask-diff:
	@$(MAKE) --no-print-directory BUILD=$(METAL_BUILD) mask-diff MASK_OLD=$(BASE_BUILD)/final.gds \
	    MASK_NEW=$(METAL_BUILD)/final.gds

METAL_SIGNOFF_BUILD := build/signoff/mlseg_metal

metal-signoff: metal-flow
	@$(MAKE) --no-print-directory metal-checks

metal-checks:
	@status=0; \
	echo "metal antenna-deck: running beside the checks, log $(METAL_BUILD)/logs/antenna_deck.log"; \
	mkdir -p $(METAL_BUILD)/logs; \
	$(METAL_MAKE) antenna-deck > $(METAL_BUILD)/logs/antenna_deck.log 2>&1 & deck=$$!; \
	$(METAL_MAKE) layout-checks || status=1; \
	$(MAKE) --no-print-directory metal-mask-diff || status=1; \
	$(MAKE) --no-print-directory metal-scan-sim || status=1; \
	$(MAKE) --no-print-directory metal-xcheck || status=1; \
	signoff run $(METAL_CONFIG) -j $(METAL_THREADS) --out $(METAL_SIGNOFF_BUILD) || status=1; \
	rerouted=$$(python3 -c 'import json, sys; print(int(json.load(open(sys.argv[1]))["figures"]["nets_rerouted"]))' \
	    $(METAL_SIGNOFF_BUILD)/report.json) && changed=$$(grep -c . $(METAL_BUILD)/metal_nets.txt) && \
	    echo "metal-signoff: sign-off counts $$rerouted nets rerouted, the change $$changed" && \
	    [ "$$rerouted" -eq "$$changed" ] || { echo "metal-signoff: nets rerouted beyond the change"; status=1; }; \
	if wait $$deck; then tail -1 $(METAL_BUILD)/logs/antenna_deck.log; \
	else echo "metal antenna-deck: failed"; tail -30 $(METAL_BUILD)/logs/antenna_deck.log; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "metal-signoff: at least one part failed"; fi; \
	exit $$status
