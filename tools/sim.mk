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
