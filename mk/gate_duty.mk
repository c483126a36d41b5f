# CLOCK GATE DUTY
# The sustained run on the RTL with a counter bound into every clock_gate, which counts the core
# edges in the bench's overlap window, the window of sign-off's power check, and those with the
# enable high. The counter reads the window from the bench's own variables, so it follows the
# bench with no second run and no figures typed in.
.PHONY: gate-duty gate-duty-negative

GATE_DUTY_DIR = $(BUILD)/gate_duty
GATE_DUTY_TB = tb/gate_duty.sv
GATE_DUTY_RUN = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- rtl tb design.json),$(space)with local changes)

# $(1) folder, $(2) title line, $(3) more plusargs. The files must be in $(1)/files.f.
gate_duty = $(call bench_run,$(1),sustained,$(3)) && \
  python3 scripts/gate_duty.py $(1)/sustained.log --status $(1)/sustained.status --period-ns $(BENCH_PERIOD_NS) \
    --title "$(2)" --report $(1)/duty.txt

# $(1) folder, $(2) counter source, $(3) RTL files
gate_duty_sources = rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(CELL_MODELS) $(3) $(BENCH_FILES) $(2) > $(1)/files.f

gate-duty:
	$(call gate_duty_sources,$(GATE_DUTY_DIR),$(GATE_DUTY_TB),$(RTL_FILES))
	$(call gate_duty,$(GATE_DUTY_DIR),Written by make gate-duty from the bench's sustained run on the RTL at $(GATE_DUTY_RUN))
	tail -1 $(GATE_DUTY_DIR)/duty.txt

# Each faulty run must be caught for its own reason: the counter with the two window times
# swapped, a bench that fails on a header limit one cycle under its own, the BIST engine's gate
# with its clock tied low and then with its enable unknown, the counter's gated clock taken from
# the ungated one, and a run without the counter. The engine gate with its enable tied high
# passes, and must show every edge enabled where the head shows none.
GATE_DUTY_NEGATIVE_DIR = $(GATE_DUTY_DIR)/negative
GATE_DUTY_GATE = u_mbist.u_engine_gate
GATE_DUTY_COUNT = $$(grep -c '^GATE ' $(GATE_DUTY_DIR)/sustained.log)

# $(1) case, $(2) sed command on the engine gate's instance in rtl/mbist.sv
gate_duty_mbist = sed "/^  clock_gate u_engine_gate (/,/^  );/$(2)" rtl/mbist.sv > $(GATE_DUTY_NEGATIVE_DIR)/$(1).mbist.sv && \
  test $$(diff rtl/mbist.sv $(GATE_DUTY_NEGATIVE_DIR)/$(1).mbist.sv | grep -c '^[<>]') -eq 2 && \
  $(call gate_duty_sources,$(GATE_DUTY_NEGATIVE_DIR)/$(1),$(GATE_DUTY_TB),$(patsubst rtl/mbist.sv,$(GATE_DUTY_NEGATIVE_DIR)/$(1).mbist.sv,$(RTL_FILES)))
# $(1) case, $(2) expected status of the report, $(3) more plusargs
gate_duty_expect = status=0; $(call gate_duty,$(GATE_DUTY_NEGATIVE_DIR)/$(1),negative case $(1),$(3)) || status=$$?; \
  { grep '^FAULT' $(GATE_DUTY_NEGATIVE_DIR)/$(1)/duty.txt || true; } | head -3; test $$status -eq $(2)
# $(1) case, $(2) pattern of the one fault expected
gate_duty_only = grep -q '^FAULT $(2)' $(GATE_DUTY_NEGATIVE_DIR)/$(1)/duty.txt && \
  test $$(grep -c '^FAULT' $(GATE_DUTY_NEGATIVE_DIR)/$(1)/duty.txt) -eq 1
# $(1) report, $(2) edges with enable high, $(3) duty
gate_duty_row = grep -qE '^$(subst .,\.,$(GATE_DUTY_GATE)) +3901 +$(2) +$(3) +0$$' $(1)

gate-duty-negative:
	test -f $(GATE_DUTY_DIR)/duty.txt
	rm -rf $(GATE_DUTY_NEGATIVE_DIR)
	mkdir -p $(GATE_DUTY_NEGATIVE_DIR)
	sed 's/overlap_start_ns/overlap_first_ns/g; s/overlap_end_ns/overlap_start_ns/g; s/overlap_first_ns/overlap_end_ns/g' \
	  $(GATE_DUTY_TB) > $(GATE_DUTY_NEGATIVE_DIR)/swapped.sv
	! cmp -s $(GATE_DUTY_TB) $(GATE_DUTY_NEGATIVE_DIR)/swapped.sv
	$(call gate_duty_sources,$(GATE_DUTY_NEGATIVE_DIR)/swapped,$(GATE_DUTY_NEGATIVE_DIR)/swapped.sv,$(RTL_FILES))
	$(call gate_duty_expect,swapped,1,)
	grep -q '^FAULT empty window: [1-9][0-9.]* to [1-9][0-9.]* ns$$' $(GATE_DUTY_NEGATIVE_DIR)/swapped/duty.txt
	test $$(grep -c '^FAULT no clock edges in the window: ' $(GATE_DUTY_NEGATIVE_DIR)/swapped/duty.txt) -eq $(GATE_DUTY_COUNT)
	test -n "$(BENCH_HEADER_LIMIT)"
	$(call gate_duty_sources,$(GATE_DUTY_NEGATIVE_DIR)/header,$(GATE_DUTY_TB),$(RTL_FILES))
	$(call gate_duty_expect,header,1,+header_limit=$$(( $(BENCH_HEADER_LIMIT) - 1 )))
	$(call gate_duty_only,header,bench failed: .*BENCH PASS missing.* header of capture 0 )
	$(call gate_duty_mbist,stopped,s/(clk)/(1'b0)/)
	$(call gate_duty_expect,stopped,1,)
	$(call gate_duty_only,stopped,no clock edges in the window: $(GATE_DUTY_GATE)$$)
	$(call gate_duty_mbist,unknown,s/(engine_enable)/(1'bx)/)
	$(call gate_duty_expect,unknown,1,)
	grep -q '^FAULT enable unknown at 3901 edges in the window: $(GATE_DUTY_GATE)$$' $(GATE_DUTY_NEGATIVE_DIR)/unknown/duty.txt
	sed 's/^  \.gated_clock (gclk)$$/  .gated_clock (clk)/' $(GATE_DUTY_TB) > $(GATE_DUTY_NEGATIVE_DIR)/ungated.sv
	! cmp -s $(GATE_DUTY_TB) $(GATE_DUTY_NEGATIVE_DIR)/ungated.sv
	$(call gate_duty_sources,$(GATE_DUTY_NEGATIVE_DIR)/ungated,$(GATE_DUTY_NEGATIVE_DIR)/ungated.sv,$(RTL_FILES))
	$(call gate_duty_expect,ungated,1,)
	grep -q '^FAULT 3901 gated clock pulses against 0 enabled edges: $(GATE_DUTY_GATE)$$' $(GATE_DUTY_NEGATIVE_DIR)/ungated/duty.txt
	$(call gate_duty_sources,$(GATE_DUTY_NEGATIVE_DIR)/uncounted,,$(RTL_FILES))
	$(call gate_duty_expect,uncounted,1,)
	$(call gate_duty_only,uncounted,no gate counts in the log$$)
	$(call gate_duty_row,$(GATE_DUTY_DIR)/duty.txt,0,0\.0)
	$(call gate_duty_mbist,enabled,s/(engine_enable)/(1'b1)/)
	$(call gate_duty_expect,enabled,0,)
	$(call gate_duty_row,$(GATE_DUTY_NEGATIVE_DIR)/enabled/duty.txt,3901,100\.0)
	grep -E '^$(subst .,\.,$(GATE_DUTY_GATE)) ' $(GATE_DUTY_DIR)/duty.txt $(GATE_DUTY_NEGATIVE_DIR)/enabled/duty.txt
	@echo "gate duty failed on each faulty run and showed the gate tied on, as expected"
