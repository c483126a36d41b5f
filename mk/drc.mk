# EXTRA DRC RULES
# The kit's extra rules are left out of whole runs at this size, as sign-off does at a release.
# This runs sign-off's drc check alone with them on, from a copy of the configuration in the build
# folder, and takes about three hours on the extra rules' single cores.
.PHONY: drc-extra
.SECONDEXPANSION:

# The latch-up group (LU.c, LU.c1) alone took 10,797 s on the release 1.1 layout, and sign-off
# called time-out at its 180 minutes (drc-extra-4), so its time-outs are doubled.
DRC_PATIENCE = 2
DRC_EXTRA_CONFIG = $(BUILD)/drc-extra/$(TOP).toml
DRC_EXTRA_OUT = $(BUILD)/checks/drc-extra

drc-extra: $$(FINAL_GDS)
	mkdir -p $(dir $(DRC_EXTRA_CONFIG)) $(dir $(DRC_EXTRA_OUT))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1i patience = $(DRC_PATIENCE)' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) $(SIGNOFF_VARIANT) -j 4 --only drc --out $(DRC_EXTRA_OUT) 2>&1 | tee $(DRC_EXTRA_OUT).log
	grep -q '^PASS  drc ' $(DRC_EXTRA_OUT).log

# STRICTER ANTENNA DECK
# The kit's antenna deck counts a net as protected once any source or drain joins it, at whatever
# layer; the stricter reading of 'signoff help closing' (ihp-sg13g2) counts a diode only on the
# layers where it is already joined. The deck is edited at run time in the build folder from the
# kit's own file, never kept in the project, and each edit must have taken. The check passes with no
# marker; its faulty input is a copy of the GDS without the router's repair diodes (ANTENNA_*),
# which must give markers. Each run takes about half an hour on its own cores.
.PHONY: antenna-strict antenna-strict-negative
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_DIR = $(BUILD)/checks/antenna-strict
ANTENNA_STRICT_THREADS = 2
ANTENNA_STRICT_DECK = $(ANTENNA_STRICT_DIR)/strict.drc
# $(1) GDS, $(2) folder of the run
antenna_strict_run = mkdir -p $(2) && rm -f $(2)/antenna.lyrdb && \
  klayout -b -r $(ANTENNA_STRICT_DECK) -rd input=$(1) -rd topcell=$(TOP) -rd report=$(abspath $(2))/antenna.lyrdb \
    -rd threads=$(ANTENNA_STRICT_THREADS) > $(2)/klayout.log 2>&1 || { tail -20 $(2)/klayout.log; exit 2; }; \
  python3 scripts/antenna_strict.py count $(2)/antenna.lyrdb $(2)/klayout.log | tee $(2)/summary.txt; exit $${PIPESTATUS[0]}

$(ANTENNA_STRICT_DECK): $(ANTENNA_DECKS)/antenna.drc mk/drc.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	test $$(grep -c "put('has_diode', 0)" $@.tmp) -eq 1
	test $$(grep -c '{ "d" => diode, var =>' $@.tmp) -eq 1
	test $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.tmp) -eq 1
	test $$(grep -c "^ *script_dir = '$(ANTENNA_DECKS)'" $@.tmp) -eq 1
	mv $@.tmp $@

antenna-strict: $$(FINAL_GDS) $(ANTENNA_STRICT_DECK) scripts/antenna_strict.py
	@bash -c '$(call antenna_strict_run,$(FINAL_GDS),$(ANTENNA_STRICT_DIR)/block)'

antenna-strict-negative: $$(FINAL_GDS) $$(FINAL_DEF) $(ANTENNA_STRICT_DECK) scripts/antenna_strict.py
	mkdir -p $(ANTENNA_STRICT_DIR)/negative
	$(PYTHON_EXE) scripts/antenna_strict.py strip $(FINAL_GDS) $(FINAL_DEF) $(firstword $(filter %sg13g2_stdcell.lef,$(CELL_LEFS))) $(ANTENNA_STRICT_DIR)/negative/no_repair_diodes.gds
	@status=0; bash -c '$(call antenna_strict_run,$(ANTENNA_STRICT_DIR)/negative/no_repair_diodes.gds,$(ANTENNA_STRICT_DIR)/negative)' \
	  || status=$$?; test $$status -eq 1 && echo "the stricter deck found markers on the copy without repair diodes, as expected"
