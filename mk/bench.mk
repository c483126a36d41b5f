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
