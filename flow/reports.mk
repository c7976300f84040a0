# ==========================================================================
# reports.mk : spare-cell report and mask difference
# ==========================================================================

.PHONY: spare-report spare-report-demo mask-diff mask-diff-demo

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

SPARE_DB     ?= $(BUILD)/final.odb
SPARE_MAX_UM ?= 150
SPARE_REPORT := $(BUILD)/reports/spare.txt

# $(call spare_report,DATABASE,REPORT,LOG) runs the report, prints it and
# keeps its status. The query is serial Tcl and takes one thread.
define spare_report
rm -f $(2); \
SPARE_DB=$(1) SPARE_REPORT=$(2) SPARE_MAX_UM=$(SPARE_MAX_UM) openroad -threads 1 -no_splash -exit \
    scripts/report_spare.tcl > $(3) 2>&1; status=$$?; \
if [ -f $(2) ]; then cat $(2); else tail -20 $(3); status=1; fi
endef

spare-report:
	@mkdir -p $(LOGS)
	@$(call spare_report,$(SPARE_DB),$(SPARE_REPORT),$(LOGS)/spare.log); exit $$status

# Shows that the report fails on a copy of SPARE_DB without one group. The
# group is the one whose loss leaves a register farthest from the others, as
# the report names it, or SPARE_DEMO_GROUP. The copy and its reports stay in
# SPARE_DEMO.
SPARE_DEMO       ?= $(BUILD)/demo/spare
SPARE_DEMO_GROUP ?=

define SPARE_DEMO_DROP
read_db $$::env(SPARE_DB)
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $$::env(SPARE_GROUP)_* [$$inst getName]]} {
        odb::dbInst_destroy $$inst
        incr dropped
    }
}
if {!$$dropped} { error "no cell of $$::env(SPARE_GROUP)" }
write_db $$::env(SPARE_COPY)
puts "Group dropped: $$::env(SPARE_GROUP), $$dropped cells"
endef
export SPARE_DEMO_DROP

spare-report-demo:
	@rm -rf $(SPARE_DEMO) && mkdir -p $(SPARE_DEMO)
	@$(call spare_report,$(SPARE_DB),$(SPARE_DEMO)/original.txt,$(SPARE_DEMO)/original.log) > /dev/null; \
	if [ $$status -ne 0 ]; then \
	    grep "^FAIL" $(SPARE_DEMO)/original.txt || tail -5 $(SPARE_DEMO)/original.log; \
	    echo "spare-report-demo: the report fails on $(SPARE_DB) as it stands"; exit 1; \
	fi
	@group="$(SPARE_DEMO_GROUP)"; \
	if [ -z "$$group" ]; then \
	    group=$$(sed -n 's/^Critical group: \(spare_[A-Za-z0-9_]*\),.*/\1/p' $(SPARE_DEMO)/original.txt); \
	fi; \
	[ -n "$$group" ] || { echo "spare-report-demo: no group to drop"; exit 1; }; \
	printf '%s\n' "$$SPARE_DEMO_DROP" > $(SPARE_DEMO)/drop_group.tcl; \
	SPARE_DB=$(SPARE_DB) SPARE_GROUP=$$group SPARE_COPY=$(SPARE_DEMO)/spare.odb \
	    openroad -threads 1 -no_splash -exit $(SPARE_DEMO)/drop_group.tcl > $(SPARE_DEMO)/drop_group.log 2>&1 \
	    || { tail -5 $(SPARE_DEMO)/drop_group.log; exit 1; }; \
	echo "spare-report-demo: $$(sed -n 's/^Group dropped: //p' $(SPARE_DEMO)/drop_group.log)"
	@$(call spare_report,$(SPARE_DEMO)/spare.odb,$(SPARE_DEMO)/spare.txt,$(SPARE_DEMO)/spare.log) > /dev/null; \
	if [ $$status -eq 0 ]; then \
	    echo "spare-report-demo: the report passed a copy without the group"; exit 1; \
	fi; \
	if ! grep -q "^FAIL: register .* above SPARE_MAX_UM" $(SPARE_DEMO)/spare.txt || \
	    grep "^FAIL" $(SPARE_DEMO)/spare.txt | grep -qv "^FAIL: register .* above SPARE_MAX_UM"; then \
	    grep "^FAIL" $(SPARE_DEMO)/spare.txt; \
	    echo "spare-report-demo: the report failed, but not on the register distance alone"; exit 1; \
	fi; \
	grep "^FAIL" $(SPARE_DEMO)/spare.txt; \
	echo "spare-report-demo: the report failed on the register distance, as it must"

# --------------------------------------------------------------------------
# Mask difference
# --------------------------------------------------------------------------

MASK_OLD     ?=
MASK_NEW     ?= $(BUILD)/final.gds
MASK_LYP     := $(PLATFORM_DIR)/sg13g2.lyp
MASK_THREADS ?= 2

# $(call mask_diff,OLD,NEW,REPORT)
mask_diff = $(KLAYOUT) -b -r scripts/mask_diff.py -rd old=$(1) -rd new=$(2) -rd lyp=$(MASK_LYP) \
            -rd report=$(3) -rd threads=$(MASK_THREADS)

mask-diff:
	@mkdir -p $(BUILD)/reports
	$(call mask_diff,$(MASK_OLD),$(MASK_NEW),$(BUILD)/reports/mask_diff.txt)

# Shows that the difference fails on a copy of MASK_DEMO_GDS in which one
# logic cell has moved east by one site (CoreSite, 0.48 um).
MASK_DEMO     ?= $(BUILD)/demo/mask
MASK_DEMO_GDS ?= $(BUILD)/final.gds
MASK_SITE_UM  := 0.48

mask-diff-demo:
	@rm -rf $(MASK_DEMO) && mkdir -p $(MASK_DEMO)
	@test -f $(MASK_DEMO_GDS) || { echo "mask-diff-demo: $(MASK_DEMO_GDS) not found"; exit 1; }
	@$(KLAYOUT) -b -r scripts/mask_fault.py -rd gds_in=$(MASK_DEMO_GDS) -rd gds_out=$(MASK_DEMO)/moved.gds \
	    -rd fault=move -rd step=$(MASK_SITE_UM)
	@if $(call mask_diff,$(MASK_DEMO_GDS),$(MASK_DEMO)/moved.gds,$(MASK_DEMO)/mask_diff.txt) \
	    > $(MASK_DEMO)/mask_diff.log 2>&1; then \
	    echo "mask-diff-demo: the difference passed a moved cell"; exit 1; \
	fi
	@grep -E "^FAIL: (Activ|GatPoly|Cont|pSD|nSD|NWell)\." $(MASK_DEMO)/mask_diff.txt || \
	    { tail -5 $(MASK_DEMO)/mask_diff.log; echo "mask-diff-demo: the difference failed, but on no base layer"; exit 1; }
	@grep -E "^(Masks changed|Time):" $(MASK_DEMO)/mask_diff.txt
	@echo "mask-diff-demo: the difference failed on the moved cell's base layers, as it must"
