# ==========================================================================
# picture.mk : layout and clock tree pictures of a build
# ==========================================================================

# make pictures [PICTURE_STAGE=cts] writes layout.png and clock.png of one
# database into PICTURE_DIR, and make final-pictures those of the final
# revision.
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
