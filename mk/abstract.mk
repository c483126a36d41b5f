# ABSTRACT COMPATIBILITY WITH RELEASE 2.0
# Release 3.0 is a drop-in for release 2.0, so its abstract must keep release 2.0's outline, pin
# names, directions, layers, shapes and supply ports. Obstructions and antenna figures may differ.
.PHONY: abstract-compat abstract-compat-committed abstract-compat-negative

ABSTRACT_COMMIT = f0e1bd1
ABSTRACT_BUILT ?= $(BUILD)/views/$(TOP).lef
ABSTRACT_DIR = $(CHECK_DIR)/abstract-compat
ABSTRACT_REFERENCE = $(ABSTRACT_DIR)/release_2.0.lef

# $(1) commit
abstract_commit = git cat-file -e $(1)^{commit} 2>/dev/null || \
  { echo "error: commit $(1) of release 2.0 is not in this clone"; exit 1; }

define abstract_reference
	mkdir -p $(ABSTRACT_DIR)
	$(call abstract_commit,$(ABSTRACT_COMMIT))
	git show $(ABSTRACT_COMMIT):views/$(TOP).lef > $(ABSTRACT_REFERENCE)
endef

# $(1) abstract
compare_abstract = python3 scripts/compare_abstract.py --macro $(TOP) $(ABSTRACT_REFERENCE) $(1)

# The built abstract is not a prerequisite, so that the check never starts the layout.
abstract-compat:
	@test -f $(ABSTRACT_BUILT) || { echo "error: $(ABSTRACT_BUILT) is missing, and make views builds it from a layout"; exit 1; }
	$(abstract_reference)
	$(call compare_abstract,$(ABSTRACT_BUILT)) | tee $(ABSTRACT_DIR)/report.txt

abstract-compat-committed:
	$(abstract_reference)
	$(call compare_abstract,views/$(TOP).lef) | tee $(ABSTRACT_DIR)/committed.txt

# NEGATIVE CASES
# Faulty copies of the reference: one signal pin moved along its edge, one renamed, one supply
# port taken out and a wider outline must each fail with their own lines. A copy with other
# obstructions and antenna figures must pass, and a garbled line, a missing file and a missing
# commit must stop the check.
ABSTRACT_NEGATIVE_DIR = $(ABSTRACT_DIR)/negative
ABSTRACT_MOVED_PIN = s_axis_tdata[3]
ABSTRACT_RENAMED_PIN = m_axis_tlast
ABSTRACT_SUPPLY_PIN = VSS
grep_pin = $(subst [,\[,$(1))

# $(1) copy, $(2) exit status that the copy must give
define abstract_fault
	status=0; $(call compare_abstract,$(ABSTRACT_NEGATIVE_DIR)/$(1).lef) > $(ABSTRACT_NEGATIVE_DIR)/$(1).txt || status=$$?; \
	  grep '^FAIL\|^error' $(ABSTRACT_NEGATIVE_DIR)/$(1).txt || true; test $$status -eq $(2)
endef

abstract-compat-negative:
	$(abstract_reference)
	mkdir -p $(ABSTRACT_NEGATIVE_DIR)
	rm -f $(ABSTRACT_NEGATIVE_DIR)/*
	awk -v pin='$(ABSTRACT_MOVED_PIN)' '$$1 == "PIN" { inside = $$2 == pin } inside && $$1 == "RECT" { $$3 += 4.2; $$5 += 4.2 } { print }' \
	  $(ABSTRACT_REFERENCE) > $(ABSTRACT_NEGATIVE_DIR)/moved.lef
	test $$(diff $(ABSTRACT_REFERENCE) $(ABSTRACT_NEGATIVE_DIR)/moved.lef | grep -c '^>') -eq 1
	$(call abstract_fault,moved,1)
	grep -q '^FAIL moved pin $(call grep_pin,$(ABSTRACT_MOVED_PIN)): reference Metal3 RECT .*, new Metal3 RECT ' $(ABSTRACT_NEGATIVE_DIR)/moved.txt
	test $$(grep -c '^FAIL' $(ABSTRACT_NEGATIVE_DIR)/moved.txt) -eq 1
	sed -E 's/^(  (PIN|END) )$(ABSTRACT_RENAMED_PIN)$$/\1$(ABSTRACT_RENAMED_PIN)_renamed/' $(ABSTRACT_REFERENCE) \
	  > $(ABSTRACT_NEGATIVE_DIR)/renamed.lef
	test $$(diff $(ABSTRACT_REFERENCE) $(ABSTRACT_NEGATIVE_DIR)/renamed.lef | grep -c '^>') -eq 2
	$(call abstract_fault,renamed,1)
	grep -q '^FAIL missing pin $(ABSTRACT_RENAMED_PIN): ' $(ABSTRACT_NEGATIVE_DIR)/renamed.txt
	grep -q '^FAIL extra pin $(ABSTRACT_RENAMED_PIN)_renamed: ' $(ABSTRACT_NEGATIVE_DIR)/renamed.txt
	test $$(grep -c '^FAIL' $(ABSTRACT_NEGATIVE_DIR)/renamed.txt) -eq 2
	awk -v pin=$(ABSTRACT_SUPPLY_PIN) '$$1 == "PIN" { inside = $$2 == pin; ports = 0 } \
	  inside && $$1 == "PORT" && ++ports == 3 { skip = 1 } !skip { print } skip && $$1 == "END" { skip = 0 }' \
	  $(ABSTRACT_REFERENCE) > $(ABSTRACT_NEGATIVE_DIR)/supply.lef
	test $$(diff $(ABSTRACT_REFERENCE) $(ABSTRACT_NEGATIVE_DIR)/supply.lef | grep -c '^<') -eq 4
	$(call abstract_fault,supply,1)
	grep -q '^FAIL missing supply port $(ABSTRACT_SUPPLY_PIN): TopMetal1 RECT ' $(ABSTRACT_NEGATIVE_DIR)/supply.txt
	test $$(grep -c '^FAIL' $(ABSTRACT_NEGATIVE_DIR)/supply.txt) -eq 1
	awk '$$1 == "SIZE" { $$2 += 5.04 } { print }' $(ABSTRACT_REFERENCE) > $(ABSTRACT_NEGATIVE_DIR)/size.lef
	test $$(diff $(ABSTRACT_REFERENCE) $(ABSTRACT_NEGATIVE_DIR)/size.lef | grep -c '^>') -eq 1
	$(call abstract_fault,size,1)
	grep -q '^FAIL outline size: reference [0-9.]* BY [0-9.]*, new [0-9.]* BY [0-9.]*$$' $(ABSTRACT_NEGATIVE_DIR)/size.txt
	test $$(grep -c '^FAIL' $(ABSTRACT_NEGATIVE_DIR)/size.txt) -eq 1
	awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "RECT" { $$5 /= 2 } $$1 == "ANTENNAMAXCUTCAR" { next } \
	  $$1 ~ /^ANTENNA/ && $$2 ~ /^[0-9.]+$$/ { $$2 *= 2 } { print }' $(ABSTRACT_REFERENCE) > $(ABSTRACT_NEGATIVE_DIR)/ignored.lef
	test $$(diff $(ABSTRACT_REFERENCE) $(ABSTRACT_NEGATIVE_DIR)/ignored.lef | grep '^[<>]' | grep -vc 'ANTENNA') -eq 12
	$(call abstract_fault,ignored,0)
	grep -q '^verdict PASS' $(ABSTRACT_NEGATIVE_DIR)/ignored.txt
	sed '0,/^    DIRECTION INPUT ;$$/s//    DIRECTON INPUT ;/' $(ABSTRACT_REFERENCE) > $(ABSTRACT_NEGATIVE_DIR)/garbled.lef
	test $$(diff $(ABSTRACT_REFERENCE) $(ABSTRACT_NEGATIVE_DIR)/garbled.lef | grep -c '^>') -eq 1
	$(call abstract_fault,garbled,2)
	grep -q '^error: .* line [0-9]*: not understood in PIN [^ ]*: DIRECTON INPUT$$' $(ABSTRACT_NEGATIVE_DIR)/garbled.txt
	$(call abstract_fault,missing,2)
	grep -q '^error: .*No such file' $(ABSTRACT_NEGATIVE_DIR)/missing.txt
	status=0; ( $(call abstract_commit,0000000) ) > $(ABSTRACT_NEGATIVE_DIR)/commit.txt 2>&1 || status=$$?; \
	  test $$status -ne 0
	grep -q '^error: commit 0000000 of release 2.0 is not in this clone' $(ABSTRACT_NEGATIVE_DIR)/commit.txt
	@echo "abstract comparison failed on each faulty copy and passed the one with other obstructions and antenna figures, as expected"
