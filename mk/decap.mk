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

# DECAP AND ELECTROMIGRATION
# The sign-off run's layout is filled twice, with and without decap, and each copy's grid is
# solved at sign-off's instance power (make macro-ir writes the table) and held to our EM rule.
# Fill cells carry no power, so their rows are left out of the table. The check passes when the
# copy without decap passes; the one with decap is reported beside it.
.PHONY: decap-em

DECAP_EM_DIR = $(BUILD)/decap-em
DECAP_EM_RUN ?= $(SIGNOFF_DIR)
DECAP_EM_FILLS = with:$(DECAP_CELLS) $(DECAP_FILL_CELLS) without:$(DECAP_FILL_CELLS)

decap-em: macro-ir
	rm -rf $(DECAP_EM_DIR) && mkdir -p $(DECAP_EM_DIR)
	grep -v '^FILLER_' $(MACRO_POWER_DIR)/signoff.tsv > $(DECAP_EM_DIR)/power.tsv
	for copy in with without; do \
	  mkdir -p $(DECAP_EM_DIR)/$$copy; \
	  fill="$$(echo '$(DECAP_EM_FILLS)' | sed -E "s/.*$$copy:([^:]*)( [a-z]+:.*|$$)/\1/")"; \
	  DECAP_EM_ODB=$(DECAP_EM_RUN)/layout/final.odb DECAP_EM_FILL="$$fill" DECAP_EM_OUT=$(DECAP_EM_DIR)/$$copy/final \
	    openroad -no_splash -exit -threads $(MACRO_IR_THREADS) scripts/decap_refill.tcl > $(DECAP_EM_DIR)/$$copy/fill.log 2>&1; \
	  grep -q 'DPL-0001' $(DECAP_EM_DIR)/$$copy/fill.log; \
	  for net in $(MACRO_IR_NETS); do \
	    MACRO_IR_NET=$$net MACRO_IR_POWER=$(DECAP_EM_DIR)/power.tsv MACRO_IR_DIR=$(DECAP_EM_DIR)/$$copy \
	    MACRO_IR_VOLTS=$(MACRO_IR_VOLTS) MACRO_IR_ODB=$(DECAP_EM_DIR)/$$copy/final.odb \
	    openroad -no_splash -no_init -exit -threads $(MACRO_IR_THREADS) scripts/macro_ir.tcl \
	      > $(DECAP_EM_DIR)/$$copy/$$net.log 2>&1; \
	  done; \
	  python3 scripts/check_em.py $(DECAP_EM_RUN) --currents $(DECAP_EM_DIR)/$$copy --config $(SIGNOFF_CONFIG) --variant $(VARIANT) \
	    --lef $(TECH_LEF) --def $(DECAP_EM_DIR)/$$copy/final.def --report $(DECAP_EM_DIR)/$$copy.txt || true; \
	  echo "== $$copy decap"; grep -E '^EM |^(Metal1|Via1|Via4) ' $(DECAP_EM_DIR)/$$copy.txt; \
	done
	grep -q '^EM PASS' $(DECAP_EM_DIR)/without.txt
