CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 3600
CHECKS_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_EXPIRY_NETLIST ?= $(BUILD)/expiry/flow/results/asap7/expiry/base/6_final.v
SCAN_BOOK_NETLIST ?= $(BUILD)/book/flow/results/asap7/book/base/6_final.v

CHECKS_SIM = timeout $(CHECKS_TIMEOUT) poppy sim --seed 1 --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

# cell models
# the kit models only its regular-Vt cells, so the low and super-low Vt cells of the netlists
# get copies of those models under their own names
$(CHECKS_DIR)/cells/models.f:
	@mkdir -p $(@D)
	@rm -f $@.new
	@for model in $(CHECKS_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	  echo $$model >> $@.new; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); \
	    echo $(@D)/$${vt}_$$(basename $$model) >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# scan shift at gate level
# $(1) run name, $(2) module under test, $(3) netlists, $(4) scan flop count
scan_shift = printf '%s\n' tb/scan_shift_tb.sv tb/models/fakeram_256x128.sv $(3) \
	  | cat - $(CHECKS_DIR)/cells/models.f > $(CHECKS_DIR)/$(1).f; \
	start=$$(date +%s); \
	$(CHECKS_SIM) -f $(CHECKS_DIR)/$(1).f --top scan_shift_tb -nospecify +define+SCAN_DUT=$(2) \
	  +scan_flops=$(4) > $(CHECKS_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(chain|chains:|SCAN SHIFT)' $(CHECKS_DIR)/$(1).log; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(CHECKS_DIR)/$(1).log"; \
	test $$status -eq 0 && grep -qx 'SCAN SHIFT PASS' $(CHECKS_DIR)/$(1).log

# spare flops stand in no chain, so they are left out of the length that the chains must hold
scan_flops = $$(python3 scripts/scan_flops.py $(1))
scan_spares = $$(python3 scripts/scan_flops.py --spares $(1))

.PHONY: scan-shift-expiry scan-shift-book scan-shift-cases

# the flow may rewrite its netlists at any time, so each run takes a copy
scan-shift-expiry: $(CHECKS_DIR)/cells/models.f
	@test -f $(SCAN_EXPIRY_NETLIST) || { echo "missing netlist $(SCAN_EXPIRY_NETLIST)"; exit 1; }
	@cp $(SCAN_EXPIRY_NETLIST) $(CHECKS_DIR)/expiry.v
	@flops=$(call scan_flops,$(CHECKS_DIR)/expiry.v) || exit 1; \
	echo "spare flops left out: $(call scan_spares,$(CHECKS_DIR)/expiry.v)"; \
	$(call scan_shift,scan_shift_expiry,expiry,$(CHECKS_DIR)/expiry.v,$$flops)

# the top's chains run through its own flops and then through each partition instance
scan-shift-book: $(CHECKS_DIR)/cells/models.f
	@test -f $(SCAN_BOOK_NETLIST) || { echo "missing netlist $(SCAN_BOOK_NETLIST)"; exit 1; }
	@test -f $(SCAN_EXPIRY_NETLIST) || { echo "missing netlist $(SCAN_EXPIRY_NETLIST)"; exit 1; }
	@cp $(SCAN_BOOK_NETLIST) $(CHECKS_DIR)/book.v
	@cp $(SCAN_EXPIRY_NETLIST) $(CHECKS_DIR)/expiry.v
	@top=$(call scan_flops,$(CHECKS_DIR)/book.v) || exit 1; \
	partition=$(call scan_flops,$(CHECKS_DIR)/expiry.v) || exit 1; \
	instances=$$(grep -c '^ *expiry ' $(CHECKS_DIR)/book.v); \
	flops=$$((top + instances * partition)); \
	echo "scan flops: $$top in the top, $$instances x $$partition in the partitions"; \
	echo "spare flops left out: $(call scan_spares,$(CHECKS_DIR)/book.v) in the top, $(call scan_spares,$(CHECKS_DIR)/expiry.v) in each partition"; \
	$(call scan_shift,scan_shift_book,book,$(CHECKS_DIR)/book.v $(CHECKS_DIR)/expiry.v,$$flops)

# each case edits a copy of the partition's netlist and must be refused with the fault named
# on its first line
scan-shift-cases: $(CHECKS_DIR)/cells/models.f
	@test -f $(SCAN_EXPIRY_NETLIST) || { echo "missing netlist $(SCAN_EXPIRY_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/cases
	@cp $(SCAN_EXPIRY_NETLIST) $(CHECKS_DIR)/expiry.v
	@passed=0; failed=0; \
	for case in tests/cases/scan_shift_*.v.sed; do \
	  name=$$(basename $$case .v.sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  netlist=$(CHECKS_DIR)/cases/$$name.v; \
	  sed -f $$case $(CHECKS_DIR)/expiry.v > $$netlist; \
	  cmp -s $$netlist $(CHECKS_DIR)/expiry.v && expect="the case changed nothing"; \
	  flops=$(call scan_flops,$$netlist); \
	  if ( $(call scan_shift,cases/$$name,expiry,$$netlist,$$flops) ) > $(CHECKS_DIR)/cases/$$name.out; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep '^SCAN SHIFT FAIL' $(CHECKS_DIR)/cases/$$name.log | grep -qF "$$expect"; then \
	    echo "$$name: refused ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# four-state reset of the RTL
RESET_X_DESIGN ?= design.json
RESET_X_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(RESET_X_DESIGN)'))['files']))")

$(CHECKS_DIR)/reset_x.f: $(RESET_X_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(RESET_X_FILES) tb/models/fakeram_256x128.sv \
	  $(CHECKS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/reset_x_tb.sv > $@

# $(1) level, $(2) extra plusargs, $(3) log name
reset_x = $(CHECKS_SIM) -f $(CHECKS_DIR)/reset_x.f --top reset_x_$(1)_tb $(2) > $(CHECKS_DIR)/$(3).log 2>&1; \
	status=$$?; \
	grep -E '^[a-z_]+: |^RESET X' $(CHECKS_DIR)/$(3).log; \
	test $$status -eq 0 && grep -q '^RESET X PASS' $(CHECKS_DIR)/$(3).log

.PHONY: reset-x reset-x-book reset-x-expiry reset-x-cases
reset-x: reset-x-book reset-x-expiry

reset-x-book reset-x-expiry: reset-x-%: $(CHECKS_DIR)/reset_x.f
	@$(call reset_x,$*,,reset_x_$*)

# with the resets never asserted the registers stay unknown, and both levels must be refused
reset-x-cases: $(CHECKS_DIR)/reset_x.f
	@passed=0; failed=0; \
	for level in book expiry; do \
	  if ( $(call reset_x,$${level},+skip_reset,reset_x_$${level}_skipped) ) > /dev/null; then \
	    echo "$$level without reset: accepted, should fail"; failed=$$((failed + 1)); \
	  elif grep -q "^RESET X FAIL: $$level: [0-9]* control outputs unknown" $(CHECKS_DIR)/reset_x_$${level}_skipped.log; then \
	    echo "$$level without reset: refused"; passed=$$((passed + 1)); \
	  else \
	    echo "$$level without reset: refused, but not for unknown outputs"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
