# WIDE-MEMORY DERIVATIVE
# Its RTL is a copy with ECO 1's patch, release 1.7's and then its own, so that the frozen sources still
# build release 1.2's floorplan. The copy's design description names its files, and its list differs from
# the released one.
# widemem/bench.patch gives the copy's bench three additions, which a reference copy of release 1.7 takes
# too: every report word is printed as it is taken, for the comparison with release 1.7's words, a run
# with bubbles always has one right after a symbol's third beat, which the random bubbles seldom reach, and
# +then=NAME lets a run go on with another case after its own. The one_antenna run goes on with
# antenna_mix, whose symbols of different antenna counts follow each other with no gap.
WIDEMEM_DIR ?= build/widemem
WIDEMEM_SOURCE = $(WIDEMEM_DIR)/source
# The copy's RTL list is the released one with the two new memory wrappers in place of the old ones, so that
# it is known before the copy exists. The copy's rule fails if its description lists other files.
WIDEMEM_RTL_LIST = $(subst rtl/cpm_sram_128x64.sv,rtl/cpm_regfile_128x64.sv,$(subst rtl/cpm_sram_256x128.sv,rtl/cpm_sram_256x256.sv,$(RTL_FILES)))
WIDEMEM_RTL_FILES = $(addprefix $(WIDEMEM_SOURCE)/,$(WIDEMEM_RTL_LIST))

widemem_source_inputs = eco/eco1.patch release17/release17.patch widemem/widemem.patch widemem/bench.patch eco/point_copy.py design.json \
	$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)) $(sort $(wildcard tests/cases/*/*.hex))

.PHONY: widemem-source
widemem-source: $(WIDEMEM_DIR)/source.sha

$(WIDEMEM_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(widemem_$*_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's own hash is its content, so that the steps after it follow what the patches made.
$(WIDEMEM_DIR)/source.sha: $(WIDEMEM_DIR)/source.hash
	rm -rf $(WIDEMEM_SOURCE) && mkdir -p $(WIDEMEM_SOURCE)
	cp -r rtl tb model design.json $(WIDEMEM_SOURCE)/
	mkdir -p $(WIDEMEM_SOURCE)/tests && cp -r tests/cases $(WIDEMEM_SOURCE)/tests/
	patch -d $(WIDEMEM_SOURCE) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch
	patch -d $(WIDEMEM_SOURCE) -p1 --quiet --no-backup-if-mismatch < release17/release17.patch
	patch -d $(WIDEMEM_SOURCE) -p1 --quiet --no-backup-if-mismatch < widemem/widemem.patch
	patch -d $(WIDEMEM_SOURCE) -p1 --quiet --no-backup-if-mismatch < widemem/bench.patch
	python3 eco/point_copy.py $(WIDEMEM_SOURCE)
	@test "$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(WIDEMEM_SOURCE)/design.json)" \
		= "$(WIDEMEM_RTL_FILES)" || { echo "widemem: the copy's description lists other RTL files"; exit 1; }
	(cd $(WIDEMEM_SOURCE) && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum) > $@

# LAYOUT
# make widemem builds the derivative through its ECO stage's GDS in build/flow_widemem. widemem-layout leaves
# out the copy of the RTL and release 1.2's floorplan, which must be there, so that it can run beside other
# layouts.
WIDEMEM_FLOW = build/flow_widemem
WIDEMEM_CONFIG = signoff/archerfish_cpm_widemem.toml
WIDEMEM_SIGNOFF_DIR = build/signoff/archerfish_cpm_widemem
WIDEMEM_POWER_DIR = build/checks/widemem/power
WIDEMEM_MASTERS = fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64
WIDEMEM_CHECKS = DERIVATIVE=widemem CHECKS_DIR=build/checks/widemem POWER_DIR=$(WIDEMEM_POWER_DIR) \
	XPROP_DESIGN="$(WIDEMEM_RTL_FILES) $(sort $(wildcard tb/models/*.v))"
.PHONY: widemem widemem-layout widemem-place equivalence-widemem
widemem: widemem-source floorplan
	$(MAKE) --no-print-directory widemem-layout

widemem-layout:
	$(MAKE) --no-print-directory DERIVATIVE=widemem layout

widemem-place: widemem-source floorplan
	$(MAKE) --no-print-directory DERIVATIVE=widemem place

# The routed netlist against the copy's RTL, as release 1.2's is proved against its own.
equivalence-widemem:
	$(MAKE) --no-print-directory DERIVATIVE=widemem equivalence EQUIVALENCE_DIR=build/eq_widemem \
		EQUIVALENCE_RTL="$(WIDEMEM_RTL_FILES)" EQUIVALENCE_MASTERS="$(WIDEMEM_MASTERS)"

# RELEASE 1.7'S REPORT WORDS
# Release 1.7's RTL with the same bench additions, run through sign-off's bench alone, gives the words that
# the derivative's must equal. Its configuration is that of release 1.7 at 1.5 GHz, written with this
# copy's description in its place.
WIDEMEM_REFERENCE_DIR = $(WIDEMEM_DIR)/reference
WIDEMEM_REFERENCE_SOURCE = $(WIDEMEM_REFERENCE_DIR)/source
WIDEMEM_REFERENCE_CONFIG = $(WIDEMEM_REFERENCE_DIR)/release_1.7.toml
WIDEMEM_REFERENCE_WORDS = $(WIDEMEM_REFERENCE_DIR)/bench
widemem_reference_inputs = $(filter-out widemem/widemem.patch,$(widemem_source_inputs)) $(MAIN_CONFIG) \
	widemem/widemem.mk

$(WIDEMEM_REFERENCE_DIR)/source.sha: $(WIDEMEM_DIR)/reference.hash
	rm -rf $(WIDEMEM_REFERENCE_DIR) && mkdir -p $(WIDEMEM_REFERENCE_SOURCE)
	cp -r rtl tb model design.json $(WIDEMEM_REFERENCE_SOURCE)/
	mkdir -p $(WIDEMEM_REFERENCE_SOURCE)/tests && cp -r tests/cases $(WIDEMEM_REFERENCE_SOURCE)/tests/
	patch -d $(WIDEMEM_REFERENCE_SOURCE) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch
	patch -d $(WIDEMEM_REFERENCE_SOURCE) -p1 --quiet --no-backup-if-mismatch < release17/release17.patch
	patch -d $(WIDEMEM_REFERENCE_SOURCE) -p1 --quiet --no-backup-if-mismatch < widemem/bench.patch
	python3 eco/point_copy.py $(WIDEMEM_REFERENCE_SOURCE)
	grep -q '^design = "$(MAIN_FLOW)/design.json"$$' $(MAIN_CONFIG) || \
		{ echo "widemem: $(MAIN_CONFIG) does not name release 1.7's description"; exit 1; }
	sed 's|^design = .*|design = "$(WIDEMEM_REFERENCE_SOURCE)/design.json"|' $(MAIN_CONFIG) \
		> $(WIDEMEM_REFERENCE_CONFIG)
	(cd $(WIDEMEM_REFERENCE_SOURCE) && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum) > $@

.PHONY: widemem-reference-words
widemem-reference-words: $(WIDEMEM_REFERENCE_DIR)/source.sha
	signoff run $(WIDEMEM_REFERENCE_CONFIG) --only design,bench --out $(WIDEMEM_REFERENCE_WORDS)
