REPORTS_DIR ?= $(BUILD)/reports
REPORTS_INPUTS ?= $(REPORTS_DIR)/inputs
REPORTS_THREADS ?= 4
FAKERAM_LIB = $(ASAP7)/lib/NLDM/fakeram_256x128.lib
reports_libs = $(filter-out $(FAKERAM_LIB),$(call expiry_libs,$(1))) $(FAKERAM_LIB)

# the top is timed from its final layout, or from the placed one while it is not routed;
# the placed one has no SPEF, and FLAT_NO_TOP_SPEF=1 must say that this is wanted
REPORTS_TOP ?= final
FLAT_NO_TOP_SPEF ?= 0
ifeq ($(REPORTS_TOP),placed)
REPORTS_BOOK_ODB := $(REPORTS_INPUTS)/book_place.odb
REPORTS_BOOK_NETLIST := $(REPORTS_INPUTS)/book_place.v
REPORTS_BOOK_SPEF :=
else
REPORTS_BOOK_ODB := $(REPORTS_INPUTS)/book.odb
REPORTS_BOOK_NETLIST := $(REPORTS_INPUTS)/book.v
REPORTS_BOOK_SPEF := $(REPORTS_INPUTS)/book.spef
ifeq ($(FLAT_NO_TOP_SPEF),1)
REPORTS_BOOK_SPEF := $(if $(wildcard $(BOOK_RESULTS)/6_final.spef),$(REPORTS_BOOK_SPEF))
endif
endif

# inputs
# the flows rewrite their results, so each report reads a copy
$(REPORTS_INPUTS)/expiry.%: $(EXPIRY_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(REPORTS_INPUTS)/book.%: $(BOOK_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(REPORTS_INPUTS)/book_place.odb: $(BOOK_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	cp $< $@

$(REPORTS_INPUTS)/book_place.v: $(REPORTS_INPUTS)/book_place.odb scripts/placed_netlist.tcl
	NETLIST_ODB=$< NETLIST_OUT=$@ laypnr -exit -no_init -threads 1 scripts/placed_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

FLAT_INPUTS = $(REPORTS_INPUTS)/expiry.v $(REPORTS_INPUTS)/expiry.spef $(REPORTS_BOOK_NETLIST) $(REPORTS_BOOK_SPEF)

FLAT_ENV = REPORTS_DIR=$(REPORTS_DIR) \
	FLAT_TOP=book \
	FLAT_TOP_NETLIST=$(REPORTS_BOOK_NETLIST) \
	FLAT_TOP_SPEF=$(REPORTS_BOOK_SPEF) \
	FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
	FLAT_PARTITION_CELL=expiry \
	FLAT_PARTITION_COUNT=8 \
	FLAT_PARTITION_NETLIST=$(REPORTS_INPUTS)/expiry.v \
	FLAT_PARTITION_SPEF=$(REPORTS_INPUTS)/expiry.spef \
	FLAT_SDC=constraints/book.sdc \
	FLAT_SIGNOFF_HOME=$(SIGNOFF_HOME)

# $(1) log name, $(2) script, $(3) summary prefix, $(4) settings; a failed run sets status
define report_run
	$(4) laypnr -exit -no_init -threads $(REPORTS_THREADS) $(2) > $(REPORTS_DIR)/$(1).log 2>&1 || status=1; \
	grep '^$(3) ' $(REPORTS_DIR)/$(1).log || tail -n 20 $(REPORTS_DIR)/$(1).log
endef

# the copies as one target, for makefiles read before this one
.PHONY: flat-inputs
flat-inputs: $(FLAT_INPUTS)

.PHONY: flat-timing flat-timing-cases clock-insertion cell-share reports

# flat timing across both levels
# one session per mode and corner, each writing its setup and its hold report
flat_corner_libs = $(call reports_libs,$(if $(filter slow,$(1)),WC,BC))
flat_settings = $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_corner_libs,$(2))"

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(REPORTS_DIR); status=0; \
	$(call report_run,flat_func_slow,scripts/flat_timing.tcl,flat,$(call flat_settings,func,slow)); \
	$(call report_run,flat_func_fast,scripts/flat_timing.tcl,flat,$(call flat_settings,func,fast)); \
	$(call report_run,flat_shift_slow,scripts/flat_timing.tcl,flat,$(call flat_settings,shift,slow)); \
	$(call report_run,flat_shift_fast,scripts/flat_timing.tcl,flat,$(call flat_settings,shift,fast)); \
	exit $$status

# each case edits a copy of the constraints, names on its first two lines the reason for refusal
# and the mode and corner of its session, and must be refused for that reason
FLAT_CASES_DIR = $(REPORTS_DIR)/cases

flat-timing-cases: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_CASES_DIR); passed=0; failed=0; \
	for case in tests/cases/flat_timing_*.sdc.sed; do \
	  name=$$(basename $$case .sdc.sed); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  set -- $$(sed -n '2s/^# session: //p' $$case); mode=$$1; corner=$$2; \
	  sdc=$(FLAT_CASES_DIR)/$$name.sdc; log=$(FLAT_CASES_DIR)/$$name.log; \
	  sed -f $$case constraints/book.sdc > $$sdc; \
	  cmp -s $$sdc constraints/book.sdc && expect="the case changed nothing"; \
	  case "$$mode $$corner" in func\ slow|func\ fast|shift\ slow|shift\ fast) ;; *) expect="no session line";; esac; \
	  case $$corner in slow) libs="$(call flat_corner_libs,slow)";; *) libs="$(call flat_corner_libs,fast)";; esac; \
	  if $(FLAT_ENV) REPORTS_DIR=$(FLAT_CASES_DIR)/$$name FLAT_SDC=$$sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_LIBS="$$libs" laypnr -exit -no_init -threads $(REPORTS_THREADS) scripts/flat_timing.tcl > $$log 2>&1; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep '^flat ' $$log | grep -qF "$$expect"; then \
	    echo "$$name: refused ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# core_clk arrival at every flop and memory clock pin of both levels, in func mode; the limits hold
# at the slow corner
INSERTION_LIMIT_PS ?= 595
SKEW_LIMIT_PS ?= 100
INSERTION_ENV = $(FLAT_ENV) FLAT_MODE=func INSERTION_CLOCK=core_clk INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)

clock-insertion: $(FLAT_INPUTS)
	@mkdir -p $(REPORTS_DIR); status=0; \
	$(call report_run,insertion_slow,scripts/insertion.tcl,insertion,$(INSERTION_ENV) FLAT_CORNER=slow FLAT_LIBS="$(call reports_libs,WC)"); \
	$(call report_run,insertion_fast,scripts/insertion.tcl,insertion,$(INSERTION_ENV) FLAT_CORNER=fast FLAT_LIBS="$(call reports_libs,BC)"); \
	exit $$status

# SLVT share of each level and the partition's utilization
SLVT_LIMIT_PCT ?= 28
SHARE_ENV = REPORTS_DIR=$(REPORTS_DIR) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)

cell-share: $(REPORTS_INPUTS)/expiry.odb $(REPORTS_BOOK_ODB)
	@mkdir -p $(REPORTS_DIR); status=0; \
	$(call report_run,cell_share_expiry,scripts/cell_share.tcl,\(cells\|utilization\),$(SHARE_ENV) SHARE_ODB=$< UTILIZATION_TARGET_PCT=53); \
	$(call report_run,cell_share_book,scripts/cell_share.tcl,\(cells\|utilization\),$(SHARE_ENV) SHARE_ODB=$(REPORTS_BOOK_ODB)); \
	exit $$status

# every report, each set run to its end even when one before it fails; the inputs are copied
# first so that all sets read the same run of each flow
reports: $(FLAT_INPUTS) $(REPORTS_INPUTS)/expiry.odb $(REPORTS_BOOK_ODB)
	@status=0; \
	for target in flat-timing clock-insertion cell-share port-budgets; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# the worst setup at the slow corner and hold at the fast corner on the paths that a change
# names, timed flat as above
CHANGED_PATHS ?= flow/book_1150_eco/changed_paths.txt
.PHONY: changed-paths
changed-paths: $(FLAT_INPUTS)
	@mkdir -p $(REPORTS_DIR); status=0; \
	$(call report_run,changed_paths_slow,scripts/changed_paths.tcl,changed,$(call flat_settings,func,slow) CHANGED_PATHS=$(CHANGED_PATHS)); \
	$(call report_run,changed_paths_fast,scripts/changed_paths.tcl,changed,$(call flat_settings,func,fast) CHANGED_PATHS=$(CHANGED_PATHS)); \
	exit $$status
