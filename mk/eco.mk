# METAL-ONLY ECO (release 1.2)
# The routed release 1.1 database is copied into a flow variant of its own, the ECO rewires
# spare cells there and reroutes the changed nets, and the flow's final stage writes the DEF,
# the netlist and the GDS. The base layout is left as it is.
.PHONY: eco-layout eco-taps eco-synth
.SECONDEXPANSION:

ECO_DIR = $(BUILD)/eco
BASE_RESULTS = $(BUILD)/flow/results/$(PLATFORM)/$(TOP)/base
ECO_RESULTS = $(BUILD)/flow/results/$(PLATFORM)/$(TOP)/eco
ECO_REPORTS = $(BUILD)/flow/reports/$(PLATFORM)/$(TOP)/eco
BASE_REPORTS = $(BUILD)/flow/reports/$(PLATFORM)/$(TOP)/base
ECO_TAPS = $(ECO_DIR)/taps.tcl
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds
LIBERTY_TYPICAL = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

eco-taps: $(ECO_TAPS)
eco-layout: $(ECO_FINAL_GDS)

# The nets to tap are found by their logic function in the release 1.1 netlist.
$(ECO_TAPS): $(BASE_RESULTS)/6_final.gds scripts/eco_taps.py
	mkdir -p $(@D)
	python3 scripts/eco_taps.py $(BASE_RESULTS)/6_final.v --liberty $(LIBERTY_TYPICAL) -o $@ | tee $(ECO_DIR)/taps.txt

# A netlist whose input stage accepts through a NOR in place of its NAND has no net of the
# accept function, and one without the captured address register has no address decode: the
# finder must stop on both.
.PHONY: eco-taps-negative
ECO_TAPS_NEGATIVE = $(ECO_DIR)/taps-negative

eco-taps-negative: $(ECO_TAPS)
	mkdir -p $(ECO_TAPS_NEGATIVE)
	sed 's/^ sg13g2_nand2_1 \\u_input\._0382_ / sg13g2_nor2_1 \\u_input._0382_ /' $(BASE_RESULTS)/6_final.v > $(ECO_TAPS_NEGATIVE)/nor.v
	! cmp -s $(BASE_RESULTS)/6_final.v $(ECO_TAPS_NEGATIVE)/nor.v
	status=0; python3 scripts/eco_taps.py $(ECO_TAPS_NEGATIVE)/nor.v --liberty $(LIBERTY_TYPICAL) -o $(ECO_TAPS_NEGATIVE)/nor.tcl \
	  > $(ECO_TAPS_NEGATIVE)/nor.txt 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^eco_taps: no net computes accept_n$$' $(ECO_TAPS_NEGATIVE)/nor.txt
	sed 's/u_registers\.captured_address\[2\]\$$_DFFE_PP_/u_registers.other_q/' $(BASE_RESULTS)/6_final.v > $(ECO_TAPS_NEGATIVE)/renamed.v
	! cmp -s $(BASE_RESULTS)/6_final.v $(ECO_TAPS_NEGATIVE)/renamed.v
	status=0; python3 scripts/eco_taps.py $(ECO_TAPS_NEGATIVE)/renamed.v --liberty $(LIBERTY_TYPICAL) -o $(ECO_TAPS_NEGATIVE)/renamed.tcl \
	  > $(ECO_TAPS_NEGATIVE)/renamed.txt 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^eco_taps: 0 registers match' $(ECO_TAPS_NEGATIVE)/renamed.txt
	@echo "tap finder stopped on each faulty netlist, as expected"

$(STAMPS)/eco-layout.sha256: $(BASE_RESULTS)/6_final.gds $(ECO_TAPS) FORCE
	$(call update_stamp,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(ECO_TAPS) $(BASE_REPORTS)/scan_chains.txt flow/eco_spares.tcl,$(LAYOUT_VERSION) $(FLOW_CORES))

$(ECO_FINAL_GDS): $(STAMPS)/eco-layout.sha256
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_DIR)/logs/$(PLATFORM)/$(TOP)/eco $(FLOW_DIR)/objects/$(PLATFORM)/$(TOP)/eco
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_DIR)/logs/$(PLATFORM)/$(TOP)/eco
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(BASE_REPORTS)/spare_cells.txt $(ECO_REPORTS)/
	ECO_TAPS=$(abspath $(ECO_TAPS)) ECO_CHAINS=$(abspath $(BASE_REPORTS)/scan_chains.txt) \
	  $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_spares.tcl) RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=eco do-6_report do-gds
	test -s $(ECO_FINAL_DEF) && test -s $(ECO_FINAL_NETLIST)

# RESYNTHESIS
# The patched RTL is synthesized as the release 1.1 RTL was, for sign-off's equivalence check of
# the ECO layout against it.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bsync_eco.json"))["files"]))' 2>/dev/null)

eco-synth: $(ECO_SYNTH_NETLIST)

$(STAMPS)/eco-synth.sha256: eco-sources FORCE
	$(call update_stamp,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) constraints/*.tcl,$(SYNTH_VERSION) $(SYNTH_THREADS) $(SYNTH_DONT_USE) $(LIBERTY_SLOW) $(CELL_LEFS))

$(ECO_SYNTH_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): $(STAMPS)/eco-synth.sha256
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_PARAMETERS="" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBERTY="$(LIBERTY_SLOW)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$(ECO_SYNTH_DIR) \
	$(SYNTHESIZE) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/counts.txt

# ECO REPORT
# The ECO's database is read by the layout tool, whose database schema sign-off's own
# OpenROAD cannot read. Each changed net of the ECO layout with its routed length and worst slack at both corners, on
# sign-off's parasitics of the ECO run, the flag register's leaf, hold and chain, the tie loads
# of the used clusters, the chain lengths and the antenna check, and the layers whose wiring the
# ECO changed against the release 1.1 DEF.
.PHONY: eco-report eco-report-negative
ECO_SIGNOFF_DIR ?= $(CHECK_DIR)/signoff
ECO_REPORT_DIR = $(CHECK_DIR)/eco-report
ECO_LIBERTY_slow = $(LIBERTY_SLOW)
ECO_LIBERTY_fast = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
ECO_SPEF_slow = $(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_fast = $(ECO_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

eco-report: $(ECO_FINAL_GDS)
	mkdir -p $(ECO_REPORT_DIR)
	$(foreach corner,slow fast, \
	  ECO_CORNER=$(corner) ECO_LIBERTY="$(ECO_LIBERTY_$(corner))" \
	  ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_SDC=constraints/func.sdc ECO_SPEF=$(ECO_SPEF_$(corner)) \
	  ECO_CHANGES=$(ECO_REPORTS)/eco_changes.txt ECO_USED=$(ECO_REPORTS)/spare_used.txt \
	  ECO_CHAINS=$(ECO_REPORTS)/scan_chains.txt ECO_REPORT=$(ECO_REPORT_DIR)/$(corner).txt \
	  $(LAYOUT_EXE) -exit -no_splash -threads 2 scripts/eco_report.tcl > $(ECO_REPORT_DIR)/$(corner).log 2>&1 \
	  || { cat $(ECO_REPORT_DIR)/$(corner).txt; exit 1; };)
	python3 scripts/eco_layers.py $(BASE_RESULTS)/6_final.def $(ECO_FINAL_DEF) --report $(ECO_REPORT_DIR)/layers.txt
	cat $(ECO_REPORT_DIR)/slow.txt $(ECO_REPORT_DIR)/fast.txt

# Each faulty input must stop the report: a changed net that the layout lacks, a missing
# parasitics file, and a DEF without nets.
eco-report-negative: $(ECO_FINAL_GDS)
	mkdir -p $(ECO_REPORT_DIR)/negative
	{ cat $(ECO_REPORTS)/eco_changes.txt; echo "u_no_such_cell A - eco_no_such_net"; } > $(ECO_REPORT_DIR)/negative/changes.txt
	status=0; ECO_CORNER=slow ECO_LIBERTY="$(ECO_LIBERTY_slow)" ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_SDC=constraints/func.sdc \
	  ECO_SPEF=$(ECO_SPEF_slow) ECO_CHANGES=$(ECO_REPORT_DIR)/negative/changes.txt ECO_USED=$(ECO_REPORTS)/spare_used.txt \
	  ECO_CHAINS=$(ECO_REPORTS)/scan_chains.txt ECO_REPORT=$(ECO_REPORT_DIR)/negative/net.txt \
	  $(LAYOUT_EXE) -exit -no_splash -threads 2 scripts/eco_report.tcl > $(ECO_REPORT_DIR)/negative/net.log 2>&1 || status=$$?; \
	  test $$status -eq 2
	grep -q '^error: changed net eco_no_such_net is not in the layout' $(ECO_REPORT_DIR)/negative/net.txt
	status=0; ECO_CORNER=fast ECO_LIBERTY="$(ECO_LIBERTY_fast)" ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_SDC=constraints/func.sdc \
	  ECO_SPEF=$(ECO_REPORT_DIR)/negative/missing.spef ECO_CHANGES=$(ECO_REPORTS)/eco_changes.txt ECO_USED=$(ECO_REPORTS)/spare_used.txt \
	  ECO_CHAINS=$(ECO_REPORTS)/scan_chains.txt ECO_REPORT=$(ECO_REPORT_DIR)/negative/spef.txt \
	  $(LAYOUT_EXE) -exit -no_splash -threads 2 scripts/eco_report.tcl > $(ECO_REPORT_DIR)/negative/spef.log 2>&1 || status=$$?; \
	  test $$status -eq 2
	grep -q '^error: ' $(ECO_REPORT_DIR)/negative/spef.txt
	sed '/^NETS /,/^END NETS/d' $(ECO_FINAL_DEF) > $(ECO_REPORT_DIR)/negative/no_nets.def
	status=0; python3 scripts/eco_layers.py $(BASE_RESULTS)/6_final.def $(ECO_REPORT_DIR)/negative/no_nets.def \
	  --report $(ECO_REPORT_DIR)/negative/layers.txt 2> $(ECO_REPORT_DIR)/negative/layers.err || status=$$?; test $$status -eq 2
	grep -q 'has no NETS section' $(ECO_REPORT_DIR)/negative/layers.err
	@echo "ECO report stopped on each faulty input, as expected"

# ECO PICTURE
# The ECO's wiring over the cells, from the input stage to the register file, with every other
# net's wires left out.
.PHONY: eco-picture
ECO_PICTURE = $(BUILD)/pictures/eco.png
ECO_PICTURE_AREA = 0 440 480 1120

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_GDS) flow/eco_picture.tcl
	mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_CHANGES=$(ECO_REPORTS)/eco_changes.txt PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	PICTURE_RESOLUTION=0.8 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/eco_picture.tcl > $(@:.png=.log) 2>&1
	grep -q '^nets kept \([0-9]*\) of \1$$' $(@:.png=.log)
