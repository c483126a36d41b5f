# LOCKSTEP WITH RELEASE 2.0
# Release 2.0's RTL, taken from its commit, runs beside the head's RTL under a wrapper that has the
# top's name, parameters and ports. The head's copy drives the bench. The wrapper compares every
# output of the two copies at both edges of every clock and after any change, and the registers
# that both copies hold under one hierarchical name at every rising core clock edge.
# Release 4.1 mends release 2.0's function after a core reset. The bench steps that show those
# mends are left out with +lockstep, since release 2.0 fails them, and so are the registers that
# the mends change: the two ready synchronizers of the ring crossing, whose inputs now follow
# every core reset and rise a ring cycle later, and the registers that lost or gained a reset.
# summary.txt has a line for each bench run: run, verdict, core, ring and test clock cycles
# compared, register compares, mismatches and seconds.
.PHONY: lockstep lockstep-negative

LOCKSTEP_COMMIT = f0e1bd1
LOCKSTEP_PREFIX = ref_
LOCKSTEP_DIR = $(BUILD)/lockstep
LOCKSTEP_JOBS = 6
LOCKSTEP_FAILURES = BENCH FAIL\|Assertion\|^ERROR\|%Error\|LOCKSTEP MISMATCH\|LOCKSTEP FAIL
LOCKSTEP_CHANGED = u_ring_ready.stage1_q u_ring_ready.stage2_q u_ring.u_core_ready.stage1_q u_ring.u_core_ready.stage2_q \
  u_registers.response_data u_registers.response_status u_mbist.fail_q u_output.packed_symbols

# $(1) commit
lockstep_commit = git cat-file -e $(1)^{commit} 2>/dev/null || \
  { echo "error: commit $(1) of release 2.0 is not in this clone"; exit 1; }

# Module names in code, with comments and strings taken out
code_words = sed 's|"[^"]*"||g; s|//.*||' $(1) | { grep -ow -E "$(2)" || true; } | wc -l

# $(1) folder, $(2) module list. Every module of the list takes the prefix at its declaration and
# at each instance. Every name of a listed module in the code must be renamed, and nothing else.
lockstep_rename = modules=$$(paste -sd'|' $(2)); all=$$(paste -sd'|' $(1)/reference/modules.txt); \
  rm -f $(1)/reference/copies.txt; \
  for file in $$(cat $(1)/reference/files.txt); do \
    source=$(1)/reference/$$file; copy=$(1)/reference/$$(basename $$file); \
    sed -E "s/^(\s*)module ($$modules)\b/\1module $(LOCKSTEP_PREFIX)\2/; \
            s/^(\s*)($$modules)(\s+(\#|[A-Za-z_][A-Za-z0-9_]*\s*\())/\1$(LOCKSTEP_PREFIX)\2\3/" $$source > $$copy; \
    names=$$($(call code_words,$$source,$$all)); \
    renamed=$$($(call code_words,$$copy,$(LOCKSTEP_PREFIX)($$modules))); \
    left=$$($(call code_words,$$copy,$$all)); \
    changed=$$(diff $$source $$copy | grep -c '^>' || true); \
    echo "$$file: $$names module names, $$renamed renamed, $$left left, $$changed lines changed"; \
    if [ $$names -eq 0 ] || [ $$renamed -ne $$names ] || [ $$left -ne 0 ] || [ $$changed -ne $$names ]; then \
      echo "error: the rename of $$file missed a module name"; exit 1; fi; \
    echo $$copy >> $(1)/reference/copies.txt; \
  done

# $(1) folder. The reference comes from its commit with the file list of its own design.json, the
# head's copy from rtl/ with the top renamed, and the wrapper reads the head's top.
define lockstep_sources
	rm -rf $(1)
	mkdir -p $(1)/reference $(1)/new
	$(call lockstep_commit,$(LOCKSTEP_COMMIT))
	git archive $(LOCKSTEP_COMMIT) rtl design.json | tar -x -C $(1)/reference
	python3 -c 'import json; print("\n".join(json.load(open("$(1)/reference/design.json"))["files"]))' \
	  > $(1)/reference/files.txt
	sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $$(sed 's|^|$(1)/reference/|' $(1)/reference/files.txt) \
	  > $(1)/reference/modules.txt
	test $$(wc -l < $(1)/reference/modules.txt) -eq $$(wc -l < $(1)/reference/files.txt)
	( $(call lockstep_rename,$(1),$(1)/reference/modules.txt) ) > $(1)/reference/rename.txt || \
	  { cat $(1)/reference/rename.txt; exit 1; }
	for file in $(RTL_FILES); do \
	  sed -E 's/^module $(TOP)\b/module $(TOP)_new/' $$file > $(1)/new/$$(basename $$file); \
	  echo $(1)/new/$$(basename $$file) >> $(1)/new/copies.txt; \
	done
	test $$($(call code_words,$$(cat $(1)/new/copies.txt),$(TOP))) -eq 0 && \
	  test $$($(call code_words,$$(cat $(1)/new/copies.txt),$(TOP)_new)) -eq 1 || \
	  { echo "error: the head's RTL must name $(TOP) once, at the top's declaration"; exit 1; }
	printf '%s\n' $(CELL_MODELS) > $(1)/cells.f
	cat $(1)/cells.f $(1)/reference/copies.txt > $(1)/reference/files.f
	cat $(1)/cells.f $(1)/new/copies.txt > $(1)/new/files.f
	{ cat $(1)/cells.f $(1)/reference/copies.txt $(1)/new/copies.txt; echo $(1)/$(TOP).sv; \
	  printf '%s\n' $(BENCH_FILES); } > $(1)/files.f
endef

# $(1) folder, $(2) register list or nothing
lockstep_wrapper = python3 scripts/lockstep_wrapper.py --top $(TOP) --design design.json \
  --new rtl/$(TOP).sv --new-module $(TOP)_new \
  --reference $(1)/reference/rtl/$(TOP).sv --reference-module $(LOCKSTEP_PREFIX)$(TOP) \
  $(if $(2),--registers $(2)) -o $(1)/$(TOP).sv

# $(1) folder. The register list comes from the hierarchy that the simulator elaborates, with the
# names that the sources of each module assign in their clocked blocks.
define lockstep_registers
	$(call lockstep_wrapper,$(1),)
	$(call simulate_definitions,$(1)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE),$(1)/definitions.vcd) \
	  +test=$(firstword $(BENCH_TESTS)) > $(1)/definitions.log 2>&1 || true
	grep -q '^\$$enddefinitions' $(1)/definitions.vcd || { cat $(1)/definitions.log; exit 1; }
	python3 scripts/lockstep_registers.py --dump $(1)/definitions.vcd --top $(TOP) \
	  --new $$(cat $(1)/new/copies.txt) --new-top $(TOP)_new \
	  --reference $$(cat $(1)/reference/copies.txt) --reference-prefix $(LOCKSTEP_PREFIX) \
	  -o $(1)/registers.all.txt | tee $(1)/registers.log
	rm $(1)/definitions.vcd
	printf '%s\n' $(LOCKSTEP_CHANGED) > $(1)/changed.txt
	test $$(grep -c -x -F -f $(1)/changed.txt $(1)/registers.all.txt) -eq $(words $(LOCKSTEP_CHANGED)) || \
	  { echo "error: a register of LOCKSTEP_CHANGED is not common to both copies"; exit 1; }
	grep -v -x -F -f $(1)/changed.txt $(1)/registers.all.txt > $(1)/registers.txt
	$(call lockstep_wrapper,$(1),$(1)/registers.txt)
endef

# $(1) folder. Each copy must elaborate alone, so that no instance reaches a module of the other.
lockstep_alone = $(call elaborate_timescale,$(1)/$(2)/files.f,$(3),$(BENCH_TIMESCALE)) > $(1)/$(2)/alone.log 2>&1

define lockstep_copies_alone
	$(call lockstep_alone,$(1),reference,$(LOCKSTEP_PREFIX)$(TOP)) || { cat $(1)/reference/alone.log; exit 1; }
	$(call lockstep_alone,$(1),new,$(TOP)_new) || { cat $(1)/new/alone.log; exit 1; }
endef

# $(1) folder, $(2) runs. LOCKSTEP_JOBS runs at a time, each with its line in summary.txt.
define lockstep_runs
	printf '%s\n' $(2) | xargs -P $(LOCKSTEP_JOBS) -I {} bash -c ' \
	  test={}; \
	  $(call bench_run,$(1),$$test,+lockstep); \
	  seconds=$$SECONDS; \
	  log=$(1)/$$test.log; \
	  if [ "$$(cat $(1)/$$test.status)" = 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^LOCKSTEP PASS" $$log \
	     && ! grep -q "$(LOCKSTEP_FAILURES)" $$log; then verdict=PASS; else verdict=FAIL; fi; \
	  counts=$$(sed -n "s/^LOCKSTEP cycles core_clk \([0-9]*\), ring_clk \([0-9]*\), test_clk \([0-9]*\), registers [0-9]*, register compares \([0-9]*\), mismatches \([0-9]*\)$$/\1 \2 \3 \4 \5/p" $$log); \
	  printf "%s %s %s %d\n" $$test $$verdict "$${counts:-- - - - -}" $$seconds > $(1)/$$test.summary'
	for test in $(2); do cat $(1)/$$test.summary; done | tee $(1)/summary.txt
endef

lockstep:
	$(call lockstep_sources,$(LOCKSTEP_DIR))
	$(call lockstep_registers,$(LOCKSTEP_DIR))
	$(call lockstep_copies_alone,$(LOCKSTEP_DIR))
	$(call lockstep_runs,$(LOCKSTEP_DIR),$(BENCH_TESTS))
	test $$(grep -c '^[a-z_]* PASS ' $(LOCKSTEP_DIR)/summary.txt) -eq $(words $(BENCH_TESTS))
	@echo "head RTL matched release 2.0 in $(words $(BENCH_TESTS)) of $(words $(BENCH_TESTS)) bench runs"

# The head's burst control with the detection term taken out of the detection count's enable
# counts every capture that reaches a decision. The bench reads STATUS only for its flag bits, so
# it must pass every run, and the wrapper must report the count on the ring output and in the
# register. The commit check, the rename check, the lone elaboration and the wrapper's port check
# must each stop on a faulty input of their own.
LOCKSTEP_NEGATIVE_DIR = $(LOCKSTEP_DIR)-negative
LOCKSTEP_FAULT_FILE = burst_control.sv
LOCKSTEP_FAULT = s/^\( *if (result_state_q == DECIDE \&\& decision_valid\) \&\& detected)$$/\1)/

lockstep-negative:
	$(call lockstep_sources,$(LOCKSTEP_NEGATIVE_DIR))
	sed -i '$(LOCKSTEP_FAULT)' $(LOCKSTEP_NEGATIVE_DIR)/new/$(LOCKSTEP_FAULT_FILE)
	test $$(diff rtl/$(LOCKSTEP_FAULT_FILE) $(LOCKSTEP_NEGATIVE_DIR)/new/$(LOCKSTEP_FAULT_FILE) | grep -c '^[<>]') -eq 2
	$(call lockstep_registers,$(LOCKSTEP_NEGATIVE_DIR))
	$(call lockstep_copies_alone,$(LOCKSTEP_NEGATIVE_DIR))
	$(call lockstep_runs,$(LOCKSTEP_NEGATIVE_DIR),$(BENCH_TESTS))
	test $$(grep -l '^BENCH PASS' $(addprefix $(LOCKSTEP_NEGATIVE_DIR)/,$(addsuffix .log,$(BENCH_TESTS))) | wc -l) \
	  -eq $(words $(BENCH_TESTS))
	grep -H 'LOCKSTEP MISMATCH' $(LOCKSTEP_NEGATIVE_DIR)/*.log | sed 's|^$(LOCKSTEP_NEGATIVE_DIR)/||; s|\.log:ERROR: [^ ]* | |'
	grep -q ' FAIL ' $(LOCKSTEP_NEGATIVE_DIR)/summary.txt
	grep -q 'LOCKSTEP MISMATCH .*, settled, ring_out_data: new ' $(LOCKSTEP_NEGATIVE_DIR)/*.log
	grep -q 'LOCKSTEP MISMATCH .*, [a-z_]* \(rise\|fall\), ring_out_data: new ' $(LOCKSTEP_NEGATIVE_DIR)/*.log
	grep -q 'LOCKSTEP MISMATCH .*, u_control.detection_count: new ' $(LOCKSTEP_NEGATIVE_DIR)/*.log
	status=0; ( $(call lockstep_commit,0000000) ) > $(LOCKSTEP_NEGATIVE_DIR)/commit.txt 2>&1 || status=$$?; \
	  test $$status -ne 0
	grep -q '^error: commit 0000000 of release 2.0 is not in this clone' $(LOCKSTEP_NEGATIVE_DIR)/commit.txt
	grep -vx sync_cell $(LOCKSTEP_NEGATIVE_DIR)/reference/modules.txt > $(LOCKSTEP_NEGATIVE_DIR)/partial.txt
	status=0; ( $(call lockstep_rename,$(LOCKSTEP_NEGATIVE_DIR),$(LOCKSTEP_NEGATIVE_DIR)/partial.txt) ) \
	  > $(LOCKSTEP_NEGATIVE_DIR)/rename.txt 2>&1 || status=$$?; test $$status -ne 0
	grep -q '^error: the rename of rtl/sync_cell.sv missed a module name' $(LOCKSTEP_NEGATIVE_DIR)/rename.txt
	$(call lockstep_rename,$(LOCKSTEP_NEGATIVE_DIR),$(LOCKSTEP_NEGATIVE_DIR)/reference/modules.txt) > /dev/null
	sed -i 's/^\( *\)$(LOCKSTEP_PREFIX)sync_cell u_done (/\1sync_cell u_done (/' $(LOCKSTEP_NEGATIVE_DIR)/reference/tap.sv
	test $$(grep -c '^ *sync_cell u_done (' $(LOCKSTEP_NEGATIVE_DIR)/reference/tap.sv) -eq 1
	! $(call lockstep_alone,$(LOCKSTEP_NEGATIVE_DIR),reference,$(LOCKSTEP_PREFIX)$(TOP))
	grep -q 'sync_cell' $(LOCKSTEP_NEGATIVE_DIR)/reference/alone.log
	sed 's/^\( *output logic *\[7:0\] scan_out\)$$/\1_renamed/' $(LOCKSTEP_NEGATIVE_DIR)/reference/rtl/$(TOP).sv \
	  > $(LOCKSTEP_NEGATIVE_DIR)/ports.sv
	test $$(grep -c 'scan_out_renamed' $(LOCKSTEP_NEGATIVE_DIR)/ports.sv) -eq 1
	! python3 scripts/lockstep_wrapper.py --top $(TOP) --design design.json --new rtl/$(TOP).sv --new-module $(TOP)_new \
	  --reference $(LOCKSTEP_NEGATIVE_DIR)/ports.sv --reference-module $(LOCKSTEP_PREFIX)$(TOP) \
	  -o $(LOCKSTEP_NEGATIVE_DIR)/ports_wrapper.sv > $(LOCKSTEP_NEGATIVE_DIR)/ports.txt 2>&1
	grep -q "^error: the ports of the two tops differ: .*'scan_out_renamed'" $(LOCKSTEP_NEGATIVE_DIR)/ports.txt
	@echo "lockstep failed on the faulty detection count that the bench passed, and each check stopped on its faulty input, as expected"
