# BENCH AT OTHER LANE COUNTS
# Every run of the bench on the RTL at 20 and 24 lanes, outside sign-off. LANES stays 16 in rtl/,
# so the runs read a copy of the top with the other default, and +lanes tells the bench. summary.txt
# has a line for each run: lanes, run, verdict, worst search to refinement count, the same less the
# cycles waited for a bank, the cycles waited, and the first header latency.
.PHONY: bench-lanes bench-header-negative

BENCH_LANES = 20 24
BENCH_LANES_DIR = $(BUILD)/bench-lanes
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# $(1) folder, $(2) LANES. The copy must differ from the top in its default alone.
bench_sources = mkdir -p $(1) && \
  sed 's/parameter int LANES = 16$$/parameter int LANES = $(2)/' rtl/$(TOP).sv > $(1)/$(TOP).sv && \
  test $$(diff rtl/$(TOP).sv $(1)/$(TOP).sv | grep -c '^[<>]') -eq $$([ $(2) -eq 16 ] && echo 0 || echo 2) && \
  printf '%s\n' $(CELL_MODELS) $(patsubst rtl/$(TOP).sv,$(1)/$(TOP).sv,$(RTL_FILES)) $(BENCH_FILES) > $(1)/files.f

# $(1) folder, $(2) run, $(3) more plusargs. The status is kept apart from the log.
bench_run = { $(call simulate_timescale,$(1)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE)) +test=$(2) $(3) \
  +period_ns=$(BENCH_PERIOD_NS) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status; }

bench-lanes:
	rm -rf $(BENCH_LANES_DIR)
	$(foreach lanes,$(BENCH_LANES),$(call bench_sources,$(BENCH_LANES_DIR)/$(lanes),$(lanes)) && ) true
	@for lanes in $(BENCH_LANES); do \
	  for test in $(BENCH_TESTS); do \
	    dir=$(BENCH_LANES_DIR)/$$lanes; \
	    $(call bench_run,$$dir,$$test,+lanes=$$lanes); \
	    if [ "$$(cat $$dir/$$test.status)" = 0 ] && grep -q '^BENCH PASS' $$dir/$$test.log \
	       && ! grep -q 'BENCH FAIL\|Assertion\|^ERROR\|%Error' $$dir/$$test.log; then verdict=PASS; else verdict=FAIL; fi; \
	    latency=$$(sed -n 's/^search to refinement: [0-9]* searches, worst \([0-9]*\) cycles, worst \([0-9]*\) less waits, \([0-9]*\) waits$$/\1 \2 \3/p' $$dir/$$test.log); \
	    header=$$(sed -n 's/^first header \([0-9]*\) cycles.*/\1/p' $$dir/$$test.log); \
	    echo "$$lanes $$test $$verdict $${latency:-- - -} $${header:--}" | tee -a $(BENCH_LANES_DIR)/summary.txt; \
	  done; \
	done
	test $$(grep -c ' PASS ' $(BENCH_LANES_DIR)/summary.txt) -eq $$(( $(words $(BENCH_LANES)) * $(words $(BENCH_TESTS)) ))

# The header limit one cycle under the bench's own must fail the sustained run at 16 lanes, with
# the header message as its only error.
BENCH_NEGATIVE_DIR = $(BUILD)/bench-negative
BENCH_HEADER_LIMIT = $(shell sed -n 's/.*HEADER_LATENCY_LIMIT = \([0-9]*\);/\1/p' tb/bsync_tb.sv)

bench-header-negative:
	rm -rf $(BENCH_NEGATIVE_DIR)
	$(call bench_sources,$(BENCH_NEGATIVE_DIR),16)
	test -n "$(BENCH_HEADER_LIMIT)"
	$(call bench_run,$(BENCH_NEGATIVE_DIR),sustained,+header_limit=$$(( $(BENCH_HEADER_LIMIT) - 1 )))
	grep -E '^(ERROR|BENCH)' $(BENCH_NEGATIVE_DIR)/sustained.log
	grep -q 'BENCH FAIL' $(BENCH_NEGATIVE_DIR)/sustained.log
	grep -q "^ERROR .*: header of capture 0 $(BENCH_HEADER_LIMIT) cycles after sample 639, limit $$(( $(BENCH_HEADER_LIMIT) - 1 ))$$" $(BENCH_NEGATIVE_DIR)/sustained.log
	test $$(grep -c '^ERROR' $(BENCH_NEGATIVE_DIR)/sustained.log) -eq 1
	@echo "header latency check failed on the tighter limit, as expected"

# FIRST READ WAIT
# test=slow_input makes the first refinement read of capture 0 wait a cycle for an input write.
# Sign-off reads only the bench verdict, so this target holds the latency line that bsync prints to
# 9 cycles, 8 less waits and one wait, at every lane count in use.
.PHONY: bench-wait bench-wait-negative

BENCH_WAIT_LANES = 16 20 24
BENCH_WAIT_DIR = $(BUILD)/bench-wait
BENCH_WAIT_LEAD = $(shell sed -n 's/.*FIRST_READ_WRITE_LEAD = \([0-9]*\);/\1/p' tb/bsync_tb.sv)
BENCH_WAIT_LINE = search to refinement: 2 searches, worst 9 cycles, worst 8 less waits, 1 waits

# $(1) folder. The run must pass and print the line.
bench_wait_seen = { test "$$(cat $(1)/slow_input.status)" = 0 && grep -q '^BENCH PASS' $(1)/slow_input.log && ! grep -q 'BENCH FAIL\|Assertion\|^ERROR\|%Error' $(1)/slow_input.log \
  && grep -qx '$(BENCH_WAIT_LINE)' $(1)/slow_input.log; }

bench-wait:
	rm -rf $(BENCH_WAIT_DIR)
	$(foreach lanes,$(BENCH_WAIT_LANES),$(call bench_sources,$(BENCH_WAIT_DIR)/$(lanes),$(lanes)) && ) true
	@for lanes in $(BENCH_WAIT_LANES); do \
	  dir=$(BENCH_WAIT_DIR)/$$lanes; \
	  $(call bench_run,$$dir,slow_input,+lanes=$$lanes); \
	  grep '^search to refinement\|^BENCH' $$dir/slow_input.log | sed "s/^/$$lanes lanes: /"; \
	  $(call bench_wait_seen,$$dir) || exit 1; \
	done
	@echo "the first refinement read waited one cycle at $(BENCH_WAIT_LANES) lanes"

# The write one cycle late leaves the read its bank, so the run passes with no wait and the check
# above must fail.
bench-wait-negative:
	rm -rf $(BENCH_WAIT_DIR)-negative
	$(call bench_sources,$(BENCH_WAIT_DIR)-negative,16)
	test -n "$(BENCH_WAIT_LEAD)"
	$(call bench_run,$(BENCH_WAIT_DIR)-negative,slow_input,+first_read_lead=$$(( $(BENCH_WAIT_LEAD) + 1 )))
	grep '^search to refinement\|^BENCH' $(BENCH_WAIT_DIR)-negative/slow_input.log
	grep -q '^BENCH PASS' $(BENCH_WAIT_DIR)-negative/slow_input.log
	! $(call bench_wait_seen,$(BENCH_WAIT_DIR)-negative)
	@echo "wait check failed on a run without the wait, as expected"

# INPUT HELD FLAG
# The register file with the clear's captured_data[4] term taken out clears STATUS[4] on any write
# to STATUS, so the ring run must fail with the flag message.
.PHONY: bench-flag-negative

BENCH_FLAG_DIR = $(BUILD)/bench-flag-negative

bench-flag-negative:
	rm -rf $(BENCH_FLAG_DIR)
	$(call bench_sources,$(BENCH_FLAG_DIR),16)
	sed 's/^\( *\)&& captured_data\[4\];$$/\1;/' rtl/register_file.sv > $(BENCH_FLAG_DIR)/register_file.sv
	test $$(diff rtl/register_file.sv $(BENCH_FLAG_DIR)/register_file.sv | grep -c '^[<>]') -eq 2
	sed -i 's|^rtl/register_file.sv$$|$(BENCH_FLAG_DIR)/register_file.sv|' $(BENCH_FLAG_DIR)/files.f
	grep -qx '$(BENCH_FLAG_DIR)/register_file.sv' $(BENCH_FLAG_DIR)/files.f
	$(call bench_run,$(BENCH_FLAG_DIR),ring,)
	grep -E '^(ERROR|BENCH)' $(BENCH_FLAG_DIR)/ring.log
	grep -q 'BENCH FAIL' $(BENCH_FLAG_DIR)/ring.log
	grep -q '^ERROR .*STATUS bit 4 reads 0 after accesses that do not clear it, expected 1$$' $(BENCH_FLAG_DIR)/ring.log
	@echo "bench failed on the clear without its data bit, as expected"

# CORE RESET AT THE TAP
# The run needs failing macros, which only a fault model bound into the macro model gives. The
# sign-off bench may not reach inside the design, so the run is kept here.
.PHONY: bench-tap-reset bench-tap-reset-negative

BENCH_TAP_DIR = $(BUILD)/bench-tap-reset

# $(1) folder, $(2) TAP source
define bench_tap_run
	rm -rf $(1)
	$(call bench_sources,$(1),16)
	sed -i 's|^rtl/tap.sv$$|$(2)|' $(1)/files.f
	grep -qx '$(2)' $(1)/files.f
	echo tb/bank_stuck_cell.sv >> $(1)/files.f
	$(call bench_run,$(1),core_reset_tap,)
	grep -E '^(ERROR|MBIST|BENCH)' $(1)/core_reset_tap.log
endef

bench-tap-reset:
	$(call bench_tap_run,$(BENCH_TAP_DIR),rtl/tap.sv)
	test "$$(cat $(BENCH_TAP_DIR)/core_reset_tap.status)" = 0
	grep -q '^BENCH PASS' $(BENCH_TAP_DIR)/core_reset_tap.log
	! grep -q 'BENCH FAIL\|Assertion\|^ERROR\|%Error' $(BENCH_TAP_DIR)/core_reset_tap.log

# With the done synchronizer cleared by the TAP reset alone, a test that starts again within two
# test_clk edges of a core reset clears the fail flags while the TAP still shows done, so the run
# must fail on a poll that reads done 1 without them.
bench-tap-reset-negative:
	mkdir -p $(BENCH_TAP_DIR)-negative-source
	sed 's/^\( *assign done_rst_n = rst_n\) & core_rst_n;$$/\1;/' rtl/tap.sv > $(BENCH_TAP_DIR)-negative-source/tap.sv
	test $$(diff rtl/tap.sv $(BENCH_TAP_DIR)-negative-source/tap.sv | grep -c '^[<>]') -eq 2
	$(call bench_tap_run,$(BENCH_TAP_DIR)-negative,$(BENCH_TAP_DIR)-negative-source/tap.sv)
	grep -q 'BENCH FAIL' $(BENCH_TAP_DIR)-negative/core_reset_tap.log
	grep -q '^ERROR .*MBIST reads done 1 with fail flags 00000000000 with core_rst_n low from 60.0 ns' $(BENCH_TAP_DIR)-negative/core_reset_tap.log
	@echo "the TAP run failed on a done synchronizer that a core reset leaves alone, as expected"

# PARTIAL WORD AFTER POWER-UP
# Only four states show what the packer holds at power-up, and sign-off runs the bench in two, so
# the run is kept here. Every reset is released in the power-up order of the integration notes, and
# the short capture's only decision word is partial.
.PHONY: bench-power-up bench-power-up-negative

BENCH_POWER_UP_DIR = $(BUILD)/bench-power-up

# $(1) folder, $(2) output queue source
define bench_power_up_run
	rm -rf $(1)
	$(call bench_sources,$(1),16)
	sed -i 's|^rtl/output_queue.sv$$|$(2)|' $(1)/files.f
	grep -qx '$(2)' $(1)/files.f
	$(call bench_run,$(1),power_up_partial,)
	grep -E '^(ERROR|first header|BENCH)' $(1)/power_up_partial.log
endef

bench-power-up:
	$(call bench_power_up_run,$(BENCH_POWER_UP_DIR),rtl/output_queue.sv)
	test "$$(cat $(BENCH_POWER_UP_DIR)/power_up_partial.status)" = 0
	grep -q '^BENCH PASS' $(BENCH_POWER_UP_DIR)/power_up_partial.log
	! grep -q 'BENCH FAIL\|Assertion\|^ERROR\|%Error' $(BENCH_POWER_UP_DIR)/power_up_partial.log

# With the packer's reset taken out, the unused symbols of the partial word keep their unknown
# power-up state, so the run must fail on an output word with unknown bits.
bench-power-up-negative:
	mkdir -p $(BENCH_POWER_UP_DIR)-negative-source
	sed '/^  always_ff @(posedge packer_clk or negedge rst_n) begin$$/{s/ or negedge rst_n//;n;N;N;s/^    if (!rst_n) begin\n      packed_symbols <= .0;\n    end else if/    if/}' \
	  rtl/output_queue.sv > $(BENCH_POWER_UP_DIR)-negative-source/output_queue.sv
	test $$(diff rtl/output_queue.sv $(BENCH_POWER_UP_DIR)-negative-source/output_queue.sv | grep -c '^[<>]') -eq 6
	$(call bench_power_up_run,$(BENCH_POWER_UP_DIR)-negative,$(BENCH_POWER_UP_DIR)-negative-source/output_queue.sv)
	grep -q 'BENCH FAIL' $(BENCH_POWER_UP_DIR)-negative/power_up_partial.log
	grep -q '^ERROR .*: output word .* with unknown bits$$' $(BENCH_POWER_UP_DIR)-negative/power_up_partial.log
	@echo "the power-up run failed on a packer without its reset, as expected"
