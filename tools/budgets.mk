BUDGET_SDC ?= constraints/expiry.sdc
BUDGET_ENV = $(FLAT_ENV) BUDGET_SDC=$(BUDGET_SDC)

.PHONY: port-budgets port-budgets-cases

# the partition's port budgets at each of its placements, in both modes at both corners, with
# every session run to its end
port-budgets: flat-inputs
	@mkdir -p $(REPORTS_DIR); status=0; \
	for mode in func shift; do \
	  $(call report_run,port_budgets_$${mode}_slow,scripts/port_budgets.tcl,budgets,$(BUDGET_ENV) FLAT_MODE=$$mode FLAT_CORNER=slow FLAT_LIBS="$(call reports_libs,WC)"); \
	  $(call report_run,port_budgets_$${mode}_fast,scripts/port_budgets.tcl,budgets,$(BUDGET_ENV) FLAT_MODE=$$mode FLAT_CORNER=fast FLAT_LIBS="$(call reports_libs,BC)"); \
	done; \
	exit $$status

# each case edits a copy of the partition's constraints and must be refused with the fault named
# on its first line. A second line '# run: MODE CORNER' picks the session, which is func at the
# slow corner otherwise.
port-budgets-cases: flat-inputs
	@mkdir -p $(REPORTS_DIR)/cases; passed=0; failed=0; \
	slow_libs="$(call reports_libs,WC)"; fast_libs="$(call reports_libs,BC)"; \
	for case in tests/cases/port_budgets_*.sdc.sed; do \
	  name=$$(basename $$case .sdc.sed); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  set -- $$(sed -n '2s/^# run: //p' $$case); mode=$${1:-func}; corner=$${2:-slow}; \
	  sdc=$(REPORTS_DIR)/cases/$$name.sdc; log=$(REPORTS_DIR)/cases/$$name.log; \
	  sed -f $$case constraints/expiry.sdc > $$sdc; \
	  cmp -s $$sdc constraints/expiry.sdc && expect="the case changed nothing"; \
	  if [ $$corner = slow ]; then libs=$$slow_libs; else libs=$$fast_libs; fi; \
	  if $(FLAT_ENV) REPORTS_DIR=$(REPORTS_DIR)/cases/$$name BUDGET_SDC=$$sdc FLAT_MODE=$$mode \
	      FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	      laypnr -exit -no_init -threads $(REPORTS_THREADS) scripts/port_budgets.tcl > $$log 2>&1; then \
	    echo "$$name: accepted, should fail"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep '^budgets ' $$log | grep -qF "$$expect"; then \
	    echo "$$name: refused ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: refused, but not for '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
