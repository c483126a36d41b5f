SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route eco gds signoff picture equiv early bench coverage mutants model-check check-floorplan ci clean FORCE

TOP = bsync
PLATFORM = ihp-sg13g2
# VARIANTS
# One netlist is laid out twice: base in release 3.0's die, and compact the same netlist in a
# die of at most 80% of it. A variant other than base builds in a folder of its own under build/,
# and synthesis stays in build/ for both.
VARIANT ?= base
VARIANTS = base compact
SHARED_BUILD = build
BUILD = $(SHARED_BUILD)$(if $(filter-out base,$(VARIANT)),/$(VARIANT))
STAMPS = $(BUILD)/stamps
SHARED_STAMPS = $(SHARED_BUILD)/stamps
# Committed files of a variant other than base (views, power notes) go one folder down
VARIANT_DIR = $(if $(filter-out base,$(VARIANT)),/$(VARIANT))
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
  $(error VARIANT=$(VARIANT) is not one of $(VARIANTS))
endif

empty :=
space := $(empty) $(empty)
comma := ,
files_in = $(shell find $(1) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

all: place

include tools/tools.mk

# Stages kept in make files of their own: views, reports, extra bench runs
include $(sort $(wildcard mk/*.mk))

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
# of the input files and settings, and is rewritten only when that hash changes. Paths are taken
# relative to the checkout, so that a copy of the build in another checkout keeps its stamps.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null | sed 's|  $(CURDIR)/|  |'; echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
SYNTH_DIR = $(SHARED_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/flow.sdc

synth: $(SYNTH_NETLIST)

$(SHARED_STAMPS)/synth.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) constraints/*.tcl,$(SYNTH_VERSION) $(PARAMETERS) $(SYNTH_THREADS) $(SYNTH_DONT_USE) $(LIBERTY_SLOW) $(CELL_LEFS))

$(SYNTH_NETLIST): $(SHARED_STAMPS)/synth.sha256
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
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --top $(TOP) --variant $(VARIANT) -o $@

# PLACEMENT
# The layout flow runs from a clean folder whenever its inputs change, through global and detailed
# placement. The placed design is then written as DEF and as a netlist.
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_DIR = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_DIR)/results/$(PLATFORM)/$(TOP)/$(VARIANT)
FLOW_CORES = 4
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) FLOORPLAN_FRAGMENT=$(abspath $(FLOORPLAN_FRAGMENT))

place: $(PLACED_DEF)

$(STAMPS)/place.sha256: $(SYNTH_NETLIST) $(FLOORPLAN_FRAGMENT) FORCE
	$(call update_stamp,$(SYNTH_NETLIST) $(FLOORPLAN_FRAGMENT) $(FLOW_CONFIG) $(filter-out $(LATER_STAGE_FILES),$(call files_in,flow constraints)),$(LAYOUT_VERSION) $(FLOW_HOME) $(FLOW_CORES))

$(PLACED_DEF): $(STAMPS)/place.sha256
	rm -rf $(FLOW_DIR)
	$(FLOW) place
	$(FLOW) 3_place.odb.def 3_place.odb.v
	mv $(FLOW_RESULTS)/3_place.odb.v $(PLACED_NETLIST)
	mv $(FLOW_RESULTS)/3_place.odb.def $(PLACED_DEF)

# CLOCK TREE, ROUTING AND GDS
# Each stage starts from the database that the stage before it saved, and is redone with the
# stages after it when the content of its own scripts or settings changes. A stage also follows
# a rebuilt stage before it, because a new placement clears the flow's folder.
CTS_FILES = flow/cts_pre.tcl flow/clock_trunk.tcl flow/cts_post.tcl
ROUTE_FILES = flow/global_route_layers.tcl
LATER_STAGE_FILES = $(CTS_FILES) $(ROUTE_FILES) flow/eco.tcl flow/picture.tcl $(wildcard flow/views/*.tcl constraints/views_*.sdc)
FLOW_KEEP = $(foreach file,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc,-o $(abspath $(FLOW_RESULTS))/$(file))
CTS_DB = $(FLOW_RESULTS)/4_cts.odb
GRT_DB = $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_DB = $(FLOW_RESULTS)/5_route.odb
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
gds: $(FINAL_GDS)

$(STAMPS)/cts.sha256: $(PLACED_DEF) FORCE
	$(call update_stamp,$(PLACED_DEF) $(CTS_FILES),$(CLOCK_TREE_ARGS))

$(CTS_DB): $(STAMPS)/cts.sha256 $(PLACED_DEF)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW) $(FLOW_KEEP) cts

$(STAMPS)/grt.sha256: $(CTS_DB) FORCE
	$(call update_stamp,$(CTS_DB) $(ROUTE_FILES),)

$(GRT_DB): $(STAMPS)/grt.sha256 $(CTS_DB)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW) $(FLOW_KEEP) -o $(abspath $(CTS_DB)) -o $(abspath $(FLOW_RESULTS))/4_cts.sdc grt

$(ROUTE_DB): $(GRT_DB)
	$(FLOW) $(FLOW_KEEP) -o $(abspath $(CTS_DB)) -o $(abspath $(FLOW_RESULTS))/4_cts.sdc route
	cp $(ROUTE_DB) $(ROUTED_DB)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_3_routed.sdc

# ECO
# The routed database is extracted and repaired where routing made a net slower than global
# routing estimated. The repaired database takes the place of 5_route.odb for the final stage,
# and the routed one stays as 5_3_routed.odb.
ROUTED_DB = $(FLOW_RESULTS)/5_3_routed.odb
ECO_DB = $(FLOW_RESULTS)/5_4_eco.odb

eco: $(ECO_DB)

$(STAMPS)/eco.sha256: $(ROUTE_DB) FORCE
	$(call update_stamp,$(ROUTED_DB) flow/eco.tcl $(ECO_ROUTED_LIMITS_SCRIPT),)

$(ECO_DB): $(STAMPS)/eco.sha256 $(ROUTE_DB)
	cp $(ROUTED_DB) $(ROUTE_DB)
	cp $(FLOW_RESULTS)/5_3_routed.sdc $(FLOW_RESULTS)/5_route.sdc
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(ECO_DB) $(ROUTE_DB)
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	touch $(ECO_DB)

# The final stage writes the DEF, the netlist and the merged GDS.
$(FINAL_GDS): $(ECO_DB)
	$(FLOW) $(FLOW_KEEP) -o $(abspath $(CTS_DB)) -o $(abspath $(FLOW_RESULTS))/4_cts.sdc \
	  -o $(abspath $(ROUTE_DB)) -o $(abspath $(FLOW_RESULTS))/5_route.sdc finish
	test -s $(FINAL_DEF) && test -s $(FINAL_NETLIST)

# PICTURES
# The layout tool draws no pictures, so OpenROAD reads the DEF and draws it.
PICTURE_DIR = $(BUILD)/pictures
PICTURE_HEIGHT ?= 900
draw_layout = mkdir -p $(@D) && TECH_LEF=$(TECH_LEF) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	PICTURE_DEF=$(1) PICTURE_PNG=$@ PICTURE_HEIGHT=$(PICTURE_HEIGHT) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/picture.tcl > $(@:.png=.log) 2>&1

picture: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/routed.png

$(PICTURE_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl
	$(call draw_layout,$(PLACED_DEF))

$(PICTURE_DIR)/routed.png: $(FINAL_GDS) flow/picture.tcl
	$(call draw_layout,$(FINAL_DEF))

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
SIGNOFF_VARIANT = -D variant=$(VARIANT)
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
SIGNOFF_CORES = 8

early: $(CHECK_DIR)/early.passed

$(STAMPS)/early.sha256: $(PLACED_DEF) FORCE
	$(call update_stamp,$(PLACED_DEF) $(call files_in,signoff constraints) $(wildcard design.json),$(SIGNOFF_VERSION))

$(CHECK_DIR)/early.passed: $(STAMPS)/early.sha256
	rm -f $@
	mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --out $(CHECK_DIR)/early --early $(PLACED_DEF)
	touch $@

bench: $(CHECK_DIR)/bench.passed

$(STAMPS)/bench.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) $(call files_in,tb model signoff) $(wildcard design.json),$(SIGNOFF_VERSION))

$(CHECK_DIR)/bench.passed: $(STAMPS)/bench.sha256
	rm -f $@
	mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --out $(CHECK_DIR)/bench --only lock,design,bench
	touch $@

# The mutants rerun the bench many times, so they follow a passing bench.
mutants: $(CHECK_DIR)/mutants.passed

$(STAMPS)/mutants.sha256: $(CHECK_DIR)/bench.passed FORCE
	$(call update_stamp,$(RTL_FILES) $(call files_in,tb tests signoff) $(wildcard design.json),$(SIGNOFF_VERSION))

$(CHECK_DIR)/mutants.passed: $(STAMPS)/mutants.sha256
	rm -f $@
	mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --out $(CHECK_DIR)/mutants --only mutants
	touch $@

# FULL SIGN-OFF
# The whole sign-off runs on the final layout in every mode, then our own checks on the same
# layout. Each check runs even after an earlier one fails; the target fails if the sign-off
# verdict is FAIL or ERROR, or an own check fails that tb/pending does not list under the
# check's name. The abstract and the functional timing models are built first, because sign-off
# holds the committed copies to them, and the other views, their comparison with the block and
# the power reports follow the run. A run whose figures should become the record takes
# SIGNOFF_FLAGS=--record, and runs/signoff.csv is then committed. A release run takes
# SIGNOFF_FLAGS=--release, which compares the figures with that record.
SIGNOFF_DIR = $(CHECK_DIR)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_CORES = 12
# The abstract check holds base to release 2.0's outline and pins, which compact does not keep.
OWN_CHECKS = check-clocks check-em macro-ir check-scan-enable scan-sim reset-sim check-floorplan spare-reach views views-compare \
  $(if $(filter base,$(VARIANT)),abstract-compat) reports

# The own checks' settings for the final layout
FINAL_CHECK_VARS = SIM_NETLIST=$(FINAL_NETLIST) CLOCK_DEF=$(FINAL_DEF) EM_RUN=$(SIGNOFF_DIR)

# Synthesis runs first, then both variants side by side, each into a log of its own under
# build/ and with the netlist taken as made, so that neither touches synthesis' stamp, and each
# is judged even when the other fails. A record run judges them in turn, since each writes
# runs/signoff.csv. Release 1.2's two sign-off runs at 12
# threads each ran out of memory. Two at 7 threads each passed in 53 minutes (release-7), but
# with two extra-rule DRC runs beside them the machine reached 46 of its 47 GB, so nothing else
# that large should run beside this target.
.PHONY: signoff-variant
SIGNOFF_ORDER = compact base
SIGNOFF_VARIANT_CORES = 7
signoff: $(SYNTH_NETLIST)
	@status=0; \
	for variant in $(SIGNOFF_ORDER); do \
	  { $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) signoff-variant VARIANT=$$variant SIGNOFF_RUN_CORES=$(SIGNOFF_VARIANT_CORES) \
	      > $(SHARED_BUILD)/signoff-$$variant.log 2>&1; echo $$? > $(SHARED_BUILD)/signoff-$$variant.status; } & \
	  $(if $(findstring --record,$(SIGNOFF_FLAGS)),wait;) \
	done; \
	wait; \
	for variant in $(SIGNOFF_ORDER); do \
	  echo "== variant $$variant"; \
	  cat $(SHARED_BUILD)/signoff-$$variant.log; \
	  test "$$(cat $(SHARED_BUILD)/signoff-$$variant.status)" = 0 || status=1; \
	done; \
	for variant in $(SIGNOFF_ORDER); do \
	  echo "sign-off of $$variant: $$(cat $(SHARED_BUILD)/$$(test $$variant = base || echo $$variant/)checks/signoff.verdict 2>/dev/null)"; \
	done; \
	test $$status -eq 0

signoff-variant: $(FINAL_GDS)
	mkdir -p $(CHECK_DIR)
	rm -f $(SIGNOFF_DIR).verdict
	$(MAKE) --no-print-directory views-rebuilt
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARIANT) -j $(SIGNOFF_RUN_CORES) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR).log 2>&1 || true; \
	  tail -1 $(SIGNOFF_DIR).log > $(SIGNOFF_DIR).verdict
	status=0; \
	if [[ "$(SIGNOFF_FLAGS)" == *--record* ]] && ! grep -q '^$(TOP)-$(VARIANT),' runs/signoff.csv; then \
	  echo "runs/signoff.csv lacks the run's figures"; status=1; fi; \
	$(MAKE) --no-print-directory own-checks || status=$$?; \
	echo "sign-off: $$(cat $(SIGNOFF_DIR).verdict)"; \
	! grep -q 'SIGNOFF FAIL\|SIGNOFF ERROR' $(SIGNOFF_DIR).verdict && grep -q 'SIGNOFF' $(SIGNOFF_DIR).verdict && test $$status -eq 0

# Our own checks on the final layout and the sign-off run of it, also on their own
.PHONY: own-checks
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check VARIANT=$(VARIANT) $(FINAL_CHECK_VARS); then :; \
	  elif grep -q "^$$check " tb/pending; then echo "OPEN $$check (tb/pending)"; \
	  else failed=$$((failed + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# COVERAGE
# Lines and branches of the RTL over all bench runs, with the exclusions that signoff/bsync.toml
# lists and gives reasons for.
coverage: $(CHECK_DIR)/coverage.passed

$(STAMPS)/coverage.sha256: $(CHECK_DIR)/bench.passed FORCE
	$(call update_stamp,$(RTL_FILES) $(call files_in,tb tests signoff) $(wildcard design.json),$(SIGNOFF_VERSION))

$(CHECK_DIR)/coverage.passed: $(STAMPS)/coverage.sha256
	rm -f $@
	mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --out $(CHECK_DIR)/coverage --only coverage
	touch $@

# REFERENCE MODEL
model-check:
	python3 model/test_model.py

# USED SPARES
# An ECO lists the spare cells that it used. Every own check that treats spare cells apart takes
# the list, holds a listed register as an ordinary chained and clocked scan flop, and takes the
# other spares as free. The base layout has no list.
SPARE_USED ?=

# A used-spare list naming also one spare register that is still free, for the negative runs:
# $(1) a DEF or netlist, $(2) the list written
list_free_spare = spare=$$(grep -o '\bspare_x[0-9]*y[0-9]*_reg[01]\b' $(1) | sort -u | \
  grep -vxF -f <(awk 'NR > 1 { print $$1 }' $(or $(SPARE_USED),/dev/null)) | head -1); test -n "$$spare"; \
  { if test -n "$(SPARE_USED)"; then cat $(SPARE_USED); else echo "instance master pin old_net new_net"; fi; \
    echo "$$spare sg13g2_sdfrbp_1 CLK - -"; } > $(2); echo "$(2) names $$spare, which is still free"

# A used-spare list naming a cell that is not in the layout
list_missing_spare = { echo "instance master pin old_net new_net"; echo "spare_x99y99_reg0 sg13g2_sdfrbp_1 CLK - -"; } > $(1)

# The floorplan check reads the placed DEF unless another is named (FLOORPLAN_DEF=.../6_final.def).
FLOORPLAN_DEF ?= $(PLACED_DEF)
floorplan_used = $(if $(SPARE_USED),--spare-used $(SPARE_USED) --scan-chains $(SCAN_CHAIN_REPORT))

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) --variant $(VARIANT) --netlist $(SYNTH_NETLIST) $(floorplan_used)

# Each faulty copy of the DEF must fail for its own reason: a die other than the frozen one, a
# feed strap drawn at the width of the others,
# spare register renamed out of the spare prefix, which leaves a scan flop off the chains, one
# whose clock pin is cut from its tie cell, one swapped for a plain flop, and a chained flop
# renamed into the spare prefix. A
# used-spare list that names a free spare register or a missing cell must fail too, and so must
# a chain report without the ECO's used registers.
FLOORPLAN_NEGATIVE_DIR = $(CHECK_DIR)/floorplan-negative
check_floorplan_fault = status=0; python3 scripts/check_floorplan.py $(FLOORPLAN_NEGATIVE_DIR)/$(1).def \
  --variant $(VARIANT) --netlist $(SYNTH_NETLIST) $(floorplan_used) > $(FLOORPLAN_NEGATIVE_DIR)/$(1).txt || status=$$?; test $$status -eq 1
# $(1) case, $(2) used-spare list, $(3) chain report
check_floorplan_list = status=0; python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) --variant $(VARIANT) --netlist $(SYNTH_NETLIST) \
  --spare-used $(2) --scan-chains $(3) > $(FLOORPLAN_NEGATIVE_DIR)/$(1).txt 2>&1 || status=$$?; test $$status -eq 1

.PHONY: check-floorplan-negative
check-floorplan-negative: $(FLOORPLAN_DEF)
	mkdir -p $(FLOORPLAN_NEGATIVE_DIR)
	spare=$$(awk '$$1 == "-" && $$2 ~ /^spare_.*_reg0$$/ { print $$2; exit }' $(FLOORPLAN_DEF)); test -n "$$spare"; \
	chained=$$(awk '$$1 == "-" && $$3 ~ /^sg13g2_sdf/ && $$2 !~ /^spare_/ { print $$2; exit }' $(FLOORPLAN_DEF)); test -n "$$chained"; \
	sed "s/\b$$spare\b/u_output.extra_q/g" $(FLOORPLAN_DEF) > $(FLOORPLAN_NEGATIVE_DIR)/renamed.def; \
	sed "s/( $$spare CLK )//" $(FLOORPLAN_DEF) > $(FLOORPLAN_NEGATIVE_DIR)/floating.def; \
	sed -E "s/^( *- $$spare) sg13g2_sdfrbp_1 /\1 sg13g2_dfrbp_1 /" $(FLOORPLAN_DEF) > $(FLOORPLAN_NEGATIVE_DIR)/plain.def; \
	NAME="$$chained" perl -pe 's/(?<=[ (])\Q$$ENV{NAME}\E(?= )/spare_chained_reg0/g' $(FLOORPLAN_DEF) > $(FLOORPLAN_NEGATIVE_DIR)/chained.def; \
	echo "$$spare" > $(FLOORPLAN_NEGATIVE_DIR)/spare.txt
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 4400000 2800000 ) ;/' $(FLOORPLAN_DEF) > $(FLOORPLAN_NEGATIVE_DIR)/outline.def
	perl -pe 'if (!$$done && s/((?:ROUTED|NEW) TopMetal1 )(?!8000 )\d+( \+ SHAPE STRIPE)/$${1}8000$$2/) { $$done = 1 }' \
	  $(FLOORPLAN_DEF) > $(FLOORPLAN_NEGATIVE_DIR)/narrow_feed.def
	! cmp -s $(FLOORPLAN_DEF) $(FLOORPLAN_NEGATIVE_DIR)/narrow_feed.def
	$(call check_floorplan_fault,narrow_feed)
	grep -qE "^FAIL V(DD|SS) feed straps: 30 TopMetal1 straps to the north edge, .* 4 at .*, pins off them" $(FLOORPLAN_NEGATIVE_DIR)/narrow_feed.txt
	$(call check_floorplan_fault,outline)
	grep -q "^FAIL frozen outline: die 0.00 0.00 4400.00 2800.00," $(FLOORPLAN_NEGATIVE_DIR)/outline.txt
	$(call check_floorplan_fault,renamed)
	grep -q "^FAIL scan flops off the chains: 1: \['u_output.extra_q'\]" $(FLOORPLAN_NEGATIVE_DIR)/renamed.txt
	$(call check_floorplan_fault,floating)
	grep -q "^FAIL spare registers: $$(cat $(FLOORPLAN_NEGATIVE_DIR)/spare.txt) has no tie cell on its clock pin$$" $(FLOORPLAN_NEGATIVE_DIR)/floating.txt
	$(call check_floorplan_fault,plain)
	grep -q "^FAIL spare registers: $$(cat $(FLOORPLAN_NEGATIVE_DIR)/spare.txt) is a plain flop$$" $(FLOORPLAN_NEGATIVE_DIR)/plain.txt
	grep -q "^FAIL plain flops: .*'$$(cat $(FLOORPLAN_NEGATIVE_DIR)/spare.txt)'" $(FLOORPLAN_NEGATIVE_DIR)/plain.txt
	$(call check_floorplan_fault,chained)
	grep -q "^FAIL spare registers: spare_chained_reg0 is on a chain and has no tie cell on its clock pin$$" $(FLOORPLAN_NEGATIVE_DIR)/chained.txt
	$(call list_free_spare,$(FLOORPLAN_DEF),$(FLOORPLAN_NEGATIVE_DIR)/free_spare.list)
	$(call check_floorplan_list,free_spare,$(FLOORPLAN_NEGATIVE_DIR)/free_spare.list,$(SCAN_CHAIN_REPORT))
	spare=$$(tail -1 $(FLOORPLAN_NEGATIVE_DIR)/free_spare.list | cut -d' ' -f1); \
	  grep -q "^FAIL used spare registers: .*$$spare is on no chain of the DEF and is not in the chain report and has its clock pin off the clock nets and has a tie cell on CLK" \
	  $(FLOORPLAN_NEGATIVE_DIR)/free_spare.txt
	$(call list_missing_spare,$(FLOORPLAN_NEGATIVE_DIR)/missing.list)
	$(call check_floorplan_list,missing,$(FLOORPLAN_NEGATIVE_DIR)/missing.list,$(SCAN_CHAIN_REPORT))
	grep -q "^FAIL used spare registers: spare_x99y99_reg0 is not in the DEF" $(FLOORPLAN_NEGATIVE_DIR)/missing.txt
ifneq ($(SPARE_USED),)
	grep -v -w -F -f <(awk 'NR > 1 { print $$1 }' $(SPARE_USED)) $(SCAN_CHAIN_REPORT) > $(FLOORPLAN_NEGATIVE_DIR)/unchained.chains
	$(call check_floorplan_list,unchained,$(SPARE_USED),$(FLOORPLAN_NEGATIVE_DIR)/unchained.chains)
	grep -q "^FAIL used spare registers: .* is not in the chain report" $(FLOORPLAN_NEGATIVE_DIR)/unchained.txt
endif
	@echo "floorplan check failed on each faulty DEF and list, as expected"

# BASE IDENTITY
# Release 4.0 kept the base layout release 3.0's: its synthesized netlist, final DEF and netlist
# byte for byte those of run release-6, and its GDS too once the dates in its BGNLIB and BGNSTR
# records are set aside. runs/release_6_layout.sha256 holds that run's checksums. Release 4.1
# changes the RTL, so the check is no longer an own check and passes only at release 4.0's commit.
.PHONY: base-identity base-identity-negative
IDENTITY_LIST = runs/release_6_layout.sha256
IDENTITY_DIR = $(CHECK_DIR)/base-identity
identity_files = synth=$(1)/synth/$(TOP).v def=$(2)/6_final.def netlist=$(2)/6_final.v gds=$(2)/6_final.gds

base-identity:
	mkdir -p $(IDENTITY_DIR)
	python3 scripts/layout_identity.py $(IDENTITY_LIST) $(call identity_files,$(SHARED_BUILD),$(FLOW_RESULTS)) | tee $(IDENTITY_DIR)/report.txt

# A copy with one placement moved by a grid step must fail on the DEF alone, a GDS with other dates
# must pass, one with a shape moved must fail, and a cut GDS must stop the check.
base-identity-negative:
	mkdir -p $(IDENTITY_DIR)/negative
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds $(IDENTITY_DIR)/negative/
	sed -E '0,/^( *- [^ ]+ [^ ]+ \+ PLACED \( )([0-9]+)/s//\1\25/' $(FLOW_RESULTS)/6_final.def > $(IDENTITY_DIR)/negative/6_final.def
	! cmp -s $(FLOW_RESULTS)/6_final.def $(IDENTITY_DIR)/negative/6_final.def
	status=0; python3 scripts/layout_identity.py $(IDENTITY_LIST) $(call identity_files,$(SHARED_BUILD),$(IDENTITY_DIR)/negative) \
	  > $(IDENTITY_DIR)/negative/moved.txt || status=$$?; test $$status -eq 1
	grep -q '^FAIL def:' $(IDENTITY_DIR)/negative/moved.txt
	test $$(grep -c '^FAIL' $(IDENTITY_DIR)/negative/moved.txt) -eq 1
	cp $(FLOW_RESULTS)/6_final.def $(IDENTITY_DIR)/negative/6_final.def
	python3 scripts/gds_edit.py $(FLOW_RESULTS)/6_final.gds $(IDENTITY_DIR)/negative/6_final.gds --dates
	python3 scripts/layout_identity.py $(IDENTITY_LIST) $(call identity_files,$(SHARED_BUILD),$(IDENTITY_DIR)/negative) \
	  > $(IDENTITY_DIR)/negative/dates.txt
	python3 scripts/gds_edit.py $(FLOW_RESULTS)/6_final.gds $(IDENTITY_DIR)/negative/6_final.gds --shift-point
	status=0; python3 scripts/layout_identity.py $(IDENTITY_LIST) $(call identity_files,$(SHARED_BUILD),$(IDENTITY_DIR)/negative) \
	  > $(IDENTITY_DIR)/negative/shape.txt || status=$$?; test $$status -eq 1
	grep -q '^FAIL gds:' $(IDENTITY_DIR)/negative/shape.txt
	head -c 100000 $(FLOW_RESULTS)/6_final.gds > $(IDENTITY_DIR)/negative/6_final.gds
	status=0; python3 scripts/layout_identity.py $(IDENTITY_LIST) $(call identity_files,$(SHARED_BUILD),$(IDENTITY_DIR)/negative) \
	  > $(IDENTITY_DIR)/negative/cut.txt || status=$$?; test $$status -eq 2
	grep -q '^ERROR .*record' $(IDENTITY_DIR)/negative/cut.txt
	@echo "identity check failed on a moved cell and a moved shape and stopped on a cut GDS, and passed new dates, as expected"

# CI
# Every check runs even after an earlier one fails, and the run fails if any did.
CI_CHECKS = model-check bench lockstep bench-wait bench-flag-negative bench-tap-reset bench-tap-reset-negative bench-power-up bench-power-up-negative scan-mode-rtl scan-mode-rtl-negative gate-duty coverage mutants abstract-compat-committed abstract-compat-negative place equiv early check-floorplan \
  compact-place compact-equiv compact-early compact-check-floorplan

# compact-TARGET makes TARGET for the compact layout
compact-%:
	$(MAKE) --no-print-directory $* VARIANT=compact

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

# SCAN AND RESET SIMULATION
# Both checks take the netlist in SIM_NETLIST, the placed one unless another is named
# (make scan-sim SIM_NETLIST=.../6_final.v). Each negative run puts faults into a copy of that
# netlist and passes only when the check fails on exactly those faults. A spare register renamed
# out of the spare prefix must also stop the chain list, as a scan flop on no chain.
.PHONY: scan-sim scan-sim-negative reset-sim reset-sim-negative

SIM_DIR = $(BUILD)/sim
SIM_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAIN_REPORT ?= $(FLOW_DIR)/reports/$(PLATFORM)/$(TOP)/$(VARIANT)/scan_chains.txt
CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
SCAN_TB = tb/macro_enable_watch.sv tb/scan_shift_tb.sv
RESET_TB = tb/reset_x_tb.sv
# The RTL half of the reset check reads the same sources as synthesis.
RESET_RTL_FILES ?= $(RTL_FILES)

# Faults of the negative runs
SCAN_FAULTS = --cut-chain 3:476 --skip-chain 5:400 --tie "u_correlator.u_reference.u_macro/A_MEN=1'b1"
RESET_FAULTS = --unreset m_axis_tvalid --undrive ring_out_valid --tie "spare_x5y3_reg0/RESET_B=1'b1"

spare_used_option = $(if $(SPARE_USED),--spare-used $(SPARE_USED))

scan-sim: $(SIM_NETLIST) $(SCAN_CHAIN_REPORT)
	mkdir -p $(SIM_DIR)/scan
	python3 scripts/scan_chains.py $(SCAN_CHAIN_REPORT) $(SIM_NETLIST) -o $(SIM_DIR)/scan/chains.f $(spare_used_option)
	printf '%s\n' $(CELL_MODELS) $(SIM_NETLIST) $(SCAN_TB) > $(SIM_DIR)/scan/files.f
	$(call simulate,$(SIM_DIR)/scan/files.f $(SIM_DIR)/scan/chains.f,scan_shift_tb) 2>&1 | tee $(SIM_DIR)/scan/sim.log
	grep -q '^SCAN SHIFT PASS' $(SIM_DIR)/scan/sim.log

scan-sim-negative: $(SIM_NETLIST) $(SCAN_CHAIN_REPORT)
	mkdir -p $(SIM_DIR)/scan-negative
	python3 scripts/netlist_fault.py $(SIM_NETLIST) -o $(SIM_DIR)/scan-negative/$(TOP).v --chains $(SCAN_CHAIN_REPORT) $(SCAN_FAULTS)
	python3 scripts/scan_chains.py $(SCAN_CHAIN_REPORT) $(SIM_DIR)/scan-negative/$(TOP).v -o $(SIM_DIR)/scan-negative/chains.f $(spare_used_option)
	printf '%s\n' $(CELL_MODELS) $(SIM_DIR)/scan-negative/$(TOP).v $(SCAN_TB) > $(SIM_DIR)/scan-negative/files.f
	if $(call simulate,$(SIM_DIR)/scan-negative/files.f $(SIM_DIR)/scan-negative/chains.f,scan_shift_tb) > $(SIM_DIR)/scan-negative/sim.log 2>&1; then \
	  echo "scan shift passed on a faulty netlist"; exit 1; fi
	grep -E '^(CHAIN|MACROS|ERROR|SCAN)' $(SIM_DIR)/scan-negative/sim.log
	grep -q 'chain 3: [0-9]* of [0-9]* bits differ' $(SIM_DIR)/scan-negative/sim.log
	length=$$(sed -n 's/^+chain_length_5=//p' $(SIM_DIR)/scan-negative/chains.f); \
	  grep -q "chain 5: latency $$((length - 1)) cycles" $(SIM_DIR)/scan-negative/sim.log
	grep -q 'u_correlator.u_reference.u_macro.* sees A_MEN=1' $(SIM_DIR)/scan-negative/sim.log
	! grep -qE 'chain [012467]:' $(SIM_DIR)/scan-negative/sim.log
	sed 's/\bspare_x5y3_reg0\b/u_extra_q/' $(SIM_NETLIST) > $(SIM_DIR)/scan-negative/renamed.v
	! python3 scripts/scan_chains.py $(SCAN_CHAIN_REPORT) $(SIM_DIR)/scan-negative/renamed.v \
	  -o $(SIM_DIR)/scan-negative/renamed.f $(spare_used_option) 2> $(SIM_DIR)/scan-negative/renamed.txt
	grep -q '^scan_chains: 1 scan flops of the netlist are on no chain' $(SIM_DIR)/scan-negative/renamed.txt
	$(call list_free_spare,$(SIM_NETLIST),$(SIM_DIR)/scan-negative/free_spare.list)
	! python3 scripts/scan_chains.py $(SCAN_CHAIN_REPORT) $(SIM_NETLIST) -o $(SIM_DIR)/scan-negative/free_spare.f \
	  --spare-used $(SIM_DIR)/scan-negative/free_spare.list 2> $(SIM_DIR)/scan-negative/free_spare.txt
	grep -q "^scan_chains: used spare register $$(tail -1 $(SIM_DIR)/scan-negative/free_spare.list | cut -d' ' -f1) is on no chain" \
	  $(SIM_DIR)/scan-negative/free_spare.txt
ifneq ($(SPARE_USED),)
	grep -v -w -F -f <(awk 'NR > 1 { print $$1 }' $(SPARE_USED)) $(SCAN_CHAIN_REPORT) > $(SIM_DIR)/scan-negative/unchained.chains
	! python3 scripts/scan_chains.py $(SIM_DIR)/scan-negative/unchained.chains $(SIM_NETLIST) -o $(SIM_DIR)/scan-negative/unchained.f \
	  $(spare_used_option) 2> $(SIM_DIR)/scan-negative/unchained.txt
	grep -q '^scan_chains: used spare register .* is on no chain' $(SIM_DIR)/scan-negative/unchained.txt
endif
	@echo "scan shift check failed on the faulty netlist, as expected"

reset-sim: $(SIM_NETLIST)
	mkdir -p $(SIM_DIR)/reset $(SIM_DIR)/reset-rtl
	python3 scripts/spare_watch.py $(SIM_NETLIST) -o $(SIM_DIR)/reset/spare_watch.sv $(spare_used_option)
	printf '%s\n' $(CELL_MODELS) $(SIM_NETLIST) $(SIM_DIR)/reset/spare_watch.sv $(RESET_TB) > $(SIM_DIR)/reset/files.f
	$(call simulate,$(SIM_DIR)/reset/files.f,reset_x_tb) 2>&1 | tee $(SIM_DIR)/reset/sim.log
	grep -q '^RESET X PASS' $(SIM_DIR)/reset/sim.log
	grep -q '^SPARES [1-9][0-9]* registers, 0 with Q unknown' $(SIM_DIR)/reset/sim.log
	python3 scripts/spare_watch.py -o $(SIM_DIR)/reset-rtl/spare_watch.sv
	printf '%s\n' $(CELL_MODELS) $(RESET_RTL_FILES) $(SIM_DIR)/reset-rtl/spare_watch.sv $(RESET_TB) > $(SIM_DIR)/reset-rtl/files.f
	$(call simulate,$(SIM_DIR)/reset-rtl/files.f,reset_x_tb) 2>&1 | tee $(SIM_DIR)/reset-rtl/sim.log
	grep -q '^RESET X PASS' $(SIM_DIR)/reset-rtl/sim.log

reset-sim-negative: $(SIM_NETLIST)
	mkdir -p $(SIM_DIR)/reset-negative
	python3 scripts/netlist_fault.py $(SIM_NETLIST) -o $(SIM_DIR)/reset-negative/$(TOP).v $(RESET_FAULTS)
	python3 scripts/spare_watch.py $(SIM_DIR)/reset-negative/$(TOP).v -o $(SIM_DIR)/reset-negative/spare_watch.sv $(spare_used_option)
	printf '%s\n' $(CELL_MODELS) $(SIM_DIR)/reset-negative/$(TOP).v $(SIM_DIR)/reset-negative/spare_watch.sv $(RESET_TB) > $(SIM_DIR)/reset-negative/files.f
	if $(call simulate,$(SIM_DIR)/reset-negative/files.f,reset_x_tb) > $(SIM_DIR)/reset-negative/sim.log 2>&1; then \
	  echo "four-state reset check passed on a faulty netlist"; exit 1; fi
	grep -E '^(ERROR|RESET|SPARES)' $(SIM_DIR)/reset-negative/sim.log
	grep -q 'm_axis_tvalid is x in reset' $(SIM_DIR)/reset-negative/sim.log
	grep -q 'ring_out_valid is z after reset' $(SIM_DIR)/reset-negative/sim.log
	grep -q 'spare_x5y3_reg0.Q is x after time zero' $(SIM_DIR)/reset-negative/sim.log
	grep -q '^SPARES [0-9]* registers, 1 with Q unknown' $(SIM_DIR)/reset-negative/sim.log
	! grep -qE '(s_axis_tready|m_axis_tlast|m_axis_tuser|tap_tdo) is' $(SIM_DIR)/reset-negative/sim.log
	$(call list_missing_spare,$(SIM_DIR)/reset-negative/missing.list)
	! python3 scripts/spare_watch.py $(SIM_NETLIST) -o $(SIM_DIR)/reset-negative/missing.sv \
	  --spare-used $(SIM_DIR)/reset-negative/missing.list 2> $(SIM_DIR)/reset-negative/missing.txt
	grep -q '^spare_watch: used spares not in .*: spare_x99y99_reg0$$' $(SIM_DIR)/reset-negative/missing.txt
ifneq ($(SPARE_USED),)
	! grep -w -F -f <(awk 'NR > 1 { print $$1 }' $(SPARE_USED)) $(SIM_DIR)/reset-negative/spare_watch.sv
endif
	@echo "four-state reset check failed on the faulty netlist, as expected"

# CLOCK TREE CHECK
# Insertion delay and skew of every clock at every sink, in the func mode, one corner for each
# OpenROAD session. CLOCK_DEF can name a DEF before routing, such as 4_cts.def, with
# CLOCK_PARASITICS=placement. CLOCK_PARASITICS=spef reads CLOCK_SPEF_slow and CLOCK_SPEF_fast
# instead of extracting.
.PHONY: check-clocks check-clocks-negative

CLOCK_CHECK_DIR = $(CHECK_DIR)/clocks
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_PARASITICS ?= extract
CLOCK_CORNERS = slow fast
CLOCK_SDC = constraints/func.sdc
CLOCK_NAMES = core_clk ring_clk test_clk
CLOCK_MAX_INSERTION = 3.0
CLOCK_MAX_SKEW = 0.6
CLOCK_MAX_UNANNOTATED = 10
CLOCK_THREADS = 2
CLOCK_LIBERTY_slow = $(LIBERTY_SLOW)
CLOCK_LIBERTY_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
# The platform has one set of nominal extraction rules. As in sign-off timing, the slow corner
# takes 1.12 times the extracted capacitance and the fast one 0.88 times.
CLOCK_CAP_FACTOR_slow = 1.12
CLOCK_CAP_FACTOR_fast = 0.88

# $(1) corner, $(2) report, $(3) DEF, then extra settings
check_clocks = CLOCK_CORNER=$(1) CLOCK_REPORT=$(2) CLOCK_DEF=$(3) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
  CLOCK_LEFS="$(TECH_LEF) $(CELL_LEFS)" CLOCK_LIBERTY="$(CLOCK_LIBERTY_$(1))" CLOCK_SDC=$(CLOCK_SDC) \
  CLOCK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CLOCK_CAP_FACTOR=$(CLOCK_CAP_FACTOR_$(1)) \
  CLOCK_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl CLOCK_SPEF=$(CLOCK_SPEF_$(1)) CLOCK_NAMES="$(CLOCK_NAMES)" \
  CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
  CLOCK_MAX_UNANNOTATED=$(CLOCK_MAX_UNANNOTATED) CLOCK_SPARE_USED=$(SPARE_USED) $(4) \
  openroad -exit -no_splash -threads $(CLOCK_THREADS) scripts/check_clocks.tcl > $(basename $(2)).log 2>&1

# Both corners run even when the first fails.
check-clocks:
	mkdir -p $(CLOCK_CHECK_DIR)
	@failed=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
	  echo "== clocks at the $(corner) corner, $(CLOCK_DEF)"; \
	  $(call check_clocks,$(corner),$(CLOCK_CHECK_DIR)/$(corner).rpt,$(CLOCK_DEF)) || failed=1; \
	  sed -n '/^clock /,/^$$/p;/^error/p;/^verdict/p' $(CLOCK_CHECK_DIR)/$(corner).rpt || failed=1;) \
	test $$failed -eq 0

# Each faulty run must fail for its own reason: a limit far below the measured skew, a DEF in
# which one flop's clock pin is cut from its net, one in which a spare register's clock pin is
# cut from its tie cell, a DEF that is missing, a used-spare list that names a spare register
# whose clock pin is still tied, and one that names a missing cell.
CLOCK_NEGATIVE_DIR = $(CLOCK_CHECK_DIR)/negative

check-clocks-negative:
	mkdir -p $(CLOCK_NEGATIVE_DIR)
	rm -f $(CLOCK_NEGATIVE_DIR)/*
	status=0; $(call check_clocks,slow,$(CLOCK_NEGATIVE_DIR)/tight.rpt,$(CLOCK_DEF),CLOCK_MAX_SKEW=0.001) || status=$$?; \
	  test $$status -eq 1
	grep -q 'FAIL skew' $(CLOCK_NEGATIVE_DIR)/tight.rpt
	sed -E '0,/\( [^ ]+\$$_[^ ]* CLK \)/s/\( [^ ]+\$$_[^ ]* CLK \)//' $(CLOCK_DEF) > $(CLOCK_NEGATIVE_DIR)/cut.def
	! cmp -s $(CLOCK_DEF) $(CLOCK_NEGATIVE_DIR)/cut.def
	status=0; $(call check_clocks,slow,$(CLOCK_NEGATIVE_DIR)/cut.rpt,$(CLOCK_NEGATIVE_DIR)/cut.def) || status=$$?; \
	  test $$status -eq 1
	grep -q '^sinks without a clock 1,' $(CLOCK_NEGATIVE_DIR)/cut.rpt
	sed -E '0,/\( spare_[^ ]+_reg0 CLK \)/s/\( spare_[^ ]+_reg0 CLK \)//' $(CLOCK_DEF) > $(CLOCK_NEGATIVE_DIR)/spare.def
	! cmp -s $(CLOCK_DEF) $(CLOCK_NEGATIVE_DIR)/spare.def
	status=0; $(call check_clocks,slow,$(CLOCK_NEGATIVE_DIR)/spare.rpt,$(CLOCK_NEGATIVE_DIR)/spare.def) || status=$$?; \
	  test $$status -eq 1
	grep -q '^sinks without a clock 1,' $(CLOCK_NEGATIVE_DIR)/spare.rpt
	grep -q '^  no clock   spare_.*_reg0/CLK' $(CLOCK_NEGATIVE_DIR)/spare.rpt
	status=0; $(call check_clocks,slow,$(CLOCK_NEGATIVE_DIR)/missing.rpt,$(CLOCK_NEGATIVE_DIR)/missing.def) || status=$$?; \
	  test $$status -eq 2
	grep -q '^error: cannot read def' $(CLOCK_NEGATIVE_DIR)/missing.rpt
	$(call list_free_spare,$(CLOCK_DEF),$(CLOCK_NEGATIVE_DIR)/free_spare.list)
	status=0; $(call check_clocks,slow,$(CLOCK_NEGATIVE_DIR)/free_spare.rpt,$(CLOCK_DEF),CLOCK_SPARE_USED=$(CLOCK_NEGATIVE_DIR)/free_spare.list) || status=$$?; \
	  test $$status -eq 1
	grep -q "^  tied clock $$(tail -1 $(CLOCK_NEGATIVE_DIR)/free_spare.list | cut -d' ' -f1)/CLK, a used spare" $(CLOCK_NEGATIVE_DIR)/free_spare.rpt
	$(call list_missing_spare,$(CLOCK_NEGATIVE_DIR)/missing.list)
	status=0; $(call check_clocks,slow,$(CLOCK_NEGATIVE_DIR)/missing_spare.rpt,$(CLOCK_DEF),CLOCK_SPARE_USED=$(CLOCK_NEGATIVE_DIR)/missing.list) || status=$$?; \
	  test $$status -eq 2
	grep -q '^error: used spare spare_x99y99_reg0 is not in the layout' $(CLOCK_NEGATIVE_DIR)/missing_spare.rpt
	@echo "clock check failed on each faulty input, as expected"

# SPARE REACH
# Distance from every register to its nearest spare clusters on the final layout, two trial ECOs,
# and a sweep that moves one spare NAND away from one register. The points marked b come last and
# put the cluster's buffer on the way back. The limit is the cluster pitch of the specification, and the slack shares read
# sign-off's parasitics of the slow corner.
.PHONY: spare-reach spare-reach-negative

REACH_DIR = $(CHECK_DIR)/spare_reach
REACH_DEF ?= $(FINAL_DEF)
REACH_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
REACH_MAX_UM = 200
REACH_FAR_UM = 250
REACH_FIT_UM = 400
REACH_SWEEP_UM = 0 100 200 300 400 1400 1500 200b 300b 400b 1500b
REACH_MAX_SLEW = 2.5074

spare_reach = REACH_REPORT=$(1) REACH_MAX_UM=$(2) REACH_FAR_UM=$(REACH_FAR_UM) REACH_FIT_UM=$(REACH_FIT_UM) REACH_SWEEP_UM="$(REACH_SWEEP_UM)" \
  REACH_MAX_SLEW=$(REACH_MAX_SLEW) REACH_DEF=$(REACH_DEF) REACH_SPEF=$(REACH_SPEF) \
  REACH_LEFS="$(TECH_LEF) $(CELL_LEFS)" REACH_LIBERTY="$(LIBERTY_SLOW)" \
  REACH_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl REACH_SDC=constraints/func.sdc REACH_SPARE_USED=$(SPARE_USED) $(3) \
  openroad -exit -no_splash -threads 1 scripts/spare_reach.tcl > $(basename $(1)).log 2>&1

spare-reach:
	mkdir -p $(REACH_DIR)
	$(call spare_reach,$(REACH_DIR)/reach.txt,$(REACH_MAX_UM)) || { cat $(REACH_DIR)/reach.txt; exit 1; }
	cat $(REACH_DIR)/reach.txt

# A limit a quarter of the pitch must fail on distance alone. A used-spare list that names every
# spare NAND leaves no cluster to reach, and one that names a missing cell must stop the check.
spare-reach-negative:
	mkdir -p $(REACH_DIR)
	status=0; $(call spare_reach,$(REACH_DIR)/tight.txt,50) || status=$$?; test $$status -eq 1
	grep -q '^farthest register .*(limit 50.0 um)' $(REACH_DIR)/tight.txt
	grep -q '^verdict FAIL' $(REACH_DIR)/tight.txt
	{ echo "instance master pin old_net new_net"; \
	  grep -o '\bspare_x[0-9]*y[0-9]*_nand[01]\b' $(REACH_DEF) | sort -u | sed 's/$$/ sg13g2_nand2_1 A - -/'; } > $(REACH_DIR)/all_nands.list
	status=0; $(call spare_reach,$(REACH_DIR)/all_nands.txt,$(REACH_MAX_UM),REACH_SPARE_USED=$(REACH_DIR)/all_nands.list) || status=$$?; \
	  test $$status -eq 2
	grep -q '^error: fewer than three spare clusters' $(REACH_DIR)/all_nands.txt
	$(call list_missing_spare,$(REACH_DIR)/missing.list)
	status=0; $(call spare_reach,$(REACH_DIR)/missing.txt,$(REACH_MAX_UM),REACH_SPARE_USED=$(REACH_DIR)/missing.list) || status=$$?; \
	  test $$status -eq 2
	grep -q '^error: used spare spare_x99y99_reg0 is not in the layout' $(REACH_DIR)/missing.txt
	@echo "spare reach check failed on a limit below the measured distance and on each faulty list, as expected"

# CLOCK LEAVES FOR SPARE REGISTERS
# The distance from each spare cluster to the nearest clock leaf with two free loads, apart for
# leaves behind a clock gate and ungated ones, on the final layout (a report, with no bound of the
# specification). The faulty run names a gate master that the layout lacks and must fail.
.PHONY: spare-clock spare-clock-negative
SPARE_CLOCK_DIR = $(CHECK_DIR)/spare_clock
CLOCK_GATE_MASTERS = sg13g2_slgcp_*
spare_clock = SPARE_CLOCK_LEFS="$(TECH_LEF) $(CELL_LEFS)" SPARE_CLOCK_DEF=$(REACH_DEF) SPARE_CLOCK_REPORT=$(1) \
  CLOCK_GATE_MASTERS='$(2)' openroad -exit -no_splash -threads 1 scripts/spare_clock.tcl > $(basename $(1)).log 2>&1

spare-clock:
	mkdir -p $(SPARE_CLOCK_DIR)
	$(call spare_clock,$(SPARE_CLOCK_DIR)/leaves.txt,$(CLOCK_GATE_MASTERS)) || { cat $(SPARE_CLOCK_DIR)/leaves.txt; exit 1; }
	cat $(SPARE_CLOCK_DIR)/leaves.txt

spare-clock-negative:
	mkdir -p $(SPARE_CLOCK_DIR)
	status=0; $(call spare_clock,$(SPARE_CLOCK_DIR)/no_gates.txt,sg13g2_lgcp_*) || status=$$?; test $$status -eq 1
	grep -q '^no leaf is behind a gate of sg13g2_lgcp_\*' $(SPARE_CLOCK_DIR)/no_gates.txt
	grep -q '^verdict FAIL' $(SPARE_CLOCK_DIR)/no_gates.txt
	@echo "spare clock report failed on a gate master that the layout lacks, as expected"

# ELECTROMIGRATION
# Supply segment and via currents of a sign-off run that has the power and ir checks, held to
# half of the technology LEF's DC limit at 1.25 times workload power.
.PHONY: check-em check-em-negative

EM_RUN ?= $(CHECK_DIR)/signoff
EM_DIR = $(CHECK_DIR)/em
# Release 2.0 holds the worst item to 80% of the limit (a goal of the release, not the rule's limit).
EM_GOAL_PERCENT = 80
check_em = python3 scripts/check_em.py $(1) --config $(SIGNOFF_CONFIG) --variant $(VARIANT) --lef $(TECH_LEF) \
  --def $(EM_RUN)/layout/final.def --goal-percent $(EM_GOAL_PERCENT) --report $(2)

check-em:
	mkdir -p $(EM_DIR)
	$(call check_em,$(EM_RUN),$(EM_DIR)/report.txt)

# Each faulty copy of the run must fail for its own reason: the largest current of one net
# times 100 must add items over the limit, and a row on an unknown layer and a missing csv
# must stop the check. Files that a copy leaves as they are stay links to the run.
EM_NEGATIVE_DIR = $(EM_DIR)/negative
em_copy = rm -rf $(1) && mkdir -p $(1)/ir && ln -s $(abspath $(EM_RUN))/report.json $(1)/ && \
  ln -s $(abspath $(wildcard $(EM_RUN)/ir/*.current.csv)) $(1)/ir/
EM_FIRST_CSV = $(firstword $(wildcard $(EM_RUN)/ir/*.current.csv))

check-em-negative:
	mkdir -p $(EM_NEGATIVE_DIR)
	status=0; $(call check_em,$(EM_RUN),$(EM_NEGATIVE_DIR)/run.txt) || status=$$?; \
	  test $$status -le 1
	$(call em_copy,$(EM_NEGATIVE_DIR)/current)
	rm $(EM_NEGATIVE_DIR)/current/ir/$(notdir $(EM_FIRST_CSV))
	line=$$(awk -F, 'NR > 1 { value = $$7 < 0 ? -$$7 : $$7; if (value > top) { top = value; line = NR } } \
	  END { print line }' $(EM_FIRST_CSV)); \
	awk -F, -v OFS=, -v line=$$line 'NR == line { $$7 = $$7 * 100 } { print }' $(EM_FIRST_CSV) \
	  > $(EM_NEGATIVE_DIR)/current/ir/$(notdir $(EM_FIRST_CSV))
	status=0; $(call check_em,$(EM_NEGATIVE_DIR)/current,$(EM_NEGATIVE_DIR)/current.txt) || status=$$?; \
	  test $$status -eq 1
	test $$(wc -l < $(EM_NEGATIVE_DIR)/current.over.txt) -gt $$(wc -l < $(EM_NEGATIVE_DIR)/run.over.txt)
	$(call em_copy,$(EM_NEGATIVE_DIR)/layer)
	rm $(EM_NEGATIVE_DIR)/layer/ir/$(notdir $(EM_FIRST_CSV))
	sed '2s/^[^,]*/Metal9/' $(EM_FIRST_CSV) > $(EM_NEGATIVE_DIR)/layer/ir/$(notdir $(EM_FIRST_CSV))
	status=0; $(call check_em,$(EM_NEGATIVE_DIR)/layer,$(EM_NEGATIVE_DIR)/layer.txt) || status=$$?; \
	  test $$status -eq 2
	grep -q 'unknown layer Metal9' $(EM_NEGATIVE_DIR)/layer.txt
	$(call em_copy,$(EM_NEGATIVE_DIR)/missing)
	rm $(EM_NEGATIVE_DIR)/missing/ir/$(notdir $(EM_FIRST_CSV))
	status=0; $(call check_em,$(EM_NEGATIVE_DIR)/missing,$(EM_NEGATIVE_DIR)/missing.txt) || status=$$?; \
	  test $$status -eq 2
	grep -q 'current.csv is missing' $(EM_NEGATIVE_DIR)/missing.txt
	status=0; python3 scripts/check_em.py $(EM_RUN) --config $(SIGNOFF_CONFIG) --variant $(VARIANT) --lef $(TECH_LEF) --def $(EM_RUN)/layout/final.def \
	  --goal-percent 1 --report $(EM_NEGATIVE_DIR)/goal.txt || status=$$?; test $$status -eq 1
	grep -q '^EM FAIL: worst item .* above the goal of 1.0%$$' $(EM_NEGATIVE_DIR)/goal.txt
	@echo "electromigration check failed on each faulty input, as expected"
