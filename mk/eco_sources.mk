# ECO SOURCES
# Release 1.2 changes the RTL and the bench through the patches in eco/, applied to a copy in
# $(ECO_SRC), so that rtl/, model/, tb/ and tests/ still rebuild the release 1.1 database.
# designs/bsync_eco.json reads the copy, and signoff/eco.toml names that design.
.PHONY: eco-sources eco-bench eco-coverage eco-mutants eco-model-check eco-bench-negative

ECO_SRC = $(BUILD)/eco/src
ECO_SOURCE_DIRS = rtl model tb tests
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = designs/bsync_eco.json
ECO_CHECK_DIR = $(BUILD)/checks
ECO_SIGNOFF = signoff run $(SIGNOFF_CONFIG) -D variant=eco -j $(SIGNOFF_CORES)

# $(1) patch files, $(2) folder to patch. A patch that does not apply stops make.
apply_patches = $(foreach patch,$(1),patch -p1 --no-backup-if-mismatch -d $(2) < $(patch) &&) true

eco-sources: $(ECO_SRC)/patched

$(STAMPS)/eco-sources.sha256: FORCE
	$(call update_stamp,$(call files_in,$(ECO_SOURCE_DIRS)) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(STAMPS)/eco-sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(call apply_patches,$(ECO_PATCHES),$(ECO_SRC))
	touch $@

# BENCH, COVERAGE AND MUTANTS
eco-bench: $(ECO_CHECK_DIR)/eco-bench.passed

$(STAMPS)/eco-bench.sha256: $(ECO_SRC)/patched FORCE
	$(call update_stamp,$(call files_in,$(ECO_SRC) signoff) $(ECO_DESIGN),$(SIGNOFF_VERSION))

$(ECO_CHECK_DIR)/eco-bench.passed: $(STAMPS)/eco-bench.sha256
	rm -f $@
	mkdir -p $(ECO_CHECK_DIR)
	$(ECO_SIGNOFF) --out $(ECO_CHECK_DIR)/eco-bench --only lock,design,bench
	touch $@

eco-coverage: $(ECO_CHECK_DIR)/eco-coverage.passed

$(STAMPS)/eco-coverage.sha256: $(ECO_CHECK_DIR)/eco-bench.passed FORCE
	$(call update_stamp,$(call files_in,$(ECO_SRC) signoff) $(ECO_DESIGN),$(SIGNOFF_VERSION))

$(ECO_CHECK_DIR)/eco-coverage.passed: $(STAMPS)/eco-coverage.sha256
	rm -f $@
	mkdir -p $(ECO_CHECK_DIR)
	$(ECO_SIGNOFF) --out $(ECO_CHECK_DIR)/eco-coverage --only coverage
	touch $@

eco-mutants: $(ECO_CHECK_DIR)/eco-mutants.passed

$(STAMPS)/eco-mutants.sha256: $(ECO_CHECK_DIR)/eco-bench.passed FORCE
	$(call update_stamp,$(call files_in,$(ECO_SRC) signoff) $(ECO_DESIGN),$(SIGNOFF_VERSION))

$(ECO_CHECK_DIR)/eco-mutants.passed: $(STAMPS)/eco-mutants.sha256
	rm -f $@
	mkdir -p $(ECO_CHECK_DIR)
	$(ECO_SIGNOFF) --out $(ECO_CHECK_DIR)/eco-mutants --only mutants
	touch $@

# REFERENCE MODEL
eco-model-check: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/model/test_model.py

# FAULTY CLEAR
# The RTL patch with the clear's captured_data[4] term taken out must fail the bench. It runs in
# a copy of the checkout with its own build folder, so that the ECO sources here stay as they
# are. The copy has no lock check, since the locked files sit outside the checkout.
ECO_NEGATIVE_DIR = $(BUILD)/eco-negative
ECO_NEGATIVE_COPY = $(ECO_NEGATIVE_DIR)/checkout

eco-bench-negative:
	rm -rf $(ECO_NEGATIVE_DIR)
	mkdir -p $(ECO_NEGATIVE_COPY)
	rsync -a --exclude=/build --exclude=/.git ./ $(ECO_NEGATIVE_COPY)/
	sed 's/^+\( *\)&& captured_data\[4\];$$/+\1;/' eco/rtl.patch > $(ECO_NEGATIVE_COPY)/eco/rtl.patch
	! cmp -s eco/rtl.patch $(ECO_NEGATIVE_COPY)/eco/rtl.patch
	$(MAKE) --no-print-directory -C $(ECO_NEGATIVE_COPY) BUILD=build eco-sources
	! grep -q 'captured_data\[4\]' $(ECO_NEGATIVE_COPY)/build/eco/src/rtl/register_file.sv
	status=0; cd $(ECO_NEGATIVE_COPY) && signoff run $(SIGNOFF_CONFIG) -D variant=eco -j $(SIGNOFF_CORES) \
	  --out ../checks --only design,bench > ../signoff.log 2>&1 || status=$$?; test $$status -ne 0
	grep -E '^(PASS|FAIL|ERROR) ' $(ECO_NEGATIVE_DIR)/signoff.log
	grep -q '^PASS  design' $(ECO_NEGATIVE_DIR)/signoff.log
	grep -q '^FAIL  bench' $(ECO_NEGATIVE_DIR)/signoff.log
	grep -h '^ERROR\|^BENCH' $(ECO_NEGATIVE_DIR)/checks/bench/run.test=ring.log
	grep -q '^ERROR .*STATUS bit 4 reads 0 after accesses that do not clear it, expected 1$$' \
	  $(ECO_NEGATIVE_DIR)/checks/bench/run.test=ring.log
	@echo "bench failed on the clear without its data bit, as expected"
