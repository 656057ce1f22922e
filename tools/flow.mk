# settings of the partition's flow: release 1.0's, or a speed grade's that include them
EXPIRY_CONFIG ?= flow/expiry/config.mk
# every file of those settings, for the check of the floorplan and the test of changed inputs
EXPIRY_SETTINGS ?= $(EXPIRY_CONFIG)
EXPIRY_NETLIST ?= $(BUILD)/expiry/synth/expiry.v
EXPIRY_SDC ?= $(BUILD)/expiry/synth/expiry.sdc
EXPIRY_FLOW := $(abspath $(BUILD)/expiry/flow)
EXPIRY_RESULTS := $(EXPIRY_FLOW)/results/asap7/expiry/base

# the netlist enters as the flow's synthesis result; a new netlist or new settings
# start the layout afresh
EXPIRY_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(EXPIRY_CONFIG)) \
	WORK_HOME=$(EXPIRY_FLOW) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	SYNTH_NETLIST_FILES=$(abspath $(EXPIRY_NETLIST)) \
	SDC_FILE=$(abspath $(EXPIRY_SDC)) \
	NUM_CORES=$(THREADS) \
	-o $(EXPIRY_RESULTS)/1_2_yosys.v -o $(EXPIRY_RESULTS)/1_2_yosys.sdc

# synthesis writes the constraints beside the netlist
$(EXPIRY_SDC): $(EXPIRY_NETLIST) ;

EXPIRY_HOOKS = $(filter-out flow/scripts/book_% flow/scripts/views.tcl flow/scripts/layout_image.tcl flow/scripts/partition_image.tcl,$(wildcard flow/scripts/*.tcl))

# the stages are kept while the content of netlist, constraints, settings and hooks stays the same
$(EXPIRY_RESULTS)/1_2_yosys.v: $(EXPIRY_NETLIST) $(EXPIRY_SDC) $(EXPIRY_SETTINGS) $(EXPIRY_HOOKS)
	mkdir -p $(@D)
	@sum=$$(cat $^ | sha256sum | cut -c 1-64); \
	if [ -f $@ ] && [ "$$(cat $(@D)/inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
		echo "partition flow inputs unchanged, its stages stand"; touch $@; \
	else \
		rm -f $(@D)/[1-9]_*; cp $< $@; echo "$$sum" > $(@D)/inputs.sha256; \
	fi

$(EXPIRY_RESULTS)/1_2_yosys.sdc: $(EXPIRY_SDC) $(EXPIRY_RESULTS)/1_2_yosys.v
	cp $< $@

.PHONY: expiry-floorplan expiry-place
expiry-floorplan: $(EXPIRY_RESULTS)/1_2_yosys.v $(EXPIRY_RESULTS)/1_2_yosys.sdc
	$(EXPIRY_ORFS) floorplan

expiry-place: $(EXPIRY_RESULTS)/1_2_yosys.v $(EXPIRY_RESULTS)/1_2_yosys.sdc
	$(EXPIRY_ORFS) place

# clock tree, routing and the final layout
.PHONY: expiry-cts expiry-route expiry-final
expiry-cts: expiry-place
	$(EXPIRY_ORFS) cts

expiry-route: expiry-cts
	$(EXPIRY_ORFS) route

expiry-final: expiry-route
	$(EXPIRY_ORFS) finish

# laypnr draws no pictures and openroad cannot read its database, so the image is made from the DEF
# the partition's picture draws no metal, so that the routing over the banks hides none of them:
# the banks filled and named, the logic's cells, the strip of port cells and the pins' wires
EXPIRY_IMAGE ?= $(CURDIR)/doc/images/expiry_routed.png
.PHONY: expiry-image
expiry-image:
	mkdir -p $(dir $(EXPIRY_IMAGE))
	LAYOUT_IMAGE=$(EXPIRY_IMAGE) LAYOUT_IMAGE_DEF=6_final.def LAYOUT_IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	$(EXPIRY_ORFS) OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_image.tcl RUN_LOG_NAME_STEM=expiry_image

# floorplan and scan check on the placed partition
EXPIRY_PLACED_DEF := $(EXPIRY_RESULTS)/3_5_place_dp.def
EXPIRY_LEFS = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(EXPIRY_CONFIG)) WORK_HOME=$(EXPIRY_FLOW) \
	print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')
EXPIRY_CHECK = CHECK_OUTLINE=$(EXPIRY_FLOW)/reports/asap7/expiry/base/outline.rpt \
	CHECK_LEFS="$(EXPIRY_LEFS)" openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

.PHONY: expiry-check-floorplan expiry-check-floorplan-cases
expiry-check-floorplan: expiry-place
	CHECK_DEF=$(EXPIRY_PLACED_DEF) CHECK_CONFIG="$(EXPIRY_SETTINGS)" $(EXPIRY_CHECK)

# each case edits the placed DEF (.def.sed) or the settings (.mk.sed) and must be refused
# with the fault named on its first line
expiry-check-floorplan-cases: expiry-place
	@mkdir -p $(BUILD)/expiry/cases; passed=0; failed=0; \
	for case in tests/cases/check_floorplan_*.sed; do \
	  name=$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  def=$(EXPIRY_PLACED_DEF); config=flow/expiry/config.mk; \
	  case $$name in \
	    *.def) def=$(BUILD)/expiry/cases/$$name; sed -f $$case $(EXPIRY_PLACED_DEF) > $$def; \
	      cmp -s $$def $(EXPIRY_PLACED_DEF) && expect="the case changed nothing";; \
	    *.mk) config=$(BUILD)/expiry/cases/$$name; sed -f $$case flow/expiry/config.mk > $$config; \
	      cmp -s $$config flow/expiry/config.mk && expect="the case changed nothing";; \
	  esac; \
	  if CHECK_DEF=$$def CHECK_CONFIG=$$config $(EXPIRY_CHECK) > $(BUILD)/expiry/cases/$$name.log 2>&1; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF "FAULT $$expect" $(BUILD)/expiry/cases/$$name.log; then \
	    echo "$$name: refused ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# the partition's abstract and timing views for the top, each corner in a session of its own,
# from the routed database with its parasitics, or from the placed one where the early checks
# need views before routing
EXPIRY_VIEWS_FROM ?= final
ifeq ($(EXPIRY_VIEWS_FROM),final)
EXPIRY_VIEWS_STAGE := expiry-final
EXPIRY_VIEWS_ODB := $(EXPIRY_RESULTS)/6_final.odb
EXPIRY_VIEWS_SDC := $(EXPIRY_RESULTS)/6_final.sdc
EXPIRY_VIEWS_SPEF := $(EXPIRY_RESULTS)/6_final.spef
else
EXPIRY_VIEWS_STAGE := expiry-place
EXPIRY_VIEWS_ODB := $(EXPIRY_RESULTS)/3_place.odb
EXPIRY_VIEWS_SDC := $(EXPIRY_RESULTS)/3_place.sdc
EXPIRY_VIEWS_SPEF :=
endif
EXPIRY_VIEWS_DIR := $(BUILD)/expiry/views
EXPIRY_VIEWS_WORK := $(BUILD)/expiry/views-work
expiry_libs = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(EXPIRY_CONFIG)) WORK_HOME=$(EXPIRY_FLOW) CORNER=$(1) \
	print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

define expiry_view
	LIB_FILES="$(call expiry_libs,$(2))" \
	VIEWS_CORNER=$(1) \
	VIEWS_ODB=$(EXPIRY_VIEWS_ODB) \
	VIEWS_SDC=$(EXPIRY_VIEWS_SDC) \
	VIEWS_SPEF=$(EXPIRY_VIEWS_SPEF) \
	VIEWS_RC=$(ASAP7)/setRC.tcl \
	VIEWS_DIR=$(EXPIRY_VIEWS_DIR) \
	VIEWS_WORK=$(EXPIRY_VIEWS_WORK) \
	laypnr -exit -no_init -threads $(THREADS) flow/scripts/views.tcl > $(EXPIRY_VIEWS_WORK)/$(1).log 2>&1 \
		|| { tail -n 20 $(EXPIRY_VIEWS_WORK)/$(1).log; exit 1; }
endef

.PHONY: expiry-views
expiry-views: $(EXPIRY_VIEWS_STAGE)
	mkdir -p $(EXPIRY_VIEWS_DIR) $(EXPIRY_VIEWS_WORK)
	rm -f $(EXPIRY_VIEWS_DIR)/expiry.lef $(EXPIRY_VIEWS_DIR)/expiry_*.lib
	$(call expiry_view,slow,WC)
	$(call expiry_view,fast,BC)
	$(call expiry_view,typical,TC)
	@for view in expiry.lef expiry_slow.lib expiry_fast.lib expiry_typical.lib; do \
		test -s $(EXPIRY_VIEWS_DIR)/$$view || { echo "$(EXPIRY_VIEWS_DIR)/$$view was not written"; exit 1; }; \
	done

# sign-off's constraint and tap checks on the placed partition
.PHONY: expiry-early
expiry-early: expiry-place
	signoff run signoff/$(EXPIRY_LEVEL).toml --early $(EXPIRY_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/expiry.early

# the whole sign-off of the routed partition
.PHONY: expiry-signoff
expiry-signoff: expiry-final
	signoff run signoff/$(EXPIRY_LEVEL).toml -j $(THREADS) --out $(BUILD)/signoff/expiry-full
