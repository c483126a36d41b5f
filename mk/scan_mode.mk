# SCAN MODE ON THE RTL
# The RTL is taken into test mode halfway through a search, and again while a search runs beside a
# refinement, and each time shifted on test_clk with the launch-on-capture sequence. The clock
# gates are open in shift, so gated registers take whatever their D inputs give, and the run must
# still end with no assertion failed, the macros idle and scan_out low.
.PHONY: scan-mode-rtl scan-mode-rtl-negative

SCAN_MODE_DIR = $(BUILD)/sim/scan-mode-rtl
SCAN_MODE_TB = tb/macro_enable_watch.sv tb/scan_mode_rtl_tb.sv
SCAN_MODE_RTL_FILES ?= $(RTL_FILES)

# $(1) folder, $(2) RTL files. The status is kept apart from the log.
scan_mode_run = mkdir -p $(1) && printf '%s\n' $(CELL_MODELS) $(2) $(SCAN_MODE_TB) > $(1)/files.f && \
  { $(call simulate_timescale,$(1)/files.f,scan_mode_rtl_tb,$(BENCH_TIMESCALE)) +period_ns=$(BENCH_PERIOD_NS) \
    > $(1)/sim.log 2>&1 && echo 0 || echo 1; } > $(1)/sim.status
# $(1) folder. The bench's own lines, then each failed assertion by its label and count.
scan_mode_summary = grep -E '^(ERROR [0-9]|FUNCTIONAL|TEST MODE|MACROS|SCAN MODE)' $(1)/sim.log || true; \
  grep -oE '[A-Za-z0-9_.]*(\[[0-9]+\][A-Za-z0-9_.]*)*\.a_[a-z_]+' $(1)/sim.log | sort | uniq -c || true
# $(1) folder. The labels of the failed assertions, one a line.
scan_mode_failed = grep -oE '\.a_[a-z_]+' $(1)/sim.log | sort -u | tr -d .

scan-mode-rtl:
	rm -rf $(SCAN_MODE_DIR)
	$(call scan_mode_run,$(SCAN_MODE_DIR),$(SCAN_MODE_RTL_FILES))
	$(call scan_mode_summary,$(SCAN_MODE_DIR))
	test "$$(cat $(SCAN_MODE_DIR)/sim.status)" = 0
	grep -q '^SCAN MODE RTL PASS' $(SCAN_MODE_DIR)/sim.log
	test -z "$$($(call scan_mode_failed,$(SCAN_MODE_DIR)))"

# Each faulty copy must stop the run for its own reason. With the test mode term taken out of
# a_one_reader, that check fails on what shift leaves in the bank registers. With the hold-off on
# A_MEN taken out of the bank wrapper, which acts only while test_mode is high, a bank is enabled
# in test mode while the bench changes A_BIST_EN, so the wrapper's check of the BIST enable rule
# must fail, and no functional check may.
SCAN_MODE_NEGATIVE_DIR = $(BUILD)/sim/scan-mode-rtl-negative
SCAN_MODE_UNGUARD = /a_one_reader:/{n;s/ || test_mode)/)/}
SCAN_MODE_UNHOLD = s/^\(  assign macro_men *= men\) & ~test_mode;$$/\1;/

# $(1) case, $(2) RTL file, $(3) sed command. The copy must differ in one line.
scan_mode_fault = mkdir -p $(SCAN_MODE_NEGATIVE_DIR)/$(1) && \
  sed '$(3)' $(2) > $(SCAN_MODE_NEGATIVE_DIR)/$(1)/$(notdir $(2)) && \
  test $$(diff $(2) $(SCAN_MODE_NEGATIVE_DIR)/$(1)/$(notdir $(2)) | grep -c '^[<>]') -eq 2 && \
  $(call scan_mode_run,$(SCAN_MODE_NEGATIVE_DIR)/$(1),$(patsubst $(2),$(SCAN_MODE_NEGATIVE_DIR)/$(1)/$(notdir $(2)),$(SCAN_MODE_RTL_FILES)))

scan-mode-rtl-negative:
	rm -rf $(SCAN_MODE_NEGATIVE_DIR)
	$(call scan_mode_fault,unguarded,rtl/sample_buffer.sv,$(SCAN_MODE_UNGUARD))
	$(call scan_mode_summary,$(SCAN_MODE_NEGATIVE_DIR)/unguarded)
	test "$$(cat $(SCAN_MODE_NEGATIVE_DIR)/unguarded/sim.status)" = 1
	test "$$($(call scan_mode_failed,$(SCAN_MODE_NEGATIVE_DIR)/unguarded))" = a_one_reader
	$(call scan_mode_fault,unheld,rtl/sram_512x32.sv,$(SCAN_MODE_UNHOLD))
	$(call scan_mode_summary,$(SCAN_MODE_NEGATIVE_DIR)/unheld)
	test "$$(cat $(SCAN_MODE_NEGATIVE_DIR)/unheld/sim.status)" = 1
	test -n "$$($(call scan_mode_failed,$(SCAN_MODE_NEGATIVE_DIR)/unheld) | grep -x 'a_quiet_\(before\|after\)')"
	test -z "$$($(call scan_mode_failed,$(SCAN_MODE_NEGATIVE_DIR)/unheld) | grep -vx 'a_quiet_\(before\|after\)')"
	grep -q 'u_buffer.g_bank\[[0-7]\].u_sram.u_macro.* sees A_MEN=1 .*in test mode' $(SCAN_MODE_NEGATIVE_DIR)/unheld/sim.log
	@echo "scan mode run failed on both faulty copies, as expected"
