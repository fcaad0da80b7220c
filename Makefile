export FLOW_HOME ?= /opt/orfs/flow
export FLOW_ROOT := $(CURDIR)
export THREADS ?= 8

# GRADES
# Without GRADE, make builds release 1.2 from the frozen RTL in build/flow. Its floorplan is the slot that
# every later release keeps. GRADE=1500mhz builds release 1.7 (release17/release17.mk makes its copy of the
# RTL) at 1.5 GHz, and GRADE=1600mhz its 1.6 GHz grade, each in a folder of its own with its clocks in
# constraints/func_GRADE.sdc, on release 1.2's floorplan. The flow's scripts read GRADE where a setting
# differs.
#
# DERIVATIVE=rect builds release 1.7's logic at 1.5 GHz in the SoC derivative's rectangular slot, with a
# floorplan of its own, in build/flow_rect. ARRANGEMENT picks the macro arrangement of that floorplan.
#
# DERIVATIVE=widemem builds the wide-memory derivative from its own copy of the RTL in build/flow_widemem,
# in release 1.2's slot: its outline, pins, grid and bumps, with the macros in the arrangement that
# ARRANGEMENT picks (west or south). Its constraints name its own memories. A second arrangement can be
# kept beside the first with FLOW_DIR on the command line.
GRADE ?=
DERIVATIVE ?=
ARRANGEMENT ?= west
RELEASE_FLOW = build/flow
export GRADE DERIVATIVE
ifneq ($(GRADE),)
export FLOW_DIR := build/flow_$(GRADE)
FUNC_SDC = constraints/func_$(GRADE).sdc
SDC_INPUTS = constraints/func.sdc $(FUNC_SDC)
RELEASE_SLOT = 1
else ifeq ($(DERIVATIVE),widemem)
export FLOW_DIR := build/flow_$(DERIVATIVE)
FUNC_SDC = constraints/func_$(DERIVATIVE).sdc
SHIFT_SDC = constraints/shift_$(DERIVATIVE).sdc
SDC_INPUTS = constraints/func.sdc $(FUNC_SDC)
RELEASE_SLOT = 1
else ifneq ($(DERIVATIVE),)
export FLOW_DIR := build/flow_$(DERIVATIVE)
FUNC_SDC = constraints/func.sdc
SDC_INPUTS = constraints/func.sdc
else
export FLOW_DIR ?= $(RELEASE_FLOW)
FUNC_SDC = constraints/func.sdc
SDC_INPUTS = constraints/func.sdc
endif
SHIFT_SDC ?= constraints/shift.sdc
export SDC_FILE := $(CURDIR)/$(FUNC_SDC)
# Release 1.7 at 1.5 GHz keeps the block's own configuration and limits, which carry no suffix.
VARIANT = $(filter-out $(MAIN_NAME),$(GRADE))$(DERIVATIVE)
LIMITS = signoff/archerfish_cpm$(if $(VARIANT),_$(VARIANT)).limits.toml
SIGNOFF_CONFIG = signoff/archerfish_cpm$(if $(VARIANT),_$(VARIANT)).toml
export SYNC_PATTERN ?= *reset_sync*
# The finished layout is the final stage's, or the ECO stage's where a configuration has a swap list (see ECO
# ON THE ROUTED LAYOUT below). The wide-memory derivative has one.
ifeq ($(DERIVATIVE),widemem)
ECO_SWAPS = widemem/eco_swaps.txt
ECO_BASE = widemem/eco_base.sha256
endif
LAYOUT_STAGE = $(if $(ECO_SWAPS),eco,final)
export CORNER_STAGE_PATTERN ?= ^broadcast\.corner_
export GROUP_STAGE_PATTERN ?= ^broadcast\.group_\w+\[%d\]
LANES ?= 5

include tools/tools.mk
include tools/checks.mk
include checks/checks.mk
include tools/equivalence.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

.PHONY: synth floorplan place cts route final cells hold-causes hold-ends early picture handoff check-abstract-cases signoff clean FORCE
synth: $(FLOW_DIR)/synth/archerfish_cpm.v
floorplan: $(FLOW_DIR)/floorplan/archerfish_cpm.odb
place: $(FLOW_DIR)/place/archerfish_cpm.odb
cts: $(FLOW_DIR)/cts/archerfish_cpm.odb
route: $(FLOW_DIR)/route/archerfish_cpm.odb
final: $(FLOW_DIR)/final/archerfish_cpm.gds

# STAGE INPUTS
# Each stage keeps a hash of the content of its inputs, which is rewritten only when that content changes.
# A stage is therefore redone when its inputs change, not when they are merely rebuilt or touched.
synth_inputs = $(DESIGN_RTL_FILES) tools/synth.tcl $(SDC_INPUTS)
floorplan_inputs = $(FLOW_DIR)/synth/archerfish_cpm.v $(FLOORPLAN_SOURCE) flow/common.tcl tools/hooks/estimates.tcl flow/floorplan.py flow/floorplan.tcl \
	flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl flow/power_sources.py $(SDC_INPUTS)
place_inputs = $(FLOW_DIR)/floorplan/archerfish_cpm.odb flow/common.tcl tools/hooks/estimates.tcl flow/place.tcl flow/scan_stitch.tcl \
	flow/spare_cells.tcl \
	$(SDC_INPUTS)
cts_inputs = $(FLOW_DIR)/place/archerfish_cpm.odb flow/common.tcl tools/hooks/estimates.tcl flow/cts.tcl flow/sram_clock.tcl flow/clock_balance.tcl \
	flow/scan_order.tcl flow/scan_chains.tcl flow/scan_ends.tcl flow/port_registers.tcl \
	$(SDC_INPUTS) constraints/layout.sdc
route_inputs = $(FLOW_DIR)/cts/archerfish_cpm.odb flow/common.tcl tools/hooks/estimates.tcl flow/route.tcl $(SDC_INPUTS) \
	constraints/layout.sdc
final_inputs = $(FLOW_DIR)/route/archerfish_cpm.odb flow/common.tcl tools/hooks/estimates.tcl flow/final.tcl \
	tools/hooks/routed.tcl $(SDC_INPUTS) constraints/layout.sdc

$(FLOW_DIR)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; ( echo LANES=$(LANES); test -z "$(GRADE)" || echo GRADE=$(GRADE); \
		test -z "$(DERIVATIVE)" || echo DERIVATIVE=$(DERIVATIVE) ARRANGEMENT=$(ARRANGEMENT); sha256sum $($*_inputs) ) \
		| sha256sum > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW_DIR)/floorplan/inputs.sha: $(FLOW_DIR)/synth/archerfish_cpm.v
$(FLOW_DIR)/place/inputs.sha: $(FLOW_DIR)/floorplan/archerfish_cpm.odb
$(FLOW_DIR)/cts/inputs.sha: $(FLOW_DIR)/place/archerfish_cpm.odb
$(FLOW_DIR)/route/inputs.sha: $(FLOW_DIR)/cts/archerfish_cpm.odb
$(FLOW_DIR)/final/inputs.sha: $(FLOW_DIR)/route/archerfish_cpm.odb

# STAGES
$(FLOW_DIR)/synth/archerfish_cpm.v: $(FLOW_DIR)/synth/inputs.sha
	$(SYNTHESIZE) $(FLOW_DIR)/synth $(LANES) $(FUNC_SDC) $(DESIGN_RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	python3 flow/unit_area.py $@ > $(FLOW_DIR)/synth/units.txt

# A grade keeps release 1.2's outline, macro places, pins and grid, so it takes that floorplan's geometry
# in place of sizing one from its own netlist. The wide-memory derivative keeps that outline, pins and grid
# and places its own macros.
$(FLOW_DIR)/floorplan/archerfish_cpm.odb: $(FLOW_DIR)/floorplan/inputs.sha
ifneq ($(GRADE),)
	cp $(RELEASE_FLOW)/floorplan/geometry.tcl $(FLOW_DIR)/floorplan/geometry.tcl
	cp $(RELEASE_FLOW)/floorplan/geometry.txt $(FLOW_DIR)/floorplan/geometry.txt
else ifeq ($(DERIVATIVE),widemem)
	python3 flow/floorplan.py $(FLOW_DIR)/synth/archerfish_cpm.v $(FLOW_DIR)/floorplan/geometry.tcl --slot widemem \
		--arrangement $(ARRANGEMENT) --reference $(RELEASE_FLOW)/floorplan/geometry.tcl > $(FLOW_DIR)/floorplan/geometry.txt
	cat $(FLOW_DIR)/floorplan/geometry.txt
else
	python3 flow/floorplan.py $(FLOW_DIR)/synth/archerfish_cpm.v $(FLOW_DIR)/floorplan/geometry.tcl \
		$(if $(DERIVATIVE),--slot $(DERIVATIVE) --arrangement $(ARRANGEMENT)) | tee $(FLOW_DIR)/floorplan/geometry.txt
endif
ifneq ($(RELEASE_SLOT),)
	python3 flow/pin_copy.py $(RELEASE_FLOW)/floorplan/archerfish_cpm.def $(FLOW_DIR)/floorplan/release_pins.tcl
endif
	$(LAYOUT) -log $(FLOW_DIR)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null
ifneq ($(RELEASE_SLOT),)
	cd checks && python3 same_pins.py $(abspath $(RELEASE_FLOW)/floorplan/archerfish_cpm.def) \
		$(abspath $(FLOW_DIR)/floorplan/archerfish_cpm.def)
endif
	python3 flow/power_sources.py $(FLOW_DIR)/floorplan/archerfish_cpm.def $(FLOW_DIR)/floorplan/geometry.tcl \
		$(FLOW_DIR)/floorplan/power_sources.toml

$(FLOW_DIR)/place/archerfish_cpm.odb: $(FLOW_DIR)/place/inputs.sha
	$(LAYOUT) -log $(FLOW_DIR)/place/place.log flow/place.tcl > /dev/null

$(FLOW_DIR)/cts/archerfish_cpm.odb: $(FLOW_DIR)/cts/inputs.sha
	$(LAYOUT) -log $(FLOW_DIR)/cts/cts.log flow/cts.tcl > /dev/null

$(FLOW_DIR)/route/archerfish_cpm.odb: $(FLOW_DIR)/route/inputs.sha
	$(LAYOUT) -log $(FLOW_DIR)/route/route.log flow/route.tcl > /dev/null

$(FLOW_DIR)/final/archerfish_cpm.def: $(FLOW_DIR)/final/inputs.sha
	$(LAYOUT) -log $(FLOW_DIR)/final/final.log flow/final.tcl > /dev/null

$(FLOW_DIR)/final/archerfish_cpm.gds: $(FLOW_DIR)/final/archerfish_cpm.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ > $(FLOW_DIR)/final/gds.log 2>&1

# ECO ON THE ROUTED LAYOUT
# A configuration with a swap list is finished by the ECO stage: the final stage's layout, which must be the
# one that the list was written for, with the listed cells given masters of the same footprint and pins
# (flow/eco_swap.tcl), so that no place or wire changes; checks/eco_compare.py holds the stage's DEF to that.
# LAYOUT_STAGE is the stage whose layout is judged, handed off and pictured, and make layout builds it
# through GDS.
eco_inputs = $(FLOW_DIR)/final/archerfish_cpm.def flow/common.tcl tools/hooks/estimates.tcl flow/eco_swap.tcl \
	checks/eco_compare.py $(ECO_SWAPS) $(ECO_BASE) $(SDC_INPUTS) constraints/layout.sdc
.PHONY: layout
layout: $(FLOW_DIR)/$(LAYOUT_STAGE)/archerfish_cpm.gds

$(FLOW_DIR)/eco/inputs.sha: $(FLOW_DIR)/final/archerfish_cpm.def

$(FLOW_DIR)/eco/archerfish_cpm.def: $(FLOW_DIR)/eco/inputs.sha
	@test -n "$(ECO_SWAPS)" || { echo "eco: this configuration has no swap list"; exit 1; }
	@test "$$(sha256sum < $(FLOW_DIR)/final/archerfish_cpm.def | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(ECO_BASE))" || \
		{ echo "eco: $(FLOW_DIR)/final/archerfish_cpm.def is not the layout that $(ECO_SWAPS) was written for"; exit 1; }
	ECO_SWAPS=$(ECO_SWAPS) $(LAYOUT) -log $(FLOW_DIR)/eco/eco.log flow/eco_swap.tcl > /dev/null || \
		{ grep '^ECO' $(FLOW_DIR)/eco/eco.log; rm -f $@; exit 1; }
	grep '^ECO' $(FLOW_DIR)/eco/eco.log
	python3 checks/eco_compare.py $(FLOW_DIR)/final/archerfish_cpm.def $@ $(ECO_SWAPS) || { rm -f $@; exit 1; }

$(FLOW_DIR)/eco/archerfish_cpm.gds: $(FLOW_DIR)/eco/archerfish_cpm.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ > $(FLOW_DIR)/eco/gds.log 2>&1

# CHECKS AND VIEWS
# Placed cells of the routed block by unit, kind and leg, fill, tap and decap left out, and the hold buffers
# by the class of pin where they end. A tee would hide the scripts' exit codes, so each report is printed after it.
cells: $(FLOW_DIR)/final/archerfish_cpm.def
	cd flow && python3 cell_counts.py --netlist $(abspath $(FLOW_DIR)/final/archerfish_cpm.v) \
		--def $(abspath $<) --geometry $(abspath $(FLOW_DIR)/floorplan/geometry.tcl) > $(abspath $(FLOW_DIR)/final/cells.txt); \
		status=$$?; cat $(abspath $(FLOW_DIR)/final/cells.txt); exit $$status
	cd flow && python3 hold_buffers.py --netlist $(abspath $(FLOW_DIR)/final/archerfish_cpm.v) \
		--def $(abspath $<) --geometry $(abspath $(FLOW_DIR)/floorplan/geometry.tcl) \
		--data-pins $(abspath $(FLOW_DIR)/final/hold_data_pins.txt) > $(abspath $(FLOW_DIR)/final/hold_buffers.txt); \
		status=$$?; cat $(abspath $(FLOW_DIR)/final/hold_buffers.txt); exit $$status

# Hold paths into the functional data pins that the hold buffers reach, with their causes, at the fast corner.
hold-causes: cells
	HOLD_PINS=$(FLOW_DIR)/final/hold_data_pins.txt HOLD_REPORT=$(FLOW_DIR)/final/hold_causes.tsv \
		$(LAYOUT) -log $(FLOW_DIR)/final/hold_causes.log flow/hold_causes.tcl > /dev/null
	grep '^HOLD_CAUSES' $(FLOW_DIR)/final/hold_causes.log

# Worst hold at the macro inputs in func and at the scan inputs in shift, on extracted wires.
hold-ends: $(FLOW_DIR)/final/archerfish_cpm.def
	SDC_FILE=$(SDC_FILE) HOLD_ENDS=macro_inputs \
		$(LAYOUT) -log $(FLOW_DIR)/final/hold_ends_func.log flow/hold_ends.tcl > /dev/null
	SDC_FILE=$(CURDIR)/$(SHIFT_SDC) HOLD_ENDS=scan_inputs \
		$(LAYOUT) -log $(FLOW_DIR)/final/hold_ends_shift.log flow/hold_ends.tcl > /dev/null
	grep -h '^HOLD_ENDS\|^HOLD_MACRO' $(FLOW_DIR)/final/hold_ends_func.log $(FLOW_DIR)/final/hold_ends_shift.log

# The early sign-off run judges the constraints and taps on the placed layout.
early: $(FLOW_DIR)/place/archerfish_cpm.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/archerfish_cpm.def --out $(FLOW_DIR)/so_early

# The picture in doc/ is drawn from the routed layout's DEF and names the run given in PICTURE_RUN. The DEF
# is read as it stands and not made a prerequisite, because its stage rule would first rebuild every stage
# whose inputs changed since that layout was made. KLayout runs with -z, since text needs its GUI classes.
PICTURE_DEF = $(FLOW_DIR)/$(LAYOUT_STAGE)/archerfish_cpm.def
PICTURE_RUN ?= the layout in $(FLOW_DIR)
PICTURE_PNG ?= doc/layout.png
picture: flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture.py -rd def_file=$(PICTURE_DEF) -rd png=$(PICTURE_PNG) \
		-rd width=800 -rd run="$(PICTURE_RUN)"

# HAND-OFF VIEWS
# Each timing model is written in a session with its corner alone loaded, from constraints without the
# driving cells, which a model writer may count into every arc. The constraints of both modes are
# written out as read on the final layout, with the port budgets counted from its mean clock arrival.
# The views come from the layout in HANDOFF_FLOW, which make rebuilds only where it is the flow's own
# folder. The parasitics, power and IR come from the sign-off runs that judged that layout: the whole run
# for the parasitics, full load and IR, and the power runs for idle and partial load. The IR report goes
# first, because it fails unless the whole run judged this layout.
# make handoff writes the views of release 1.7 at 1.5 GHz to build/handoff, the 1.6 GHz grade's to
# build/handoff_1600mhz, the rectangular derivative's to build/handoff_rect and the wide-memory derivative's
# to build/handoff_widemem.
HANDOFF_DIR ?= build/handoff
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_SIGNOFF ?= $(SIGNOFF_DIR)
HANDOFF_POWER ?= $(POWER_DIR)
HANDOFF_LAYOUT = $(HANDOFF_FLOW)/$(LAYOUT_STAGE)/archerfish_cpm
HANDOFF_GEOMETRY ?= $(HANDOFF_FLOW)/floorplan/geometry.tcl
VIEW_CORNERS = slow typical fast
VIEW_MODES = func=$(FUNC_SDC) shift=$(SHIFT_SDC)
POWER_WORKLOADS = full_load=$(HANDOFF_SIGNOFF) idle=$(HANDOFF_POWER)/idle partial=$(HANDOFF_POWER)/partial

# The models are written and checked with the inputs of each gate timed one by one, as sign-off times them.
# Many AXI inputs reach two inputs of one gate, which the model writer would otherwise time as one edge, and
# on release 1.7 at 1.5 GHz that put the hold of 84 of them up to 11.7 ps above flat timing.
VIEW_SEPARATE_INPUTS = 1

.PHONY: handoff-views
handoff: main grade rect widemem
	$(MAKE) --no-print-directory handoff-views GRADE=$(MAIN_NAME) HANDOFF_SIGNOFF=$(SIGNOFF_DIR) HANDOFF_POWER=$(MAIN_POWER_DIR)
	$(MAKE) --no-print-directory handoff-views DERIVATIVE=widemem HANDOFF_DIR=build/handoff_widemem \
		HANDOFF_SIGNOFF=$(WIDEMEM_SIGNOFF_DIR) HANDOFF_POWER=$(WIDEMEM_POWER_DIR)
	$(MAKE) --no-print-directory handoff-views DERIVATIVE=rect HANDOFF_DIR=build/handoff_rect \
		HANDOFF_SIGNOFF=$(RECT_SIGNOFF_DIR) HANDOFF_POWER=$(RECT_POWER_DIR)
	$(MAKE) --no-print-directory handoff-views GRADE=$(GRADE_NAME) HANDOFF_DIR=build/handoff_$(GRADE_NAME) \
		HANDOFF_SIGNOFF=$(GRADE_SIGNOFF_DIR) HANDOFF_POWER=$(GRADE_POWER_DIR)

handoff-views: $(HANDOFF_LAYOUT).gds flow/views.tcl flow/abstract_check.py flow/strip_netlist.py checks/timing_model.py \
		checks/timing_model.tcl flow/power_report.tcl flow/power_report.py flow/ir_report.py
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work/power
	python3 flow/ir_report.py $(HANDOFF_SIGNOFF) --limits $(LIMITS) \
		--def $(HANDOFF_LAYOUT).def --out $(HANDOFF_DIR)/ir
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_LAYOUT).v $(HANDOFF_DIR)/
	python3 flow/strip_netlist.py $(HANDOFF_LAYOUT).v $(HANDOFF_DIR)/archerfish_cpm_logic.v
	for corner in $(VIEW_CORNERS); do \
		cp $(HANDOFF_SIGNOFF)/parasitics/$$(echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/').spef \
			$(HANDOFF_DIR)/archerfish_cpm_$$corner.spef || exit 1; \
	done

# views
	{ grep '^set \(core_period\|sram_macros\) ' $(FUNC_SDC); grep -v set_driving_cell constraints/func.sdc; } \
		> $(HANDOFF_DIR)/work/func_model.sdc
	for corner in $(VIEW_CORNERS); do \
		VIEW_DATABASE=$(HANDOFF_LAYOUT).odb VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF_DIR)/work/func_model.sdc \
		VIEW_PARASITICS=$(HANDOFF_DIR)/archerfish_cpm_$$corner.spef VIEW_LIBERTY=$(HANDOFF_DIR)/archerfish_cpm_$$corner.lib \
		VIEW_CONSTRAINTS= VIEW_ABSTRACT=$$(test $$corner = slow && echo $(HANDOFF_DIR)/archerfish_cpm.lef) \
		VIEW_SEPARATE_INPUTS=$(VIEW_SEPARATE_INPUTS) \
		$(LAYOUT) -log $(HANDOFF_DIR)/work/$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		VIEW_DATABASE=$(HANDOFF_LAYOUT).odb VIEW_CORNER=slow VIEW_SDC=$${mode#*=} \
		VIEW_PARASITICS=$(HANDOFF_DIR)/archerfish_cpm_slow.spef VIEW_LIBERTY= \
		VIEW_CONSTRAINTS=$(HANDOFF_DIR)/archerfish_cpm_$${mode%%=*}.sdc VIEW_ABSTRACT= \
		$(LAYOUT) -log $(HANDOFF_DIR)/work/$${mode%%=*}.log flow/views.tcl > /dev/null || exit 1; \
	done
	python3 flow/abstract_check.py $(HANDOFF_DIR)/archerfish_cpm.lef $(HANDOFF_GEOMETRY)

# timing models against the flat layout
	python3 checks/timing_model.py --model slow=$(HANDOFF_DIR)/archerfish_cpm_slow.lib \
		--model fast=$(HANDOFF_DIR)/archerfish_cpm_fast.lib --netlist $(HANDOFF_DIR)/archerfish_cpm.v \
		--spef slow=$(HANDOFF_DIR)/archerfish_cpm_slow.spef --spef fast=$(HANDOFF_DIR)/archerfish_cpm_fast.spef \
		--sdc $(HANDOFF_DIR)/work/func_model.sdc $(if $(VIEW_SEPARATE_INPUTS),--separate-inputs) \
		--layout-tool '$(CHECK_LAYOUT_TOOL)' --out $(HANDOFF_DIR)/work/timing_model \
		> $(HANDOFF_DIR)/timing_model.rpt; status=$$?; grep -v '^FIGURE' $(HANDOFF_DIR)/timing_model.rpt; exit $$status

# power reports
	for workload in $(POWER_WORKLOADS); do \
		POWER_DATABASE=$(HANDOFF_LAYOUT).odb POWER_RUN=$${workload#*=} POWER_SDC=$(FUNC_SDC) \
		POWER_OUT=$(HANDOFF_DIR)/work/power/$${workload%%=*} \
		$(LAYOUT) -log $(HANDOFF_DIR)/work/power/$${workload%%=*}.log flow/power_report.tcl > /dev/null || exit 1; \
	done
	python3 flow/power_report.py $(addprefix --run ,$(POWER_WORKLOADS)) --tables $(HANDOFF_DIR)/work/power \
		--limits $(LIMITS) --def $(HANDOFF_LAYOUT).def --out $(HANDOFF_DIR)/power

# The abstract check meets an abstract with an obstruction in the notch, which must fail it. In the
# rectangular slot it meets the L's abstract and one taller than the die, which must fail it too.
check-abstract-cases:
	@python3 checks/expect.py --name abstract_good -- python3 flow/abstract_check.py \
		tests/cases/handoff/good.lef tests/cases/handoff/geometry.tcl
	@python3 checks/expect.py --name abstract_notch --fails "CHECK abstract_notch FAIL: 1 shape lies in the notch" \
		-- python3 flow/abstract_check.py tests/cases/handoff/notch_obstruction.lef tests/cases/handoff/geometry.tcl
	@python3 checks/expect.py --name abstract_rect_good --prints "CHECK abstract_rectangle PASS" \
		-- python3 flow/abstract_check.py tests/cases/handoff/rect_good.lef tests/cases/handoff/rect_geometry.tcl
	@python3 checks/expect.py --name abstract_rect_l --fails "CHECK abstract_rectangle FAIL: no obstruction in the north-east part" \
		-- python3 flow/abstract_check.py tests/cases/handoff/good.lef tests/cases/handoff/rect_geometry.tcl
	@python3 checks/expect.py --name abstract_rect_tall --fails "CHECK abstract_outline FAIL: SIZE is (100.0, 90.0)" \
		-- python3 flow/abstract_check.py tests/cases/handoff/rect_tall.lef tests/cases/handoff/rect_geometry.tcl

# The timing-model check meets a model whose setup arc on est_valid was moved by 15 ps, which must fail it,
# and the same arc 0.4 ps to the safe side, which may pass, and 0.4 ps to the unsafe side, which must fail.
# Asked to time the inputs of each gate one by one where the layout tool has no step for it, it cannot run.
.PHONY: check-timing-model-cases
MODEL_CASES = tests/cases/handoff/timing_model
check-timing-model-cases:
	@python3 checks/expect.py --name timing_model_good -- python3 checks/timing_model.py \
		--model slow=$(MODEL_CASES)/good.lib --model fast=$(MODEL_CASES)/good.lib \
		--flat slow=$(MODEL_CASES)/flat.tsv --flat fast=$(MODEL_CASES)/flat.tsv
	@python3 checks/expect.py --name timing_model_arc_moved --fails "CHECK timing_model FAIL: slow: setup of est_valid" \
		-- python3 checks/timing_model.py --model slow=$(MODEL_CASES)/arc_moved.lib --model fast=$(MODEL_CASES)/good.lib \
		--flat slow=$(MODEL_CASES)/flat.tsv --flat fast=$(MODEL_CASES)/flat.tsv
	@python3 checks/expect.py --name timing_model_safe_side -- python3 checks/timing_model.py \
		--model slow=$(MODEL_CASES)/safe_side.lib --model fast=$(MODEL_CASES)/good.lib \
		--flat slow=$(MODEL_CASES)/flat.tsv --flat fast=$(MODEL_CASES)/flat.tsv
	@python3 checks/expect.py --name timing_model_unsafe_side --fails "CHECK timing_model FAIL: slow: setup of est_valid" \
		-- python3 checks/timing_model.py --model slow=$(MODEL_CASES)/unsafe_side.lib --model fast=$(MODEL_CASES)/good.lib \
		--flat slow=$(MODEL_CASES)/flat.tsv --flat fast=$(MODEL_CASES)/flat.tsv
	@LAYOUT_HOOKS=$(MODEL_CASES) python3 checks/expect.py --name timing_model_no_separate_inputs \
		--fails "CHECK timing_model FAIL: cannot run: --separate-inputs needs" -- python3 checks/timing_model.py \
		--model slow=$(MODEL_CASES)/good.lib --model fast=$(MODEL_CASES)/good.lib --separate-inputs \
		--layout-tool 'true {script}' --out $(SELFTEST_DIR)/timing_model_no_hook

# The whole sign-off run gives the full-load power; the idle and partial-load runs and the project's own
# checks follow on the same layout. Each whole run goes alone, since one takes up to 20 GB, and the power
# runs of the layout before it, which need little memory, go beside it. Every step runs, and the target
# fails if any of them failed.
# SIGNOFF_ARGS passes --release for a release, or --record after a change that moves the recorded figures.
SIGNOFF_DIR = build/signoff/archerfish_cpm
MAIN_POWER_DIR = build/checks/$(MAIN_NAME)/power
GRADE_SIGNOFF_DIR = build/signoff/archerfish_cpm_$(GRADE_NAME)
GRADE_POWER_DIR = build/checks/$(GRADE_NAME)/power
SIGNOFF_ARGS ?=
# Release 1.7's wide-memory derivative misses port skew by 0.05 ps and is not released (signoff/pending), so
# a release run gives it --record in place of --release, which writes its figures and lets it stay open.
WIDEMEM_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
MAIN_CHECKS = GRADE=$(MAIN_NAME) CHECKS_DIR=build/checks/$(MAIN_NAME) POWER_DIR=$(MAIN_POWER_DIR) \
	XPROP_DESIGN="$(RELEASE17_RTL_FILES) $(sort $(wildcard tb/models/*.v))"
GRADE_CHECKS = GRADE=$(GRADE_NAME) CHECKS_DIR=build/checks/$(GRADE_NAME) POWER_DIR=$(GRADE_POWER_DIR) \
	XPROP_DESIGN="$(RELEASE17_RTL_FILES) $(sort $(wildcard tb/models/*.v))"
RECT_SIGNOFF_DIR = build/signoff/archerfish_cpm_rect
RECT_POWER_DIR = build/checks/rect/power
RECT_CHECKS = DERIVATIVE=rect CHECKS_DIR=build/checks/rect POWER_DIR=$(RECT_POWER_DIR) \
	XPROP_DESIGN="$(RELEASE17_RTL_FILES) $(sort $(wildcard tb/models/*.v))"
signoff: main grade rect widemem
	@mkdir -p build/signoff; failed=0; \
	signoff run $(MAIN_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) || failed=1; \
	$(MAKE) --no-print-directory power-runs POWER_RUNS="idle partial" POWER_CONFIG=$(MAIN_CONFIG) \
		POWER_DIR=$(MAIN_POWER_DIR) > build/signoff/power_$(MAIN_NAME).log 2>&1 & \
	main_power=$$!; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF_DIR) || failed=1; \
	$(MAKE) --no-print-directory power-runs POWER_RUNS="idle partial" POWER_CONFIG=$(GRADE_CONFIG) \
		POWER_DIR=$(GRADE_POWER_DIR) > build/signoff/power_$(GRADE_NAME).log 2>&1 & \
	grade_power=$$!; \
	signoff run $(RECT_CONFIG) $(SIGNOFF_ARGS) --out $(RECT_SIGNOFF_DIR) || failed=1; \
	$(MAKE) --no-print-directory power-runs POWER_RUNS="idle partial" POWER_CONFIG=$(RECT_CONFIG) \
		POWER_DIR=$(RECT_POWER_DIR) > build/signoff/power_rect.log 2>&1 & \
	rect_power=$$!; \
	signoff run $(WIDEMEM_CONFIG) $(WIDEMEM_SIGNOFF_ARGS) --out $(WIDEMEM_SIGNOFF_DIR) || failed=1; \
	$(MAKE) --no-print-directory power-runs POWER_RUNS="idle partial" POWER_CONFIG=$(WIDEMEM_CONFIG) \
		POWER_DIR=$(WIDEMEM_POWER_DIR) > build/signoff/power_widemem.log 2>&1 & \
	widemem_power=$$!; \
	wait $$main_power || { failed=1; tail -20 build/signoff/power_$(MAIN_NAME).log; }; \
	echo "== release 1.7 checks"; \
	$(MAKE) --no-print-directory -k checks $(MAIN_CHECKS) POWER_FULL=$(SIGNOFF_DIR)/report.json || failed=1; \
	$(MAKE) --no-print-directory equivalence GRADE=$(MAIN_NAME) EQUIVALENCE_RTL="$(RELEASE17_RTL_FILES)" || failed=1; \
	wait $$grade_power || { failed=1; tail -20 build/signoff/power_$(GRADE_NAME).log; }; \
	echo "== $(GRADE_NAME) grade checks"; \
	$(MAKE) --no-print-directory -k checks $(GRADE_CHECKS) POWER_FULL=$(GRADE_SIGNOFF_DIR)/report.json || failed=1; \
	$(MAKE) --no-print-directory check-grade-pins || failed=1; \
	wait $$rect_power || { failed=1; tail -20 build/signoff/power_rect.log; }; \
	echo "== rectangular derivative checks"; \
	$(MAKE) --no-print-directory -k checks $(RECT_CHECKS) POWER_FULL=$(RECT_SIGNOFF_DIR)/report.json || failed=1; \
	wait $$widemem_power || { failed=1; tail -20 build/signoff/power_widemem.log; }; \
	echo "== wide-memory derivative checks"; \
	$(MAKE) --no-print-directory -k checks $(WIDEMEM_CHECKS) POWER_FULL=$(WIDEMEM_SIGNOFF_DIR)/report.json || failed=1; \
	$(MAKE) --no-print-directory equivalence-widemem || failed=1; \
	$(MAKE) --no-print-directory check-report-words || failed=1; \
	$(MAKE) --no-print-directory check-released-layouts || failed=1; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR)

include ci.mk
include eco/eco.mk
include release17/release17.mk
-include widemem/widemem.mk
-include widemem/checks.mk

# RELEASE 1.7 AT 1.5 AND 1.6 GHZ
# make main builds release 1.7 at 1.5 GHz, the main configuration, and make grade its 1.6 GHz grade, each
# through GDS with the description that its sign-off reads: release 1.7's copy's, with the grade's clocks.
# main-layout and grade-layout leave out release 1.2's floorplan and release 1.7's copy, which must be
# there, so that the two can run side by side.
MAIN_NAME = 1500mhz
MAIN_FLOW = build/flow_$(MAIN_NAME)
MAIN_CONFIG = signoff/archerfish_cpm.toml
GRADE_NAME = 1600mhz
GRADE_FLOW = build/flow_$(GRADE_NAME)
GRADE_CONFIG = signoff/archerfish_cpm_$(GRADE_NAME).toml
.PHONY: main main-layout grade grade-layout grade-gap check-grade-pins
main: floorplan release17-source
	$(MAKE) --no-print-directory main-layout

main-layout:
	$(MAKE) --no-print-directory GRADE=$(MAIN_NAME) final $(MAIN_FLOW)/design.json

grade: floorplan release17-source
	$(MAKE) --no-print-directory grade-layout

grade-layout:
	$(MAKE) --no-print-directory GRADE=$(GRADE_NAME) final $(GRADE_FLOW)/design.json

# Each grade's routed pins against release 1.2's floorplan, name by name: net, layer, shape, place and status.
check-grade-pins:
	for flow in $(MAIN_FLOW) $(GRADE_FLOW); do \
		(cd checks && python3 same_pins.py $(abspath $(RELEASE_FLOW)/floorplan/archerfish_cpm.def) \
			$(abspath .)/$$flow/final/archerfish_cpm.def) || exit 1; \
	done

build/flow_%/design.json: $(RELEASE17_DIR)/source.sha flow/grade_design.py constraints/func_%.sdc
	python3 flow/grade_design.py $(RELEASE17_SOURCE)/design.json $@ constraints/func_$*.sdc

# Release 1.3's routed layout timed with the grade's clocks, before anything is changed for the grade.
GAP_DIR = build/gap/release_1.3
grade-gap: eco
	mkdir -p $(GAP_DIR)
	FLOW_DIR=$(ECO_FLOW) SDC_FILE=$(CURDIR)/constraints/func_$(GRADE_NAME).sdc \
		GAP_DATABASE=$(ECO_FLOW)/final/archerfish_cpm.odb GAP_SPEF=$(ECO_FLOW)/final/archerfish_cpm.spef \
		GAP_OUT=$(GAP_DIR) $(LAYOUT) -log $(GAP_DIR)/timing_gap.log flow/timing_gap.tcl > /dev/null
	cd checks && python3 vt_mix.py $(abspath $(ECO_FLOW)/final/archerfish_cpm.v) > $(abspath $(GAP_DIR)/vt.txt)
	python3 flow/timing_gap.py $(GAP_DIR) --vt-report $(GAP_DIR)/vt.txt | tee $(GAP_DIR)/gap.txt

# RELEASED LAYOUTS
# A release run must rebuild every layout as released: the routed DEFs of release 1.7 at 1.5 GHz, its
# 1.6 GHz grade and the rectangular derivative, and the wide-memory derivative's ECO stage's DEF, against
# signoff/released_layouts.sha256.
.PHONY: check-released-layouts check-released-cases
check-released-layouts:
	python3 checks/layout_hashes.py signoff/released_layouts.sha256

check-released-cases:
	@python3 checks/expect.py --name released_layouts_good -- python3 checks/layout_hashes.py \
		tests/cases/layout_hashes/good.sha256 --root tests/cases/layout_hashes
	@python3 checks/expect.py --name released_layouts_changed \
		--fails "CHECK released_layouts FAIL: layout.def has 1493b783, released as 0493b783" \
		-- python3 checks/layout_hashes.py tests/cases/layout_hashes/changed.sha256 --root tests/cases/layout_hashes
	@python3 checks/expect.py --name released_layouts_missing --fails "CHECK released_layouts FAIL: cannot run" \
		-- python3 checks/layout_hashes.py tests/cases/layout_hashes/missing.sha256 --root tests/cases/layout_hashes

# THE RECTANGULAR DERIVATIVE
# make rect builds it through GDS in build/flow_rect. rect-layout leaves out release 1.7's copy of the RTL,
# which must be there, so that it can run beside other layouts.
RECT_FLOW = build/flow_rect
RECT_CONFIG = signoff/archerfish_cpm_rect.toml
.PHONY: rect rect-layout rect-place
rect: release17-source
	$(MAKE) --no-print-directory rect-layout

rect-layout:
	$(MAKE) --no-print-directory DERIVATIVE=rect final

rect-place: release17-source
	$(MAKE) --no-print-directory DERIVATIVE=rect place

# The placement study: global routing and the worst paths on a placed layout, a map of the gcells over
# capacity, and the distance from every memory to the registers on its inputs and outputs. STUDY_FLOW names
# the layout's folder, STUDY_OUT the study's. The map takes the size of every memory master that the placed
# layout holds.
STUDY_FLOW ?= $(RECT_FLOW)
STUDY_OUT ?= $(STUDY_FLOW)/study
STUDY_MACROS = $(sort $(shell awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {exit} \
	inside && $$1 == "-" && $$3 ~ /^fake/ {print $$3}' $(STUDY_FLOW)/place/archerfish_cpm.def))
MACRO_SIZES = $(foreach macro,$(STUDY_MACROS),--macro-size \
	$(macro)=$(shell awk '/^ *SIZE/ {print $$2 "x" $$4; exit}' $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef))
# The layout tool reads the wide-memory derivative's memories where the placed DEF holds them.
STUDY_DERIVATIVE = $(if $(filter fakeram7_256x256 fakeregfile_128x64,$(STUDY_MACROS)),widemem,$(DERIVATIVE))
.PHONY: placement-study
placement-study:
	@mkdir -p $(STUDY_OUT)
	DERIVATIVE=$(STUDY_DERIVATIVE) FLOW_DIR=$(STUDY_FLOW) STUDY_OUT=$(STUDY_OUT) \
		$(LAYOUT) -log $(STUDY_OUT).log flow/placement_study.tcl > /dev/null
	python3 flow/congestion_map.py --def $(STUDY_FLOW)/place/archerfish_cpm.def --congestion $(STUDY_OUT)/congestion.rpt \
		$(MACRO_SIZES) --png $(STUDY_OUT)/congestion.png
	grep -h 'GRT-0018\|GRT-9010\|GRT-9011' $(STUDY_OUT).log; cat $(STUDY_OUT)/summary.txt

# A grade's design and the rectangular derivative's are release 1.7's copy, and a grade's floorplan release
# 1.2's, which make builds first. The wide-memory derivative's design is its own copy, which
# widemem/widemem.mk makes, in release 1.2's slot.
ifeq ($(DERIVATIVE),widemem)
DESIGN_RTL_FILES = $(WIDEMEM_RTL_FILES)
$(FLOW_DIR)/synth/inputs.sha: $(WIDEMEM_DIR)/source.sha
else ifneq ($(DERIVATIVE),)
DESIGN_RTL_FILES = $(RELEASE17_RTL_FILES)
$(FLOW_DIR)/synth/inputs.sha: $(RELEASE17_DIR)/source.sha
else ifeq ($(GRADE),)
DESIGN_RTL_FILES = $(RTL_FILES)
else
DESIGN_RTL_FILES = $(RELEASE17_RTL_FILES)
$(FLOW_DIR)/synth/inputs.sha: $(RELEASE17_DIR)/source.sha
endif
ifneq ($(RELEASE_SLOT),)
FLOORPLAN_SOURCE = $(RELEASE_FLOW)/floorplan/geometry.tcl $(RELEASE_FLOW)/floorplan/archerfish_cpm.def flow/pin_copy.py \
	checks/same_pins.py
$(FLOW_DIR)/floorplan/inputs.sha: $(FLOORPLAN_SOURCE)
$(RELEASE_FLOW)/floorplan/geometry.tcl $(RELEASE_FLOW)/floorplan/archerfish_cpm.def:
	$(MAKE) --no-print-directory GRADE= DERIVATIVE= FLOW_DIR=$(RELEASE_FLOW) floorplan
else
FLOORPLAN_SOURCE =
endif
