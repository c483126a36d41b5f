SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place picture equiv early bench mutants model-check check-floorplan ci clean FORCE

TOP = bsync
PLATFORM = ihp-sg13g2
BUILD ?= build
STAMPS = $(BUILD)/stamps

empty :=
space := $(empty) $(empty)
comma := ,
files_in = $(shell find $(1) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

all: place

include tools/tools.mk

# SOURCES
# design.json lists the RTL in dependency order. Without it every file in rtl/ is read.
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))

# Parameters of the top (LANES=20, say) for trial synthesis. Empty keeps the RTL's own values.
PARAMETERS ?=

# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LIBERTY_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds a hash
# of the input files and settings, and is rewritten only when that hash changes.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/flow.sdc

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) constraints/*.tcl,$(SYNTH_VERSION) $(PARAMETERS) $(SYNTH_THREADS) $(SYNTH_DONT_USE) $(LIBERTY_SLOW) $(CELL_LEFS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBERTY="$(LIBERTY_SLOW)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$(SYNTH_DIR) \
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt

# FLOORPLAN
FLOORPLAN_DIR = $(BUILD)/floorplan
FLOORPLAN_FRAGMENT = $(FLOORPLAN_DIR)/$(TOP).mk

floorplan: $(FLOORPLAN_FRAGMENT)

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(SYNTH_NETLIST) flow/floorplan.py,)

$(FLOORPLAN_FRAGMENT): $(STAMPS)/floorplan.sha256
	mkdir -p $(FLOORPLAN_DIR)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --top $(TOP) -o $@

# PLACEMENT
# The layout flow runs from a clean folder whenever its inputs change, through global and detailed
# placement. The placed design is then written as DEF and as a netlist.
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_DIR = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/base
FLOW_CORES = 4
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) FLOORPLAN_FRAGMENT=$(abspath $(FLOORPLAN_FRAGMENT))

place: $(PLACED_DEF)

$(STAMPS)/place.sha256: $(SYNTH_NETLIST) $(FLOORPLAN_FRAGMENT) FORCE
	$(call update_stamp,$(SYNTH_NETLIST) $(FLOORPLAN_FRAGMENT) $(FLOW_CONFIG) $(call files_in,flow constraints),$(LAYOUT_VERSION) $(FLOW_HOME) $(FLOW_CORES))

$(PLACED_DEF): $(STAMPS)/place.sha256
	rm -rf $(FLOW_DIR)
	$(FLOW) place
	$(FLOW) 3_place.odb.def 3_place.odb.v
	mv $(FLOW_RESULTS)/3_place.odb.v $(PLACED_NETLIST)
	mv $(FLOW_RESULTS)/3_place.odb.def $(PLACED_DEF)

# PICTURE
# The layout tool draws no pictures, so OpenROAD reads the placed DEF and draws it.
PICTURE_DIR = $(BUILD)/pictures
PICTURE_HEIGHT ?= 900

picture: $(PICTURE_DIR)/placed.png

$(PICTURE_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl
	mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_HEIGHT=$(PICTURE_HEIGHT) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1

# EQUIVALENCE
EQUIV_DIR = $(BUILD)/equiv

equiv: $(EQUIV_DIR)/passed

$(STAMPS)/equiv.sha256: $(PLACED_DEF) FORCE
	$(call update_stamp,$(PLACED_NETLIST) $(RTL_FILES) $(SYNTH_NETLIST) tools/tools.mk tools/remove_outputs.py,$(EQUIV_VERSION) $(PARAMETERS))

$(EQUIV_DIR)/passed: $(STAMPS)/equiv.sha256
	rm -f $@
	$(call prove_equivalence,$(EQUIV_DIR),$(PLACED_NETLIST))
	touch $@

# SIGN-OFF CHECKS
# The sign-off command judges constraints on the placed DEF, and the bench on the RTL.
CHECK_DIR = $(BUILD)/checks
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
SIGNOFF_CORES = 8

early: $(CHECK_DIR)/early.passed

$(STAMPS)/early.sha256: $(PLACED_DEF) FORCE
	$(call update_stamp,$(PLACED_DEF) $(call files_in,signoff constraints) $(wildcard design.json),$(SIGNOFF_VERSION))

$(CHECK_DIR)/early.passed: $(STAMPS)/early.sha256
	rm -f $@
	mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(CHECK_DIR)/early --early $(PLACED_DEF)
	touch $@

bench: $(CHECK_DIR)/bench.passed

$(STAMPS)/bench.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) $(call files_in,tb model signoff) $(wildcard design.json),$(SIGNOFF_VERSION))

$(CHECK_DIR)/bench.passed: $(STAMPS)/bench.sha256
	rm -f $@
	mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(CHECK_DIR)/bench --only lock,design,bench
	touch $@

# The mutants rerun the bench many times, so they follow a passing bench.
mutants: $(CHECK_DIR)/mutants.passed

$(STAMPS)/mutants.sha256: $(CHECK_DIR)/bench.passed FORCE
	$(call update_stamp,$(RTL_FILES) $(call files_in,tb tests signoff) $(wildcard design.json),$(SIGNOFF_VERSION))

$(CHECK_DIR)/mutants.passed: $(STAMPS)/mutants.sha256
	rm -f $@
	mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(CHECK_DIR)/mutants --only mutants
	touch $@

# REFERENCE MODEL
model-check:
	python3 model/test_model.py

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --netlist $(SYNTH_NETLIST)

# CI
# Every check runs even after an earlier one fails, and the run fails if any did.
CI_CHECKS = model-check bench mutants place equiv early check-floorplan

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(CHECK_DIR) $(STAMPS)
