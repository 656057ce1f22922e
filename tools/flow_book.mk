# settings of the top's flow: release 1.0's, or a speed grade's that include them
BOOK_CONFIG ?= flow/book/config.mk
BOOK_SETTINGS ?= $(BOOK_CONFIG)
BOOK_WORK ?= $(CURDIR)/$(BUILD)/book/flow
BOOK_RESULTS = $(BOOK_WORK)/results/asap7/book/base
BOOK_NETLIST ?= $(CURDIR)/$(BUILD)/book/synth/book.v
BOOK_SDC ?= $(CURDIR)/constraints/book.sdc
BOOK_ABSTRACT ?= $(CURDIR)/$(BUILD)/book/abstract
BOOK_CORES ?= 4
LAYPNR ?= $(shell command -v laypnr)

# the partition's own views once its flow writes them, else those that book-abstract makes
EXPIRY_VIEWS ?= $(if $(wildcard $(BUILD)/expiry/views/expiry.lef),$(CURDIR)/$(BUILD)/expiry/views,$(BOOK_ABSTRACT))

EXPIRY_GDS ?= $(CURDIR)/$(BUILD)/expiry/flow/results/asap7/expiry/base/6_final.gds

# settings of the router's own, which the floorplan hook sources
BOOK_LAYOUT_SETTINGS ?= $(CURDIR)/tools/layout/book_settings.tcl
# options of the router's repair, which the clock tree and global route hooks source
BOOK_REPAIR_SETTINGS ?= $(CURDIR)/tools/layout/hold_repair.tcl
# options of the router's tree builder, which the speed grade's clock tree hook sources
BOOK_CLOCK_SETTINGS ?= $(CURDIR)/tools/layout/clock_skew.tcl

BOOK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(BOOK_CONFIG) \
	BOOK_LAYOUT_SETTINGS=$(BOOK_LAYOUT_SETTINGS) \
	BOOK_REPAIR_SETTINGS=$(BOOK_REPAIR_SETTINGS) \
	BOOK_CLOCK_SETTINGS=$(BOOK_CLOCK_SETTINGS) \
	EXPIRY_GDS=$(EXPIRY_GDS) \
	WORK_HOME=$(BOOK_WORK) \
	SYNTH_NETLIST_FILES=$(BOOK_NETLIST) \
	SDC_FILE=$(BOOK_SDC) \
	EXPIRY_VIEWS=$(EXPIRY_VIEWS) \
	NUM_CORES=$(BOOK_CORES) \
	-o $(BOOK_RESULTS)/1_2_yosys.v -o $(BOOK_RESULTS)/1_2_yosys.sdc

.PHONY: book-netlist book-floorplan book-place book-grt book-image book-abstract book-clean

# the flow would otherwise run its own synthesis over the finished netlist on every call, so the
# netlist is copied in by hand and a changed one clears the stages built from the old
book-netlist:
	@test -f $(BOOK_NETLIST) || { echo "missing netlist $(BOOK_NETLIST)"; exit 1; }
	@test -f $(BOOK_SDC) || { echo "missing constraints $(BOOK_SDC)"; exit 1; }
	@test -f $(EXPIRY_VIEWS)/expiry.lef || { echo "missing abstract $(EXPIRY_VIEWS)/expiry.lef"; exit 1; }
	@test -f $(EXPIRY_VIEWS)/expiry_slow.lib || { echo "missing timing view $(EXPIRY_VIEWS)/expiry_slow.lib"; exit 1; }
	@echo "partition views from $(EXPIRY_VIEWS)"
	mkdir -p $(BOOK_RESULTS)
	cmp -s $(BOOK_NETLIST) $(BOOK_RESULTS)/1_2_yosys.v && cmp -s $(BOOK_SDC) $(BOOK_RESULTS)/1_2_yosys.sdc || { \
		cp -p $(BOOK_NETLIST) $(BOOK_RESULTS)/1_2_yosys.v; \
		cp -p $(BOOK_SDC) $(BOOK_RESULTS)/1_2_yosys.sdc; \
		rm -f $(BOOK_RESULTS)/1_synth.odb; }

book-floorplan: book-netlist
	$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) floorplan

book-place: book-netlist
	$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) place

# clock tree, routing and the final layout, with the routed partition's views and GDS
.PHONY: book-cts book-route book-final
book-cts: book-place
	$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) cts

book-route: book-cts
	$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) route

# a hold repair on the routed top, when a level names its script in BOOK_HOLD_ECO: it reads
# 5_3_fillcell.odb and writes 5_4_hold_eco.odb, which the flow's last stages then take as
# 5_route.odb. It runs again when the content of its inputs changes, or when the flow has
# copied a new routed top over its result.
BOOK_HOLD_ECO ?=
# further scripts that the stage's script sources
BOOK_HOLD_ECO_SOURCES ?=
BOOK_HOLD_ECO_INPUTS = $(BOOK_RESULTS)/5_3_fillcell.odb $(BOOK_RESULTS)/5_route.sdc $(BOOK_HOLD_ECO) $(BOOK_HOLD_ECO_SOURCES) $(BOOK_SETTINGS) \
	$(EXPIRY_VIEWS)/expiry_slow.lib $(EXPIRY_VIEWS)/expiry_fast.lib
.PHONY: book-hold-eco
book-hold-eco: book-route
	@test -n "$(BOOK_HOLD_ECO)" || { echo "no hold repair script named in BOOK_HOLD_ECO"; exit 1; }
	@sum=$$(cat $(BOOK_HOLD_ECO_INPUTS) | sha256sum | cut -c 1-64); \
	if [ -f $(BOOK_RESULTS)/5_4_hold_eco.odb ] && [ "$$(cat $(BOOK_RESULTS)/5_4_hold_eco.sha256 2>/dev/null)" = "$$sum" ] \
		&& cmp -s $(BOOK_RESULTS)/5_4_hold_eco.odb $(BOOK_RESULTS)/5_route.odb; then \
		echo "inputs of the hold repair unchanged, its layout stands"; \
	else \
		rm -f $(BOOK_RESULTS)/5_4_hold_eco.odb $(BOOK_RESULTS)/5_4_hold_eco.sha256; \
		$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) HOLD_ECO_STAGE=1 run \
			RUN_SCRIPT=$(CURDIR)/$(BOOK_HOLD_ECO) RUN_LOG_NAME_STEM=5_4_hold_eco \
		&& test -s $(BOOK_RESULTS)/5_4_hold_eco.odb \
		&& cp $(BOOK_RESULTS)/5_4_hold_eco.odb $(BOOK_RESULTS)/5_route.odb \
		&& echo "$$sum" > $(BOOK_RESULTS)/5_4_hold_eco.sha256; \
	fi

book-final: book-route $(if $(BOOK_HOLD_ECO),book-hold-eco)
	@test -f $(EXPIRY_GDS) || { echo "missing partition layout $(EXPIRY_GDS)"; exit 1; }
	$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) finish

book-grt: book-place
	$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/book_global_route.tcl RUN_LOG_NAME_STEM=3_7_global_route

# laypnr draws no pictures and openroad cannot read its database, so the image is made from the DEF
BOOK_IMAGE ?= $(CURDIR)/doc/images/book_routed.png
BOOK_IMAGE_DEF ?= 6_final.def
book-image:
	mkdir -p $(dir $(BOOK_IMAGE))
	LAYOUT_IMAGE=$(BOOK_IMAGE) LAYOUT_IMAGE_DEF=$(BOOK_IMAGE_DEF) QT_QPA_PLATFORM=offscreen $(BOOK_FLOW) OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=book_image

# the partition's abstract and slow timing view from its placed database, while its own flow writes none
EXPIRY_PLACED ?= $(CURDIR)/$(BUILD)/expiry/flow/results/asap7/expiry/base
book-abstract:
	@test -f $(EXPIRY_PLACED)/3_place.odb || { echo "missing placed partition $(EXPIRY_PLACED)/3_place.odb"; exit 1; }
	mkdir -p $(BOOK_ABSTRACT)
	EXPIRY_ODB=$(EXPIRY_PLACED)/3_place.odb EXPIRY_SDC=$(EXPIRY_PLACED)/3_place.sdc ABSTRACT_DIR=$(BOOK_ABSTRACT) \
	$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/book_abstract.tcl RUN_LOG_NAME_STEM=book_abstract

# hooks are not prerequisites of the flow's stages, so a changed hook needs a clean start
book-clean:
	rm -rf $(BOOK_WORK)/results $(BOOK_WORK)/logs $(BOOK_WORK)/reports $(BOOK_WORK)/objects

# release 1.1: the change made on release 1.0's routed top, in the flow's variant eco
ECO_NETLIST ?= $(CURDIR)/$(ECO_SYNTH)/book.v
BOOK_ECO_RESULTS = $(BOOK_WORK)/results/asap7/book/eco
BOOK_ECO_FLOW = $(BOOK_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/book_eco/config.mk ECO_NETLIST=$(ECO_NETLIST)

.PHONY: book-eco book-eco-run book-eco-final
book-eco-run:
	mkdir -p $(BOOK_ECO_RESULTS)
	$(BOOK_ECO_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/book_eco.tcl RUN_LOG_NAME_STEM=5_9_eco

# the final report, SPEF and the GDS merged with the partition's, as for release 1.0
book-eco-final:
	cp $(BOOK_ECO_RESULTS)/6_1_fill.sdc $(BOOK_ECO_RESULTS)/6_final.sdc
	$(BOOK_ECO_FLOW) OPENROAD_EXE=$(LAYPNR) do-6_report do-gds

# the change stands while the content of its inputs stays the same: the resynthesized
# netlist, the script and settings, and release 1.0's routed top and partition views
BOOK_ECO_INPUTS = $(ECO_NETLIST) flow/scripts/book_eco.tcl flow/book_eco/config.mk flow/book/config.mk \
	$(BOOK_REPAIR_SETTINGS) $(BOOK_RESULTS)/6_final.odb $(BOOK_RESULTS)/6_final.sdc \
	$(EXPIRY_VIEWS)/expiry.lef $(EXPIRY_VIEWS)/expiry_slow.lib $(EXPIRY_VIEWS)/expiry_fast.lib $(EXPIRY_GDS)
book-eco: synth-eco book-final
	@mkdir -p $(BOOK_ECO_RESULTS)
	@sum=$$(cat $(BOOK_ECO_INPUTS) | sha256sum | cut -c 1-64); \
	if [ -f $(BOOK_ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(BOOK_ECO_RESULTS)/inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
		echo "inputs of the change unchanged, its layout stands"; \
	else \
		rm -f $(BOOK_ECO_RESULTS)/*; \
		$(MAKE) --no-print-directory book-eco-run book-eco-final && echo "$$sum" > $(BOOK_ECO_RESULTS)/inputs.sha256; \
	fi

BOOK_ECO_IMAGE ?= $(CURDIR)/doc/images/book_eco_cells.png
.PHONY: book-eco-image
book-eco-image:
	mkdir -p $(dir $(BOOK_ECO_IMAGE))
	LAYOUT_IMAGE=$(BOOK_ECO_IMAGE) ECO_CHANGE_REPORT=$(BOOK_WORK)/reports/asap7/book/eco/eco_change.txt \
		QT_QPA_PLATFORM=offscreen $(BOOK_ECO_FLOW) OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_image.tcl RUN_LOG_NAME_STEM=book_eco_image

# release 1.5: the change for indicative ticks, made with spare cells on the grade's routed top
# of release 1.4 in the flow's variant eco: the edit, a session of its own that routes only the
# change's nets with every other wire held, the splice of those nets into the edited top, and
# the flow's final report and GDS
BOOK_1150_ECO_RESULTS = $(BOOK_WORK)/results/asap7/book/eco
BOOK_1150_ECO_FLOW = $(BOOK_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/book_1150_eco/config.mk
.PHONY: book-1150-eco-edit book-1150-eco-route book-1150-eco-splice book-1150-eco-final
book-1150-eco-edit:
	mkdir -p $(BOOK_1150_ECO_RESULTS)
	$(BOOK_1150_ECO_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/book_1150_eco.tcl RUN_LOG_NAME_STEM=5_9_eco_edit

book-1150-eco-route:
	$(BOOK_1150_ECO_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route_held.tcl RUN_LOG_NAME_STEM=5_9_eco_route

book-1150-eco-splice:
	$(BOOK_1150_ECO_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_splice.tcl RUN_LOG_NAME_STEM=5_9_eco_splice

book-1150-eco-final:
	cp $(BOOK_1150_ECO_RESULTS)/6_1_fill.sdc $(BOOK_1150_ECO_RESULTS)/6_final.sdc
	$(BOOK_1150_ECO_FLOW) OPENROAD_EXE=$(LAYPNR) do-6_report do-gds

# the frozen table's exceptions, from the change's lists of routed and cut-back nets
.PHONY: book-1150-eco-except
book-1150-eco-except:
	python3 scripts/frozen_except.py signoff/book_1150_eco.toml $(BOOK_1150_ECO_RESULTS)/5_9_eco_nets.txt \
		$(BOOK_1150_ECO_RESULTS)/5_9_eco_pruned.txt

# the whole change, run again only when the content of its inputs changes
BOOK_1150_ECO_INPUTS = flow/scripts/book_1150_eco.tcl flow/scripts/eco_prune.tcl flow/scripts/eco_route_held.tcl \
	flow/scripts/eco_splice.tcl flow/book_1150_eco/config.mk $(BOOK_SETTINGS) \
	$(BOOK_RESULTS)/6_final.odb $(BOOK_RESULTS)/6_final.sdc
.PHONY: book-1150-eco
book-1150-eco:
	@test -f $(BOOK_RESULTS)/6_final.odb || { echo "missing start $(BOOK_RESULTS)/6_final.odb"; exit 1; }
	@mkdir -p $(BOOK_1150_ECO_RESULTS)
	@sum=$$(cat $(BOOK_1150_ECO_INPUTS) | sha256sum | cut -c 1-64); \
	if [ -f $(BOOK_1150_ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(BOOK_1150_ECO_RESULTS)/inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
		echo "the change's inputs are unchanged"; \
	else \
		rm -f $(BOOK_1150_ECO_RESULTS)/*; \
		$(MAKE) --no-print-directory book-1150-eco-edit book-1150-eco-route book-1150-eco-splice book-1150-eco-final \
			&& echo "$$sum" > $(BOOK_1150_ECO_RESULTS)/inputs.sha256; \
	fi

# the spine count of the changed grade top, from a fresh global route of its layout
BOOK_1150_ECO_CONGESTION = $(BOOK_WORK)/reports/asap7/book/eco/eco_congestion.rpt

# the change's spares and nets, drawn from the DEF, since laypnr draws no pictures
BOOK_1150_ECO_IMAGE ?= $(CURDIR)/doc/images/book_1150_eco_spares.png
.PHONY: book-1150-eco-image
book-1150-eco-image:
	mkdir -p $(dir $(BOOK_1150_ECO_IMAGE))
	LAYOUT_IMAGE=$(BOOK_1150_ECO_IMAGE) QT_QPA_PLATFORM=offscreen $(BOOK_1150_ECO_FLOW) OPENROAD_EXE=$(shell command -v openroad) \
		OR_ARGS=-gui run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_spares_image.tcl RUN_LOG_NAME_STEM=book_1150_eco_image
