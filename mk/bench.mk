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
