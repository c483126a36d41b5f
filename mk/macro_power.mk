# MACRO POWER
# The accesses of each macro in the workload window, counted by a monitor bound into the bench on
# the RTL, priced from the macros' typical Liberty and set beside sign-off's figure. macro-ir then
# solves the grid of the sign-off run's layout twice, at sign-off's instance power and with the
# macros at their traced power, and holds the second to the IR limit and to our EM rule.
.PHONY: macro-power macro-power-negative macro-ir macro-ir-negative macro-power-doc

MACRO_POWER_DIR = $(BUILD)/macro-power
MACRO_RUN ?= $(SIGNOFF_DIR)
MACRO_LIBERTY = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
power_setting = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["power"]["$(1)"])')
MACRO_WORKLOAD = $(call power_setting,workload)
MACRO_ADDED = $(shell python3 -c 'import tomllib; added = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["power"].get("macro_mw", {}); print(" ".join("%s=%s" % item for item in added.items()))')
MACRO_FROM = $(call power_setting,from_ns)
MACRO_TO = $(call power_setting,to_ns)

# $(1) folder, $(2) more plusargs. The period comes last, as in sign-off's bench runs.
macro_bench = $(call simulate_timescale,$(1)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE)) \
  $(addprefix +,$(MACRO_WORKLOAD)) $(2) +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.log 2>&1
# $(1) count log, $(2) sign-off run, $(3) report, then extra options
macro_price = python3 scripts/macro_power.py $(1) --run $(2) --liberty $(MACRO_LIBERTY) \
  --run-name "$(SIGNOFF_RUN)" --report $(3) --added $(MACRO_ADDED) $(4)

macro-power:
	rm -rf $(MACRO_POWER_DIR)/bench $(MACRO_POWER_DIR)/count
	mkdir -p $(MACRO_POWER_DIR)/bench $(MACRO_POWER_DIR)/count $(MACRO_POWER_DIR)/doc
	printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(MACRO_POWER_DIR)/bench/files.f
	printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/macro_access_count.sv > $(MACRO_POWER_DIR)/count/files.f
	$(call macro_bench,$(MACRO_POWER_DIR)/bench)
	grep -q '^BENCH PASS' $(MACRO_POWER_DIR)/bench/run.log
	from=$$(sed -n 's/^FIGURE $(MACRO_FROM) //p' $(MACRO_POWER_DIR)/bench/run.log); \
	  to=$$(sed -n 's/^FIGURE $(MACRO_TO) //p' $(MACRO_POWER_DIR)/bench/run.log); \
	  test -n "$$from"; test -n "$$to"; \
	  $(call macro_bench,$(MACRO_POWER_DIR)/count,+count_from_ns=$$from +count_to_ns=$$to)
	$(call macro_price,$(MACRO_POWER_DIR)/count/run.log,$(MACRO_RUN),$(MACRO_POWER_DIR)/report.txt, \
	  --power $(MACRO_POWER_DIR)/traced.tsv --signoff-power $(MACRO_POWER_DIR)/signoff.tsv \
	  --excerpt $(MACRO_POWER_DIR)/doc/macro_power.rst)

# Each faulty input must stop the pricing for its own reason: a Liberty without the read state of
# A_CLK, a count log without one macro, a run whose bank 4 has twice its internal power, no power
# added to the macros, which leaves bank 4 under its traced power, and a count run without its
# window.
MACRO_NEGATIVE_DIR = $(MACRO_POWER_DIR)/negative
MACRO_BANK4 = u_buffer.g_bank[4].u_sram.u_macro

macro-power-negative:
	test -f $(MACRO_POWER_DIR)/count/run.log
	rm -rf $(MACRO_NEGATIVE_DIR) && mkdir -p $(MACRO_NEGATIVE_DIR)/run/power
	sed 's/when : "A_MEN  & !A_WEN & A_REN";/when : "A_MEN \& A_WEN \& A_REN";/' \
	  $(firstword $(MACRO_LIBERTY)) > $(MACRO_NEGATIVE_DIR)/no_read.lib
	! cmp -s $(firstword $(MACRO_LIBERTY)) $(MACRO_NEGATIVE_DIR)/no_read.lib
	status=0; python3 scripts/macro_power.py $(MACRO_POWER_DIR)/count/run.log --run $(MACRO_RUN) \
	  --liberty $(MACRO_NEGATIVE_DIR)/no_read.lib $(lastword $(MACRO_LIBERTY)) \
	  --report $(MACRO_NEGATIVE_DIR)/no_read.txt || status=$$?; test $$status -eq 2
	grep -q ': 0 internal_power groups of A_CLK hold in the state A_MEN & !A_WEN & A_REN$$' $(MACRO_NEGATIVE_DIR)/no_read.txt
	grep -v 'g_queue\[1\]' $(MACRO_POWER_DIR)/count/run.log > $(MACRO_NEGATIVE_DIR)/missing.log
	status=0; $(call macro_price,$(MACRO_NEGATIVE_DIR)/missing.log,$(MACRO_RUN),$(MACRO_NEGATIVE_DIR)/missing.txt) \
	  || status=$$?; test $$status -eq 2
	grep -q 'not counted: u_output.g_queue\[1\].u_sram.u_macro;' $(MACRO_NEGATIVE_DIR)/missing.txt
	ln -s $(abspath $(MACRO_RUN))/report.json $(abspath $(MACRO_RUN))/activity $(MACRO_NEGATIVE_DIR)/run/
	awk -F'\t' -v OFS='\t' '$$1 == "$(MACRO_BANK4)" { $$3 = 2 * $$3 } { print }' \
	  $(MACRO_RUN)/power/instances.tsv > $(MACRO_NEGATIVE_DIR)/run/power/instances.tsv
	status=0; $(call macro_price,$(MACRO_POWER_DIR)/count/run.log,$(MACRO_NEGATIVE_DIR)/run,$(MACRO_NEGATIVE_DIR)/doubled.txt) \
	  || status=$$?; test $$status -eq 1
	grep -qF 'product rule misses $(MACRO_BANK4):' $(MACRO_NEGATIVE_DIR)/doubled.txt
	test $$(grep -c '^product rule misses' $(MACRO_NEGATIVE_DIR)/doubled.txt) -eq 1
	status=0; python3 scripts/macro_power.py $(MACRO_POWER_DIR)/count/run.log --run $(MACRO_RUN) --liberty $(MACRO_LIBERTY) \
	  --added $(foreach macro,$(SRAM_MACROS),$(macro)=0) --report $(MACRO_NEGATIVE_DIR)/unpaid.txt || status=$$?; test $$status -eq 1
	grep -qF 'sign-off charges $(MACRO_BANK4) ' $(MACRO_NEGATIVE_DIR)/unpaid.txt
	mkdir -p $(MACRO_NEGATIVE_DIR)/window
	cp $(MACRO_POWER_DIR)/count/files.f $(MACRO_NEGATIVE_DIR)/window/
	if $(call macro_bench,$(MACRO_NEGATIVE_DIR)/window); then echo "the count ran without a window"; exit 1; fi
	grep -q 'macro access count needs +count_from_ns and +count_to_ns' $(MACRO_NEGATIVE_DIR)/window/run.log
	@echo "macro power stopped on each faulty input, as expected"

# GRID WITH THE TRACED MACRO POWER
# Our own solution of the sign-off run's grid, in one OpenROAD session a net and a power table,
# each net fed at its block pins. The baseline at sign-off's own power must give sign-off's drop
# before the traced solution is taken. Our EM rule judges both solutions, and only the traced
# one decides.
MACRO_IR_THREADS = 2
MACRO_IR_VOLTS = 1.2
MACRO_IR_NETS = VDD VSS
MACRO_IR_LIMIT_MV = $(shell python3 -c 'print(round($(IR_BUDGET_MV) / 1.25, 2))')

# $(1) net, $(2) power table, $(3) folder
macro_ir = MACRO_IR_NET=$(1) MACRO_IR_POWER=$(2) MACRO_IR_DIR=$(3) MACRO_IR_VOLTS=$(MACRO_IR_VOLTS) \
  MACRO_IR_ODB=$(MACRO_RUN)/layout/final.odb \
  openroad -no_splash -no_init -exit -threads $(MACRO_IR_THREADS) scripts/macro_ir.tcl > $(3)/$(1).log 2>&1
# $(1) solution, $(2) report
macro_em = python3 scripts/check_em.py $(MACRO_RUN) --currents $(MACRO_POWER_DIR)/ir-$(1) --config $(SIGNOFF_CONFIG) --variant $(VARIANT) \
  --lef $(TECH_LEF) --def $(MACRO_RUN)/layout/final.def --report $(MACRO_POWER_DIR)/$(2)
macro_ir_summary = python3 scripts/macro_ir.py $(MACRO_RUN) --baseline $(MACRO_POWER_DIR)/ir-signoff \
  --traced $(MACRO_POWER_DIR)/ir-traced --baseline-power $(MACRO_POWER_DIR)/signoff.tsv \
  --traced-power $(MACRO_POWER_DIR)/traced.tsv --supply VDD=$(MACRO_IR_VOLTS) VSS=0 \
  --run-name "$(SIGNOFF_RUN)" --report $(1) $(2)

macro-ir: macro-power
	rm -rf $(MACRO_POWER_DIR)/ir-signoff $(MACRO_POWER_DIR)/ir-traced
	mkdir -p $(MACRO_POWER_DIR)/ir-signoff $(MACRO_POWER_DIR)/ir-traced
	$(foreach net,$(MACRO_IR_NETS), \
	  $(call macro_ir,$(net),$(MACRO_POWER_DIR)/signoff.tsv,$(MACRO_POWER_DIR)/ir-signoff) && \
	  $(call macro_ir,$(net),$(MACRO_POWER_DIR)/traced.tsv,$(MACRO_POWER_DIR)/ir-traced) && ) true
	$(call macro_ir_summary,$(MACRO_POWER_DIR)/ir.txt,--limit-mv $(MACRO_IR_LIMIT_MV) --excerpt $(MACRO_POWER_DIR)/doc/macro_ir.rst)
	$(call macro_em,signoff,em-signoff.txt)
	$(call macro_em,traced,em.txt)

# The tables of the two reports for the power notes
macro-power-doc:
	mkdir -p doc/power$(VARIANT_DIR)
	cp $(MACRO_POWER_DIR)/doc/macro_power.rst $(MACRO_POWER_DIR)/doc/macro_ir.rst doc/power$(VARIANT_DIR)/

# Each faulty input must fail for its own reason: a limit under the traced drop, a voltage file
# without its voltage column, and a power table with an instance that the layout lacks.
macro-ir-negative:
	test -f $(MACRO_POWER_DIR)/ir-traced/VSS.voltage.csv
	rm -rf $(MACRO_NEGATIVE_DIR)/ir && mkdir -p $(MACRO_NEGATIVE_DIR)/ir/column $(MACRO_NEGATIVE_DIR)/ir/unknown
	status=0; $(call macro_ir_summary,$(MACRO_NEGATIVE_DIR)/ir/limit.txt,--limit-mv 1) || status=$$?; \
	  test $$status -eq 1
	test $$(grep -c ': [0-9.]* mV over the limit of 1.00 mV$$' $(MACRO_NEGATIVE_DIR)/ir/limit.txt) -eq 2
	cut -d, -f1-5 $(MACRO_POWER_DIR)/ir-traced/VDD.voltage.csv > $(MACRO_NEGATIVE_DIR)/ir/column/VDD.voltage.csv
	ln -s $(abspath $(MACRO_POWER_DIR))/ir-traced/VSS.voltage.csv $(MACRO_NEGATIVE_DIR)/ir/column/
	status=0; python3 scripts/macro_ir.py $(MACRO_RUN) --baseline $(MACRO_POWER_DIR)/ir-signoff \
	  --traced $(MACRO_NEGATIVE_DIR)/ir/column --baseline-power $(MACRO_POWER_DIR)/signoff.tsv \
	  --traced-power $(MACRO_POWER_DIR)/traced.tsv --supply VDD=$(MACRO_IR_VOLTS) VSS=0 --limit-mv $(MACRO_IR_LIMIT_MV) \
	  --report $(MACRO_NEGATIVE_DIR)/ir/column.txt || status=$$?; test $$status -eq 2
	grep -q 'VDD.voltage.csv: unexpected columns' $(MACRO_NEGATIVE_DIR)/ir/column.txt
	{ cat $(MACRO_POWER_DIR)/traced.tsv; printf 'u_buffer.no_such_cell\t1e-3\n'; } > $(MACRO_NEGATIVE_DIR)/ir/unknown.tsv
	status=0; $(call macro_ir,VDD,$(MACRO_NEGATIVE_DIR)/ir/unknown.tsv,$(MACRO_NEGATIVE_DIR)/ir/unknown) || status=$$?; \
	  test $$status -eq 2
	grep -q '^Error: 1 instances of .* are not in the layout, such as u_buffer.no_such_cell' \
	  $(MACRO_NEGATIVE_DIR)/ir/unknown/VDD.log
	@echo "macro grid check failed on each faulty input, as expected"
