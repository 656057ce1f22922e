ASAP7 = $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME = $(abspath $(dir $(realpath $(shell command -v signoff)))/..)

# libraries at the slow corner
SYNTH_VT ?= RVT LVT SLVT
SYNTH_LEAK_PRICE ?= 0.1
SYNTH_EFFORT ?= high
asap7_slow = $(ASAP7)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_SS_nldm_$(3)
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),\
	$(call asap7_slow,AO,$(vt),211120.lib.gz) \
	$(call asap7_slow,INVBUF,$(vt),220122.lib.gz) \
	$(call asap7_slow,OA,$(vt),211120.lib.gz) \
	$(call asap7_slow,SEQ,$(vt),220123.lib) \
	$(call asap7_slow,SIMPLE,$(vt),211120.lib.gz))
SYNTH_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib
SYNTH_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram_256x128.lef

# flops without a scan twin, latches and the cells that the platform bars
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

SYNTH_ENV = SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_RC=$(ASAP7)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_HOME=$(SIGNOFF_HOME)

EXPIRY_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/expiry/*.sv))
BOOK_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/book/*.sv)) rtl/expiry/expiry.sv

# a level with the function of release 1.1 synthesizes the top from the patched copy that
# make eco-sources writes
BOOK_PATCHED ?= 0
ifeq ($(BOOK_PATCHED),1)
BOOK_RTL := $(patsubst %,$(BUILD)/eco/src/%,$(BOOK_RTL))
endif

# a level of a later release synthesizes both levels from the patched copy of the sources in
# RTL_SOURCES
RTL_SOURCES ?=
ifneq ($(RTL_SOURCES),)
EXPIRY_RTL := $(patsubst %,$(RTL_SOURCES)/%,$(EXPIRY_RTL))
BOOK_RTL := $(patsubst %,$(RTL_SOURCES)/%,$(BOOK_RTL))
endif

EXPIRY_SYNTH ?= $(BUILD)/expiry/synth
BOOK_SYNTH ?= $(BUILD)/book/synth

# the top's paths between registers behind different clock gates lost some 65 ps to skew
# and fan-out in layout that the estimate did not see, so synthesis counts them 10% longer
BOOK_SYNTH_FIGURES ?= derate 0.1

# an SDC line that synthesis could not run is only a warning there, so the log is searched for one
define synth_check
	@if grep -n 'SDC-0' $(1)/synth.log; then echo "$(1): constraints not read in full"; exit 1; fi
	tclsh tools/synth/cell_counts.tcl $(1)/$(2)_hier.v $(2) > $(1)/cell_counts.txt
	@total=$$(sed -n 's/.*FLOW-040\] \([0-9]*\) cells.*/\1/p' $(1)/synth.log); \
	counted=$$(awk '$$1 ~ /^(cells|macros|blocks)$$/ { n += $$2 } END { print n }' $(1)/cell_counts.txt); \
	if [ "$$total" != "$$counted" ]; then echo "$(1): counted $$counted cells, synthesis wrote $$total"; exit 1; fi
	@grep 'FLOW-04[02]' $(1)/synth.log
endef

.PHONY: synth synth-expiry synth-book synth-lanes

synth: synth-expiry synth-book

synth-expiry: $(EXPIRY_SYNTH)/expiry.v

synth-book: $(BOOK_SYNTH)/book.v

# the netlist follows LANES, which make does not see as a file
$(EXPIRY_SYNTH)/lanes: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(EXPIRY_SYNTH)/expiry.v: $(EXPIRY_RTL) constraints/expiry.sdc tools/synth/synth.tcl $(EXPIRY_SYNTH)/lanes
	rm -rf $(@D)/stages
	cp constraints/expiry.sdc $(@D)/expiry.sdc
	$(SYNTH_ENV) \
	SYNTH_TOP=expiry \
	SYNTH_OUT=$(@D) \
	SYNTH_RTL="$(EXPIRY_RTL)" \
	SYNTH_READ_OPTIONS="-parameter LANES=$(LANES)" \
	SYNTH_RESETS="core_reset ring_reset" \
	SYNTH_SDC=$(@D)/expiry.sdc \
	gatesyn tools/synth/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call synth_check,$(@D),expiry)

$(BOOK_SYNTH)/book.v: $(BOOK_RTL) constraints/book.sdc tools/synth/synth.tcl
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp constraints/book.sdc $(@D)/book.sdc
	$(SYNTH_ENV) \
	SYNTH_TOP=book \
	SYNTH_OUT=$(@D) \
	SYNTH_RTL="$(BOOK_RTL)" \
	SYNTH_READ_OPTIONS="-blackbox expiry" \
	SYNTH_RESETS="core_rst_n ring_rst_n" \
	SYNTH_SDC=$(@D)/book.sdc \
	SYNTH_FIGURES="$(BOOK_SYNTH_FIGURES)" \
	gatesyn tools/synth/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(call synth_check,$(@D),book)

# the partition at each lane count, and the whole design as eight partitions and the top's own cells
synth-lanes: synth-book
	for lanes in 1 2 3; do \
		$(MAKE) --no-print-directory synth-expiry LANES=$$lanes EXPIRY_SYNTH=$(BUILD)/expiry/synth-lanes$$lanes || exit 1; \
	done
	@top=$$(awk '$$1 == "cells" { print $$2 }' $(BOOK_SYNTH)/cell_counts.txt); \
	{ \
		printf '%-6s %10s %10s %10s\n' lanes partition top design; \
		for lanes in 1 2 3; do \
			partition=$$(awk '$$1 == "cells" { print $$2 }' $(BUILD)/expiry/synth-lanes$$lanes/cell_counts.txt); \
			printf '%-6s %10d %10d %10d\n' $$lanes $$partition $$top $$((8 * partition + top)); \
		done; \
	} | tee $(BUILD)/expiry/lanes.txt

.PHONY: FORCE
FORCE:

include tools/eqcheck/rules.mk

# the top of release 1.1: the patched copy of the RTL that make eco-sources writes
ECO_SYNTH ?= $(BUILD)/eco/synth
ECO_BOOK_RTL = $(patsubst %,$(BUILD)/eco/src/%,$(BOOK_RTL))

.PHONY: synth-eco
synth-eco: eco-sources
	$(MAKE) --no-print-directory $(ECO_SYNTH)/book.v BOOK_SYNTH=$(ECO_SYNTH) BOOK_RTL="$(ECO_BOOK_RTL)"

# the grade's top of release 1.5: the copy patched for indicative ticks that make
# indicative-sources writes
INDICATIVE_SYNTH ?= $(BUILD)/indicative/synth
INDICATIVE_BOOK_RTL = $(patsubst %,$(BUILD)/indicative/src/%,$(patsubst $(BUILD)/eco/src/%,%,$(BOOK_RTL)))

.PHONY: synth-indicative
synth-indicative: indicative-sources
	$(MAKE) --no-print-directory $(INDICATIVE_SYNTH)/book.v BOOK_SYNTH=$(INDICATIVE_SYNTH) BOOK_RTL="$(INDICATIVE_BOOK_RTL)"
