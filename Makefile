LANES ?= 3
BUILD := build
THREADS ?= 8
EXPIRY_PLACED_NETLIST := $(BUILD)/expiry/placed/expiry.v

.PHONY: all
all: synth expiry-place book-grt

include $(sort $(wildcard tools/*.mk))

# sign-off of the sources at both levels and of the patched top: lock, design, testbench, mutants and coverage
.PHONY: function
function: eco-sources
	signoff run signoff/book.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function-book
	signoff run signoff/expiry.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function-expiry
	signoff run signoff/book_eco.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function-book_eco

# constraints and taps of both levels before routing
.PHONY: early
early: expiry-views synth-book synth-eco
	signoff run signoff/expiry.toml --early $(EXPIRY_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/expiry.early
	signoff run signoff/book.toml --early $(BUILD)/book/synth/book.v -j $(THREADS) --out $(BUILD)/signoff/book.early
	signoff run signoff/book_eco.toml --early $(ECO_SYNTH)/book.v -j $(THREADS) --out $(BUILD)/signoff/book_eco.early

# every level rebuilt from the committed files, its hand-off views, the whole sign-off of
# each, the project's own checks of the layout, the pictures in doc/images and the hand-off
# folders; every step runs, and the target fails if any of them did
SIGNOFF_STEPS = synth handoff-expiry handoff-book signoff-expiry-run signoff-book-run \
	reports flat-timing-cases port-budgets-cases interface-rules interface-rules-cases scan-shift-expiry scan-shift-book reset-x \
	book-check-floorplan book-spine-overflow expiry-image book-image book-congestion-map pin-plan-doc handoff-complete \
	interface-rules-netlists interface-rules-netlists-cases \
	synth-eco book-eco signoff-book-eco-run reports-eco scan-shift-book-eco reset-x-book-eco book-eco-spine-overflow \
	book-eco-image handoff-eco interface-rules-netlists-eco eqcheck-book-eco halt-window-cases
SIGNOFF_JOBS ?= 4
# --record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(BUILD)/signoff-steps.txt
.PHONY: signoff signoff-expiry-run signoff-book-run

signoff-expiry-run:
	signoff run signoff/expiry.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/expiry

signoff-book-run:
	signoff run signoff/book.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/book

# each step's result, elapsed time and the peak memory of its largest process go to the record
signoff:
	@mkdir -p $(BUILD)
	@printf '%-22s %-6s %10s %10s\n' step result seconds peak_MB > $(SIGNOFF_RECORD)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		/usr/bin/time -q -f '%e %M' -o $(BUILD)/.step.time $(MAKE) --no-print-directory $$step \
			&& result=pass || { result=fail; failed="$$failed $$step"; }; \
		read seconds kilobytes < $(BUILD)/.step.time; \
		printf '%-22s %-6s %10.0f %10d\n' $$step $$result $$seconds $$((kilobytes / 1024)) >> $(SIGNOFF_RECORD); \
	done; \
	cat $(SIGNOFF_RECORD); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# what every landing must pass
.PHONY: ci
# the early checks read the partition's views from its placed database, since routing it
# would take the landing past its time
# the scan shift runs on the placed and stitched partition, the last netlist that CI builds
ci: SCAN_EXPIRY_NETLIST = $(EXPIRY_PLACED_NETLIST)
ci: function sim interface-rules interface-rules-cases expiry-check-floorplan expiry-check-floorplan-cases equivalence-placed \
	scan-shift-expiry scan-shift-cases reset-x reset-x-cases reset-x-book-eco halt-window-cases
	$(MAKE) --no-print-directory early EXPIRY_VIEWS_FROM=place
	@echo "ci: $(words $^ early) passed, 0 failed"

# netlist of the placed and stitched partition, for the equivalence proof
$(EXPIRY_PLACED_NETLIST): $(EXPIRY_PLACED_DEF)
	mkdir -p $(@D)
	NETLIST_LEFS="$(EXPIRY_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
		openroad -exit -no_splash -threads 1 flow/scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# the drc deck samples the die's windows; further draws cover others
DRC_SEEDS ?= 2 3
DRC_JOBS ?= 3
DRC_SEED_RUNS = $(foreach seed,$(DRC_SEEDS),drc-seed-expiry-$(seed) drc-seed-book-$(seed))
# release 1.1: the changed top's GDS on the same draws
DRC_SEED_RUNS_ECO = $(foreach seed,$(DRC_SEEDS),drc-seed-book_eco-$(seed))
.PHONY: drc-seeds drc-seeds-eco $(DRC_SEED_RUNS) $(DRC_SEED_RUNS_ECO)
drc-seeds: $(DRC_SEED_RUNS)
	@grep -H '^\(PASS\|FAIL\) *drc\|note:.*windows' $(foreach run,$(DRC_SEED_RUNS),$(BUILD)/signoff/$(run).log)

drc-seeds-eco: $(DRC_SEED_RUNS_ECO)
	@grep -H '^\(PASS\|FAIL\) *drc\|note:.*windows' $(foreach run,$(DRC_SEED_RUNS_ECO),$(BUILD)/signoff/$(run).log)

$(DRC_SEED_RUNS_ECO): eco-sources

$(DRC_SEED_RUNS) $(DRC_SEED_RUNS_ECO): drc-seed-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(word 1,$(subst -, ,$*)).toml --only drc --seed $(word 2,$(subst -, ,$*)) \
		-j $(DRC_JOBS) --out $(BUILD)/signoff/drc-seed-$* > $(BUILD)/signoff/drc-seed-$*.log 2>&1; \
		status=$$?; tail -n 4 $(BUILD)/signoff/drc-seed-$*.log; \
		grep -q '^PASS *drc' $(BUILD)/signoff/drc-seed-$*.log && test $$status -eq 0

# release 1.1: the patches in eco/ applied to copies of the released RTL and testbench
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
		rm -rf $(ECO_SRC).new; echo "patched sources unchanged"; \
	else \
		rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); echo "patched sources written to $(ECO_SRC)"; \
	fi

# the checks of the top, run again on the changed top of release 1.1, each in a folder of its own
ECO_REPORTS_DIR := $(BUILD)/reports-eco
ECO_CHECKS_DIR := $(BUILD)/checks-eco
ECO_HANDOFF_DIR := $(BUILD)/handoff-eco
ECO_ON_TOP = BOOK_RESULTS=$(BOOK_ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS_DIR)

.PHONY: signoff-book-eco-run reports-eco scan-shift-book-eco reset-x-book-eco handoff-eco
signoff-book-eco-run: eco-sources
	signoff run signoff/book_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/book_eco

reports-eco:
	$(MAKE) --no-print-directory reports $(ECO_ON_TOP)

scan-shift-book-eco:
	$(MAKE) --no-print-directory scan-shift-book SCAN_BOOK_NETLIST=$(BOOK_ECO_RESULTS)/6_final.v CHECKS_DIR=$(ECO_CHECKS_DIR)

reset-x-book-eco: eco-sources
	$(MAKE) --no-print-directory reset-x-book RESET_X_DESIGN=designs/book_eco.json CHECKS_DIR=$(ECO_CHECKS_DIR)

# the hand-off folder of the changed top, with its reports; the partition's folder is release 1.0's
handoff-eco: book-eco
	$(MAKE) --no-print-directory handoff-book handoff-complete-book $(ECO_ON_TOP) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
		HANDOFF_BOOK_LAYOUT=

# the interface rules on the changed top's netlists, with the patched bench
ECO_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/book_eco.json'))['bench']['files']))")
.PHONY: interface-rules-netlists-eco book-eco-except
interface-rules-netlists-eco: eco-sources
	$(MAKE) --no-print-directory interface-rules-netlists RULES_DIR=$(BUILD)/interface-rules-eco \
		BOOK_NETLIST_SYNTH=$(ECO_SYNTH)/book.v BOOK_NETLIST_FINAL=$(BOOK_ECO_RESULTS)/6_final.v \
		RULES_BENCH_FILES="$(ECO_BENCH_FILES) tb/interface_rules.sv tb/models/fakeram_256x128.sv"

# the frozen table's exceptions, from the cells that the change removed
book-eco-except:
	python3 scripts/frozen_except.py signoff/book_eco.toml $(BOOK_WORK)/reports/asap7/book/eco/eco_removed.txt
