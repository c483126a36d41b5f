# POWER REPORTS
# The IR, electromigration and workload reports of the sign-off run in SIGNOFF_DIR, for the
# hand-off. They read the run's files and rerun nothing. SIGNOFF_RUN names the run as the run
# records do (signoff-6, say), and reports-doc copies its excerpts and map into doc/power/ (doc/power/compact/ for that variant).
.PHONY: reports reports-doc reports-negative density

REPORT_DIR = $(BUILD)/reports
SIGNOFF_RUN ?=
# Drop allowed a rail at the margin of scripts/check_em.py
IR_BUDGET_MV = 21.6
IR_MAP_MAX_KB = 300

# The map is drawn by the klayout module, which the kit's Python has.
REPORT_PYTHON = $(or $(PYTHON_EXE),python3)
MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# $(1) sign-off run folder, $(2) report, then extra options
ir_report = $(REPORT_PYTHON) scripts/ir_report.py $(1) --config $(SIGNOFF_CONFIG) --variant $(VARIANT) --lef $(MACRO_LEFS) \
  --budget-mv $(IR_BUDGET_MV) --run-name "$(SIGNOFF_RUN)" --report $(2) $(3)
workload_note = python3 scripts/workload_note.py $(1) --config $(SIGNOFF_CONFIG) --variant $(VARIANT) --run-name "$(SIGNOFF_RUN)" \
  --report $(2) $(3)

reports:
	mkdir -p $(REPORT_DIR)/doc
	$(call ir_report,$(SIGNOFF_DIR),$(REPORT_DIR)/ir.txt,--excerpt $(REPORT_DIR)/doc/ir.rst --map $(REPORT_DIR)/doc/ir_map.png)
	test $$(du -k $(REPORT_DIR)/doc/ir_map.png | cut -f1) -le $(IR_MAP_MAX_KB)
	python3 scripts/em_report.py $(SIGNOFF_DIR) --config $(SIGNOFF_CONFIG) --variant $(VARIANT) --lef $(TECH_LEF) --run-name "$(SIGNOFF_RUN)" \
	  --report $(REPORT_DIR)/em.txt --excerpt $(REPORT_DIR)/doc/em.rst
	$(call workload_note,$(SIGNOFF_DIR),$(REPORT_DIR)/workload.txt,--excerpt $(REPORT_DIR)/doc/workload.rst)

reports-doc:
	@test -n "$(SIGNOFF_RUN)" || { echo "reports-doc needs SIGNOFF_RUN, the sign-off run's name in runs/"; exit 1; }
	$(MAKE) --no-print-directory reports
	mkdir -p doc/power$(VARIANT_DIR)
	cp $(addprefix $(REPORT_DIR)/doc/,ir.rst em.rst workload.rst ir_map.png) doc/power$(VARIANT_DIR)/

# Each faulty copy of the run must stop its report for its own reason: a voltage csv without its
# Voltage column, a missing voltage csv, and a run without its power table. Files that a copy
# leaves as they are stay links to the run.
REPORT_NEGATIVE_DIR = $(REPORT_DIR)/negative
report_copy = rm -rf $(1) && mkdir -p $(1)/ir $(1)/power $(1)/layout && \
  ln -s $(abspath $(SIGNOFF_DIR))/report.json $(abspath $(SIGNOFF_DIR))/activity $(1)/ && \
  ln -s $(abspath $(wildcard $(SIGNOFF_DIR)/ir/*)) $(1)/ir/ && \
  ln -s $(abspath $(SIGNOFF_DIR))/power/instances.tsv $(1)/power/ && \
  ln -s $(abspath $(SIGNOFF_DIR))/layout/final.def $(1)/layout/

reports-negative:
	mkdir -p $(REPORT_NEGATIVE_DIR)
	$(call report_copy,$(REPORT_NEGATIVE_DIR)/column)
	rm $(REPORT_NEGATIVE_DIR)/column/ir/VDD.voltage.csv
	cut -d, -f1-5 $(SIGNOFF_DIR)/ir/VDD.voltage.csv > $(REPORT_NEGATIVE_DIR)/column/ir/VDD.voltage.csv
	status=0; $(call ir_report,$(REPORT_NEGATIVE_DIR)/column,$(REPORT_NEGATIVE_DIR)/column.txt,--map $(REPORT_NEGATIVE_DIR)/column.png) \
	  || status=$$?; test $$status -eq 2
	grep -q 'VDD.voltage.csv: unexpected columns' $(REPORT_NEGATIVE_DIR)/column.txt
	$(call report_copy,$(REPORT_NEGATIVE_DIR)/missing)
	rm $(REPORT_NEGATIVE_DIR)/missing/ir/VSS.voltage.csv
	status=0; $(call ir_report,$(REPORT_NEGATIVE_DIR)/missing,$(REPORT_NEGATIVE_DIR)/missing.txt,--map $(REPORT_NEGATIVE_DIR)/missing.png) \
	  || status=$$?; test $$status -eq 2
	grep -q 'cannot read .*VSS.voltage.csv' $(REPORT_NEGATIVE_DIR)/missing.txt
	$(call report_copy,$(REPORT_NEGATIVE_DIR)/power)
	rm $(REPORT_NEGATIVE_DIR)/power/power/instances.tsv
	status=0; $(call workload_note,$(REPORT_NEGATIVE_DIR)/power,$(REPORT_NEGATIVE_DIR)/power.txt) || status=$$?; \
	  test $$status -eq 2
	grep -q 'cannot read .*power/instances.tsv' $(REPORT_NEGATIVE_DIR)/power.txt
	@echo "reports stopped on each faulty input, as expected"

# DENSITY
# Layer density of the final GDS for the integration notes, measured with KLayout's region
# operations. The kit's density deck is not run, and the figures judge nothing.
DIE_SIZE = $(shell awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' $(FINAL_DEF))

density: $(FINAL_DEF)
	mkdir -p $(REPORT_DIR)
	$(REPORT_PYTHON) scripts/density_report.py $(FINAL_GDS) --die $(DIE_SIZE) --report $(REPORT_DIR)/density.txt
