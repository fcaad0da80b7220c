# ECO 1
# The patched design is a copy under ECO_DIR, so that the frozen sources still build release 1.2. Each step
# keeps a hash of its inputs' content, as the layout's stages do, and is redone only when that changes.
ECO_DIR ?= build/eco1
ECO_SOURCE = $(ECO_DIR)/source
ECO_FLOW = $(ECO_DIR)/flow
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SPARES = INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
	AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R

eco_source_inputs = eco/eco1.patch eco/point_copy.py design.json $(RTL_FILES) tb/archerfish_cpm_tb.sv \
	$(wildcard tb/models/*.v) model/cpm_model.py model/gen_cases.py $(sort $(wildcard tests/cases/*/*.hex))
eco_synth_inputs = $(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc
eco_difference_inputs = eco/difference.sv tools/difference.tcl
eco_layout_inputs = $(FLOW_DIR)/final/archerfish_cpm.odb $(ECO_DIR)/difference/eco1_difference.v eco/eco1.tcl \
	flow/common.tcl tools/hooks/estimates.tcl constraints/func.sdc constraints/layout.sdc

.PHONY: eco eco-source eco-synth eco-base
eco-base: $(FLOW_DIR)/final/archerfish_cpm.def
	sha256sum $< > eco/release_1.2.sha256

eco: $(ECO_FLOW)/final/archerfish_cpm.gds $(ECO_DIR)/synth/archerfish_cpm.v
eco-source: $(ECO_DIR)/source.sha
eco-synth: $(ECO_DIR)/synth/archerfish_cpm.v

$(ECO_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_$*_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth.hash: $(ECO_DIR)/source.sha
$(ECO_DIR)/layout.hash: $(FLOW_DIR)/final/archerfish_cpm.def $(ECO_DIR)/difference/eco1_difference.v

# The copy's own hash is its content, so that the steps after it follow what the patch made.
$(ECO_DIR)/source.sha: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	mkdir -p $(ECO_SOURCE)/tests && cp -r tests/cases $(ECO_SOURCE)/tests/
	patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch
	python3 eco/point_copy.py $(ECO_SOURCE)
	cd $(ECO_SOURCE) && find . -type f | sort | xargs sha256sum | sha256sum > ../source.sha

$(ECO_DIR)/synth/archerfish_cpm.v: $(ECO_DIR)/synth.hash
	mkdir -p $(@D)
	$(SYNTHESIZE) $(ECO_DIR)/synth $(LANES) constraints/func.sdc $(ECO_RTL_FILES) > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

$(ECO_DIR)/difference/eco1_difference.v: $(ECO_DIR)/difference.hash
	mkdir -p $(@D)
	$(SYNTHESIZE_DIFFERENCE) $@ eco/difference.sv eco1_difference "$(ECO_SPARES)" > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }

# ECO 1 starts from release 1.2's routed layout as released, whose DEF hash eco/release_1.2.sha256 holds.
# make eco-base writes that file from the layout in FLOW_DIR, for a new base release only.
$(ECO_FLOW)/final/archerfish_cpm.def: $(ECO_DIR)/layout.hash
	@test "$$(sha256sum < $(FLOW_DIR)/final/archerfish_cpm.def | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/release_1.2.sha256)" || \
		{ echo "eco1: $(FLOW_DIR)/final/archerfish_cpm.def is not release 1.2's layout"; exit 1; }
	mkdir -p $(@D)
	FLOW_DIR=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/final ECO_DIFFERENCE=$(ECO_DIR)/difference/eco1_difference.v \
		$(LAYOUT) -log $(@D)/eco1.log eco/eco1.tcl > /dev/null
	grep '^eco1:' $(@D)/eco1.log

$(ECO_FLOW)/final/archerfish_cpm.gds: $(ECO_FLOW)/final/archerfish_cpm.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ > $(ECO_FLOW)/final/gds.log 2>&1

# The ECO stage meets a difference that drops the present next state and ties one input low: the cone
# that fed the flop must be freed level by level and tied off, with no cell moved.
.PHONY: check-eco-cases
check-eco-cases: $(FLOW_DIR)/final/archerfish_cpm.def
	@rm -rf $(CHECKS_DIR)/selftest/eco_frees && mkdir -p $(CHECKS_DIR)/selftest/eco_frees/final
	@$(EXPECT) --name eco_frees --prints "eco1: 8 cells freed" -- env FLOW_DIR=$(CHECKS_DIR)/selftest/eco_frees \
		ECO_START=$(FLOW_DIR)/final ECO_DIFFERENCE=tests/cases/eco/frees_difference.v \
		$(LAYOUT) -log $(CHECKS_DIR)/selftest/eco_frees/final/eco1.log eco/eco1.tcl
