#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent / "floorplan_rect"
UNITS = 1000
WIDTH, HEIGHT = 286.416, 206.82
CORE = (2.16, 2.16, 284.256, 204.66)
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]

# The split arrangement of the rectangular slot, with the floorplan script's slots.
BANK_COLUMNS = [(2.16, "FN"), (35.1, "N"), (52.11, "FN"), (85.05, "N"),
                (184.626, "FN"), (217.566, "N"), (234.576, "FN"), (267.516, "N")]
BANK_ROWS = (120.66, 36.39)
GEOMETRY = {
    "slot": "rect",
    "arrangement": "split",
    "die_box": f"{{0 0 {WIDTH} {HEIGHT}}}",
    "core_box": "{" + " ".join(str(value) for value in CORE) + "}",
    "notch_box": "{}",
    "corner": "{}",
    "bank_blocks": "{{2.16 36.39 101.79 204.66} {184.626 36.39 284.256 204.66}}",
    "logic_box": "{101.79 2.16 184.626 204.66}",
    "strip_box": "{2.16 2.16 284.256 36.39}",
    "south_blocked": "{{56.264 97.994} {147.092 188.342}}",
}
SMALL_GEOMETRY = {
    "slot": "rect",
    "die_box": "{0 0 11.88 11.88}",
    "core_box": "{2.16 2.16 9.72 9.72}",
    "notch_box": "{}",
    "corner": "{}",
    "bank_blocks": "{{2.16 6.0 5.4 9.72}}",
    "logic_box": "{5.4 2.16 9.72 9.72}",
    "strip_box": "{2.16 2.16 9.72 6.0}",
    "south_blocked": "{}",
}


def um(value):
    return int(round(value * UNITS))


def base_case():
    case = {"die": (WIDTH, HEIGHT), "rows": [(CORE[0], CORE[1]), (CORE[0], CORE[3] - 0.27)], "core_right": CORE[2],
            "components": [], "pins": [], "nets": {}, "blockages": []}
    components = case["components"]

    # MACROS
    for column, (x, orient) in enumerate(BANK_COLUMNS):
        for row, y in enumerate(BANK_ROWS):
            components.append((f"history/bank_{column}_{row}", "fakeram_256x128", x, y, orient))
    components.append(("calibrate/low", "fakeram7_256x32", 102.06, 36.39, "FN"))
    components.append(("calibrate/high", "fakeram7_256x32", 102.06, 78.66, "FN"))
    components.append(("tracker/latest", "fakeram7_128x64", 60.264, 2.16, "N"))
    components.append(("tracker/unwrap", "fakeram7_128x64", 77.274, 2.16, "FN"))
    components.append(("profile/memory", "fakeram7_64x256", 151.092, 2.16, "N"))

    # CLOCKS
    components.append(("clock_buffer_core", "BUFx4_ASAP7_75t_R", 114.0, 105.3, "N"))
    components.append(("clock_buffer_axi", "BUFx4_ASAP7_75t_R", 116.16, 105.3, "N"))
    components.append(("u_core_gate", "ICGx1_ASAP7_75t_R", 118.32, 105.3, "N"))
    components.append(("u_axi_gate", "ICGx1_ASAP7_75t_R", 120.48, 105.3, "N"))
    components.append(("u_reset_sync/stage_1", "DFFHQNx1_ASAP7_75t_R", 124.0, 105.3, "N"))
    nets = case["nets"]
    nets["clk"] = [("PIN", "clk"), ("clock_buffer_core", "A")]
    nets["axi_clk"] = [("PIN", "axi_clk"), ("clock_buffer_axi", "A")]
    nets["clk_root"] = [("clock_buffer_core", "Y"), ("u_core_gate", "CLK"), ("u_reset_sync/stage_1", "CLK")]
    nets["axi_clk_root"] = [("clock_buffer_axi", "Y"), ("u_axi_gate", "CLK")]
    nets["clk_gated"] = [("u_core_gate", "GCLK")]
    nets["axi_clk_gated"] = [("u_axi_gate", "GCLK")]
    nets["scan_en"] = [("PIN", "scan_en"), ("u_core_gate", "SE"), ("u_axi_gate", "SE")]

    # SCAN CHAINS
    for chain in range(16):
        clock = "axi_clk_gated" if chain >= 14 else "clk_gated"
        nets[f"scan_in_{chain}"] = [("PIN", f"scan_in[{chain}]")]
        source = f"scan_in_{chain}"
        for stage in range(2):
            flop = f"u_chain{chain}/flop_{stage}"
            components.append((flop, "SDFHx1_ASAP7_75t_R", 114.0 + 4.0 * chain, 99.9 + 0.27 * stage, "N"))
            nets[source].append((flop, "SI"))
            nets[clock].append((flop, "CLK"))
            nets["scan_en"].append((flop, "SE"))
            source = f"chain{chain}_q{stage}"
            nets[source] = [(flop, "QN")]
        buffer = f"scan_out_buffer_{chain}"
        components.append((buffer, "BUFx2_ASAP7_75t_R", 115.5 + 4.0 * chain, 100.44, "N"))
        nets[source].append((buffer, "A"))
        nets[f"scan_out_{chain}"] = [(buffer, "Y"), ("PIN", f"scan_out[{chain}]")]
    components.append(("tap_0", "TAPCELL_ASAP7_75t_R", 114.0, 106.92, "N"))
    components.append(("fill_0", "FILLERxp5_ASAP7_75t_R", 114.54, 106.92, "N"))

    # PINS
    # Estimates on the north edge over the logic column, everything else on the south edge clear of the
    # tracker and profile memories.
    pins = case["pins"]
    for index, name in enumerate(("est_valid", "est_ready", "est_data[0]", "est_antenna[0]", "est_symbol[0]")):
        pins.append((name, "OUTPUT" if name == "est_ready" else "INPUT", "M5", 125.0 + 2 * index, HEIGHT, "north"))
    for index, name in enumerate(("rpt_valid", "rpt_ready", "rpt_data[0]", "axi_awvalid", "axi_awready", "axi_rdata[0]")):
        direction = "OUTPUT" if name in ("rpt_valid", "rpt_data[0]", "axi_awready", "axi_rdata[0]") else "INPUT"
        pins.append((name, direction, "M5", 110.0 + 4 * index, 0.0, "south"))
    for index, name in enumerate(("clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode", "scan_en")):
        pins.append((name, "INPUT", "M5", 135.0 + 2 * index, 0.0, "south"))
    for chain in range(16):
        x = 8.0 + 6 * chain if chain < 8 else 192.0 + 6 * (chain - 8)
        pins.append((f"scan_in[{chain}]", "INPUT", "M5", x, 0.0, "south"))
        pins.append((f"scan_out[{chain}]", "OUTPUT", "M5", x + 2.0, 0.0, "south"))
    case["wires"] = {"scan_in_0": [("M2", (8.0, 1.0), (8.0, 99.9), "VIA23"), ("M3", (8.0, 99.9), (114.0, 99.9), None)],
                     "chain1_q0": [("M6", (118.0, 100.0), (118.0, 100.0), "VIA67"), ("M7", (118.0, 100.0), (118.0, 112.0), None)]}
    return case


def pin_shape(layer, side):
    if side == "north":
        return f"+ LAYER {layer} ( -12 -84 ) ( 12 0 )"
    if side == "south":
        return f"+ LAYER {layer} ( -12 0 ) ( 12 84 )"
    return f"+ LAYER {layer} ( 0 -12 ) ( 84 12 )"


def write(case, file_name, note):
    lines = [f"# Generated by tests/cases/checks/make_rect_cases.py: {note}",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN archerfish_cpm ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;"]
    width, height = case["die"]
    lines.append(f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;")
    for index, (x, y) in enumerate(case["rows"]):
        sites = round((case["core_right"] - x) / 0.054)
        lines.append(f"ROW ROW_{index} asap7sc7p5t {um(x)} {um(y)} N DO {sites} BY 1 STEP 54 0 ;")

    lines.append(f"COMPONENTS {len(case['components'])} ;")
    for name, master, x, y, orient in case["components"]:
        lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(case['pins'])} ;")
    for name, direction, layer, x, y, side in case["pins"]:
        net = name.replace("[", "_").replace("]", "") if name.startswith("scan_") else name
        lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"        {pin_shape(layer, side)} + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")

    if case["blockages"]:
        lines.append(f"BLOCKAGES {len(case['blockages'])} ;")
        for layer, (x0, y0, x1, y1) in case["blockages"]:
            kind = "PLACEMENT" if layer is None else f"LAYER {layer}"
            lines.append(f"    - {kind} RECT ( {um(x0)} {um(y0)} ) ( {um(x1)} {um(y1)} ) ;")
        lines.append("END BLOCKAGES")

    lines.append(f"NETS {len(case['nets'])} ;")
    for net, connections in case["nets"].items():
        text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {net} {text} + USE {'CLOCK' if 'clk' in net else 'SIGNAL'}")
        for index, (layer, start, end, via) in enumerate(case["wires"].get(net, [])):
            keyword = "+ ROUTED" if index == 0 else "  NEW"
            end_text = f"( {um(end[0])} {um(end[1])} )" + (f" {via}" if via else "")
            lines.append(f"      {keyword} {layer} ( {um(start[0])} {um(start[1])} ) {end_text}")
        lines[-1] += " ;"
    lines.append("END NETS")
    lines.append("END DESIGN")
    (HERE / file_name).write_text("\n".join(lines) + "\n")


def write_geometry(values, file_name):
    lines = ["# Written by tests/cases/checks/make_rect_cases.py in the form of the floorplan script's geometry."]
    lines += [f"set {name} {value}" for name, value in values.items()]
    (HERE / file_name).write_text("\n".join(lines) + "\n")


def move_pin(case, name, layer, x, y, side):
    case["pins"] = [pin if pin[0] != name else (name, pin[1], layer, x, y, side) for pin in case["pins"]]


def main():
    HERE.mkdir(exist_ok=True)
    write_geometry(GEOMETRY, "geometry.tcl")
    write_geometry(SMALL_GEOMETRY, "geometry_small.tcl")
    write(base_case(), "good.def", "a routed rectangle that meets every target")

    case = base_case()
    notch = (0.6 * WIDTH, 0.55 * HEIGHT, WIDTH, HEIGHT)
    case["blockages"] = [(None, notch)] + [(layer, notch) for layer in ROUTING_LAYERS]
    write(case, "notch_blockage.def", "the L's notch blockages left in the north-east corner")

    case = base_case()
    case["die"] = (11.88, 11.88)
    case["rows"] = [(2.16, 2.16), (2.16, 9.45)]
    case["core_right"] = 9.72
    case["components"] = [(f"crowd_{index}", "SDFHx1_ASAP7_75t_R", 2.16 + 1.35 * (index % 5), 2.16 + 0.27 * (index // 5), "N")
                          for index in range(140)]
    case["pins"], case["nets"], case["wires"] = [], {}, {}
    write(case, "crowded_core.def", "a core box filled far beyond the utilization target")

    case = base_case()
    case["components"].append(("crowding_cell", "INVx2_ASAP7_75t_R", 160.0, 49.5, "N"))
    write(case, "keepout.def", "a cell inside the keep-out above the profile macro")

    case = base_case()
    move_pin(case, "scan_in[3]", "M4", 0.0, 100.0, "west")
    write(case, "scan_pin_west.def", "scan_in[3] on the west edge")

    case = base_case()
    move_pin(case, "est_valid", "M5", 120.0, 0.0, "south")
    write(case, "est_pin_south.def", "est_valid on the south edge")

    case = base_case()
    move_pin(case, "est_valid", "M5", 60.0, HEIGHT, "north")
    write(case, "est_pin_over_banks.def", "est_valid on the north edge over the west bank block")

    case = base_case()
    move_pin(case, "rpt_valid", "M5", 150.0, 0.0, "south")
    write(case, "pin_at_profile.def", "rpt_valid on the south edge in front of the profile memory")

    case = base_case()
    case["components"] = [item if item[0] != "history/bank_0_0" else (item[0], item[1], 130.0, 120.66, item[4])
                          for item in case["components"]]
    write(case, "bank_in_logic.def", "a history bank moved into the logic column")

    case = base_case()
    case["wires"]["scan_in_0"].append(("M8", (114.0, 99.9), (114.0, 150.0), None))
    write(case, "wire_on_m8.def", "a signal wire on M8")

    case = base_case()
    nets = case["nets"]
    nets["clk_gated"].append(("u_chain14/flop_1", "CLK"))
    nets["axi_clk_gated"].remove(("u_chain14/flop_1", "CLK"))
    write(case, "chain_crosses_clock.def", "chain 14 holds a clk flop")


if __name__ == "__main__":
    main()
