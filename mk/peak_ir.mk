# PEAK WINDOW IR DROP
# The workload bench run on the final netlist of a sign-off run, its activity dumped over sign-off's
# workload window, and the windows of a few lengths with the most switched capacitance. Each window
# is priced at the typical corner on the run's layout and parasitics, the macros are charged at
# least their traced power, and the grid is solved at that power and at 1.25 times it.
.PHONY: peak-ir peak-ir-negative peak-ir-doc

PEAK_IR_RUN ?= $(SIGNOFF_DIR)
PEAK_IR_DIR = $(BUILD)/peak-ir
PEAK_IR_NETLIST = $(PEAK_IR_RUN)/layout/final.v
PEAK_IR_CYCLES = 1 8 64 256
PEAK_IR_WINDOWS = mean $(addprefix peak,$(PEAK_IR_CYCLES))
PEAK_IR_FACTOR = 1.25
PEAK_IR_SCALES = 1.00 $(PEAK_IR_FACTOR)
PEAK_IR_VOLTS = 1.2
PEAK_IR_NETS = VDD VSS
PEAK_IR_LANES = u_correlator.g_lane[
PEAK_IR_THREADS = 2
PEAK_IR_JOBS = 2
PEAK_IR_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PEAK_IR_SDC = constraints/func.sdc

# $(1) folder, $(2) more plusargs
peak_ir_bench = { $(call macro_bench,$(1),$(2)) && grep -q '^BENCH PASS' $(1)/run.log && ! grep -q 'BENCH FAIL' $(1)/run.log; } \
  || { echo "the bench run in $(1) did not pass"; exit 1; }
peak_ir_figure = $$(sed -n 's/^FIGURE $(1) //p' $(2))

# $(1) activity file, $(2) power table, then extra settings
peak_ir_power = PEAK_IR_ACTIVITY=$(1) PEAK_IR_POWER=$(2) PEAK_IR_ODB=$(PEAK_IR_RUN)/layout/final.odb \
  PEAK_IR_SPEF=$(PEAK_IR_RUN)/parasitics/typ_1p20V_25C.spef PEAK_IR_SDC=$(PEAK_IR_SDC) PEAK_IR_FREE_CLOCKS="ring_clk test_clk" \
  PEAK_IR_LIBERTY="$(PEAK_IR_LIBERTY) $(addprefix $(PEAK_IR_DIR)/liberty/,$(notdir $(MACRO_LIBERTY)))" $(3) \
  openroad -no_splash -no_init -exit -threads $(PEAK_IR_THREADS) scripts/peak_ir_power.tcl > $(basename $(2)).log 2>&1

# $(1) net, $(2) power table, $(3) folder
peak_ir_solve = mkdir -p $(3) && MACRO_IR_NET=$(1) MACRO_IR_POWER=$(2) MACRO_IR_DIR=$(3) MACRO_IR_VOLTS=$(PEAK_IR_VOLTS) \
  MACRO_IR_ODB=$(PEAK_IR_RUN)/layout/final.odb \
  openroad -no_splash -no_init -exit -threads $(PEAK_IR_THREADS) scripts/macro_ir.tcl > $(3)/$(1).log 2>&1

# $(1) report, then extra options
peak_ir_report = python3 scripts/peak_ir_report.py --dir $(PEAK_IR_DIR)/windows --windows $(PEAK_IR_DIR)/windows/windows.tsv \
  --reference $(PEAK_IR_RUN)/power/instances.tsv --places $(PEAK_IR_DIR)/windows/places.tsv --lanes '$(PEAK_IR_LANES)' \
  --supply VDD=$(PEAK_IR_VOLTS) VSS=0 --factor $(PEAK_IR_FACTOR) --run $(PEAK_IR_RUN) --run-name "$(SIGNOFF_RUN)" \
  --report $(1) $(2)

# $(1) dump, $(2) from, $(3) to, $(4) folder
peak_ir_activity = python3 scripts/peak_ir_activity.py $(1) --scope $(BENCH_TOP).dut --netlist $(PEAK_IR_NETLIST) --top $(TOP) \
  --spef $(PEAK_IR_RUN)/parasitics/typ_1p20V_25C.spef --liberty $(PEAK_IR_LIBERTY) --macro-liberty $(MACRO_LIBERTY) \
  --from-ns $(2) --to-ns $(3) --period-ns $(BENCH_PERIOD_NS) --lengths $(PEAK_IR_CYCLES) --volts $(PEAK_IR_VOLTS) --out $(4)

peak-ir:
	test -s $(PEAK_IR_NETLIST) && test -s $(PEAK_IR_RUN)/layout/final.odb && test -s $(PEAK_IR_RUN)/power/instances.tsv
	rm -rf $(PEAK_IR_DIR)/bench $(PEAK_IR_DIR)/dump $(PEAK_IR_DIR)/windows $(PEAK_IR_DIR)/liberty $(PEAK_IR_DIR)/doc
	mkdir -p $(PEAK_IR_DIR)/bench $(PEAK_IR_DIR)/dump $(PEAK_IR_DIR)/windows $(PEAK_IR_DIR)/liberty $(PEAK_IR_DIR)/doc

# Workload window of the netlist, then its dump
	printf '%s\n' $(CELL_MODELS) $(PEAK_IR_NETLIST) $(BENCH_FILES) > $(PEAK_IR_DIR)/bench/files.f
	printf '%s\n' $(CELL_MODELS) $(PEAK_IR_NETLIST) $(BENCH_FILES) tb/peak_ir_dump.sv > $(PEAK_IR_DIR)/dump/files.f
	$(call peak_ir_bench,$(PEAK_IR_DIR)/bench,)
	from=$(call peak_ir_figure,$(MACRO_FROM),$(PEAK_IR_DIR)/bench/run.log); \
	  to=$(call peak_ir_figure,$(MACRO_TO),$(PEAK_IR_DIR)/bench/run.log); \
	  test -n "$$from"; test -n "$$to"; \
	  echo "$$from $$to" > $(PEAK_IR_DIR)/window.txt; \
	  $(call peak_ir_bench,$(PEAK_IR_DIR)/dump,+dump_from_ns=$$from +dump_to_ns=$$to +dump_file=$(PEAK_IR_DIR)/dump/window.vcd); \
	  grep -qx "DUMP ON $$from" $(PEAK_IR_DIR)/dump/run.log; \
	  test "$$(grep '^FIGURE' $(PEAK_IR_DIR)/bench/run.log)" = "$$(grep '^FIGURE' $(PEAK_IR_DIR)/dump/run.log)"

# Switched capacitance of every cycle, and the windows
	read from to < $(PEAK_IR_DIR)/window.txt; \
	  $(call peak_ir_activity,$(PEAK_IR_DIR)/dump/window.vcd,$$from,$$to,$(PEAK_IR_DIR)/windows)

# The macros' Liberty gives A_DOUT a rising_edge arc from A_CLK, and the power analysis then drops
# the activity set on the read data nets. The power runs read a copy whose arc is combinational.
	$(foreach liberty,$(MACRO_LIBERTY), \
	  sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' $(liberty) > $(PEAK_IR_DIR)/liberty/$(notdir $(liberty)) && \
	  test $$(diff $(liberty) $(PEAK_IR_DIR)/liberty/$(notdir $(liberty)) | grep -c '^>') -eq 1 && ) true

# Instance power of each window, the macros charged as sign-off charges them
	$(call peak_ir_power,$(PEAK_IR_DIR)/windows/mean.activity,$(PEAK_IR_DIR)/windows/mean.power,PEAK_IR_PLACES=$(PEAK_IR_DIR)/windows/places.tsv)
	printf '%s\n' $(filter-out mean,$(PEAK_IR_WINDOWS)) | xargs -P $(PEAK_IR_JOBS) -I '{}' \
	  sh -c '$(call peak_ir_power,$(PEAK_IR_DIR)/windows/{}.activity,$(PEAK_IR_DIR)/windows/{}.power)'
	$(foreach window,$(PEAK_IR_WINDOWS), \
	  python3 scripts/peak_ir_tables.py $(PEAK_IR_DIR)/windows/$(window).power --macros $(PEAK_IR_DIR)/windows/$(window).macros \
	    --added $(MACRO_ADDED) --scales $(PEAK_IR_SCALES) --out $(PEAK_IR_DIR)/windows/$(window) && ) true

# Grid of each rail at each window's power
	for window in $(PEAK_IR_WINDOWS); do for scale in $(PEAK_IR_SCALES); do for net in $(PEAK_IR_NETS); do \
	  echo "$$net $$window $$scale"; done; done; done | xargs -P $(PEAK_IR_JOBS) -L 1 \
	  sh -c '$(call peak_ir_solve,$$0,$(PEAK_IR_DIR)/windows/$$1.x$$2.tsv,$(PEAK_IR_DIR)/windows/ir-$$1-x$$2)'
	$(call peak_ir_report,$(PEAK_IR_DIR)/report.txt,--budget-mv $(IR_BUDGET_MV) --excerpt $(PEAK_IR_DIR)/doc/peak_ir.rst)

# The table of the report for the power notes
peak-ir-doc:
	mkdir -p doc/power$(VARIANT_DIR)
	cp $(PEAK_IR_DIR)/doc/peak_ir.rst doc/power$(VARIANT_DIR)/

# Each faulty input must fail for its own reason: a limit under the measured drop, a power table
# with an instance that the layout lacks, and a window that runs past the end of the dump.
PEAK_IR_NEGATIVE_DIR = $(PEAK_IR_DIR)/negative

peak-ir-negative:
	test -f $(PEAK_IR_DIR)/report.txt && test -f $(PEAK_IR_DIR)/dump/window.vcd
	rm -rf $(PEAK_IR_NEGATIVE_DIR) && mkdir -p $(PEAK_IR_NEGATIVE_DIR)/unknown
	status=0; $(call peak_ir_report,$(PEAK_IR_NEGATIVE_DIR)/limit.txt,--budget-mv 1) > /dev/null || status=$$?; \
	  test $$status -eq 1
	grep -q '^peak8 VDD: [0-9.]* mV at 1.25 times, over the limit of 1.00 mV$$' $(PEAK_IR_NEGATIVE_DIR)/limit.txt
	grep -q '^PEAK IR FAIL' $(PEAK_IR_NEGATIVE_DIR)/limit.txt
	{ cat $(PEAK_IR_DIR)/windows/peak8.x1.00.tsv; printf 'u_correlator.no_such_cell\t1e-3\n'; } > $(PEAK_IR_NEGATIVE_DIR)/unknown.tsv
	status=0; $(call peak_ir_solve,VDD,$(PEAK_IR_NEGATIVE_DIR)/unknown.tsv,$(PEAK_IR_NEGATIVE_DIR)/unknown) || status=$$?; \
	  test $$status -eq 2
	grep -q '^Error: 1 instances of .* are not in the layout, such as u_correlator.no_such_cell' $(PEAK_IR_NEGATIVE_DIR)/unknown/VDD.log
	read from to < $(PEAK_IR_DIR)/window.txt; status=0; \
	  $(call peak_ir_activity,$(PEAK_IR_DIR)/dump/window.vcd,$$from,$$(python3 -c "print(round($$to + 64 * $(BENCH_PERIOD_NS), 3))"),$(PEAK_IR_NEGATIVE_DIR)/late) \
	  > /dev/null 2>&1 || status=$$?; test $$status -eq 2
	grep -q '^PEAK IR ERROR: .*window.vcd: the dump stops at [0-9.]* ns, inside the window$$' $(PEAK_IR_NEGATIVE_DIR)/late/windows.txt
	@echo "peak window grid check failed on each faulty input, as expected"
