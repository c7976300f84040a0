# ==========================================================================
# Makefile : mlseg physical flow from RTL to GDS
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
LOGS      := $(BUILD)/logs

# Builds are compared stage by stage at one thread count, so it is fixed
# per build.
THREADS   ?= 8
OPENROAD := FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) openroad -threads $(THREADS) -no_splash -exit

ORFS_WORK    := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/mlseg/base
ORFS_MAKE    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/mlseg_func.sdc constraints/mlseg_shift.sdc constraints/mlseg_ports.sdc
SETTINGS := flow/settings.tcl

.PHONY: synth floorplan scan pdn spare global_place stitch place cts global_route detailed_route route eco \
        final gds gds-check gds-check-demo picture flow report check-constraints acceptance-demo stage-record \
        check-floorplan check-floorplan-demo check-chains-demo ci-flow clean-flow

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# $(call stage,NAME,INPUTS,COMMAND) runs COMMAND unless $(BUILD)/NAME.odb
# exists and the md5 sums of INPUTS equal those of its last run.
define stage
	@mkdir -p $(LOGS)
	@sum=$$(md5sum $(2) | cut -d' ' -f1 | md5sum | cut -c1-32); \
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

spare: pdn
	$(call stage,spare,$(BUILD)/pdn.odb flow/spare.tcl $(SETTINGS),$(OPENROAD) flow/spare.tcl)

global_place: spare
	$(call stage,global_place,$(BUILD)/spare.odb flow/global_place.tcl flow/diode_strips.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/global_place.tcl)

stitch: global_place
	$(call stage,stitch,$(BUILD)/global_place.odb flow/stitch.tcl $(SETTINGS),$(OPENROAD) flow/stitch.tcl)

place: stitch $(BUILD)/macro_pins.tsv
	$(call stage,place,$(BUILD)/stitch.odb $(BUILD)/macro_pins.tsv flow/place.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD)/place.odb $(BUILD)/scan_chains_stitch.tsv flow/cts.tcl $(SETTINGS) flow/clock_tree.tcl $(SDC),$(OPENROAD) flow/cts.tcl)

global_route: cts
	$(call stage,global_route,$(BUILD)/cts.odb flow/global_route.tcl flow/antenna.tcl flow/diode_strips.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/global_route.tcl)

detailed_route: global_route
	$(call stage,detailed_route,$(BUILD)/global_route.odb flow/detailed_route.tcl flow/antenna.tcl flow/diode_strips.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/detailed_route.tcl)

route: detailed_route

# The ECO stage passes the routed design on unchanged when it has nothing to
# repair.
eco: route
	$(call stage,eco,$(BUILD)/detailed_route.odb flow/eco.tcl flow/extract.tcl flow/antenna.tcl flow/diode_strips.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/eco.tcl)

# Shows that the antenna check and the ECO acceptance fail on the routed
# design with one diode taken out.
acceptance-demo: route
	$(OPENROAD) flow/acceptance_demo.tcl > $(LOGS)/acceptance_demo.log 2>&1 || \
	    { tail -20 $(LOGS)/acceptance_demo.log; echo "acceptance-demo: a check passed a fault"; exit 1; }
	@sed -n '/^Diode taken out/,$$p' $(LOGS)/acceptance_demo.log

# Database sums and figures of every stage, for comparing builds
stage-record:
	@mkdir -p $(BUILD)/reports
	python3 scripts/stage_record.py $(BUILD) > $(BUILD)/reports/stages.txt
	@echo "stage-record: $(BUILD)/reports/stages.txt"

# --------------------------------------------------------------------------
# Final database and GDS
# --------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
KLAYOUT      := klayout

LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# Each SRAM input's own Metal2 and the gate area that it reaches, read from
# the macros' layouts for the tie cells' grouping
$(BUILD)/macro_pins.tsv: flow/macro_pins.py $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds $(SRAM_DIR)/lef/$(m).lef)
	@mkdir -p $(BUILD)
	$(KLAYOUT) -b -r flow/macro_pins.py -rd out=$@.tmp \
	    -rd gds="$(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)" \
	    -rd lef="$(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)"
	mv $@.tmp $@

# The SRAM libraries hold empty placeholder cells that no layout uses.
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The final database takes the ECO stage's result. FINAL_SOURCE=detailed_route
# takes the routed design as it is.
FINAL_SOURCE ?= eco

final: $(FINAL_SOURCE)
	$(call stage,final,$(BUILD)/$(FINAL_SOURCE).odb flow/final.tcl $(SETTINGS),FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/final.tcl)
	@$(MAKE) --no-print-directory gds GDS_STAGE=final

# $(BUILD)/STAGE.gds from $(BUILD)/STAGE.def. The .lyt names its LEFs relative
# to the DEF's folder, so it is written there, or the vias are lost.
GDS_STAGE ?= final

gds: $(BUILD)/$(GDS_STAGE).gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(LEF_FILES)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LEF_FILES) --reference-dir $(BUILD) --map-files $(LAYER_MAP)

.PRECIOUS: $(BUILD)/%.def

$(BUILD)/%.def: $(BUILD)/%.odb
	DEF_STAGE=$* $(OPENROAD) flow/write_def.tcl > $(LOGS)/$*_def.log 2>&1

$(BUILD)/%.gds: $(BUILD)/%.def $(BUILD)/klayout.lyt $(GDS_FILES)
	$(KLAYOUT) -zz -rd design_name=mlseg -rd in_def=$< -rd in_files="$(GDS_FILES)" \
	    -rd seal_file="" -rd out_file=$(BUILD)/$*.tmp.gds -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map=$(LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py \
	    > $(LOGS)/$*_gds.log 2>&1 || { tail -20 $(LOGS)/$*_gds.log; exit 1; }
	mv $(BUILD)/$*.tmp.gds $@

# --------------------------------------------------------------------------
# GDS checks and picture
# --------------------------------------------------------------------------

gds-check: $(BUILD)/$(GDS_STAGE).gds
	$(KLAYOUT) -b -r scripts/check_topmetal2.py -rd gds=$<

# Shows that the check fails on a copy of the GDS with one TopMetal2 square.
gds-check-demo: $(BUILD)/$(GDS_STAGE).gds
	@mkdir -p $(BUILD)/demo
	$(KLAYOUT) -b -r flow/add_topmetal2.py -rd gds_in=$< -rd gds_out=$(BUILD)/demo/topmetal2.gds
	@if $(KLAYOUT) -b -r scripts/check_topmetal2.py -rd gds=$(BUILD)/demo/topmetal2.gds; then \
	    echo "gds-check-demo: the check passed a TopMetal2 shape"; exit 1; \
	fi
	@echo "gds-check-demo: the check failed on the added shape, as it must"

# The GDS picture stays in the build; the pictures in runs/ come from
# make pictures.
PICTURE := $(BUILD)/pictures/gds.png

picture: $(BUILD)/$(GDS_STAGE).gds
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -b -r flow/picture.py -rd gds=$< \
	    -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(PICTURE) -rd width=800

flow: final gds-check picture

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

# The base's stage regions carry the final revision's share of 7,600 um2 a
# stage; the final revision's own database carries none.
FINAL_SHARE ?= 7600

check-floorplan: place
	@mkdir -p $(LOGS)
	CHECK_DB=$(BUILD)/place.odb CHECK_FINAL_SHARE=$(FINAL_SHARE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log | sed -n '/^Check /,$$p'

# Shows that each rule of the check fails on a copy of the database with a
# known fault: a turned macro, a wide die with a short core, and a stage
# region overfilled by a final-revision share far above the plan's.
FLOORPLAN_FAULTS := orient:^macro.orientation outline:^die.aspect outline:^outline.utilization density:^stage.*region

check-floorplan-demo: place
	@rm -rf $(BUILD)/demo && mkdir -p $(LOGS) $(BUILD)/demo
	@for entry in $(FLOORPLAN_FAULTS); do \
	    fault=$${entry%%:*}; rule=$${entry#*:}; db=$(BUILD)/demo/$$fault.odb; share=7600; \
	    if [ $$fault = density ]; then db=$(BUILD)/place.odb; share=60000; \
	    elif [ ! -f $$db ]; then FLIP_IN=$(BUILD)/place.odb FLIP_OUT=$$db FLIP_FAULT=$$fault $(OPENROAD) flow/flip_macro.tcl \
	        > $(LOGS)/flip_$$fault.log 2>&1 || { tail -5 $(LOGS)/flip_$$fault.log; exit 1; }; fi; \
	    if CHECK_DB=$$db CHECK_FINAL_SHARE=$$share $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(LOGS)/check_floorplan_$$fault.log 2>&1; then \
	        echo "check-floorplan-demo: the check passed the $$fault fault"; exit 1; \
	    fi; \
	    if ! grep -E "$$rule" $(LOGS)/check_floorplan_$$fault.log | grep -q FAIL; then \
	        echo "check-floorplan-demo: the $$fault fault failed, but not by its rule"; exit 1; \
	    fi; \
	    grep -E "$$rule" $(LOGS)/check_floorplan_$$fault.log | grep FAIL | head -2; \
	    echo "check-floorplan-demo: the check failed on the $$fault fault, as it must"; \
	done

# Shows that each chain rule of the floorplan check fails on a copy of the
# placed database with a known scan fault, and that the constraint check
# fails on the open scan pin.
SCAN_FAULTS := open:^open.scan.pins ends:^scan.chains skip:^flip-flops.on.one.chain \
               length:^chain.lengths lockup:^lockup.latch enable:^scan.enable

check-chains-demo: place
	@rm -rf $(BUILD)/demo_scan && mkdir -p $(LOGS) $(BUILD)/demo_scan
	@for entry in $(SCAN_FAULTS); do \
	    fault=$${entry%%:*}; rule=$${entry#*:}; db=$(BUILD)/demo_scan/$$fault.odb; \
	    FAULT_IN=$(BUILD)/place.odb FAULT_OUT=$$db FAULT_CHAINS=$(BUILD)/scan_chains_stitch.tsv FAULT=$$fault \
	        $(OPENROAD) flow/scan_fault.tcl > $(LOGS)/scan_fault_$$fault.log 2>&1 \
	        || { tail -5 $(LOGS)/scan_fault_$$fault.log; exit 1; }; \
	    if CHECK_DB=$$db $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_chains_$$fault.log 2>&1; then \
	        echo "check-chains-demo: the check passed the $$fault fault"; exit 1; \
	    fi; \
	    if ! grep -E "$$rule" $(LOGS)/check_chains_$$fault.log | grep -q FAIL; then \
	        echo "check-chains-demo: the $$fault fault failed, but not by its rule"; exit 1; \
	    fi; \
	    grep -E "$$rule" $(LOGS)/check_chains_$$fault.log | grep FAIL; \
	    echo "check-chains-demo: the check failed on the $$fault fault, as it must"; \
	done
	@if CHECK_DB=$(BUILD)/demo_scan/open.odb CHECK_MODE=func $(OPENROAD) flow/check_constraints.tcl \
	        > $(LOGS)/check_constraints_open.log 2>&1; then \
	    echo "check-chains-demo: the constraint check passed an open scan pin"; exit 1; \
	fi
	@grep -q "^func: 1 open scan pins" $(LOGS)/check_constraints_open.log || \
	    { echo "check-chains-demo: the constraint check failed, but not on the open scan pin"; exit 1; }
	@grep "^func: 1 open scan pins" $(LOGS)/check_constraints_open.log
	@echo "check-chains-demo: the constraint check failed on the open scan pin, as it must"

ci-flow: place report check-constraints check-floorplan check-chains-demo antenna-deck-demo

clean-flow:
	rm -rf $(BUILD)

# --------------------------------------------------------------------------
# Whole sign-off
# --------------------------------------------------------------------------

SIGNOFF_BUILD := build/signoff/mlseg

.PHONY: signoff

# Every stage from synthesis to GDS, the sign-off command and the project's
# own checks, for the base, the final revision and the base's stepping 1.
# The final revision's flow needs only the base's floorplan, so it runs
# beside the base's later stages at its own thread count, and its sign-off
# follows the base's. The stepping starts from the base's final database
# and runs beside the base's sign-off. Each part runs even when an earlier
# one fails, and the target fails if any of them did. FINAL=0 leaves out
# the final revision and METAL=0 the stepping.
FINAL ?= 1
METAL ?= 1

signoff: floorplan
	@status=0; final_flow=; metal=; \
	if [ "$(FINAL)" = 1 ]; then \
	    mkdir -p $(LOGS); \
	    echo "final-flow: running beside the base, log $(LOGS)/final_flow.log"; \
	    $(MAKE) --no-print-directory final-flow > $(LOGS)/final_flow.log 2>&1 & final_flow=$$!; \
	fi; \
	$(MAKE) --no-print-directory flow || status=1; \
	echo "antenna-deck: running beside the checks, log $(LOGS)/antenna_deck.log"; \
	$(MAKE) --no-print-directory antenna-deck > $(LOGS)/antenna_deck.log 2>&1 & deck=$$!; \
	$(MAKE) --no-print-directory stage-record || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory acceptance-demo || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	if [ "$(METAL)" = 1 ]; then \
	    echo "metal-signoff: running beside the base's sign-off, log $(LOGS)/metal_signoff.log"; \
	    $(MAKE) --no-print-directory metal-signoff BASE_BUILD=$(BUILD) > $(LOGS)/metal_signoff.log 2>&1 & metal=$$!; \
	fi; \
	signoff run signoff/mlseg.toml -j $(THREADS) --out $(SIGNOFF_BUILD) || status=1; \
	if wait $$deck; then tail -1 $(LOGS)/antenna_deck.log; \
	else echo "antenna-deck: failed"; tail -30 $(LOGS)/antenna_deck.log; status=1; fi; \
	if [ -n "$$final_flow" ]; then \
	    if wait $$final_flow; then echo "final-flow: done"; \
	    else echo "final-flow: failed"; tail -30 $(LOGS)/final_flow.log; status=1; fi; \
	    $(MAKE) --no-print-directory final-signoff BASE_BUILD=$(BUILD) || status=1; \
	fi; \
	if [ -n "$$metal" ]; then \
	    if wait $$metal; then echo "metal-signoff: done"; \
	    else echo "metal-signoff: failed"; tail -30 $(LOGS)/metal_signoff.log; status=1; fi; \
	fi; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one part failed"; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

CI_BUILD := build/ci

.PHONY: ci ci-function ci-model ci-early

# The final revision runs its bench and its flow through global placement
# after the base's, and the stepping its bench.
ci: ci-model ci-function ci-flow ci-early ci-final metal-function

ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --output $(CI_BUILD)/cases > /dev/null
	python3 model/gen_cases.py --revision 2 --output $(CI_BUILD)/cases/final > /dev/null
	python3 model/gen_cases.py --stepping 1 --output $(CI_BUILD)/cases/metal > /dev/null
	diff -r -q tests/cases $(CI_BUILD)/cases

ci-function:
	signoff run signoff/mlseg.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_BUILD)/function

ci-early: ci-flow
	signoff run signoff/mlseg.toml --early $(BUILD)/place.odb -j $(THREADS) --out $(CI_BUILD)/early

# --------------------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------------------

XCHECK_BUILD := build/verif/xcheck
XCHECK_DEMO  := build/verif/xcheck_demo

.PHONY: xcheck xcheck-demo

xcheck:
	scripts/run_xcheck.sh rtl $(XCHECK_BUILD) 1

# The same check on a copy of the RTL in which the lbl_valid flip-flop has
# lost its reset. The target passes only if the check fails on lbl_valid.
xcheck-demo:
	@rm -rf $(XCHECK_DEMO) && mkdir -p $(XCHECK_DEMO)/rtl
	@cp rtl/*.sv $(XCHECK_DEMO)/rtl/
	@sed -i "/if (!rst_n) begin/,/end else begin/ s/lbl_valid   <= 1'b0;/lbl_valid   <= lbl_valid;/" \
	    $(XCHECK_DEMO)/rtl/mlseg_out_port.sv
	@if cmp -s rtl/mlseg_out_port.sv $(XCHECK_DEMO)/rtl/mlseg_out_port.sv; then \
	    echo "xcheck-demo: the lbl_valid reset was not found in mlseg_out_port.sv"; exit 1; \
	fi
	@if scripts/run_xcheck.sh $(XCHECK_DEMO)/rtl $(XCHECK_DEMO)/run 1; then \
	    echo "xcheck-demo: the check passed an lbl_valid without reset"; exit 1; \
	fi
	@grep -q "lbl_valid is x" $(XCHECK_DEMO)/run/run.log || \
	    { echo "xcheck-demo: the check failed, but not on lbl_valid"; exit 1; }
	@echo "xcheck-demo: the check failed on the lbl_valid without reset, as it must"

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------

SCAN_NETLIST ?= build/flow/final.v
SCAN_CHAINS  ?= build/flow/scan_chains.tsv
SCAN_BUILD   := build/verif/scan
SCAN_DEMO    := build/verif/scan_demo

.PHONY: scan-sim scan-sim-demo

scan-sim:
	scripts/run_scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)

# The same simulation on a copy of the netlist in which the flip-flops at
# positions 100 and 400 of chain 5 have exchanged scan inputs, which cuts 300
# flip-flops out of the chain into a loop. The target passes only if chain 5
# alone fails.
scan-sim-demo:
	@rm -rf $(SCAN_DEMO) && mkdir -p $(SCAN_DEMO)
	@python3 scripts/swap_scan_inputs.py $(SCAN_NETLIST) $(SCAN_CHAINS) 5 100 400 $(SCAN_DEMO)/broken.v
	@if scripts/run_scan_sim.sh $(SCAN_DEMO)/broken.v $(SCAN_CHAINS) $(SCAN_DEMO)/run; then \
	    echo "scan-sim-demo: the simulation passed a broken chain"; exit 1; \
	fi
	@grep -q "^chain 5: FAIL" $(SCAN_DEMO)/run/run.log && \
	    [ $$(grep -c "^chain [0-7]: PASS" $(SCAN_DEMO)/run/run.log) -eq 7 ] || \
	    { echo "scan-sim-demo: the simulation did not fail on chain 5 alone"; exit 1; }
	@echo "scan-sim-demo: the simulation failed on the broken chain 5, as it must"

# --------------------------------------------------------------------------
# Layout checks of the final GDS and DEF
# --------------------------------------------------------------------------

.PHONY: layout-checks

layout-checks: $(BUILD)/final.gds $(BUILD)/final.def
	$(KLAYOUT) -b -r scripts/check_topmetal2.py -rd gds=$(BUILD)/final.gds
	$(KLAYOUT) -b -r scripts/check_keepout.py -rd gds=$(BUILD)/final.gds
	python3 scripts/check_route_layers.py $(BUILD)/final.def
	CHECK_DB=$(BUILD)/final.odb CHECK_FINAL_SHARE=$(FINAL_SHARE) $(OPENROAD) scripts/check_floorplan.tcl | sed -n '/^Check /,$$p'

# --------------------------------------------------------------------------
# Strict antenna deck
# --------------------------------------------------------------------------

# The kit's antenna deck counts a gate as protected wherever any diffusion is
# on its net, even one that only a higher metal joins, and sign-off's antenna
# check sees a macro only through its LEF. A run-time copy of the deck counts
# each layer's ratio only while no diode or driver is joined at or below that
# layer, and scripts/antenna_markers.py fails on a gate more than 10% over a
# metal layer's limit and on any other marker. The copy is checked for each
# of its edits, since a deck that the edits miss would pass those nets
# again.
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS     ?= $(BUILD)/final.gds
ANTENNA_OUT     ?= $(BUILD)/antenna
ANTENNA_TOP     ?= mlseg
ANTENNA_THREADS ?= 2

.PHONY: antenna-deck antenna-deck-demo

antenna-deck: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@[ $$(grep -c "has_diode', 0)" $(ANTENNA_OUT)/strict.drc) -eq 1 ] && \
	 [ $$(grep -c '{ "d" => diode, var =>' $(ANTENNA_OUT)/strict.drc) -eq 1 ] && \
	 [ $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_OUT)/strict.drc) -eq 1 ] && \
	 [ $$(grep -c "^ *script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_OUT)/strict.drc) -eq 1 ] || \
	    { echo "antenna-deck: the kit's deck no longer takes the edits"; exit 1; }
	rm -f $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/markers.txt
	$(KLAYOUT) -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    -rd log=$(abspath $(ANTENNA_OUT))/deck.log \
	    > $(ANTENNA_OUT)/klayout.log 2>&1 || { tail -20 $(ANTENNA_OUT)/klayout.log; exit 1; }
	python3 scripts/antenna_markers.py $(ANTENNA_OUT)/antenna.lyrdb | tee $(ANTENNA_OUT)/markers.txt

# Shows the check failing on a bare plate and on a plate whose diode is
# joined only above it, passing one whose diode is joined below it, and
# holding the allowance of 10% over the limit (ratios of 210 and 230).
ANTENNA_DEMO := $(BUILD)/demo_antenna

antenna-deck-demo:
	@mkdir -p $(ANTENNA_DEMO)
	$(KLAYOUT) -b -r flow/antenna_demo.py -rd out=$(ANTENNA_DEMO) \
	    -rd cells=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
	@for case in bare:fail low:pass high:fail near:pass over:fail; do \
	    name=$${case%:*}; expected=$${case#*:}; \
	    if $(MAKE) --no-print-directory antenna-deck ANTENNA_GDS=$(ANTENNA_DEMO)/$$name.gds \
	        ANTENNA_OUT=$(ANTENNA_DEMO)/$$name ANTENNA_THREADS=1 > $(ANTENNA_DEMO)/$$name.log 2>&1; \
	    then result=pass; else result=fail; fi; \
	    tail -1 $(ANTENNA_DEMO)/$$name/markers.txt 2>/dev/null; \
	    grep -q "^Antenna markers:" $(ANTENNA_DEMO)/$$name/markers.txt 2>/dev/null || \
	        { echo "antenna-deck-demo: $$name did not run"; tail -5 $(ANTENNA_DEMO)/$$name.log; exit 1; }; \
	    echo "antenna-deck-demo: $$name $$result, expected $$expected"; \
	    [ $$result = $$expected ] || exit 1; \
	done
	@echo "antenna-deck-demo: the check failed the unprotected plates, passed the protected one and held the 10% allowance"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

include flow/handoff.mk
include flow/final.mk
include flow/metal.mk
include flow/reports.mk
include flow/picture.mk
