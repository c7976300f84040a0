# ==========================================================================
# picture.mk : layout, clock, spare and net pictures
# ==========================================================================

# make pictures [PICTURE_STAGE=cts] writes layout.png and clock.png of one
# database into PICTURE_DIR, and make final-pictures those of the final
# revision. make spare-picture writes spare.png, the spare groups and those
# in use, and make nets-picture NETS_FILE=LIST writes nets_LIST.png, the
# wires of the nets named in LIST one a line.
PICTURE_STAGE ?= final
PICTURE_DIR   ?= $(BUILD)/pictures
PICTURE_TITLE ?= $(BUILD)/$(PICTURE_STAGE).odb
PICTURE_WIDTH ?= 800
PICTURE_BIN   ?= 20

PICTURE_DATA := $(PICTURE_DIR)/$(PICTURE_STAGE).tsv

.PHONY: pictures

pictures: $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/clock.png

# Only the database is a prerequisite, so that a picture never starts a
# stage of the flow. The query is serial Tcl and takes one thread.
$(PICTURE_DATA): $(BUILD)/$(PICTURE_STAGE).odb flow/picture_db.tcl flow/clock_tree.tcl
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_DATA=$@ PICTURE_BIN=$(PICTURE_BIN) openroad -threads 1 -no_splash -exit flow/picture_db.tcl \
	    > $(PICTURE_DIR)/picture_db.log 2>&1 || { tail -20 $(PICTURE_DIR)/picture_db.log; rm -f $@.tmp; exit 1; }

# Text needs Qt's font database, which klayout's batch mode lacks, so the
# drawing runs with hidden views (-z).
$(PICTURE_DIR)/%.png: $(PICTURE_DATA) flow/picture_draw.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/picture_draw.py -rd data=$< -rd png=$@ \
	    -rd kind=$* -rd "title=$(PICTURE_TITLE)" -rd width=$(PICTURE_WIDTH)
	@test -s $@ || { echo "pictures: $@ is missing or empty"; exit 1; }

.PHONY: final-pictures

final-pictures:
	@$(FINAL_RUN) pictures

# --------------------------------------------------------------------------
# Spare groups and listed nets
# --------------------------------------------------------------------------

SPARE_DATA    := $(PICTURE_DIR)/$(PICTURE_STAGE)_spare.tsv
SPARE_PICTURE := $(PICTURE_DIR)/spare.png
SPARE_TITLE   ?= $(PICTURE_TITLE), spare groups

NETS_NAME    := $(basename $(notdir $(NETS_FILE)))
NETS_DATA    := $(PICTURE_DIR)/$(PICTURE_STAGE)_nets_$(NETS_NAME).tsv
NETS_PICTURE := $(PICTURE_DIR)/nets_$(NETS_NAME).png
NETS_TITLE   ?= $(PICTURE_TITLE), nets of $(notdir $(NETS_FILE))

ifneq ($(filter nets-picture,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(NETS_FILE)),)
$(error nets-picture: NETS_FILE='$(NETS_FILE)' must name a list of nets, one a line)
endif
endif

.PHONY: spare-picture nets-picture

spare-picture: $(SPARE_PICTURE)

nets-picture: $(NETS_PICTURE)

$(SPARE_DATA): $(BUILD)/$(PICTURE_STAGE).odb flow/picture_db.tcl flow/clock_tree.tcl
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_DATA=$@ PICTURE_PARTS=spare openroad -threads 1 -no_splash -exit flow/picture_db.tcl \
	    > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; rm -f $@.tmp; exit 1; }

$(NETS_DATA): $(BUILD)/$(PICTURE_STAGE).odb $(NETS_FILE) flow/picture_db.tcl flow/clock_tree.tcl
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_DATA=$@ PICTURE_PARTS=nets PICTURE_NETS=$(NETS_FILE) \
	    openroad -threads 1 -no_splash -exit flow/picture_db.tcl \
	    > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; rm -f $@.tmp; exit 1; }

$(SPARE_PICTURE): $(SPARE_DATA) flow/picture_draw.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/picture_draw.py -rd data=$< -rd png=$@ \
	    -rd kind=spare -rd "title=$(SPARE_TITLE)" -rd width=$(PICTURE_WIDTH)
	@test -s $@ || { echo "spare-picture: $@ is missing or empty"; exit 1; }

$(NETS_PICTURE): $(NETS_DATA) flow/picture_draw.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/picture_draw.py -rd data=$< -rd png=$@ \
	    -rd kind=nets -rd "title=$(NETS_TITLE)" -rd width=$(PICTURE_WIDTH)
	@test -s $@ || { echo "nets-picture: $@ is missing or empty"; exit 1; }
