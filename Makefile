LANES ?= 3
BUILD := build
THREADS ?= 8
EXPIRY_PLACED_NETLIST := $(BUILD)/expiry/placed/expiry.v

.PHONY: all
all: synth expiry-place book-grt

include $(sort $(wildcard tools/*.mk))

# sign-off of the sources at both levels: lock, design, testbench, mutants and coverage
.PHONY: function
function:
	signoff run signoff/book.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function-book
	signoff run signoff/expiry.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function-expiry

# constraints and taps of both levels before routing
.PHONY: early
early: expiry-views synth-book
	signoff run signoff/expiry.toml --early $(EXPIRY_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/expiry.early
	signoff run signoff/book.toml --early $(BUILD)/book/synth/book.v -j $(THREADS) --out $(BUILD)/signoff/book.early

# every level rebuilt from the committed files, its hand-off views, the whole sign-off of
# each, the project's own checks of the layout and the pictures in doc/images; every step
# runs, and the target fails if any of them did
SIGNOFF_STEPS = signoff-expiry-run signoff-book-run reports scan-shift-expiry scan-shift-book reset-x \
	book-check-floorplan book-spine-overflow book-image book-congestion-map
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff-build signoff-expiry-run signoff-book-run
signoff-build:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory handoff-expiry
	$(MAKE) --no-print-directory handoff-book

signoff-expiry-run:
	signoff run signoff/expiry.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/expiry

signoff-book-run:
	signoff run signoff/book.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/book

signoff: signoff-build
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# what every landing must pass
.PHONY: ci
# the early checks read the partition's views from its placed database, since routing it
# would take the landing past its time
# the scan shift runs on the placed and stitched partition, the last netlist that CI builds
ci: SCAN_EXPIRY_NETLIST = $(EXPIRY_PLACED_NETLIST)
ci: function sim expiry-check-floorplan expiry-check-floorplan-cases equivalence-placed \
	scan-shift-expiry scan-shift-cases reset-x reset-x-cases
	$(MAKE) --no-print-directory early EXPIRY_VIEWS_FROM=place
	@echo "ci: $(words $^ early) passed, 0 failed"

# netlist of the placed and stitched partition, for the equivalence proof
$(EXPIRY_PLACED_NETLIST): $(EXPIRY_PLACED_DEF)
	mkdir -p $(@D)
	NETLIST_LEFS="$(EXPIRY_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
		openroad -exit -no_splash -threads 1 flow/scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1
