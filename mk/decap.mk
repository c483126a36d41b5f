# DECAP EXPERIMENT
# Refills the free sites of a copy of the repaired, routed database with the kit's decap cells,
# as a flow variant of its own, streams it and judges it with sign-off's drc and routing checks.
# On release 1.0, which had no decap, both passed (runs/decap_drc.rst), and the flow has placed
# decap since. The supply capacitance estimate reads the final layout.
.PHONY: decap-drc supply-capacitance supply-capacitance-negative
.SECONDEXPANSION:

DECAP_VARIANT = decap
DECAP_RESULTS = $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/$(DECAP_VARIANT)
DECAP_CONFIG = $(BUILD)/$(DECAP_VARIANT)/$(TOP).toml
DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
DECAP_FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
DECAP_CORES = 4

decap-drc: $$(ECO_DB)
	rm -rf $(FLOW_DIR)/*/$(PLATFORM)/$(TOP)/$(DECAP_VARIANT) $(dir $(DECAP_CONFIG)) $(CHECK_DIR)/decap-drc
	mkdir -p $(DECAP_RESULTS) $(dir $(DECAP_CONFIG))
	cp $(ECO_DB) $(FLOW_RESULTS)/5_4_eco.sdc $(DECAP_RESULTS)/
	$(FLOW) FLOW_VARIANT=$(DECAP_VARIANT) run RUN_SCRIPT=$(abspath scripts/decap_fill.tcl) RUN_LOG_NAME_STEM=decap_fill \
	  DECAP_CELLS="$(DECAP_CELLS)" DECAP_FILL_CELLS="$(DECAP_FILL_CELLS)"
	$(FLOW) FLOW_VARIANT=$(DECAP_VARIANT) do-gds
	sed -e 's|/base/6_final\.|/$(DECAP_VARIANT)/6_final.|' $(SIGNOFF_CONFIG) > $(DECAP_CONFIG)
	test $$(grep -c '/$(DECAP_VARIANT)/6_final\.' $(DECAP_CONFIG)) -eq 2
	signoff run $(DECAP_CONFIG) -j $(DECAP_CORES) --only drc,routing --out $(CHECK_DIR)/decap-drc 2>&1 \
	  | tee $(CHECK_DIR)/decap-drc.log || true
	grep -q '^PASS  drc ' $(CHECK_DIR)/decap-drc.log
	grep -q '^PASS  routing ' $(CHECK_DIR)/decap-drc.log

# SUPPLY CAPACITANCE
supply-capacitance: $$(FINAL_GDS)
	mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/supply_capacitance.py --def $(FINAL_DEF) --gds $(FINAL_GDS) \
	  --work $(BUILD)/supply_capacitance --report $(BUILD)/reports/supply_capacitance.txt

# The estimate must stop on a layout whose supply rails it cannot find.
supply-capacitance-negative: $$(FINAL_GDS)
	mkdir -p $(BUILD)/supply_capacitance_negative
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FINAL_DEF) > $(BUILD)/supply_capacitance_negative/no_rails.def
	! $(PYTHON_EXE) scripts/supply_capacitance.py --def $(BUILD)/supply_capacitance_negative/no_rails.def \
	  --gds $(FINAL_GDS) --work $(BUILD)/supply_capacitance_negative \
	  --report $(BUILD)/supply_capacitance_negative/report.txt 2> $(BUILD)/supply_capacitance_negative/stderr.txt
	grep -q 'no Metal1 rails of VDD and VSS' $(BUILD)/supply_capacitance_negative/stderr.txt
