# SCAN ENABLE TIMING
# Every mode holds scan_en by case analysis, so no sign-off mode times its tree. Our own check
# times it at the slow corner, on sign-off's parasitics of that corner, against the
# launch-on-capture window below.
.PHONY: check-scan-enable check-scan-enable-negative

SCAN_ENABLE_DIR = $(CHECK_DIR)/scan_enable
SCAN_ENABLE_DEF ?= $(FINAL_DEF)
SCAN_ENABLE_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
SCAN_ENABLE_SDC = constraints/capture.sdc
SCAN_ENABLE_THREADS = 2

# Window, in ns at the block's pins from the last shift edge. Tester cycles are 50 ns, and a
# test_clk pulse is high for the first half of its cycle. scan_en falls in cycle 1 and rises in
# cycle 4, both without a test_clk pulse, so the core clock mux switches while its clocks are
# low. Cycle 2 opens with the launch pulse on core_clk, the capture pulse follows one core period
# later, and test_clk pulses in cycles 2 and 3 for the registers it clocks in capture. Cycle 5
# shifts again.
SCAN_ENABLE_LAUNCH_NS = 100.0
SCAN_ENABLE_WINDOW = SCAN_ENABLE_INPUT_MIN=0.0 SCAN_ENABLE_INPUT_MAX=20.0 SCAN_ENABLE_FALL_NS=50.0 \
  SCAN_ENABLE_TEST_CAPTURE_NS=150.0 SCAN_ENABLE_RISE_NS=200.0 SCAN_ENABLE_NEXT_SHIFT_NS=250.0 \
  SCAN_ENABLE_SETUP_MARGIN=0.25 SCAN_ENABLE_HOLD_MARGIN=0.05

# $(1) report, $(2) DEF, then extra settings
check_scan_enable = SCAN_ENABLE_CORNER=slow SCAN_ENABLE_REPORT=$(1) SCAN_ENABLE_DEF=$(2) \
  SCAN_ENABLE_LEFS="$(TECH_LEF) $(CELL_LEFS)" SCAN_ENABLE_LIBERTY="$(LIBERTY_SLOW)" \
  SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_PORT=scan_en \
  SCAN_ENABLE_CLOCK_MUX=u_core_clock_mux.u_cell SCAN_ENABLE_MAX_UNANNOTATED=10 \
  SCAN_ENABLE_LAUNCH_NS=$(SCAN_ENABLE_LAUNCH_NS) $(SCAN_ENABLE_WINDOW) SCAN_ENABLE_SPARE_USED=$(SPARE_USED) $(3) \
  openroad -exit -no_splash -threads $(SCAN_ENABLE_THREADS) scripts/scan_enable_timing.tcl > $(basename $(1)).log 2>&1

check-scan-enable:
	mkdir -p $(SCAN_ENABLE_DIR)
	status=0; $(call check_scan_enable,$(SCAN_ENABLE_DIR)/slow.rpt,$(SCAN_ENABLE_DEF)) || status=$$?; \
	  sed -n '/^window/,/^$$/p;/^tree of/p;/^mean test_clk/p;/^check /,/^$$/p;/^scan_en tree/p;/^clock mux select delay/p;/^worst slack/p;/^scan enable pins \(in the design\|without\)/p;/^error/p;/^verdict/p' \
	    $(SCAN_ENABLE_DIR)/slow.rpt; \
	  test $$status -eq 0

# Each faulty run must fail for its own reason: a launch pulse at 72 ns, when the latest scan_en
# change has only just reached the pin, a DEF in which the first buffer that drives scan enable
# pins is cut from its input, one in which a spare register's enable is cut from its tie cell,
# a SPEF that is missing, and a used-spare list that names a spare register whose enable is
# still tied.
SCAN_ENABLE_NEGATIVE_DIR = $(SCAN_ENABLE_DIR)/negative

check-scan-enable-negative:
	mkdir -p $(SCAN_ENABLE_NEGATIVE_DIR)
	rm -f $(SCAN_ENABLE_NEGATIVE_DIR)/*
	status=0; $(call check_scan_enable,$(SCAN_ENABLE_NEGATIVE_DIR)/tight.rpt,$(SCAN_ENABLE_DEF),SCAN_ENABLE_LAUNCH_NS=72.0) || status=$$?; \
	  test $$status -eq 1
	grep -q '^scan enable pins, low before the launch pulse (setup) .* FAIL ' $(SCAN_ENABLE_NEGATIVE_DIR)/tight.rpt
	! grep -q '^scan enable pins, \(falls after\|rises after\|high before\).* FAIL ' $(SCAN_ENABLE_NEGATIVE_DIR)/tight.rpt
	buffer=$$(awk '/^NETS/ { nets = 1 } nets && /^ *- [^ ]+ \( [^ ]+ X \).* SCE \)/ { print $$4; exit }' $(SCAN_ENABLE_DEF)); \
	  grep -q -- "^ *- $$buffer sg13g2_buf_" $(SCAN_ENABLE_DEF); \
	  sed -E "s/ \( $$buffer A \)//" $(SCAN_ENABLE_DEF) > $(SCAN_ENABLE_NEGATIVE_DIR)/cut.def; \
	  echo "cut $$buffer from its input"
	! cmp -s $(SCAN_ENABLE_DEF) $(SCAN_ENABLE_NEGATIVE_DIR)/cut.def
	status=0; $(call check_scan_enable,$(SCAN_ENABLE_NEGATIVE_DIR)/cut.rpt,$(SCAN_ENABLE_NEGATIVE_DIR)/cut.def) || status=$$?; \
	  test $$status -eq 1
	grep -q '^scan enable pins in the design [0-9]*, not reached from scan_en [1-9][0-9]*,' $(SCAN_ENABLE_NEGATIVE_DIR)/cut.rpt
	grep -q '^scan enable pins without a scan_en arrival [1-9][0-9]*,' $(SCAN_ENABLE_NEGATIVE_DIR)/cut.rpt
	! grep -q ' FAIL ' $(SCAN_ENABLE_NEGATIVE_DIR)/cut.rpt
	sed -E '0,/\( spare_[^ ]+_reg0 SCE \)/s/\( spare_[^ ]+_reg0 SCE \)//' $(SCAN_ENABLE_DEF) > $(SCAN_ENABLE_NEGATIVE_DIR)/spare.def
	! cmp -s $(SCAN_ENABLE_DEF) $(SCAN_ENABLE_NEGATIVE_DIR)/spare.def
	status=0; $(call check_scan_enable,$(SCAN_ENABLE_NEGATIVE_DIR)/spare.rpt,$(SCAN_ENABLE_NEGATIVE_DIR)/spare.def) || status=$$?; \
	  test $$status -eq 1
	grep -q '^scan enable pins in the design [0-9]*, not reached from scan_en 1,' $(SCAN_ENABLE_NEGATIVE_DIR)/spare.rpt
	grep -q '^  not reached  spare_.*_reg0/SCE' $(SCAN_ENABLE_NEGATIVE_DIR)/spare.rpt
	status=0; $(call check_scan_enable,$(SCAN_ENABLE_NEGATIVE_DIR)/missing.rpt,$(SCAN_ENABLE_DEF),SCAN_ENABLE_SPEF=$(SCAN_ENABLE_NEGATIVE_DIR)/missing.spef) || status=$$?; \
	  test $$status -eq 2
	grep -q '^error: cannot read spef' $(SCAN_ENABLE_NEGATIVE_DIR)/missing.rpt
	$(call list_free_spare,$(SCAN_ENABLE_DEF),$(SCAN_ENABLE_NEGATIVE_DIR)/free_spare.list)
	status=0; $(call check_scan_enable,$(SCAN_ENABLE_NEGATIVE_DIR)/free_spare.rpt,$(SCAN_ENABLE_DEF),SCAN_ENABLE_SPARE_USED=$(SCAN_ENABLE_NEGATIVE_DIR)/free_spare.list) || status=$$?; \
	  test $$status -eq 1
	grep -q "^  not reached  $$(tail -1 $(SCAN_ENABLE_NEGATIVE_DIR)/free_spare.list | cut -d' ' -f1)/SCE" $(SCAN_ENABLE_NEGATIVE_DIR)/free_spare.rpt
	@echo "scan_en timing check failed on each faulty input, as expected"
