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
