# checks of the top as its flow left it, which never start the flow themselves
BOOK_PLACED_DEF = $(BOOK_RESULTS)/3_5_place_dp.def
BOOK_CONGESTION = $(BOOK_WORK)/reports/asap7/book/base/congestion.rpt
BOOK_GRT_LOG = $(BOOK_WORK)/logs/asap7/book/base/5_1_grt.log
BOOK_PARTITION_LEF = $(CURDIR)/$(BUILD)/expiry/views/expiry.lef
BOOK_CHECK_LEFS = $(EXPIRY_LEFS) $(BOOK_PARTITION_LEF)
BOOK_CHECK_CASES = $(BUILD)/book-floorplan-check/cases
BOOK_CHECK_RUN = CHECK_LEFS="$(BOOK_CHECK_LEFS)" openroad -exit -no_splash -threads 1

.PHONY: book-check-floorplan book-check-floorplan-cases book-spine-overflow book-congestion-map
book-check-floorplan:
	@test -f $(BOOK_PLACED_DEF) || { echo "missing placed top $(BOOK_PLACED_DEF)"; exit 1; }
	@test -f $(BOOK_PARTITION_LEF) || { echo "missing partition abstract $(BOOK_PARTITION_LEF)"; exit 1; }
	CHECK_DEF=$(BOOK_PLACED_DEF) CHECK_CONFIG="$(BOOK_SETTINGS)" $(BOOK_CHECK_RUN) scripts/check_book_floorplan.tcl

# laypnr writes no congestion report when global routing ends without overflow, so a missing
# report passes only where the last overflow line (GRT-9038) of its log reads zero tracks
book-spine-overflow:
	@test -f $(BOOK_PLACED_DEF) || { echo "missing placed top $(BOOK_PLACED_DEF)"; exit 1; }
	@test -f $(BOOK_PARTITION_LEF) || { echo "missing partition abstract $(BOOK_PARTITION_LEF)"; exit 1; }
	@none=0; \
	if [ -f $(BOOK_CONGESTION) ]; then \
	  test $(BOOK_CONGESTION) -nt $(BOOK_PLACED_DEF) || { echo "$(BOOK_CONGESTION) is older than the placed top"; exit 1; }; \
	else \
	  test -f $(BOOK_GRT_LOG) || { echo "missing $(BOOK_CONGESTION) and $(BOOK_GRT_LOG)"; exit 1; }; \
	  test $(BOOK_GRT_LOG) -nt $(BOOK_PLACED_DEF) || { echo "$(BOOK_GRT_LOG) is older than the placed top"; exit 1; }; \
	  last=$$(grep 'GRT-9038' $(BOOK_GRT_LOG) | tail -n 1); \
	  case "$$last" in \
	    *"Overflow"*": 0 tracks"*) none=1; echo "no congestion report, and global routing ended with: $$last";; \
	    *) echo "missing $(BOOK_CONGESTION), and global routing ended with: $${last:-no overflow line}"; exit 1;; \
	  esac; \
	fi; \
	CHECK_DEF=$(BOOK_PLACED_DEF) CHECK_CONGESTION=$(BOOK_CONGESTION) CHECK_NO_CONGESTION=$$none \
	  $(BOOK_CHECK_RUN) scripts/spine_overflow.tcl

# each case edits the placed DEF (.def.sed) or the settings (.mk.sed), or is a congestion report
# of its own (.rpt, less its first line), and must be refused with the fault named on its first line
book-check-floorplan-cases:
	@test -f $(BOOK_PLACED_DEF) || { echo "missing placed top $(BOOK_PLACED_DEF)"; exit 1; }
	@test -f $(BOOK_PARTITION_LEF) || { echo "missing partition abstract $(BOOK_PARTITION_LEF)"; exit 1; }
	@mkdir -p $(BOOK_CHECK_CASES); passed=0; failed=0; \
	for case in tests/cases/check_book_floorplan_*; do \
	  name=$$(basename $$case .sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  def=$(BOOK_PLACED_DEF); config=flow/book/config.mk; script=scripts/check_book_floorplan.tcl; \
	  case $$name in \
	    *.def) def=$(BOOK_CHECK_CASES)/$$name; sed -f $$case $(BOOK_PLACED_DEF) > $$def; \
	      cmp -s $$def $(BOOK_PLACED_DEF) && expect="the case changed nothing";; \
	    *.mk) config=$(BOOK_CHECK_CASES)/$$name; sed -f $$case flow/book/config.mk > $$config; \
	      cmp -s $$config flow/book/config.mk && expect="the case changed nothing";; \
	    *.rpt) sed '1d' $$case > $(BOOK_CHECK_CASES)/$$name; script=scripts/spine_overflow.tcl;; \
	    *) echo "$$name: unknown kind of case"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  if CHECK_DEF=$$def CHECK_CONFIG=$$config CHECK_CONGESTION=$(BOOK_CHECK_CASES)/$$name \
	    $(BOOK_CHECK_RUN) $$script > $(BOOK_CHECK_CASES)/$$name.log 2>&1; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF -e "FAULT $$expect" -e "spine_overflow: $$expect" $(BOOK_CHECK_CASES)/$$name.log; then \
	    echo "$$name: refused ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# map of the global route's demand, drawn from the router's guides, for the documents
BOOK_CONGESTION_MAP ?= $(CURDIR)/doc/images/book_congestion.png
book-congestion-map:
	@test -f $(BOOK_RESULTS)/route.guide || { echo "missing route guides $(BOOK_RESULTS)/route.guide"; exit 1; }
	@test -f $(BOOK_PLACED_DEF) || { echo "missing placed top $(BOOK_PLACED_DEF)"; exit 1; }
	@test $(BOOK_RESULTS)/route.guide -nt $(BOOK_PLACED_DEF) || { echo "route guides older than the placed top"; exit 1; }
	mkdir -p $(dir $(BOOK_CONGESTION_MAP))
	python3 scripts/congestion_map.py $(BOOK_RESULTS)/route.guide $(BOOK_PLACED_DEF) \
		$(firstword $(EXPIRY_LEFS)) $(BOOK_PARTITION_LEF) $(BOOK_CONGESTION_MAP)

# the spine count of the changed top of release 1.1, from a fresh global route of its layout
BOOK_ECO_CONGESTION = $(BOOK_WORK)/reports/asap7/book/eco/eco_congestion.rpt
.PHONY: book-eco-spine-overflow
book-eco-spine-overflow:
	@test -f $(BOOK_ECO_RESULTS)/6_final.odb || { echo "missing changed top $(BOOK_ECO_RESULTS)/6_final.odb"; exit 1; }
	rm -f $(BOOK_ECO_CONGESTION)
	$(BOOK_ECO_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/book_eco_congestion.tcl RUN_LOG_NAME_STEM=5_9_eco_congestion > /dev/null
	@none=0; \
	if [ ! -f $(BOOK_ECO_CONGESTION) ]; then \
	  last=$$(grep 'GRT-9038' $(BOOK_WORK)/logs/asap7/book/eco/5_9_eco_congestion.log | tail -n 1); \
	  case "$$last" in \
	    *"Overflow"*": 0 tracks"*) none=1; echo "no congestion report, and global routing ended with: $$last";; \
	    *) echo "missing $(BOOK_ECO_CONGESTION), and global routing ended with: $${last:-no overflow line}"; exit 1;; \
	  esac; \
	fi; \
	CHECK_DEF=$(BOOK_ECO_RESULTS)/6_final.def CHECK_CONGESTION=$(BOOK_ECO_CONGESTION) CHECK_NO_CONGESTION=$$none \
	  $(BOOK_CHECK_RUN) scripts/spine_overflow.tcl

# the spine count of the grade's top after release 1.5's change, from a fresh global route of
# its layout
.PHONY: book-1150-eco-spine-overflow
book-1150-eco-spine-overflow:
	@test -f $(BOOK_1150_ECO_RESULTS)/6_final.odb || { echo "missing changed top $(BOOK_1150_ECO_RESULTS)/6_final.odb"; exit 1; }
	rm -f $(BOOK_1150_ECO_CONGESTION)
	$(BOOK_1150_ECO_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/book_eco_congestion.tcl RUN_LOG_NAME_STEM=5_9_eco_congestion > /dev/null
	@none=0; \
	if [ ! -f $(BOOK_1150_ECO_CONGESTION) ]; then \
	  last=$$(grep 'GRT-9038' $(BOOK_WORK)/logs/asap7/book/eco/5_9_eco_congestion.log | tail -n 1); \
	  case "$$last" in \
	    *"Overflow"*": 0 tracks"*) none=1; echo "no congestion report, and global routing ended with: $$last";; \
	    *) echo "missing $(BOOK_1150_ECO_CONGESTION), and global routing ended with: $${last:-no overflow line}"; exit 1;; \
	  esac; \
	fi; \
	CHECK_DEF=$(BOOK_1150_ECO_RESULTS)/6_final.def CHECK_CONGESTION=$(BOOK_1150_ECO_CONGESTION) CHECK_NO_CONGESTION=$$none \
	  $(BOOK_CHECK_RUN) scripts/spine_overflow.tcl

# the same fresh global route of release 1.4's routed grade top, the change's start, so that the
# two counts compare alike
BOOK_1150_ROUTED_CONGESTION = $(BOOK_WORK)/reports/asap7/book/base/eco_congestion.rpt
.PHONY: book-1150-routed-spine-overflow
book-1150-routed-spine-overflow:
	@test -f $(BOOK_RESULTS)/6_final.odb || { echo "missing routed top $(BOOK_RESULTS)/6_final.odb"; exit 1; }
	rm -f $(BOOK_1150_ROUTED_CONGESTION)
	$(BOOK_FLOW) OPENROAD_EXE=$(LAYPNR) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/book_eco_congestion.tcl RUN_LOG_NAME_STEM=5_9_routed_congestion > /dev/null
	@test -f $(BOOK_1150_ROUTED_CONGESTION) || { echo "missing $(BOOK_1150_ROUTED_CONGESTION)"; exit 1; }
	CHECK_DEF=$(BOOK_RESULTS)/6_final.def CHECK_CONGESTION=$(BOOK_1150_ROUTED_CONGESTION) CHECK_NO_CONGESTION=0 \
	  $(BOOK_CHECK_RUN) scripts/spine_overflow.tcl
