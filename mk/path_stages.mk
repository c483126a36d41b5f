# PATH STAGES
# One setup path of a built layout, stage by stage: cells, delays, the wire from each driver to
# its load against their Manhattan distance, and the spare clusters around it. STAGES_BUILD may
# name the build folder of another run, which is only read.
.PHONY: path-stages path-stages-negative

STAGES_BUILD ?= $(BUILD)
STAGES_NAME ?= path
STAGES_FROM ?= u_buffer.refine_wait_bank_q\[7\]$$_DFF_P_
STAGES_TO ?= u_buffer.queue_q\[0\]\[3\]$$_DFF_P_
STAGES_SPEF ?= $(STAGES_BUILD)/checks/signoff/parasitics/slow_1p08V_125C.spef
STAGES_DEF = $(STAGES_BUILD)/flow/results/$(PLATFORM)/$(TOP)/$(VARIANT)/6_final.def
STAGES_DIR = $(BUILD)/path_stages/$(STAGES_NAME)
STAGES_THREADS = 2

path-stages:
	mkdir -p $(STAGES_DIR)
	STAGES_OUTPUT=$(STAGES_DIR)/path STAGES_FROM='$(STAGES_FROM)' STAGES_TO='$(STAGES_TO)' \
	  STAGES_LEFS="$(TECH_LEF) $(CELL_LEFS)" STAGES_LIBERTY="$(LIBERTY_SLOW)" STAGES_DEF=$(STAGES_DEF) \
	  STAGES_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl STAGES_SDC=constraints/func.sdc STAGES_SPEF=$(STAGES_SPEF) \
	  openroad -no_splash -no_init -exit -threads $(STAGES_THREADS) scripts/path_stages.tcl > $(STAGES_DIR)/path.log 2>&1 \
	  || { grep -v '^\[INFO' $(STAGES_DIR)/path.log; exit 1; }
	python3 scripts/path_stages.py $(STAGES_DIR)/path.rpt $(STAGES_DIR)/path.tsv --def $(STAGES_DEF) \
	  --run-name "$(STAGES_NAME)" --output $(STAGES_DIR)/stages.txt

# A register that the layout lacks must stop the session. A layout before routing, and a load pin
# moved away from its wire, must each stop the wire lengths with their own message.
path-stages-negative:
	test -f $(STAGES_DIR)/path.tsv
	mkdir -p $(STAGES_DIR)/negative
	status=0; STAGES_OUTPUT=$(STAGES_DIR)/negative/path STAGES_FROM='u_buffer.no_such_q' STAGES_TO='$(STAGES_TO)' \
	  STAGES_LEFS="$(TECH_LEF) $(CELL_LEFS)" STAGES_LIBERTY="$(LIBERTY_SLOW)" STAGES_DEF=$(STAGES_DEF) \
	  STAGES_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl STAGES_SDC=constraints/func.sdc STAGES_SPEF=$(STAGES_SPEF) \
	  openroad -no_splash -no_init -exit -threads $(STAGES_THREADS) scripts/path_stages.tcl \
	  > $(STAGES_DIR)/negative/register.log 2>&1 || status=$$?; test $$status -eq 2
	grep -q '^Error: no register pins u_buffer.no_such_q/CLK' $(STAGES_DIR)/negative/register.log
	status=0; python3 scripts/path_stages.py $(STAGES_DIR)/path.rpt $(STAGES_DIR)/path.tsv \
	  --def $(STAGES_BUILD)/flow/results/$(PLATFORM)/$(TOP)/$(VARIANT)/3_place.def --output $(STAGES_DIR)/negative/stages.txt \
	  2> $(STAGES_DIR)/negative/unrouted.log || status=$$?; test $$status -eq 2
	grep -q 'no routing for net' $(STAGES_DIR)/negative/unrouted.log
	awk -F'\t' -v OFS='\t' '$$1 == "load" && $$2 ~ /\/D$$/ { $$3 += 50; $$5 += 50 } { print }' \
	  $(STAGES_DIR)/path.tsv > $(STAGES_DIR)/negative/moved.tsv
	! cmp -s $(STAGES_DIR)/path.tsv $(STAGES_DIR)/negative/moved.tsv
	status=0; python3 scripts/path_stages.py $(STAGES_DIR)/path.rpt $(STAGES_DIR)/negative/moved.tsv --def $(STAGES_DEF) \
	  --output $(STAGES_DIR)/negative/stages.txt 2> $(STAGES_DIR)/negative/moved.log || status=$$?; test $$status -eq 2
	grep -q 'does not join .*/D$$' $(STAGES_DIR)/negative/moved.log
	@echo "path stages stopped on a missing register, an unrouted layout and a moved pin, as expected"

# WIRE RC
# Capacitance and resistance per micron of the long routed signal nets, fitted from the ECO
# stage's nominal SPEF and the final DEF, to hold the platform's wire RC against extraction.
.PHONY: wire-rc

wire-rc: $(FINAL_GDS)
	mkdir -p $(BUILD)/wire_rc
	python3 scripts/wire_rc_fit.py --def $(FINAL_DEF) --spef $(FLOW_RESULTS)/5_4_eco_before.spef | tee $(BUILD)/wire_rc/fit.txt
