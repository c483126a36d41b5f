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
	signoff run $(DRC_EXTRA_CONFIG) -j 4 --only drc --out $(DRC_EXTRA_OUT) 2>&1 | tee $(DRC_EXTRA_OUT).log
	grep -q '^PASS  drc ' $(DRC_EXTRA_OUT).log
