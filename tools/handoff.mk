# hand-off views of both levels: GDS, abstract LEF, Liberty for each corner, netlist,
# SPEF and SDC, gathered under one folder per level
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FILES = gds lef v spef sdc slow.lib fast.lib typical.lib

# the top's timing views read the partition's view of the same corner
define book_view
	LIB_FILES="$(call expiry_libs,$(2)) $(abspath $(EXPIRY_VIEWS_DIR))/expiry_$(1).lib" \
	VIEWS_NAME=book \
	VIEWS_CORNER=$(1) \
	VIEWS_ODB=$(BOOK_RESULTS)/6_final.odb \
	VIEWS_SDC=$(BOOK_RESULTS)/6_final.sdc \
	VIEWS_SPEF=$(BOOK_RESULTS)/6_final.spef \
	VIEWS_RC=$(ASAP7)/setRC.tcl \
	VIEWS_DIR=$(HANDOFF_DIR)/book \
	VIEWS_WORK=$(HANDOFF_DIR)/book-work \
	laypnr -exit -no_init -threads $(THREADS) flow/scripts/views.tcl > $(HANDOFF_DIR)/book-work/$(1).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/book-work/$(1).log; exit 1; }
endef

.PHONY: handoff handoff-expiry handoff-book
handoff: handoff-expiry handoff-book

handoff-expiry: expiry-views
	rm -rf $(HANDOFF_DIR)/expiry
	mkdir -p $(HANDOFF_DIR)/expiry
	cp $(EXPIRY_RESULTS)/6_final.gds $(HANDOFF_DIR)/expiry/expiry.gds
	cp $(EXPIRY_RESULTS)/6_final.v $(HANDOFF_DIR)/expiry/expiry.v
	cp $(EXPIRY_RESULTS)/6_final.spef $(HANDOFF_DIR)/expiry/expiry.spef
	cp $(EXPIRY_RESULTS)/6_final.sdc $(HANDOFF_DIR)/expiry/expiry.sdc
	cp $(EXPIRY_VIEWS_DIR)/expiry.lef $(EXPIRY_VIEWS_DIR)/expiry_*.lib $(HANDOFF_DIR)/expiry/
	@for view in $(HANDOFF_FILES); do \
		test -s $(HANDOFF_DIR)/expiry/expiry.$$view -o -s $(HANDOFF_DIR)/expiry/expiry_$$view \
			|| { echo "handoff: expiry $$view missing"; exit 1; }; \
	done
	@echo "handoff: expiry views in $(HANDOFF_DIR)/expiry"

# the top's GDS holds the partition's layout, merged in by the flow
handoff-book: book-final
	rm -rf $(HANDOFF_DIR)/book $(HANDOFF_DIR)/book-work
	mkdir -p $(HANDOFF_DIR)/book $(HANDOFF_DIR)/book-work
	cp $(BOOK_RESULTS)/6_final.gds $(HANDOFF_DIR)/book/book.gds
	cp $(BOOK_RESULTS)/6_final.v $(HANDOFF_DIR)/book/book.v
	cp $(BOOK_RESULTS)/6_final.spef $(HANDOFF_DIR)/book/book.spef
	cp $(BOOK_RESULTS)/6_final.sdc $(HANDOFF_DIR)/book/book.sdc
	$(call book_view,slow,WC)
	$(call book_view,fast,BC)
	$(call book_view,typical,TC)
	@for view in $(HANDOFF_FILES); do \
		test -s $(HANDOFF_DIR)/book/book.$$view -o -s $(HANDOFF_DIR)/book/book_$$view \
			|| { echo "handoff: book $$view missing"; exit 1; }; \
	done
	@echo "handoff: book views in $(HANDOFF_DIR)/book"
