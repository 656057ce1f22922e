EQCHECK_WALL ?= 3600

# the netlist under proof: synthesis's by default, or a placed and stitched one given on the command line
EXPIRY_EQUIV_NETLIST ?= $(EXPIRY_SYNTH)/expiry.v
EXPIRY_EQUIV_HINTS ?= $(EXPIRY_SYNTH)/stages
BOOK_EQUIV_NETLIST ?= $(BOOK_SYNTH)/book.v
BOOK_EQUIV_HINTS ?= $(BOOK_SYNTH)/stages

eqcheck_comma := ,
eqcheck_space := $(eqcheck_comma:,=) $(eqcheck_comma:,=)
eqcheck_libraries = $(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(strip $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)')))

# eqcheck refuses inputs in its own folder and paths through a link, so it runs in the real folder with its inputs in in/
# words: level, netlist, hints folder (may be empty), sources, reading options, and the folder
# under the build folder where that is not the level's own.
# Where the reference holds an x (a read past an end, an undriven bit), the netlist may give that bit any value.
define eqcheck_run
	rm -rf $(BUILD)/$(or $(6),$(1))/eqcheck
	mkdir -p $(BUILD)/$(or $(6),$(1))/eqcheck/in
	gatesyn ref --top $(1) $(5) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) --remove-port scan_out \
		--findings $(BUILD)/$(or $(6),$(1))/eqcheck/in/ref.findings -o $(BUILD)/$(or $(6),$(1))/eqcheck/in/ref.v $(4) \
		> $(BUILD)/$(or $(6),$(1))/eqcheck/reference.log 2>&1 || { cat $(BUILD)/$(or $(6),$(1))/eqcheck/reference.log; exit 1; }
	tclsh tools/eqcheck/drop_ports.tcl $(2) $(1) scan_out > $(BUILD)/$(or $(6),$(1))/eqcheck/in/net.v
	$(if $(3),cp -r $(3) $(BUILD)/$(or $(6),$(1))/eqcheck/in/hints)
	@if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(BUILD)/$(or $(6),$(1))/eqcheck/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@TOP@|$(1)|" \
		-e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@LIBERTY@|$(eqcheck_libraries)|" \
		-e "s|@HINTS@|$(if $(3),'in/hints')|" \
		-e "s|@THREADS@|$(THREADS)|" \
		-e "s|@WALL@|$(EQCHECK_WALL)|" \
		tools/eqcheck/job.yaml > $(BUILD)/$(or $(6),$(1))/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/$(or $(6),$(1))/eqcheck) && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
	@grep -h 'Verdict' $(BUILD)/$(or $(6),$(1))/eqcheck/run.log
endef

.PHONY: equiv equiv-expiry equiv-book

equiv: equiv-expiry equiv-book

equiv-expiry: $(EXPIRY_EQUIV_NETLIST)
	$(call eqcheck_run,expiry,$(EXPIRY_EQUIV_NETLIST),$(EXPIRY_EQUIV_HINTS),$(EXPIRY_RTL),-G LANES=$(LANES))

equiv-book: $(BOOK_EQUIV_NETLIST)
	$(call eqcheck_run,book,$(BOOK_EQUIV_NETLIST),$(BOOK_EQUIV_HINTS),$(BOOK_RTL),--blackbox expiry)

# the placed and stitched partition against the RTL
.PHONY: equivalence-placed
equivalence-placed: $(EXPIRY_PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv-expiry EXPIRY_EQUIV_NETLIST=$(EXPIRY_PLACED_NETLIST)

# the changed top of release 1.1, as routed, against the patched RTL
.PHONY: equiv-book-eco
equiv-book-eco: eco-sources
	$(call eqcheck_run,book,$(BOOK_ECO_RESULTS)/6_final.v,,$(ECO_BOOK_RTL),--blackbox expiry,eco)

# the grade's top after the change for indicative ticks, as routed, against its patched RTL
.PHONY: equiv-book-1150-eco
equiv-book-1150-eco: indicative-sources
	$(call eqcheck_run,book,$(BOOK_1150_ECO_RESULTS)/6_final.v,,$(INDICATIVE_BOOK_RTL),--blackbox expiry,indicative)
