# every testbench run of design.json in the four-state simulator
SIM_DIR := $(BUILD)/sim
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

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

# $(1) file list, $(2) log folder; ends at the first failing run when $(3) is 1
define rules_runs
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  poppy sim -f $(1) --top book_tb --seed 1 $$args +period_ns=0.94 > $(2)/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(2)/$$name.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name (see $(2)/$$name.log)"; \
	    [ "$(3)" = 1 ] && break; \
	  fi; \
	done < $(RULES_DIR)/runs.txt
endef

$(RULES_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $@

.PHONY: interface-rules interface-rules-cases
interface-rules: $(RULES_DIR)/runs.txt
	@mkdir -p $(RULES_DIR)/rtl
	@printf '%s\n' $(SIM_FILES) tb/interface_rules.sv tb/models/fakeram_256x128.sv $(SIM_CELLS) > $(RULES_DIR)/rtl/files.f
	@$(call rules_runs,$(RULES_DIR)/rtl/files.f,$(RULES_DIR)/rtl,0); \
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
