# MACRO POWER
# The accesses of each macro in the workload window, counted by a monitor bound into the bench on
# the RTL, priced from the macros' typical Liberty and set beside sign-off's figure.
.PHONY: macro-power macro-power-negative

MACRO_POWER_DIR = $(BUILD)/macro-power
MACRO_RUN ?= $(SIGNOFF_DIR)
MACRO_LIBERTY = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
power_setting = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["power"]["$(1)"])')
MACRO_WORKLOAD = $(call power_setting,workload)
MACRO_FROM = $(call power_setting,from_ns)
MACRO_TO = $(call power_setting,to_ns)

# $(1) folder, $(2) more plusargs. The period comes last, as in sign-off's bench runs.
macro_bench = $(call simulate_timescale,$(1)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE)) \
  $(addprefix +,$(MACRO_WORKLOAD)) $(2) +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.log 2>&1
# $(1) count log, $(2) sign-off run, $(3) report, then extra options
macro_price = python3 scripts/macro_power.py $(1) --run $(2) --liberty $(MACRO_LIBERTY) \
  --run-name "$(SIGNOFF_RUN)" --report $(3) $(4)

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
# A_CLK, a count log without one macro, a run whose bank 4 has twice its internal power, and a
# count run without its window.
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
	mkdir -p $(MACRO_NEGATIVE_DIR)/window
	cp $(MACRO_POWER_DIR)/count/files.f $(MACRO_NEGATIVE_DIR)/window/
	if $(call macro_bench,$(MACRO_NEGATIVE_DIR)/window); then echo "the count ran without a window"; exit 1; fi
	grep -q 'macro access count needs +count_from_ns and +count_to_ns' $(MACRO_NEGATIVE_DIR)/window/run.log
	@echo "macro power stopped on each faulty input, as expected"
