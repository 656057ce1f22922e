LANES ?= 3
BUILD := build
THREADS ?= 8
# the constraints read the speed grade from the environment: 1064 for releases 1.0 and 1.1,
# 1150 for the grade's levels
SPEED_GRADE ?= 1064
export SPEED_GRADE
# sign-off configuration of each level
EXPIRY_LEVEL ?= expiry
BOOK_LEVEL ?= book
EXPIRY_PLACED_NETLIST := $(BUILD)/expiry/placed/expiry.v

.PHONY: all
all: synth expiry-place book-grt

include $(sort $(wildcard tools/*.mk))

# sign-off of the sources of each level: lock, design, testbench, coverage and mutants, the levels
# side by side with a share of the threads each
FUNCTION_JOBS ?= 5
FUNCTION_CHECKS = lock,design,bench,mutants,coverage
.PHONY: function function-grade
function: eco-sources
	@mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -j 3 function-book function-expiry function-book_eco

# the speed grade's levels: the same bench at 870 ps and its coverage; their mutants run in
# make signoff, on the RTL whose mutants function-book_eco judges at 940 ps. Release 1.5's top
# runs its own bench, with the indicative ticks, and release 1.6's levels theirs, beside them
function-grade:
	$(GRADE) eco-sources
	$(GRADE) indicative-sources
	$(MAKE) --no-print-directory repair-sources
	@mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -j 5 function-expiry_1150 function-book_1150 function-book_1150_eco \
		function-expiry_1150_repair function-book_1150_repair

function-expiry_1150 function-book_1150 function-book_1150_eco function-expiry_1150_repair function-book_1150_repair: \
	FUNCTION_CHECKS = lock,design,bench,coverage

# each run's lines are printed whole once it ends, so that runs side by side stay readable
function-%:
	@signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/function-$* \
		> $(BUILD)/signoff/function-$*.log 2>&1; status=$$?; cat $(BUILD)/signoff/function-$*.log; exit $$status

# constraints and taps of both levels before routing
.PHONY: early
early: expiry-views synth-book synth-eco
	signoff run signoff/expiry.toml --early $(EXPIRY_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/expiry.early
	signoff run signoff/book.toml --early $(BUILD)/book/synth/book.v -j $(THREADS) --out $(BUILD)/signoff/book.early
	signoff run signoff/book_eco.toml --early $(ECO_SYNTH)/book.v -j $(THREADS) --out $(BUILD)/signoff/book_eco.early

# every level rebuilt from the committed files, its hand-off views, the whole sign-off of
# each, the project's own checks of the layout, the pictures in doc/images and the hand-off
# folders; every step runs, and the target fails if any of them did. Release 1.0's layouts
# come first, since release 1.1 starts from its routed top and the later layouts hold their
# pins to it. The other layouts, each release's checks and the three partition sign-offs
# then run side by side, since a top's sign-off reads its partition's for its levels check
# and its power. The five top sign-offs start one at a time, in a fixed order, as the
# signoff_top rule below allows, and the checks of one build folder run one after another.
SIGNOFF_LAYOUTS = synth handoff-expiry handoff-book
SIGNOFF_PARTITION_1_0 = signoff-expiry-run
SIGNOFF_TOP_1_0 = signoff-book-run
SIGNOFF_CHECKS_1_0 = reports flat-timing-cases port-budgets-cases interface-rules interface-rules-cases scan-shift-expiry \
	scan-shift-book reset-x book-check-floorplan book-spine-overflow expiry-image book-image book-congestion-map \
	pin-plan-doc handoff-complete interface-rules-netlists interface-rules-netlists-cases
SIGNOFF_LAYOUT_1_1 = synth-eco book-eco
SIGNOFF_TOP_1_1 = signoff-book-eco-run
SIGNOFF_CHECKS_1_1 = reports-eco scan-shift-book-eco reset-x-book-eco book-eco-spine-overflow book-eco-image handoff-eco \
	interface-rules-netlists-eco equiv-book-eco halt-window-cases
SIGNOFF_LAYOUT_GRADE = $(addprefix grade-,synth handoff-expiry handoff-book spare-list)
SIGNOFF_PARTITION_GRADE = grade-signoff-expiry-run
SIGNOFF_TOP_GRADE = grade-signoff-book-run
SIGNOFF_CHECKS_GRADE = $(addprefix grade-,reports scan-shift-expiry scan-shift-book reset-x expiry-check-floorplan \
	book-check-floorplan book-spine-overflow expiry-image book-image book-congestion-map handoff-complete \
	interface-rules-netlists equiv-final pins-equal pins-equal-cases spares-check spares-check-band spares-images)
# release 1.5 starts from the grade's routed top and compares its hand-off with the grade's
SIGNOFF_LAYOUT_1_5 = $(addprefix grade-,book-1150-eco synth-indicative)
SIGNOFF_TOP_1_5 = grade-signoff-book-1150-eco-run
SIGNOFF_CHECKS_1_5 = $(addprefix grade-,reports-1150-eco changed-paths-1150-eco scan-shift-book-1150-eco \
	reset-x-book-1150-eco book-1150-routed-spine-overflow book-1150-eco-spine-overflow equiv-book-1150-eco \
	spares-check-eco spares-check-eco-cases handoff-1150-eco book-1150-eco-image)
# release 1.6 lays the grade out again from its own sources, with release 1.0's pins
SIGNOFF_LAYOUT_1_6 = $(addprefix repair-,synth handoff-expiry handoff-book spare-list)
SIGNOFF_PARTITION_1_6 = repair-signoff-expiry-run
SIGNOFF_TOP_1_6 = repair-signoff-book-run
SIGNOFF_CHECKS_1_6 = $(addprefix repair-,reports scan-shift-expiry scan-shift-book reset-x expiry-check-floorplan \
	book-check-floorplan book-spine-overflow expiry-image book-image book-congestion-map handoff-complete \
	interface-rules interface-rules-netlists equiv-final pins-equal spares-check spares-check-band spares-images)
SIGNOFF_PARTS = 1.0 1.0-partition 1.0-top 1.0-checks 1.1 1.1-top 1.1-checks grade grade-partition grade-top \
	grade-checks 1.5 1.5-top 1.5-checks 1.6 1.6-partition 1.6-top 1.6-checks
SIGNOFF_ALL_STEPS = $(SIGNOFF_LAYOUTS) $(SIGNOFF_PARTITION_1_0) $(SIGNOFF_TOP_1_0) $(SIGNOFF_CHECKS_1_0) \
	$(SIGNOFF_LAYOUT_1_1) $(SIGNOFF_TOP_1_1) $(SIGNOFF_CHECKS_1_1) \
	$(SIGNOFF_LAYOUT_GRADE) $(SIGNOFF_PARTITION_GRADE) $(SIGNOFF_TOP_GRADE) $(SIGNOFF_CHECKS_GRADE) \
	$(SIGNOFF_LAYOUT_1_5) $(SIGNOFF_TOP_1_5) $(SIGNOFF_CHECKS_1_5) \
	$(SIGNOFF_LAYOUT_1_6) $(SIGNOFF_PARTITION_1_6) $(SIGNOFF_TOP_1_6) $(SIGNOFF_CHECKS_1_6)
SIGNOFF_JOBS ?= 4
# A top's sign-off is about 38,000 job-seconds at any -j (runs 29 and 30). Its process tree
# is largest in its first 2,000 s: up to 17.5 GB at -j 7 in its first checks and up to
# 23.2 GB between about 1,300 and 1,950 s (bench to lvs), then 9 GB at -j 5 and 10.5 GB at
# -j 7 in its drc (run 31, scripts/signoff_memory.py). In run 31 three that started within
# 17 minutes at -j 5 ran out of the machine's 47 GB, and two were killed. So a top starts
# only when fewer than SIGNOFF_TOPS_AT_ONCE run, SIGNOFF_TOP_STAGGER seconds after the one
# before it and with SIGNOFF_TOP_FREE_MB available: only one is then in its first 2,000 s,
# and the others are in their drc. They start in the order release 1.0, 1.6, 1.1, the grade
# and 1.5, so that the current release's top is in the first three; these get five jobs
# each, the last two seven.
SIGNOFF_TOP_JOBS ?= 5
SIGNOFF_LAST_TOP_JOBS ?= 7
SIGNOFF_TOPS_AT_ONCE ?= 3
SIGNOFF_TOP_STAGGER ?= 2000
SIGNOFF_TOP_FREE_MB ?= 25000
# the memory of each sign-off, sampled every 15 s (scripts/signoff_memory.py)
SIGNOFF_MEMORY = $(BUILD)/signoff-memory.txt
# --record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(BUILD)/signoff-steps.txt
# the command that runs one step; SIGNOFF_STEP="echo" lists the schedule without running it
SIGNOFF_STEP ?= $(MAKE) --no-print-directory
.PHONY: signoff signoff-expiry-run signoff-book-run

signoff-expiry-run:
	signoff run signoff/$(EXPIRY_LEVEL).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(EXPIRY_LEVEL)

signoff-book-run:
	signoff run signoff/$(BOOK_LEVEL).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(BOOK_LEVEL)

# $(1) name of the part, $(2) its steps, $(3) settings for its steps; each step's result,
# start, elapsed time and the peak memory of its largest process go to the part's record,
# and each step's output to its log.
# A part that has ended leaves a mark, which the parts that need its results wait for
define signoff_part
	mkdir -p $(BUILD)/signoff-logs; record=$(BUILD)/signoff-steps-$(1).txt; : > $$record; \
	for step in $(2); do \
		start=$$(date +%H:%M:%S); \
		/usr/bin/time -q -f '%e %M' -o $(BUILD)/.step-$(1).time $(SIGNOFF_STEP) $$step $(3) \
			> $(BUILD)/signoff-logs/$$step.log 2>&1 && result=pass || result=fail; \
		read seconds kilobytes < $(BUILD)/.step-$(1).time; \
		printf '%-32s %-13s %-6s %8s %8.0f %8d\n' $$step $(1) $$result $$start $$seconds $$((kilobytes / 1024)) >> $$record; \
	done; \
	touch $(BUILD)/.signoff-ended-$(1)
endef

# waits until the parts $(1) have ended
define signoff_after
	for part in $(1); do while [ ! -f $(BUILD)/.signoff-ended-$$part ]; do sleep 20; done; done
endef

# runs the top sign-off part $(1) with steps $(3) and settings $(4) once the top sign-off
# part $(2) (none for the first) has started, fewer than SIGNOFF_TOPS_AT_ONCE top
# sign-offs run, SIGNOFF_TOP_STAGGER seconds have passed since the last one started and
# SIGNOFF_TOP_FREE_MB are available; the chains wait in this order, so only one tests
define signoff_top
	$(if $(2),while [ ! -f $(BUILD)/.signoff-top-started-$(2) ]; do sleep 20; done;) \
	while [ $$(ls $(BUILD)/.signoff-top-running-* 2>/dev/null | wc -l) -ge $(SIGNOFF_TOPS_AT_ONCE) ] \
		|| [ $$(( $$(date +%s) - $$(cat $(BUILD)/.signoff-top-last 2>/dev/null || echo 0) )) -lt $(SIGNOFF_TOP_STAGGER) ] \
		|| [ $$(awk '/^MemAvailable:/ { print int($$2 / 1024) }' /proc/meminfo) -lt $(SIGNOFF_TOP_FREE_MB) ]; do \
		sleep 20; done; \
	date +%s > $(BUILD)/.signoff-top-last; \
	touch $(BUILD)/.signoff-top-running-$(1) $(BUILD)/.signoff-top-started-$(1); \
	$(call signoff_part,$(1),$(3),$(4)); rm -f $(BUILD)/.signoff-top-running-$(1)
endef

signoff:
	@mkdir -p $(BUILD); rm -f $(BUILD)/.signoff-ended-* $(BUILD)/.signoff-top-* $(SIGNOFF_MEMORY); \
	python3 scripts/signoff_memory.py sample $(SIGNOFF_MEMORY) & sampler=$$!; \
	$(call signoff_part,1.0,$(SIGNOFF_LAYOUTS)); \
	( $(call signoff_part,1.1,$(SIGNOFF_LAYOUT_1_1)); $(call signoff_part,1.0-checks,$(SIGNOFF_CHECKS_1_0)); \
	  $(call signoff_part,1.1-checks,$(SIGNOFF_CHECKS_1_1)) ) & pids="$$pids $$!"; \
	( $(call signoff_part,grade,$(SIGNOFF_LAYOUT_GRADE)); \
	  ( $(call signoff_part,1.5,$(SIGNOFF_LAYOUT_1_5)); $(call signoff_part,1.5-checks,$(SIGNOFF_CHECKS_1_5)); \
	    $(call signoff_part,grade-checks,$(SIGNOFF_CHECKS_GRADE)) ) & \
	  $(call signoff_part,grade-partition,$(SIGNOFF_PARTITION_GRADE)); wait ) & pids="$$pids $$!"; \
	( $(call signoff_part,1.6,$(SIGNOFF_LAYOUT_1_6)); \
	  ( $(call signoff_part,1.6-checks,$(SIGNOFF_CHECKS_1_6)) ) & \
	  $(call signoff_part,1.6-partition,$(SIGNOFF_PARTITION_1_6)); wait ) & pids="$$pids $$!"; \
	( $(call signoff_after,1.0-partition); \
	  $(call signoff_top,1.0-top,,$(SIGNOFF_TOP_1_0),SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS)) ) & pids="$$pids $$!"; \
	( $(call signoff_after,1.6-partition); \
	  $(call signoff_top,1.6-top,1.0-top,$(SIGNOFF_TOP_1_6),SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS)) ) & pids="$$pids $$!"; \
	( $(call signoff_after,1.0-partition 1.1); \
	  $(call signoff_top,1.1-top,1.6-top,$(SIGNOFF_TOP_1_1),SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS)) ) & pids="$$pids $$!"; \
	( $(call signoff_after,grade-partition); \
	  $(call signoff_top,grade-top,1.1-top,$(SIGNOFF_TOP_GRADE),SIGNOFF_JOBS=$(SIGNOFF_LAST_TOP_JOBS)) ) & pids="$$pids $$!"; \
	( $(call signoff_after,grade-partition 1.5); \
	  $(call signoff_top,1.5-top,grade-top,$(SIGNOFF_TOP_1_5),SIGNOFF_JOBS=$(SIGNOFF_LAST_TOP_JOBS)) ) & pids="$$pids $$!"; \
	$(call signoff_part,1.0-partition,$(SIGNOFF_PARTITION_1_0)); \
	wait $$pids; kill $$sampler; wait $$sampler 2>/dev/null; \
	{ printf '%-32s %-13s %-6s %8s %8s %8s\n' step part result start seconds peak_MB; \
	  for part in $(SIGNOFF_PARTS); do cat $(BUILD)/signoff-steps-$$part.txt; done; } > $(SIGNOFF_RECORD); \
	cat $(SIGNOFF_RECORD); \
	status=0; \
	python3 scripts/signoff_memory.py summary $(SIGNOFF_MEMORY) > $(BUILD)/signoff-memory-peaks.txt \
		&& cat $(BUILD)/signoff-memory-peaks.txt || { echo "signoff: no summary of the memory samples"; status=1; }; \
	failed=$$(awk 'NR > 1 && $$3 != "pass" { printf " %s", $$1 }' $(SIGNOFF_RECORD)); \
	steps=$$(( $$(wc -l < $(SIGNOFF_RECORD)) - 1 )); \
	if [ $$steps -ne $(words $(SIGNOFF_ALL_STEPS)) ]; then \
		echo "signoff: $$steps steps recorded, not $(words $(SIGNOFF_ALL_STEPS))"; status=1; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; fi; exit $$status

# what every landing must pass
.PHONY: ci
# the early checks read the partition's views from its placed database, since routing it
# would take the landing past its time
# the scan shift runs on the placed and stitched partition, the last netlist that CI builds
ci: SCAN_EXPIRY_NETLIST = $(EXPIRY_PLACED_NETLIST)
ci: function function-grade repair-interface-rules sim interface-rules interface-rules-cases expiry-check-floorplan expiry-check-floorplan-cases equivalence-placed \
	scan-shift-expiry scan-shift-cases reset-x reset-x-cases reset-x-book-eco halt-window-cases
	$(MAKE) --no-print-directory early EXPIRY_VIEWS_FROM=place
	$(MAKE) --no-print-directory grade-expiry-place
	$(MAKE) --no-print-directory grade-spares-check-cases
	@echo "ci: $(words $^ early spares-check-cases) passed, 0 failed"

# netlist of the placed and stitched partition, for the equivalence proof
$(EXPIRY_PLACED_NETLIST): $(EXPIRY_PLACED_DEF)
	mkdir -p $(@D)
	NETLIST_LEFS="$(EXPIRY_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
		openroad -exit -no_splash -threads 1 flow/scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# the drc windows that hold wiring of release 1.5's change, against its start, and the draws of
# the changed top that checked them: its sign-off run's and the further seeds. The deck cuts the
# top's die into 67 x 27 windows (1,809)
DRC_WINDOW_DRAWS ?= $(GRADE_BUILD)/signoff/book_1150_eco/drc $(wildcard $(BUILD)/signoff/drc-seed-book_1150_eco-*/drc)
.PHONY: drc-windows-1150-eco
drc-windows-1150-eco:
	$(PYTHON_EXE) scripts/drc_windows.py $(GRADE_BUILD)/book/flow/results/asap7/book/base/6_final.def \
		$(GRADE_BUILD)/book/flow/results/asap7/book/eco/6_final.def \
		$(GRADE_BUILD)/book/flow/results/asap7/book/eco/5_9_eco_nets.txt \
		$(GRADE_BUILD)/book/flow/results/asap7/book/eco/5_9_eco_pruned.txt \
		$(addprefix --draw ,$(DRC_WINDOW_DRAWS)) --columns 67 --rows 27

# the drc deck samples the die's windows; further draws cover others
DRC_SEEDS ?= 2 3
DRC_JOBS ?= 3
DRC_SEED_RUNS = $(foreach seed,$(DRC_SEEDS),drc-seed-expiry-$(seed) drc-seed-book-$(seed))
# release 1.1: the changed top's GDS on the same draws
DRC_SEED_RUNS_ECO = $(foreach seed,$(DRC_SEEDS),drc-seed-book_eco-$(seed))
# the speed grade's levels, whose configurations read build/1150
DRC_SEED_RUNS_GRADE = $(foreach seed,$(DRC_SEEDS),drc-seed-expiry_1150-$(seed) drc-seed-book_1150-$(seed))
# release 1.5: the changed grade top's GDS
DRC_SEED_RUNS_1_5 = $(foreach seed,$(DRC_SEEDS),drc-seed-book_1150_eco-$(seed))
.PHONY: drc-seeds drc-seeds-eco drc-seeds-grade drc-seeds-1150-eco $(DRC_SEED_RUNS) $(DRC_SEED_RUNS_ECO) \
	$(DRC_SEED_RUNS_GRADE) $(DRC_SEED_RUNS_1_5)
drc-seeds: $(DRC_SEED_RUNS)
	@grep -H '^\(PASS\|FAIL\) *drc\|note:.*windows' $(foreach run,$(DRC_SEED_RUNS),$(BUILD)/signoff/$(run).log)

drc-seeds-eco: $(DRC_SEED_RUNS_ECO)
	@grep -H '^\(PASS\|FAIL\) *drc\|note:.*windows' $(foreach run,$(DRC_SEED_RUNS_ECO),$(BUILD)/signoff/$(run).log)

drc-seeds-grade: $(DRC_SEED_RUNS_GRADE)
	@grep -H '^\(PASS\|FAIL\) *drc\|note:.*windows' $(foreach run,$(DRC_SEED_RUNS_GRADE),$(BUILD)/signoff/$(run).log)

$(DRC_SEED_RUNS_ECO): eco-sources

drc-seeds-1150-eco: $(DRC_SEED_RUNS_1_5)
	@grep -H '^\(PASS\|FAIL\) *drc\|note:.*windows' $(foreach run,$(DRC_SEED_RUNS_1_5),$(BUILD)/signoff/$(run).log)

$(DRC_SEED_RUNS_1_5): grade-indicative-sources

$(DRC_SEED_RUNS_GRADE): grade-eco-sources

$(DRC_SEED_RUNS) $(DRC_SEED_RUNS_ECO) $(DRC_SEED_RUNS_GRADE) $(DRC_SEED_RUNS_1_5): drc-seed-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(word 1,$(subst -, ,$*)).toml --only drc --seed $(word 2,$(subst -, ,$*)) \
		-j $(DRC_JOBS) --out $(BUILD)/signoff/drc-seed-$* > $(BUILD)/signoff/drc-seed-$*.log 2>&1; \
		status=$$?; tail -n 4 $(BUILD)/signoff/drc-seed-$*.log; \
		grep -q '^PASS *drc' $(BUILD)/signoff/drc-seed-$*.log && test $$status -eq 0

# release 1.1: its patches in eco/ applied to copies of the released RTL and testbench;
# release 1.5 applies its own patches after them, into a folder of its own
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES = eco/halt_rtl.patch eco/halt_tb.patch
INDICATIVE_SRC := $(BUILD)/indicative/src
INDICATIVE_PATCHES = $(ECO_PATCHES) eco/indicative_rtl.patch eco/indicative_tb.patch

# $(1) folder, $(2) patches; the copy is made in a folder of its own process, so that makes
# side by side do not meet
define patched_sources
	@new=$(1).new.$$$$; rm -rf $$new; mkdir -p $$new; \
	cp -r rtl tb $$new/; \
	for patch in $(2); do patch -s -p1 -d $$new < $$patch || { rm -rf $$new; exit 1; }; done; \
	if [ -d $(1) ] && diff -r -q $(1) $$new > /dev/null; then \
		rm -rf $$new; echo "patched sources unchanged"; \
	else \
		rm -rf $(1); mv $$new $(1); echo "patched sources written to $(1)"; \
	fi
endef

.PHONY: eco-sources indicative-sources
eco-sources:
	$(call patched_sources,$(ECO_SRC),$(ECO_PATCHES))

indicative-sources:
	$(call patched_sources,$(INDICATIVE_SRC),$(INDICATIVE_PATCHES))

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
	python3 scripts/frozen_except.py signoff/book_eco.toml $(BOOK_WORK)/reports/asap7/book/eco/eco_removed.txt --also 'u_surface_interp.halt*'

# the 1.15 GHz speed grade, levels expiry_1150 and book_1150: release 1.0's rules in a build
# folder of its own, at the grade's period and interface delays, with release 1.1's patched top
# and flow settings of its own; make grade-TARGET builds TARGET of the grade
GRADE_BUILD := $(BUILD)/1150
GRADE_DESIGN = designs/book_1150.json
GRADE_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['bench']['files']))")
GRADE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SPEED_GRADE=1150 BOOK_PATCHED=1 \
	EXPIRY_LEVEL=expiry_1150 BOOK_LEVEL=book_1150 RELEASED_BUILD=$(BUILD) \
	EXPIRY_CONFIG=flow/expiry_1150/config.mk EXPIRY_SETTINGS="flow/expiry/config.mk flow/expiry_1150/config.mk" \
	BOOK_CONFIG=flow/book_1150/config.mk BOOK_SETTINGS="flow/book/config.mk flow/book_1150/config.mk" \
	RESET_X_DESIGN=$(GRADE_DESIGN) \
	RULES_BENCH_FILES="$(GRADE_BENCH_FILES) tb/interface_rules.sv tb/models/fakeram_256x128.sv" \
	EXPIRY_IMAGE=$(CURDIR)/doc/images/expiry_1150_routed.png BOOK_IMAGE=$(CURDIR)/doc/images/book_1150_routed.png \
	BOOK_CONGESTION_MAP=$(CURDIR)/doc/images/book_1150_congestion.png \
	HANDOFF_BUDGETS_SECTION="Partition port budgets at 870 ps" HANDOFF_LEVEL_EXTRA=spares.csv \
	BOOK_HOLD_ECO=flow/scripts/book_1150_hold_eco.tcl

grade-%:
	$(GRADE) eco-sources
	$(GRADE) $*

# release 1.6: the grade laid out again from a copy of the sources that carries release 1.5's
# function and the repairs after it (levels expiry_1150_repair and book_1150_repair), under
# the grade's settings in a build folder of its own; make repair-TARGET builds TARGET of it
REPAIR_BUILD := $(BUILD)/repair
REPAIR_SRC := $(BUILD)/repair-src
REPAIR_PATCHES = $(INDICATIVE_PATCHES) eco/repair_rtl.patch eco/repair_tb.patch
# runs beyond the design file's twelve, which sign-off also runs on the netlists: three that read
# the design's probes (tb/case_probes.sv), which only the RTL has, and reset_ready, whose cases
# core_reset runs too; the handshake checker (tb/handshake_rules.sv) binds to the RTL's
# registers, and runs in every run on the RTL
REPAIR_RTL_RUNS = +test=quote_write_order +test=record_read_reset +test=rdata_read_reset +test=reset_ready
REPAIR_DESIGN = designs/book_1150_repair.json
REPAIR_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REPAIR_DESIGN)'))['bench']['files']))")
REPAIR = $(MAKE) --no-print-directory BUILD=$(REPAIR_BUILD) SPEED_GRADE=1150 RTL_SOURCES=$(REPAIR_SRC) \
	EXPIRY_LEVEL=expiry_1150_repair BOOK_LEVEL=book_1150_repair RELEASED_BUILD=$(BUILD) \
	EXPIRY_CONFIG=flow/expiry_1150/config.mk EXPIRY_SETTINGS="flow/expiry/config.mk flow/expiry_1150/config.mk" \
	BOOK_CONFIG=flow/book_1150_repair/config.mk \
	BOOK_SETTINGS="flow/book/config.mk flow/book_1150/config.mk flow/book_1150_repair/config.mk" \
	RESET_X_DESIGN=$(REPAIR_DESIGN) \
	SIM_DESIGN=$(REPAIR_DESIGN) RULES_PERIOD=0.87 RULES_RTL_RUNS="$(REPAIR_RTL_RUNS)" \
	RULES_RTL_FILES="$(REPAIR_SRC)/tb/interface_rules.sv $(REPAIR_SRC)/tb/handshake_rules.sv $(REPAIR_SRC)/tb/case_probes.sv" \
	RULES_BENCH_FILES="$(REPAIR_BENCH_FILES) $(REPAIR_SRC)/tb/interface_rules.sv tb/models/fakeram_256x128.sv" \
	BOOK_IMAGE=$(CURDIR)/doc/images/book_1150_repair_routed.png EXPIRY_IMAGE=$(CURDIR)/$(REPAIR_BUILD)/images/expiry_routed.png \
	BOOK_CONGESTION_MAP=$(CURDIR)/$(REPAIR_BUILD)/images/book_congestion.png \
	SPARES_EXPIRY_IMAGE=$(CURDIR)/$(REPAIR_BUILD)/images/expiry_spares.png \
	SPARES_BOOK_IMAGE=$(CURDIR)/$(REPAIR_BUILD)/images/book_spares.png \
	HANDOFF_BUDGETS_SECTION="Partition port budgets at 870 ps" HANDOFF_LEVEL_EXTRA=spares.csv \
	BOOK_HOLD_ECO=flow/scripts/book_1150_repair_eco.tcl BOOK_HOLD_ECO_SOURCES=flow/scripts/book_1150_hold_eco.tcl

.PHONY: repair-sources
repair-sources:
	$(call patched_sources,$(REPAIR_SRC),$(REPAIR_PATCHES))

repair-%:
	$(MAKE) --no-print-directory repair-sources
	$(REPAIR) $*

# release 1.5: indicative ticks, a metal-only change on the grade's routed top of release 1.4
# (level book_1150_eco), each target run under the grade's settings as grade-TARGET; its
# checks and hand-off folder stand beside the grade's own in folders of their own
ECO_1150_ON_TOP = BOOK_RESULTS=$(BOOK_1150_ECO_RESULTS) REPORTS_DIR=$(BUILD)/reports-eco
ECO_1150_CHECKS_DIR = $(BUILD)/checks-eco
ECO_1150_HANDOFF_DIR ?= $(BUILD)/handoff-eco
.PHONY: signoff-book-1150-eco-run reports-1150-eco changed-paths-1150-eco scan-shift-book-1150-eco reset-x-book-1150-eco \
	handoff-1150-eco
signoff-book-1150-eco-run: indicative-sources
	signoff run signoff/book_1150_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/book_1150_eco

reports-1150-eco:
	$(MAKE) --no-print-directory reports $(ECO_1150_ON_TOP)

changed-paths-1150-eco:
	$(MAKE) --no-print-directory changed-paths $(ECO_1150_ON_TOP)

scan-shift-book-1150-eco:
	$(MAKE) --no-print-directory scan-shift-book SCAN_BOOK_NETLIST=$(BOOK_1150_ECO_RESULTS)/6_final.v CHECKS_DIR=$(ECO_1150_CHECKS_DIR)

reset-x-book-1150-eco: indicative-sources
	$(MAKE) --no-print-directory reset-x-book RESET_X_DESIGN=designs/book_1150_eco.json CHECKS_DIR=$(ECO_1150_CHECKS_DIR)

# the top's views are written again from the changed layout, its LEF must equal release 1.4's,
# and the spare list holds the spares still free
handoff-1150-eco:
	$(MAKE) --no-print-directory handoff-book $(ECO_1150_ON_TOP) HANDOFF_DIR=$(ECO_1150_HANDOFF_DIR) HANDOFF_BOOK_LAYOUT=
	cmp $(HANDOFF_DIR)/book/book.lef $(ECO_1150_HANDOFF_DIR)/book/book.lef
	$(MAKE) --no-print-directory spare-list-eco ECO_1150_HANDOFF_DIR=$(ECO_1150_HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-complete-book $(ECO_1150_ON_TOP) HANDOFF_DIR=$(ECO_1150_HANDOFF_DIR)
	@echo "handoff: book.lef equal to release 1.4's in $(HANDOFF_DIR)/book"

# equivalence of the routed netlists with the RTL, the top's patched where the level has the
# function of release 1.1
.PHONY: equiv-final
equiv-final: eco-sources
	$(MAKE) --no-print-directory equiv-expiry EXPIRY_EQUIV_NETLIST=$(EXPIRY_RESULTS)/6_final.v
	$(MAKE) --no-print-directory equiv-book BOOK_EQUIV_NETLIST=$(BOOK_RESULTS)/6_final.v

# the pins of a derived level against release 1.0's routed layouts (RELEASED_BUILD): name,
# direction, layer, side and position
RELEASED_BUILD ?= $(BUILD)
RELEASED_EXPIRY_DEF = $(RELEASED_BUILD)/expiry/flow/results/asap7/expiry/base/6_final.def
RELEASED_BOOK_DEF = $(RELEASED_BUILD)/book/flow/results/asap7/book/base/6_final.def
PINS_CASES_DIR = $(BUILD)/pins-cases
.PHONY: pins-equal pins-equal-cases
pins-equal:
	@status=0; \
	python3 scripts/pin_compare.py $(RELEASED_EXPIRY_DEF) $(EXPIRY_RESULTS)/6_final.def --level expiry || status=1; \
	python3 scripts/pin_compare.py $(RELEASED_BOOK_DEF) $(BOOK_RESULTS)/6_final.def --level book || status=1; \
	exit $$status

# each case edits a copy of the level's DEF named on its second line and must be refused with
# the difference on its first
pins-equal-cases:
	@mkdir -p $(PINS_CASES_DIR); passed=0; failed=0; \
	for case in tests/cases/pin_compare_*.def.sed; do \
	  name=$$(basename $$case .def.sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  level=$$(sed -n '2s/^# level: //p' $$case); \
	  case $$level in \
	    expiry) released=$(RELEASED_EXPIRY_DEF); def=$(EXPIRY_RESULTS)/6_final.def;; \
	    book) released=$(RELEASED_BOOK_DEF); def=$(BOOK_RESULTS)/6_final.def;; \
	    *) echo "$$name: names no level (expiry or book)"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  sed -f $$case $$def > $(PINS_CASES_DIR)/$$name.def; \
	  cmp -s $(PINS_CASES_DIR)/$$name.def $$def && expect="the case changed nothing"; \
	  if python3 scripts/pin_compare.py $$released $(PINS_CASES_DIR)/$$name.def --level $$level > $(PINS_CASES_DIR)/$$name.log 2>&1; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF "$$expect" $(PINS_CASES_DIR)/$$name.log; then \
	    echo "$$name: refused ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# spare cells of the speed grade's levels: names and masters after the cluster recipe, every
# cluster complete, inputs on their own tie net, outputs free, the spare flops out of scan and
# clock, and every register within reach of a cluster (20 um in the partition, 30 um at the top)
SPARES_RECIPE = flow/spares/cluster.txt
SPARES_EXPIRY_REACH = 20
SPARES_BOOK_REACH = 30
# a metal-only fix changes M1 to M4 and V1 to V3, and the ties must be cut there
SPARES_TIE_TOP_LAYER = M4
SPARES_EXPIRY_ROUTED_DEF ?= $(EXPIRY_RESULTS)/6_final.def
SPARES_BOOK_ROUTED_DEF ?= $(BOOK_RESULTS)/6_final.def
SPARES_EXPIRY_PLACED_DEF ?= $(EXPIRY_RESULTS)/3_5_place_dp.def
SPARES_BOOK_PLACED_DEF ?= $(BOOK_RESULTS)/3_5_place_dp.def
SPARES_CHECK = python3 scripts/check_spares.py --recipe $(SPARES_RECIPE) $(addprefix --lef ,$(EXPIRY_LEFS))
SPARES_CASES_DIR = $(BUILD)/spares-cases
.PHONY: spares-check spares-check-placed spares-check-cases spare-list spares-check-band
spares-check:
	@status=0; \
	$(SPARES_CHECK) $(SPARES_EXPIRY_ROUTED_DEF) --reach $(SPARES_EXPIRY_REACH) --wires --tie-top-layer $(SPARES_TIE_TOP_LAYER) || status=1; \
	$(SPARES_CHECK) $(SPARES_BOOK_ROUTED_DEF) --reach $(SPARES_BOOK_REACH) --wires --tie-top-layer $(SPARES_TIE_TOP_LAYER) || status=1; \
	exit $$status

# the top after release 1.5's metal-only change: the spares wired into the logic leave their
# clusters and must have every input driven, and the registers beyond the reach of a complete
# cluster are counted; only the free spares go to the changed top's hand-off folder
SPARES_BOOK_ECO_ROUTED_DEF ?= $(BOOK_1150_ECO_RESULTS)/6_final.def
SPARES_CHECK_ECO = $(SPARES_CHECK) --used $(SPARES_BOOK_ECO_ROUTED_DEF) --reach $(SPARES_BOOK_REACH) \
	--wires --tie-top-layer $(SPARES_TIE_TOP_LAYER)
ECO_1150_HANDOFF_DIR ?= $(BUILD)/handoff-eco
SPARES_ECO_CASES_DIR = $(BUILD)/spares-eco-cases
.PHONY: spares-check-eco spare-list-eco spares-check-eco-cases
spares-check-eco:
	$(SPARES_CHECK_ECO)

spare-list-eco:
	mkdir -p $(ECO_1150_HANDOFF_DIR)/book
	$(SPARES_CHECK_ECO) --list $(ECO_1150_HANDOFF_DIR)/book/spares.csv
	@echo "spare-list-eco: $$(($$(wc -l < $(ECO_1150_HANDOFF_DIR)/book/spares.csv) - 1)) free spares in $(ECO_1150_HANDOFF_DIR)/book/spares.csv"

# each case edits a copy of the changed top's routed DEF and must be refused with the fault on
# its first line; the unedited DEF must pass first
spares-check-eco-cases:
	@mkdir -p $(SPARES_ECO_CASES_DIR); passed=0; failed=0; \
	def=$(SPARES_BOOK_ECO_ROUTED_DEF); \
	if $(SPARES_CHECK_ECO) > $(SPARES_ECO_CASES_DIR)/book.log 2>&1; then \
	  echo "book: the unedited DEF passes"; \
	else \
	  echo "book: the unedited DEF fails, so its cases prove nothing"; failed=$$((failed + 1)); \
	  grep '^FAULT' $(SPARES_ECO_CASES_DIR)/book.log | head -n 5; \
	fi; \
	for case in tests/cases/spares_used_*.def.sed; do \
	  test -f $$case || { echo "no case in tests/cases/spares_used_*.def.sed"; failed=$$((failed + 1)); break; }; \
	  name=$$(basename $$case .def.sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  level=$$(sed -n '2s/^# level: //p' $$case); \
	  if [ "$$level" != book ]; then echo "$$name: names no level book"; failed=$$((failed + 1)); continue; fi; \
	  sed -f $$case $$def > $(SPARES_ECO_CASES_DIR)/$$name.def; \
	  cmp -s $(SPARES_ECO_CASES_DIR)/$$name.def $$def && expect="the case changed nothing"; \
	  if $(SPARES_CHECK) --used $(SPARES_ECO_CASES_DIR)/$$name.def --reach $(SPARES_BOOK_REACH) --wires \
	      --tie-top-layer $(SPARES_TIE_TOP_LAYER) > $(SPARES_ECO_CASES_DIR)/$$name.log 2>&1; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF "FAULT $$expect" $(SPARES_ECO_CASES_DIR)/$$name.log; then \
	    echo "$$name: refused ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	  rm -f $(SPARES_ECO_CASES_DIR)/$$name.def; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# the top's spine band over the south row's list pins, which no spare may enter, from the
# top's settings (SPARE_LIST_BAND: the partition's pins and the depth in um); the partition's
# abstract gives the pins' places
SPARES_BOOK_LIST_BAND = $(shell cat $(BOOK_SETTINGS) | sed -n 's/^export SPARE_LIST_BAND *= *//p' | tail -n 1)
SPARES_BOOK_PARTITION_LEF ?= $(EXPIRY_VIEWS_DIR)/expiry.lef
spares-check-band:
	@test "$(words $(SPARES_BOOK_LIST_BAND))" = 2 || { echo "no SPARE_LIST_BAND of a pattern and a depth in $(BOOK_SETTINGS)"; exit 1; }
	$(SPARES_CHECK) --lef $(SPARES_BOOK_PARTITION_LEF) --list-band '$(word 1,$(SPARES_BOOK_LIST_BAND))' $(word 2,$(SPARES_BOOK_LIST_BAND)) \
		$(SPARES_BOOK_ROUTED_DEF) --reach $(SPARES_BOOK_REACH) --wires --tie-top-layer $(SPARES_TIE_TOP_LAYER)

spares-check-placed:
	@status=0; \
	$(SPARES_CHECK) $(SPARES_EXPIRY_PLACED_DEF) --reach $(SPARES_EXPIRY_REACH) || status=1; \
	$(SPARES_CHECK) $(SPARES_BOOK_PLACED_DEF) --reach $(SPARES_BOOK_REACH) || status=1; \
	exit $$status

# each case edits a copy of the placed DEF of the level on its second line and must be refused
# with the fault on its first; the unedited DEF of every level with a case must pass first
spares-check-cases:
	@mkdir -p $(SPARES_CASES_DIR); passed=0; failed=0; \
	for level in expiry book; do \
	  case $$level in \
	    expiry) def=$(SPARES_EXPIRY_PLACED_DEF); reach=$(SPARES_EXPIRY_REACH);; \
	    book) def=$(SPARES_BOOK_PLACED_DEF); reach=$(SPARES_BOOK_REACH);; \
	  esac; \
	  grep -qx "# level: $$level" tests/cases/check_spares_*.def.sed || continue; \
	  if $(SPARES_CHECK) $$def --reach $$reach > $(SPARES_CASES_DIR)/$$level.log 2>&1; then \
	    echo "$$level: the unedited DEF passes"; \
	  else \
	    echo "$$level: the unedited DEF fails, so its cases prove nothing"; failed=$$((failed + 1)); \
	    grep '^FAULT' $(SPARES_CASES_DIR)/$$level.log | head -n 5; \
	  fi; \
	done; \
	for case in tests/cases/check_spares_*.def.sed; do \
	  name=$$(basename $$case .def.sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  level=$$(sed -n '2s/^# level: //p' $$case); \
	  case $$level in \
	    expiry) def=$(SPARES_EXPIRY_PLACED_DEF); reach=$(SPARES_EXPIRY_REACH);; \
	    book) def=$(SPARES_BOOK_PLACED_DEF); reach=$(SPARES_BOOK_REACH);; \
	    *) echo "$$name: names no level (expiry or book)"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  sed -f $$case $$def > $(SPARES_CASES_DIR)/$$name.def; \
	  cmp -s $(SPARES_CASES_DIR)/$$name.def $$def && expect="the case changed nothing"; \
	  if $(SPARES_CHECK) $(SPARES_CASES_DIR)/$$name.def --reach $$reach > $(SPARES_CASES_DIR)/$$name.log 2>&1; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF "FAULT $$expect" $(SPARES_CASES_DIR)/$$name.log; then \
	    echo "$$name: refused ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	  rm -f $(SPARES_CASES_DIR)/$$name.def; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# the spares of each routed level by cluster, for the hand-off folder; it is written after the
# views, which clear the folder, and before the completion, which requires it in the grade's
# folders, and only where the level passes the check
spare-list:
	@mkdir -p $(HANDOFF_DIR)/expiry $(HANDOFF_DIR)/book; status=0; \
	$(SPARES_CHECK) $(SPARES_EXPIRY_ROUTED_DEF) --reach $(SPARES_EXPIRY_REACH) --wires --tie-top-layer $(SPARES_TIE_TOP_LAYER) \
		--list $(HANDOFF_DIR)/expiry/spares.csv || status=1; \
	$(SPARES_CHECK) $(SPARES_BOOK_ROUTED_DEF) --reach $(SPARES_BOOK_REACH) --wires --tie-top-layer $(SPARES_TIE_TOP_LAYER) \
		--list $(HANDOFF_DIR)/book/spares.csv || status=1; \
	test $$status -eq 0 && echo "spare-list: $(HANDOFF_DIR)/expiry/spares.csv and $(HANDOFF_DIR)/book/spares.csv"

# the speed grade's layouts with their spare clusters marked
SPARES_EXPIRY_IMAGE ?= $(CURDIR)/doc/images/expiry_1150_spares.png
SPARES_BOOK_IMAGE ?= $(CURDIR)/doc/images/book_1150_spares.png
.PHONY: spares-images
spares-images:
	mkdir -p $(dir $(SPARES_EXPIRY_IMAGE))
	LAYOUT_IMAGE=$(SPARES_EXPIRY_IMAGE) LAYOUT_IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	$(EXPIRY_ORFS) OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/spares_image.tcl RUN_LOG_NAME_STEM=spares_image
	LAYOUT_IMAGE=$(SPARES_BOOK_IMAGE) LAYOUT_IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	$(BOOK_FLOW) OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/spares_image.tcl RUN_LOG_NAME_STEM=spares_image
