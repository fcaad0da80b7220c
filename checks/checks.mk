# INPUTS
CHECKS_DIR ?= build/checks
FLOW_DIR ?= build/flow
CHECK_PLACED_DEF ?= $(FLOW_DIR)/place/archerfish_cpm.def
CHECK_CTS_DEF ?= $(FLOW_DIR)/cts/archerfish_cpm.def
CHECK_ROUTED_DEF ?= $(FLOW_DIR)/$(LAYOUT_STAGE)/archerfish_cpm.def
CHECK_SYNTH_NETLIST ?= $(FLOW_DIR)/synth/archerfish_cpm.v
CHECK_FINAL_NETLIST ?= $(FLOW_DIR)/$(LAYOUT_STAGE)/archerfish_cpm.v
POWER_DIR ?= $(CHECKS_DIR)/power
POWER_RUNS ?= full_load idle partial
POWER_FULL ?= $(POWER_DIR)/full_load/report.json
POWER_IDLE ?= $(POWER_DIR)/idle/report.json
POWER_PARTIAL ?= $(POWER_DIR)/partial/report.json
# A layout with the wide-memory derivative's memories keeps release 1.2's die, notch and pins, which the
# floorplan check reads from release 1.2's floorplan. Other layouts leave it unread.
CHECK_RELEASE_DEF ?= build/flow/floorplan/archerfish_cpm.def

# CHECKS
.PHONY: checks check-placed check-routed check-vt check-gating check-power power-runs check-clock-tree \
	check-scan-shift check-xprop check-spares check-selftest

checks: check-placed check-routed check-vt check-gating check-power check-clock-tree check-scan-shift check-xprop \
	check-spares

check-placed:
	python3 checks/floorplan_check.py $(CHECK_PLACED_DEF) --stage placed --netlist $(CHECK_SYNTH_NETLIST) \
		--release-def $(CHECK_RELEASE_DEF)

check-routed:
	python3 checks/floorplan_check.py $(CHECK_ROUTED_DEF) --stage routed --release-def $(CHECK_RELEASE_DEF)

check-vt:
	python3 checks/vt_mix.py $(CHECK_FINAL_NETLIST)

check-gating:
	python3 checks/clock_gating.py $(CHECK_FINAL_NETLIST)

check-power:
	python3 checks/power_ratio.py --full $(POWER_FULL) --idle $(POWER_IDLE) --partial $(POWER_PARTIAL)

# The sign-off power check measures one bench run, so each workload is a run of the project's configuration
# with its own workload variable. These runs take about 15 minutes each and go side by side.
POWER_CONFIG ?= signoff/archerfish_cpm.toml
power-runs:
	@mkdir -p $(POWER_DIR)
	@pids=""; for run in $(POWER_RUNS); do \
		signoff run $(POWER_CONFIG) --only power -D workload=$$run -j 4 --out $(POWER_DIR)/$$run \
			> $(POWER_DIR)/$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for run in $(POWER_RUNS); do tail -1 $(POWER_DIR)/$$run.log; done; \
	test $$failed -eq 0

check-clock-tree:
	python3 checks/clock_tree.py $(CHECK_ROUTED_DEF) --sdc $(FUNC_SDC) --layout-tool '$(CHECK_LAYOUT_TOOL)' --out $(CHECKS_DIR)/clock_tree

check-scan-shift:
	python3 checks/scan_shift.py $(CHECK_FINAL_NETLIST) --simulator '$(CHECK_SIMULATOR)' --out $(CHECKS_DIR)/scan_shift

# XPROP_DESIGN names other RTL and models than the design's, such as an ECO's patched copy.
XPROP_DESIGN ?=
check-xprop:
	python3 checks/xprop.py --simulator '$(CHECK_SIMULATOR)' --out $(CHECKS_DIR)/xprop $(if $(XPROP_DESIGN),--design $(XPROP_DESIGN))

# SPARES_ARGS takes --used for an ECO layout, whose spares may drive logic.
SPARES_ARGS ?=
check-spares:
	python3 checks/spare_cells.py $(CHECK_ROUTED_DEF) $(SPARES_ARGS)

# SELF-TEST
# Each check meets the inputs in tests/cases/checks/ that must fail it, with the reason it must give, and
# the ones that must pass. The broken scan netlists are made here from the stitched one. The hold-buffer
# count meets its cases in tests/cases/hold_buffers/, and its passing case must give each class's figure.
# The spare-cell cases are far smaller than the block, so all but the last lift the cap on their share.
# The rectangular slot's floorplan cases stand in a folder of their own with the geometry that selects it.
CASES := tests/cases/checks
SELFTEST_DIR := $(CHECKS_DIR)/selftest
EXPECT := python3 checks/expect.py
FLOORPLAN := python3 checks/floorplan_check.py --flow $(CASES)/flow_settings.tcl
RECT_CASES := $(CASES)/floorplan_rect
FLOORPLAN_RECT := $(FLOORPLAN) --geometry $(RECT_CASES)/geometry.tcl
HOLD_CASES := tests/cases/hold_buffers
SPARE_CASES := tests/cases/spares
HOLD_BUFFERS := python3 flow/hold_buffers.py --geometry $(HOLD_CASES)/geometry.tcl

check-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/scan_broken $(SELFTEST_DIR)/scan_stuck
	@status=0; \
	run() { "$$@" || status=1; }; \
	run $(EXPECT) --name floorplan_good -- $(FLOORPLAN) $(CASES)/floorplan/good.def; \
	run $(EXPECT) --name floorplan_notch_cell --fails "CHECK floorplan_notch FAIL: 1 component lies in the notch" \
		-- $(FLOORPLAN) $(CASES)/floorplan/notch_cell.def; \
	run $(EXPECT) --name floorplan_notch_open --fails "CHECK floorplan_notch FAIL: routing blockages on M5" \
		-- $(FLOORPLAN) $(CASES)/floorplan/notch_open_m5.def; \
	run $(EXPECT) --name floorplan_crowded_leg --fails "CHECK floorplan_utilization FAIL: standard cells fill 83" \
		-- $(FLOORPLAN) $(CASES)/floorplan/crowded_leg.def --only utilization; \
	run $(EXPECT) --name floorplan_keepout --fails "CHECK floorplan_keepouts FAIL: 1 cell sits within the keep-out" \
		-- $(FLOORPLAN) $(CASES)/floorplan/keepout.def; \
	run $(EXPECT) --name floorplan_est_pin --fails "CHECK floorplan_pins FAIL: 1 est_* pin is off" \
		-- $(FLOORPLAN) $(CASES)/floorplan/est_pin_south.def; \
	run $(EXPECT) --name floorplan_history --fails "CHECK floorplan_macros FAIL: the history column at x = 52.000" \
		-- $(FLOORPLAN) $(CASES)/floorplan/history_unpaired.def; \
	run $(EXPECT) --name floorplan_wire_m8 --fails "CHECK floorplan_layers FAIL: 1 signal net uses layers above M7" \
		-- $(FLOORPLAN) $(CASES)/floorplan/wire_on_m8.def; \
	run $(EXPECT) --name floorplan_layer_setting --fails "CHECK floorplan_layers FAIL: the flow's set_routing_layers" \
		-- python3 checks/floorplan_check.py --flow $(CASES)/flow_settings_m8.tcl $(CASES)/floorplan/good.def; \
	run $(EXPECT) --name floorplan_chain_clock --fails "CHECK floorplan_scan FAIL: chain 14 should hold only axi_clk" \
		-- $(FLOORPLAN) $(CASES)/floorplan/chain_crosses_clock.def; \
	run $(EXPECT) --name floorplan_chain_branch --fails "CHECK floorplan_scan FAIL: chain 2 branches" \
		-- $(FLOORPLAN) $(CASES)/floorplan/chain_branch.def; \
	run $(EXPECT) --name floorplan_chain_sync --fails "CHECK floorplan_scan FAIL: chain 5 ends on the synchronizer" \
		-- $(FLOORPLAN) $(CASES)/floorplan/chain_ends_on_sync.def; \
	run $(EXPECT) --name floorplan_rect_good --prints "CHECK floorplan_outline PASS" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/good.def; \
	run $(EXPECT) --name floorplan_rect_notch --fails "CHECK floorplan_outline FAIL: blockages (M1, M2" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/notch_blockage.def; \
	run $(EXPECT) --name floorplan_rect_crowded --fails "CHECK floorplan_utilization FAIL: cells and macros fill 89.29% of the core box" \
		-- $(FLOORPLAN) --geometry $(RECT_CASES)/geometry_small.tcl $(RECT_CASES)/crowded_core.def --only utilization; \
	run $(EXPECT) --name floorplan_rect_keepout --fails "CHECK floorplan_keepouts FAIL: 1 cell sits within the keep-out" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/keepout.def; \
	run $(EXPECT) --name floorplan_rect_west_pin --fails "CHECK floorplan_pins FAIL: 1 pin of the south edge is on the west edge" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/scan_pin_west.def; \
	run $(EXPECT) --name floorplan_rect_est_south --fails "CHECK floorplan_pins FAIL: 1 pin of the north edge is on the south edge" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/est_pin_south.def; \
	run $(EXPECT) --name floorplan_rect_est_banks --fails "CHECK floorplan_pins FAIL: 1 est_* pin lies beyond the logic column" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/est_pin_over_banks.def; \
	run $(EXPECT) --name floorplan_rect_pin_memory --fails "CHECK floorplan_pins FAIL: 1 south pin stands within the spans" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/pin_at_profile.def; \
	run $(EXPECT) --name floorplan_rect_bank --fails "CHECK floorplan_macros FAIL: history/bank_0_0 (fakeram_256x128) is not in the bank blocks" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/bank_in_logic.def; \
	run $(EXPECT) --name floorplan_rect_wire_m8 --fails "CHECK floorplan_layers FAIL: 1 signal net uses layers above M7" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/wire_on_m8.def; \
	run $(EXPECT) --name floorplan_rect_chain_clock --fails "CHECK floorplan_scan FAIL: chain 14 should hold only axi_clk" \
		-- $(FLOORPLAN_RECT) $(RECT_CASES)/chain_crosses_clock.def; \
	run $(EXPECT) --name vt_mix_good -- python3 checks/vt_mix.py $(CASES)/clock_gating_good.v; \
	run $(EXPECT) --name vt_mix_bad --fails "CHECK vt_mix FAIL: SLVT is 30.00%" \
		-- python3 checks/vt_mix.py $(CASES)/vt_mix_bad.v; \
	run $(EXPECT) --name clock_gating_good -- python3 checks/clock_gating.py $(CASES)/clock_gating_good.v; \
	run $(EXPECT) --name clock_gating_bad --fails "CHECK clock_gating FAIL: 80.00% of 10 flops" \
		-- python3 checks/clock_gating.py $(CASES)/clock_gating_bad.v; \
	run $(EXPECT) --name power_good -- python3 checks/power_ratio.py --full $(CASES)/power/full.json \
		--idle $(CASES)/power/idle.json --partial $(CASES)/power/partial.json; \
	run $(EXPECT) --name power_idle_high --fails "CHECK idle_power FAIL: idle is 17.00%" \
		-- python3 checks/power_ratio.py --full $(CASES)/power/full.json \
		--idle $(CASES)/power/idle_high.json --partial $(CASES)/power/partial.json; \
	run $(EXPECT) --name power_missing_figure --fails "CHECK power_ratio FAIL: cannot run" \
		-- python3 checks/power_ratio.py --full $(CASES)/power/full.json \
		--idle $(CASES)/power/no_macro_figure.json --partial $(CASES)/power/partial.json; \
	run $(EXPECT) --name power_other_layout --fails "CHECK power_ratio FAIL: cannot run: the full-load and idle runs" \
		-- python3 checks/power_ratio.py --full $(CASES)/power/full.json \
		--idle $(CASES)/power/idle_other_layout.json --partial $(CASES)/power/partial.json; \
	run $(EXPECT) --name clock_tree_good -- python3 checks/clock_tree.py $(CASES)/clock/balanced.def \
		--sdc $(CASES)/clock/clocks.sdc --layout-tool '$(CHECK_LAYOUT_TOOL)' --out $(SELFTEST_DIR)/clock_good; \
	run $(EXPECT) --name clock_tree_late_axi --fails "CHECK clock_tree_slow FAIL: the mean latencies" \
		-- python3 checks/clock_tree.py $(CASES)/clock/late_axi.def \
		--sdc $(CASES)/clock/clocks.sdc --layout-tool '$(CHECK_LAYOUT_TOOL)' --out $(SELFTEST_DIR)/clock_late; \
	run $(EXPECT) --name xprop_good -- python3 checks/xprop.py --design $(CASES)/xprop/good_top.sv \
		--simulator '$(CHECK_SIMULATOR)' --out $(SELFTEST_DIR)/xprop_good; \
	run $(EXPECT) --name xprop_bad --fails "CHECK xprop FAIL: axi_bvalid is unknown" \
		-- python3 checks/xprop.py --design $(CASES)/xprop/bad_top.sv \
		--simulator '$(CHECK_SIMULATOR)' --out $(SELFTEST_DIR)/xprop_bad; \
	run $(EXPECT) --name scan_shift_good -- python3 checks/scan_shift.py $(CASES)/scan/stitched.v \
		--simulator '$(CHECK_SIMULATOR)' --out $(SELFTEST_DIR)/scan_good; \
	sed 's/\.SI(chain5_q0)/.SI(chain4_q0)/' $(CASES)/scan/stitched.v > $(SELFTEST_DIR)/scan_broken/stitched.v; \
	run $(EXPECT) --name scan_shift_broken --fails "CHECK scan_shift FAIL: chain 5 gives" \
		-- python3 checks/scan_shift.py $(SELFTEST_DIR)/scan_broken/stitched.v \
		--expect $(SELFTEST_DIR)/scan_good/chains.json --simulator '$(CHECK_SIMULATOR)' --out $(SELFTEST_DIR)/scan_broken; \
	sed "/u_chain8_flop_1 /s/\.SE(scan_en)/.SE(1'b0)/" $(CASES)/scan/stitched.v > $(SELFTEST_DIR)/scan_stuck/stitched.v; \
	run $(EXPECT) --name scan_shift_stuck --fails "CHECK scan_shift FAIL: chain 8 gives" \
		-- python3 checks/scan_shift.py $(SELFTEST_DIR)/scan_stuck/stitched.v \
		--simulator '$(CHECK_SIMULATOR)' --out $(SELFTEST_DIR)/scan_stuck; \
	run $(EXPECT) --name spares_good -- python3 checks/spare_cells.py $(SPARE_CASES)/good.def --share-pct 200; \
	run $(EXPECT) --name spares_far --fails "CHECK spare_cells FAIL: 1 cells lie over 25 um from a spare INV" \
		-- python3 checks/spare_cells.py $(SPARE_CASES)/far.def --share-pct 200; \
	run $(EXPECT) --name spares_clock --fails "CHECK spare_cells FAIL: 1 spare pins on a clock or scan net" \
		-- python3 checks/spare_cells.py $(SPARE_CASES)/clock.def --share-pct 200; \
	run $(EXPECT) --name spares_loose --fails "CHECK spare_cells FAIL: 1 inputs of unused spares are not tied" \
		-- python3 checks/spare_cells.py $(SPARE_CASES)/loose.def --share-pct 200; \
	run $(EXPECT) --name spares_share --fails "CHECK spare_cells FAIL: spares are 140.62% of the placed cells" \
		-- python3 checks/spare_cells.py $(SPARE_CASES)/good.def; \
	run $(EXPECT) --name spares_eco_reads_scan -- python3 checks/spare_cells.py $(SPARE_CASES)/eco_reads_scan.def \
		--share-pct 200 --used; \
	run $(EXPECT) --name spares_eco_trunk --fails "CHECK spare_cells FAIL: 1 spare pins on a clock or scan net" \
		-- python3 checks/spare_cells.py $(SPARE_CASES)/eco_trunk.def --share-pct 200 --used; \
	run $(EXPECT) --name spares_eco_floating --fails "CHECK spare_cells FAIL: 1 inputs of used spares have no driver" \
		-- python3 checks/spare_cells.py $(SPARE_CASES)/eco_floating.def --share-pct 200 --used; \
	run $(EXPECT) --name same_pins_good -- python3 checks/same_pins.py tests/cases/pins/reference.def \
		tests/cases/pins/reference.def; \
	run $(EXPECT) --name same_pins_moved --fails "CHECK same_pins FAIL: 1 pins differ (axi_clk)" \
		-- python3 checks/same_pins.py tests/cases/pins/reference.def tests/cases/pins/moved.def; \
	run $(EXPECT) --name hold_buffers_good --prints "FIGURE hold_buffers_macro 1" --prints "FIGURE hold_buffers_scan 2" \
		--prints "FIGURE hold_buffers_data 1" --prints "FIGURE hold_buffers_other 2" --prints "FIGURE hold_buffers 6" \
		-- $(HOLD_BUFFERS) --netlist $(HOLD_CASES)/good.v --def $(HOLD_CASES)/good.def; \
	run $(EXPECT) --name hold_buffers_cut_off --fails "CHECK hold_buffers FAIL: the netlist is cut off" \
		-- $(HOLD_BUFFERS) --netlist $(HOLD_CASES)/cut_off.v --def $(HOLD_CASES)/good.def; \
	run $(EXPECT) --name hold_buffers_empty --fails "CHECK hold_buffers FAIL: the netlist holds no cells" \
		-- $(HOLD_BUFFERS) --netlist $(HOLD_CASES)/empty.v --def $(HOLD_CASES)/good.def; \
	run $(EXPECT) --name hold_buffers_dangling --fails "CHECK hold_buffers FAIL: hold6 cannot be traced" \
		-- $(HOLD_BUFFERS) --netlist $(HOLD_CASES)/dangling.v --def $(HOLD_CASES)/good.def; \
	run $(EXPECT) --name hold_buffers_missing --fails "CHECK hold_buffers FAIL: the DEF does not match the netlist: 1 only in the netlist (hold3)" \
		-- $(HOLD_BUFFERS) --netlist $(HOLD_CASES)/good.v --def $(HOLD_CASES)/missing_hold.def; \
	exit $$status

# WIDE-MEMORY CASES
# The floorplan check meets the L of its own cases with the derivative's memories, held to ../floorplan/good.def
# as release 1.2's DEF: a wider die, a moved notch, a moved and a missing pin, a bank short and an SRAM in a
# register file's place must fail it, and so must a layout without a DEF to hold it to. The hold-buffer count
# puts buffers on a register file's mask and read address and on a 256x256 bank's data in the macro class,
# and those on the register file's read clock in no checked class.
.PHONY: check-widemem-cases
WIDE_CASES := $(CASES)/floorplan_widemem
FLOORPLAN_WIDE := $(FLOORPLAN) --release-def $(CASES)/floorplan/good.def
WIDE_HOLD_CASES := tests/cases/hold_buffers_widemem

check-widemem-cases:
	@status=0; \
	run() { "$$@" || status=1; }; \
	run $(EXPECT) --name floorplan_wide_good --prints "FIGURE release_pins_differ 0" \
		-- $(FLOORPLAN_WIDE) $(WIDE_CASES)/good.def; \
	run $(EXPECT) --name floorplan_wide_die --fails "CHECK floorplan_notch FAIL: the die (0.000 0.000 261.000 280.000) is not release 1.2's" \
		-- $(FLOORPLAN_WIDE) $(WIDE_CASES)/die_wider.def; \
	run $(EXPECT) --name floorplan_wide_notch --fails "CHECK floorplan_notch FAIL: the notch corner (157.000, 154.000) um is not release 1.2's" \
		-- $(FLOORPLAN_WIDE) $(WIDE_CASES)/notch_moved.def; \
	run $(EXPECT) --name floorplan_wide_pin_moved --fails "CHECK floorplan_pins FAIL: 1 pin differs from release 1.2's (rpt_valid)" \
		-- $(FLOORPLAN_WIDE) $(WIDE_CASES)/pin_moved.def; \
	run $(EXPECT) --name floorplan_wide_pin_missing --fails "CHECK floorplan_pins FAIL: 1 pin of release 1.2 is missing (axi_awready)" \
		-- $(FLOORPLAN_WIDE) $(WIDE_CASES)/pin_missing.def; \
	run $(EXPECT) --name floorplan_wide_seven_banks --fails "CHECK floorplan_macros FAIL: 7 fakeram7_256x256 macros are placed, not 8" \
		-- $(FLOORPLAN_WIDE) $(WIDE_CASES)/seven_banks.def; \
	run $(EXPECT) --name floorplan_wide_tracker_sram --fails "CHECK floorplan_macros FAIL: 1 fakeregfile_128x64 macros are placed, not 2; unexpected macros: fakeram7_128x64" \
		-- $(FLOORPLAN_WIDE) $(WIDE_CASES)/tracker_sram.def; \
	run $(EXPECT) --name floorplan_wide_no_release --fails "CHECK floorplan_check FAIL: cannot run: the layout holds the wide-memory derivative's memories" \
		-- $(FLOORPLAN) $(WIDE_CASES)/good.def; \
	run $(EXPECT) --name hold_buffers_wide --prints "FIGURE hold_buffers_macro 3" --prints "FIGURE hold_buffers_scan 1" \
		--prints "FIGURE hold_buffers_other 2" --prints "other: 2 at logic" \
		-- python3 flow/hold_buffers.py --geometry $(WIDE_HOLD_CASES)/geometry.tcl --netlist $(WIDE_HOLD_CASES)/good.v \
		--def $(WIDE_HOLD_CASES)/good.def; \
	exit $$status

# The ECO layout check meets an ECO's DEF in which the swapped cell also moved, one with another master than
# the list's, one with a changed wire and one with the swap left out, each of which must fail it.
.PHONY: check-eco-layout-cases
ECO_LAYOUT_CASES := tests/cases/eco_compare
ECO_COMPARE := python3 checks/eco_compare.py $(ECO_LAYOUT_CASES)/before.def
check-eco-layout-cases:
	@status=0; \
	run() { "$$@" || status=1; }; \
	run $(EXPECT) --name eco_layout_good --prints "FIGURE eco_swapped_cells 1" \
		-- $(ECO_COMPARE) $(ECO_LAYOUT_CASES)/good.def $(ECO_LAYOUT_CASES)/swaps.txt; \
	run $(EXPECT) --name eco_layout_moved --fails "CHECK eco_layout FAIL: line 6: leaf_buffer changed more than its master" \
		-- $(ECO_COMPARE) $(ECO_LAYOUT_CASES)/moved.def $(ECO_LAYOUT_CASES)/swaps.txt; \
	run $(EXPECT) --name eco_layout_other_master \
		--fails "CHECK eco_layout FAIL: line 6: leaf_buffer became BUFx4f_ASAP7_75t_SL, listed as BUFx6f_ASAP7_75t_SL" \
		-- $(ECO_COMPARE) $(ECO_LAYOUT_CASES)/other_master.def $(ECO_LAYOUT_CASES)/swaps.txt; \
	run $(EXPECT) --name eco_layout_wire --fails "CHECK eco_layout FAIL: line 12 differs" \
		-- $(ECO_COMPARE) $(ECO_LAYOUT_CASES)/wire_changed.def $(ECO_LAYOUT_CASES)/swaps.txt; \
	run $(EXPECT) --name eco_layout_not_swapped --fails "CHECK eco_layout FAIL: line 6: leaf_buffer keeps its master" \
		-- $(ECO_COMPARE) $(ECO_LAYOUT_CASES)/before.def $(ECO_LAYOUT_CASES)/swaps.txt; \
	run $(EXPECT) --name eco_layout_missing --fails "CHECK eco_layout FAIL: cannot run" \
		-- $(ECO_COMPARE) $(ECO_LAYOUT_CASES)/missing.def $(ECO_LAYOUT_CASES)/swaps.txt; \
	exit $$status

# The SRAM clock's gate check meets a macro whose tap was moved behind a clock gate other than its own,
# on the placed layout, which must fail it.
.PHONY: check-sram-gate-case
check-sram-gate-case:
	@mkdir -p $(SELFTEST_DIR)
	@awk '{ print } /^source.*sram_clock\.tcl/ { exit }' flow/cts.tcl > $(SELFTEST_DIR)/sram_gate.tcl
	@cat tests/cases/sram_clock/tap_behind_gate.tcl >> $(SELFTEST_DIR)/sram_gate.tcl
	@$(EXPECT) --name sram_gate_moved --fails "CHECK sram_gates FAIL: " \
		-- $(LAYOUT) -log $(SELFTEST_DIR)/sram_gate.log $(SELFTEST_DIR)/sram_gate.tcl
