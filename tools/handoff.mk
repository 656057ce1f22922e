# hand-off folder of each level: GDS, abstract LEF, Liberty for each corner, netlist, SPEF,
# the constraints of each mode, the pin plan, the port budgets, the book's reports and a manifest
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FILES = gds lef v spef slow.lib fast.lib typical.lib
HANDOFF_RUN ?= unnamed
HANDOFF_THREADS ?= 4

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

# views of both levels first; the completion reads the book's reports, so it runs once
# they are written
.PHONY: handoff handoff-expiry handoff-book
handoff: handoff-expiry handoff-book
	$(MAKE) --no-print-directory handoff-complete

handoff-expiry: expiry-views
	rm -rf $(HANDOFF_DIR)/expiry
	mkdir -p $(HANDOFF_DIR)/expiry
	cp $(EXPIRY_RESULTS)/6_final.gds $(HANDOFF_DIR)/expiry/expiry.gds
	cp $(EXPIRY_RESULTS)/6_final.v $(HANDOFF_DIR)/expiry/expiry.v
	cp $(EXPIRY_RESULTS)/6_final.spef $(HANDOFF_DIR)/expiry/expiry.spef
	cp $(EXPIRY_VIEWS_DIR)/expiry.lef $(EXPIRY_VIEWS_DIR)/expiry_*.lib $(HANDOFF_DIR)/expiry/
	@for view in $(HANDOFF_FILES); do \
		test -s $(HANDOFF_DIR)/expiry/expiry.$$view -o -s $(HANDOFF_DIR)/expiry/expiry_$$view \
			|| { echo "handoff: expiry $$view missing"; exit 1; }; \
	done
	@echo "handoff: expiry views in $(HANDOFF_DIR)/expiry"

# the top's GDS holds the partition's layout, merged in by the flow; the layout rule is release
# 1.0's top unless the caller has built another one (HANDOFF_BOOK_LAYOUT empty) and names it by
# BOOK_RESULTS, since the flow's own make would take a changed REPORTS_DIR as a reason to
# rebuild release 1.0's top
HANDOFF_BOOK_LAYOUT ?= book-final
handoff-book: $(HANDOFF_BOOK_LAYOUT)
	rm -rf $(HANDOFF_DIR)/book $(HANDOFF_DIR)/book-work
	mkdir -p $(HANDOFF_DIR)/book $(HANDOFF_DIR)/book-work
	cp $(BOOK_RESULTS)/6_final.gds $(HANDOFF_DIR)/book/book.gds
	cp $(BOOK_RESULTS)/6_final.v $(HANDOFF_DIR)/book/book.v
	cp $(BOOK_RESULTS)/6_final.spef $(HANDOFF_DIR)/book/book.spef
	$(call book_view,slow,WC)
	$(call book_view,fast,BC)
	$(call book_view,typical,TC)
	@for view in $(HANDOFF_FILES); do \
		test -s $(HANDOFF_DIR)/book/book.$$view -o -s $(HANDOFF_DIR)/book/book_$$view \
			|| { echo "handoff: book $$view missing"; exit 1; }; \
	done
	@echo "handoff: book views in $(HANDOFF_DIR)/book"

# completion
HANDOFF_MODES = func shift
HANDOFF_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	flat_$(mode)_$(corner)_setup.rpt flat_$(mode)_$(corner)_hold.rpt port_budgets_$(mode)_$(corner).rpt)) \
	insertion_slow.rpt insertion_fast.rpt
handoff_views = $(1).gds $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib $(1).v $(1).spef
# files that a derived level's folder holds besides these (the speed grade's spares.csv), written
# into it after the views, which clear the folder
HANDOFF_LEVEL_EXTRA ?=
handoff_level = $(call handoff_views,$(1)) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
	$(1)_pins.rst expiry_port_budgets.rst $(HANDOFF_LEVEL_EXTRA)

# edges in the order of each level's pin plan
EXPIRY_PIN_EDGES = north,east,south,west
BOOK_PIN_EDGES = west,east,south,north

# $(1) folder, $(2) files; each one missing or empty is named before the recipe fails
define handoff_require
	@missing=0; for file in $(2); do \
		test -s $(1)/$$file || { echo "handoff: $(1)/$$file is missing or empty"; missing=1; }; \
	done; test $$missing -eq 0
endef

# $(1) level, $(2) mode, $(3) results, $(4) slow libraries, $(5) fast libraries
define handoff_sdc
	SDC_MODE=$(2) \
	SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	SDC_WORK=$(HANDOFF_DIR)/$(1)-work \
	SDC_SLOW_LIBS="$(4)" \
	SDC_FAST_LIBS="$(5)" \
	SDC_ODB=$(3)/6_final.odb \
	SDC_SPEF=$(3)/6_final.spef \
	SDC_RC=$(ASAP7)/setRC.tcl \
	SDC_CONSTRAINTS=constraints/$(1).sdc \
	SDC_SIGNOFF_HOME=$(SIGNOFF_HOME) \
	laypnr -exit -no_init -threads $(HANDOFF_THREADS) scripts/mode_sdc.tcl > $(HANDOFF_DIR)/$(1)-work/sdc_$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/$(1)-work/sdc_$(2).log; exit 1; }
	@grep '^mode sdc $(2):' $(HANDOFF_DIR)/$(1)-work/sdc_$(2).log
endef

HANDOFF_BUDGETS_SECTION ?= Partition port budgets
HANDOFF_BUDGETS = python3 scripts/doc_section.py doc/plan.rst "$(HANDOFF_BUDGETS_SECTION)" \
	--document "the Specification" --rebuilt-by "make handoff-complete"

.PHONY: handoff-complete handoff-complete-expiry handoff-complete-book pin-plan-doc
handoff-complete: handoff-complete-expiry handoff-complete-book

handoff-complete-expiry:
	$(call handoff_require,$(HANDOFF_DIR)/expiry,$(call handoff_views,expiry))
	$(call handoff_require,$(EXPIRY_RESULTS),6_final.odb 6_final.spef 6_final.def)
	rm -rf $(HANDOFF_DIR)/expiry/MANIFEST.csv $(HANDOFF_DIR)/expiry/constraints
	mkdir -p $(HANDOFF_DIR)/expiry/constraints $(HANDOFF_DIR)/expiry-work
	$(call handoff_sdc,expiry,func,$(EXPIRY_RESULTS),$(call expiry_libs,WC),$(call expiry_libs,BC))
	$(call handoff_sdc,expiry,shift,$(EXPIRY_RESULTS),$(call expiry_libs,WC),$(call expiry_libs,BC))
	python3 scripts/pin_plan.py $(EXPIRY_RESULTS)/6_final.def $(HANDOFF_DIR)/expiry/expiry_pins.rst \
		--edges $(EXPIRY_PIN_EDGES) --rebuilt-by "make handoff-complete"
	$(HANDOFF_BUDGETS) $(HANDOFF_DIR)/expiry/expiry_port_budgets.rst
	cp constraints/expiry.sdc $(HANDOFF_DIR)/expiry/constraints/expiry.sdc
	$(call handoff_require,$(HANDOFF_DIR)/expiry,$(call handoff_level,expiry) constraints/expiry.sdc)
	python3 scripts/manifest.py $(HANDOFF_DIR)/expiry --run "$(HANDOFF_RUN)"

# the book's constraints are read with the partition's views of the same corners
BOOK_SLOW_LIBS = $(call expiry_libs,WC) $(EXPIRY_VIEWS_DIR)/expiry_slow.lib
BOOK_FAST_LIBS = $(call expiry_libs,BC) $(EXPIRY_VIEWS_DIR)/expiry_fast.lib

# the book's reports time it flat with its eight partitions, so they go into its folder
handoff-complete-book:
	$(call handoff_require,$(REPORTS_DIR),$(HANDOFF_REPORTS))
	$(call handoff_require,$(HANDOFF_DIR)/book,$(call handoff_views,book))
	$(call handoff_require,$(BOOK_RESULTS),6_final.odb 6_final.spef 6_final.def)
	$(call handoff_require,$(EXPIRY_VIEWS_DIR),expiry_slow.lib expiry_fast.lib)
	rm -rf $(HANDOFF_DIR)/book/MANIFEST.csv $(HANDOFF_DIR)/book/reports
	mkdir -p $(HANDOFF_DIR)/book/reports $(HANDOFF_DIR)/book-work
	$(call handoff_sdc,book,func,$(BOOK_RESULTS),$(BOOK_SLOW_LIBS),$(BOOK_FAST_LIBS))
	$(call handoff_sdc,book,shift,$(BOOK_RESULTS),$(BOOK_SLOW_LIBS),$(BOOK_FAST_LIBS))
	python3 scripts/pin_plan.py $(BOOK_RESULTS)/6_final.def $(HANDOFF_DIR)/book/book_pins.rst \
		--edges $(BOOK_PIN_EDGES) --rebuilt-by "make handoff-complete"
	$(HANDOFF_BUDGETS) $(HANDOFF_DIR)/book/expiry_port_budgets.rst
	cp $(addprefix $(REPORTS_DIR)/,$(HANDOFF_REPORTS)) $(HANDOFF_DIR)/book/reports/
	$(call handoff_require,$(HANDOFF_DIR)/book,$(call handoff_level,book) $(addprefix reports/,$(HANDOFF_REPORTS)))
	python3 scripts/manifest.py $(HANDOFF_DIR)/book --run "$(HANDOFF_RUN)"

# committed copies of the pin plans, from the final layouts
pin-plan-doc:
	$(call handoff_require,$(EXPIRY_RESULTS),6_final.def)
	$(call handoff_require,$(BOOK_RESULTS),6_final.def)
	python3 scripts/pin_plan.py $(EXPIRY_RESULTS)/6_final.def doc/pins_expiry.rst \
		--edges $(EXPIRY_PIN_EDGES) --rebuilt-by "make pin-plan-doc"
	python3 scripts/pin_plan.py $(BOOK_RESULTS)/6_final.def doc/pins_book.rst \
		--edges $(BOOK_PIN_EDGES) --rebuilt-by "make pin-plan-doc"
