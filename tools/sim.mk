# every testbench run of design.json in the four-state simulator
SIM_DIR := $(BUILD)/sim
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# the design whose bench runs: release 1.0's, or a later release's design file
SIM_DESIGN ?= design.json
SIM_FILES = $(shell python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) tb/models/fakeram_256x128.sv $(SIM_CELLS) > $(SIM_DIR)/files.f
	@passed=0; failed=0; \
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(SIM_DIR)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  poppy sim -f $(SIM_DIR)/files.f --top book_tb --seed 1 $$args +period_ns=0.94 > $(SIM_DIR)/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name (see $(SIM_DIR)/$$name.log)"; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "simulation: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# the interface rules inside the book: the list hand-over at each partition's pins and the
# reads at each SRAM macro's pins, checked by tb/interface_rules.sv in every run
# sign-off's bench may not bind into the design, so these runs stand in for it
RULES_DIR := $(BUILD)/interface-rules
# the checkers bound into the RTL runs, and the core period of those runs
RULES_RTL_FILES ?= tb/interface_rules.sv
RULES_PERIOD ?= 0.94
# runs of the RTL beyond the design file's, for tests that read the design's probes
RULES_RTL_RUNS ?=

# $(1) file list, $(2) log folder; ends at the first failing run when $(3) is 1; $(4) the list of
# runs where it is not runs.txt
define rules_runs
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  poppy sim -f $(1) --top book_tb --seed 1 $$args +period_ns=$(RULES_PERIOD) > $(2)/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(2)/$$name.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name (see $(2)/$$name.log)"; \
	    [ "$(3)" = 1 ] && break; \
	  fi; \
	done < $(or $(4),$(RULES_DIR)/runs.txt)
endef

$(RULES_DIR)/runs.txt: $(SIM_DESIGN)
	@mkdir -p $(@D)
	@python3 -c "import json; print('\n'.join(json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))" > $@

.PHONY: interface-rules interface-rules-cases
interface-rules: $(RULES_DIR)/runs.txt
	@mkdir -p $(RULES_DIR)/rtl
	@printf '%s\n' $(SIM_FILES) $(RULES_RTL_FILES) tb/models/fakeram_256x128.sv $(SIM_CELLS) > $(RULES_DIR)/rtl/files.f
	@{ cat $(RULES_DIR)/runs.txt; $(if $(RULES_RTL_RUNS),printf '%s\n' $(RULES_RTL_RUNS);) } > $(RULES_DIR)/rtl/runs.txt
	@$(call rules_runs,$(RULES_DIR)/rtl/files.f,$(RULES_DIR)/rtl,0,$(RULES_DIR)/rtl/runs.txt); \
	echo "interface rules: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# each case edits a copy of the RTL file named on its second line and must be refused in some
# run with the message on its first line
interface-rules-cases: $(RULES_DIR)/runs.txt
	@passed=0; failed=0; \
	for case in tests/cases/interface_rules_*.sv.sed; do \
	  name=$$(basename $$case .sv.sed); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  source=$$(sed -n '2s/^# file: //p' $$case); \
	  work=$(RULES_DIR)/cases/$$name; rm -rf $$work; mkdir -p $$work; \
	  if [ ! -f "$$source" ]; then \
	    echo "$$name: no RTL file named"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sed -f $$case $$source > $$work/$$(basename $$source); \
	  cmp -s $$work/$$(basename $$source) $$source && expect="the case changed nothing"; \
	  printf '%s\n' $(SIM_FILES) tb/interface_rules.sv tb/models/fakeram_256x128.sv $(SIM_CELLS) \
	    | sed "s|^$$source\$$|$$work/$$(basename $$source)|" > $$work/files.f; \
	  ( $(call rules_runs,$$work/files.f,$$work,1); test $$failed -eq 0 ) > $$work/runs.out 2>&1 && refused=0 || refused=1; \
	  if [ $$refused = 0 ]; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF "$$expect" $$work/*.log; then \
	    echo "$$name: refused ($$expect, $$(grep -m 1 '^FAIL' $$work/runs.out | cut -d' ' -f2))"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# the same twelve runs on the netlists of both levels, the synthesized ones and the routed ones,
# with the kit's cell models (the list that checks.mk makes, and its -nospecify) and the SRAM
# model; the checkers bind to the partition instances' ports and the SRAM macros' pins, which
# synthesis and layout keep. Each set of netlists is copied, since the flow may rewrite them, and
# logged in its own folder, $(RULES_DIR)/synth and $(RULES_DIR)/final.
BOOK_NETLIST_SYNTH ?= $(BUILD)/book/synth/book.v
EXPIRY_NETLIST_SYNTH ?= $(BUILD)/expiry/synth/expiry.v
BOOK_NETLIST_FINAL ?= $(BUILD)/book/flow/results/asap7/book/base/6_final.v
EXPIRY_NETLIST_FINAL ?= $(BUILD)/expiry/flow/results/asap7/expiry/base/6_final.v
RULES_NETLIST_SETS ?= synth final
RULES_JOBS ?= 4
RULES_THREADS ?= 1
RULES_TIMEOUT ?= 1800
# partition instances in the top and SRAM macros in the partition that the checkers must find
RULES_PARTITIONS ?= 8
RULES_BANKS ?= $(LANES)
# the bench, its checkers and the SRAM model (a patched bench may take their place)
RULES_BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
	tb/interface_rules.sv tb/models/fakeram_256x128.sv
# the scan chains are stitched in at layout, so in the routed netlists scan_out is not held low,
# and the bench's copy of it is held at 0
RULES_FINAL_FILES ?= tests/benches/scan_out_inserted.sv

# one run, in the shell that xargs starts: $1 is the set's folder, $2 the run's plusargs
rules_netlist_run = name=$$(echo "$$2" | tr -d + | tr " " ,); start=$$(date +%s); \
	timeout $(RULES_TIMEOUT) poppy sim -f $$1/files.f --top book_tb --seed 1 -nospecify \
	  --threads $(RULES_THREADS) --build-threads $(RULES_THREADS) $$2 +period_ns=$(RULES_PERIOD) > $$1/$$name.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$1/$$name.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$1/$$name.log; then \
	  echo "pass $$name, $$seconds s"; \
	else \
	  echo "FAIL $$name, exit $$status after $$seconds s (see $$1/$$name.log)"; \
	fi

# the twelve runs on one set of netlists, $(RULES_JOBS) at a time; prints the set's summary line
# and ends with its status
# $(1) set name, $(2) top netlist, $(3) partition netlist, $(4) further bench files
define rules_netlist_set
	dir=$(RULES_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s); \
	for netlist in "$(2)" "$(3)"; do \
	  if [ -z "$$netlist" ] || [ ! -s "$$netlist" ]; then \
	    echo "interface rules, $(1) netlists: missing netlist '$$netlist'"; exit 1; \
	  fi; \
	done; \
	cp $(2) $$dir/book.v; cp $(3) $$dir/expiry.v; \
	partitions=$$(grep -c '^ *expiry ' $$dir/book.v); banks=$$(grep -c '^ *fakeram_256x128 ' $$dir/expiry.v); \
	if [ $$partitions -ne $(RULES_PARTITIONS) ] || [ $$banks -ne $(RULES_BANKS) ]; then \
	  echo "interface rules, $(1) netlists: $$partitions partition instances and $$banks SRAM macros, not $(RULES_PARTITIONS) and $(RULES_BANKS)"; \
	  exit 1; \
	fi; \
	printf '%s\n' $(RULES_BENCH_FILES) $(4) $$dir/book.v $$dir/expiry.v | cat - $(CHECKS_DIR)/cells/models.f > $$dir/files.f; \
	xargs -d '\n' -n 1 -P $(RULES_JOBS) sh -c '$(rules_netlist_run)' sh $$dir \
	  < $(RULES_DIR)/runs.txt | sort -k 2 > $$dir/runs.out; \
	cat $$dir/runs.out; \
	passed=$$(grep -c '^pass ' $$dir/runs.out); failed=$$(grep -c '^FAIL ' $$dir/runs.out); \
	echo "interface rules, $(1) netlists: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s ($(2), $(3), $$partitions partitions x $$banks SRAM macros)"; \
	test $$failed -eq 0 -a $$passed -eq $$(grep -c . $(RULES_DIR)/runs.txt)
endef

.PHONY: interface-rules-netlists interface-rules-netlists-cases
interface-rules-netlists: $(RULES_DIR)/runs.txt $(CHECKS_DIR)/cells/models.f
	@failed=""; \
	if [ -n "$(filter-out synth final,$(RULES_NETLIST_SETS))" ] || [ -z "$(filter synth final,$(RULES_NETLIST_SETS))" ]; then \
	  echo "interface rules on netlists: RULES_NETLIST_SETS is '$(RULES_NETLIST_SETS)', not synth or final or both"; exit 1; \
	fi; \
	$(if $(filter synth,$(RULES_NETLIST_SETS)),( $(call rules_netlist_set,synth,$(BOOK_NETLIST_SYNTH),$(EXPIRY_NETLIST_SYNTH),) ) || failed="$$failed synth";) \
	$(if $(filter final,$(RULES_NETLIST_SETS)),( $(call rules_netlist_set,final,$(BOOK_NETLIST_FINAL),$(EXPIRY_NETLIST_FINAL),$(RULES_FINAL_FILES)) ) || failed="$$failed final";) \
	if [ -n "$$failed" ]; then echo "interface rules on netlists: failed:$$failed"; exit 1; fi; \
	echo "interface rules on netlists: $(RULES_NETLIST_SETS) passed"

# each case edits a copy of the routed top's or partition's netlist (named on its second line) and
# must be refused in some run with the message on its first line; a missing netlist must be refused too
interface-rules-netlists-cases: $(RULES_DIR)/runs.txt $(CHECKS_DIR)/cells/models.f
	@passed=0; failed=0; mkdir -p $(RULES_DIR)/cases; \
	for case in tests/cases/interface_rules_netlist_*.v.sed; do \
	  name=$$(basename $$case .v.sed); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  level=$$(sed -n '2s/^# netlist: //p' $$case); \
	  book=$(BOOK_NETLIST_FINAL); expiry=$(EXPIRY_NETLIST_FINAL); \
	  if [ "$$level" = book ]; then source=$$book; book=$(RULES_DIR)/cases/$$name.v; \
	  elif [ "$$level" = expiry ]; then source=$$expiry; expiry=$(RULES_DIR)/cases/$$name.v; \
	  else echo "$$name: names no netlist (book or expiry)"; failed=$$((failed + 1)); continue; fi; \
	  if [ ! -s "$$source" ]; then \
	    echo "$$name: missing netlist $$source"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sed -f $$case $$source > $(RULES_DIR)/cases/$$name.v; \
	  cmp -s $(RULES_DIR)/cases/$$name.v $$source && expect="the case changed nothing"; \
	  if ( $(call rules_netlist_set,cases/$$name,$$book,$$expiry,$(RULES_FINAL_FILES)) ) > $(RULES_DIR)/cases/$$name.out 2>&1; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && cat $(RULES_DIR)/cases/$$name/*.log 2>/dev/null | grep -qF "$$expect"; then \
	    echo "$$name: refused ($$expect, $$(grep -c '^FAIL ' $(RULES_DIR)/cases/$$name/runs.out) of $$(grep -c . $(RULES_DIR)/runs.txt) runs failed)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect' (see $(RULES_DIR)/cases/$$name.out)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if ( $(call rules_netlist_set,cases/netlist_missing,$(RULES_DIR)/cases/no_such_netlist.v,$(EXPIRY_NETLIST_FINAL),) ) > $(RULES_DIR)/cases/netlist_missing.out 2>&1; then \
	  echo "netlist_missing: accepted, should fail"; failed=$$((failed + 1)); \
	elif grep -q "missing netlist" $(RULES_DIR)/cases/netlist_missing.out; then \
	  echo "netlist_missing: refused (missing netlist)"; passed=$$((passed + 1)); \
	else \
	  echo "netlist_missing: refused, but not for the missing netlist"; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# release 1.1: the patched testbench's check of the HALT window, at each core period. Each case
# edits a copy of one file of the patched sources, named on its '# file:' line: the bench with a
# window narrower than Interface, "Halted expiries", allows, or the RTL with a mask that acts
# later than it allows. At every period it must be refused in the run on its '# run:' line with
# the message on its '# expect:' line, and the unedited sources must pass the same run. A case
# runs at every period of HALT_PERIODS unless a '# periods:' line names fewer, which needs a
# '# reason:' line. The clock probe reports the core period that each run had.
HALT_CASES_DIR := $(BUILD)/halt-window-cases
HALT_CASES ?= $(sort $(wildcard tests/cases/halt_window_*.sv.sed))
HALT_PERIODS := 0.94 0.87
HALT_JOBS ?= 4
HALT_CASE_FILES = tb/models/fakeram_256x128.sv $(SIM_CELLS) tests/benches/clock_periods.sv

.PHONY: halt-window-cases
halt-window-cases: eco-sources
	@rm -rf $(HALT_CASES_DIR); mkdir -p $(HALT_CASES_DIR)
	@python3 -c "import json; d = json.load(open('designs/book_eco.json')); print('\n'.join(d['files'] + d['bench']['files']))" > $(HALT_CASES_DIR)/files.f
	@printf '%s\n' $(HALT_CASE_FILES) >> $(HALT_CASES_DIR)/files.f
	@tools/halt_window_cases.sh $(HALT_CASES_DIR) $(ECO_SRC) "$(HALT_PERIODS)" $(HALT_JOBS) $(HALT_CASES)
