# EXTRA DRC RULES
# The kit's extra rules are left out of whole runs at this size, as sign-off does at a release.
# This runs sign-off's drc check alone with them on, from a copy of the configuration in the build
# folder, and takes about three hours on the extra rules' single cores.
.PHONY: drc-extra
.SECONDEXPANSION:

DRC_EXTRA_CONFIG = $(BUILD)/drc-extra/$(TOP).toml

drc-extra: $$(FINAL_GDS)
	mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) -j 4 --only drc --out $(CHECK_DIR)/drc-extra 2>&1 | tee $(CHECK_DIR)/drc-extra.log
	grep -q '^PASS  drc ' $(CHECK_DIR)/drc-extra.log
