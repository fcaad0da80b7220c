#!/usr/bin/env python3
import copy
from pathlib import Path

HERE = Path(__file__).resolve().parent / "floorplan"
SCAN = Path(__file__).resolve().parent / "scan"
CLOCK = Path(__file__).resolve().parent / "clock"
UNITS = 1000
WIDTH, HEIGHT = 260.0, 280.0
NOTCH_X, NOTCH_Y = 156.0, 154.0
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]


def um(value):
    return int(round(value * UNITS))


def base_case():
    case = {"die": (WIDTH, HEIGHT), "notch": (NOTCH_X, NOTCH_Y), "components": [], "pins": [], "nets": {},
            "blocked_layers": list(ROUTING_LAYERS), "rows": [(2.16, 2.16), (2.16, 277.02)]}
    components = case["components"]

    # MACROS
    for pair in range(3):
        left = 8 + pair * 44
        right = left + 16.72 + 6
        for column, x, orient in ((2 * pair, left, "FN"), (2 * pair + 1, right, "N")):
            rows = 1 if column == 5 else 3
            for row in range(rows):
                y = 188 - 84 * row if column == 5 else 20 + 84 * row
                components.append((f"u_history/bank_{column}_{row}", "fakeram_256x128", x, y, orient))
    components.append(("u_calibrate/low", "fakeram7_256x32", 140.0, 160.0, "N"))
    components.append(("u_calibrate/high", "fakeram7_256x32", 140.0, 210.0, "N"))
    components.append(("u_tracker/unwrap", "fakeram7_128x64", 137.0, 10.0, "N"))
    components.append(("u_tracker/phase", "fakeram7_128x64", 137.0, 40.0, "N"))
    components.append(("u_profile/memory", "fakeram7_64x256", 200.0, 60.0, "N"))

    # CLOCKS
    components.append(("clock_buffer_core", "BUFx4_ASAP7_75t_R", 2.16, 2.16, "N"))
    components.append(("clock_buffer_axi", "BUFx4_ASAP7_75t_R", 4.32, 2.16, "N"))
    components.append(("u_core_gate", "ICGx1_ASAP7_75t_R", 6.48, 2.16, "N"))
    components.append(("u_axi_gate", "ICGx1_ASAP7_75t_R", 8.64, 2.16, "N"))
    nets = case["nets"]
    nets["clk"] = [("PIN", "clk"), ("clock_buffer_core", "A")]
    nets["axi_clk"] = [("PIN", "axi_clk"), ("clock_buffer_axi", "A")]
    nets["clk_root"] = [("clock_buffer_core", "Y"), ("u_core_gate", "CLK"), ("u_reset_sync/stage_1", "CLK")]
    nets["axi_clk_root"] = [("clock_buffer_axi", "Y"), ("u_axi_gate", "CLK")]
    nets["clk_gated"] = [("u_core_gate", "GCLK")]
    nets["axi_clk_gated"] = [("u_axi_gate", "GCLK")]
    nets["scan_en"] = [("PIN", "scan_en"), ("u_core_gate", "SE"), ("u_axi_gate", "SE")]
    components.append(("u_reset_sync/stage_1", "DFFHQNx1_ASAP7_75t_R", 12.0, 5.4, "N"))

    # SCAN CHAINS
    for chain in range(16):
        clock = "axi_clk_gated" if chain >= 14 else "clk_gated"
        previous = f"scan_in[{chain}]"
        nets[f"scan_in_{chain}"] = [("PIN", previous)]
        source = f"scan_in_{chain}"
        for stage in range(2):
            flop = f"u_chain{chain}/flop_{stage}"
            components.append((flop, "SDFHx1_ASAP7_75t_R", 10.0 + 6.0 * chain, 2.16 + 1.08 * stage, "N"))
            nets[source].append((flop, "SI"))
            nets[clock].append((flop, "CLK"))
            nets["scan_en"].append((flop, "SE"))
            source = f"chain{chain}_q{stage}"
            nets[source] = [(flop, "QN")]
        buffer = f"scan_out_buffer_{chain}"
        components.append((buffer, "BUFx2_ASAP7_75t_R", 11.5 + 6.0 * chain, 4.32, "N"))
        nets[source].append((buffer, "A"))
        nets[f"scan_out_{chain}"] = [(buffer, "Y"), ("PIN", f"scan_out[{chain}]")]
    components.append(("tap_0", "TAPCELL_ASAP7_75t_R", 2.16, 6.48, "N"))
    components.append(("fill_0", "FILLERxp5_ASAP7_75t_R", 2.70, 6.48, "N"))

    # PINS
    pins = case["pins"]
    for index, name in enumerate(("est_valid", "est_ready", "est_data[0]", "est_antenna[0]", "est_symbol[0]")):
        pins.append((name, "OUTPUT" if name == "est_ready" else "INPUT", "M5", NOTCH_X - 0.012, NOTCH_Y + 5 + 2 * index, "notch"))
    for index, name in enumerate(("rpt_valid", "rpt_ready", "rpt_data[0]", "axi_awvalid", "axi_awready", "axi_rdata[0]")):
        direction = "OUTPUT" if name in ("rpt_valid", "rpt_data[0]", "axi_awready", "axi_rdata[0]") else "INPUT"
        pins.append((name, direction, "M4", 40.0 + 4 * index, 0.0, "south"))
    for index, name in enumerate(("clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode", "scan_en")):
        pins.append((name, "INPUT", "M5", 0.0, 100.0 + 2 * index, "west"))
    for chain in range(16):
        pins.append((f"scan_in[{chain}]", "INPUT", "M5", 0.0, 120.0 + 2 * chain, "west"))
        pins.append((f"scan_out[{chain}]", "OUTPUT", "M5", 0.0, 160.0 + 2 * chain, "west"))
    case["wires"] = {"scan_in_0": [("M2", (1.0, 120.0), (10.5, 120.0), "VIA23"), ("M3", (10.5, 120.0), (10.5, 2.3), None)],
                     "chain1_q0": [("M6", (16.0, 3.0), (16.0, 3.0), "VIA67"), ("M7", (16.0, 3.0), (16.0, 12.0), None)]}
    return case


def pin_shape(layer, side):
    if side == "notch":
        return f"+ LAYER {layer} ( -12 -12 ) ( 12 12 )"
    if side == "south":
        return f"+ LAYER {layer} ( -12 0 ) ( 12 48 )"
    return f"+ LAYER {layer} ( 0 -12 ) ( 48 12 )"


def write(case, file_name, note):
    lines = [f"# Generated by tests/cases/checks/make_cases.py: {note}",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN archerfish_cpm ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;"]
    width, height = case["die"]
    lines.append(f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;")
    for index, (x, y) in enumerate(case["rows"]):
        sites = int((width - 2 * x) / 0.054)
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

    notch_x, notch_y = case["notch"]
    rect = f"RECT ( {um(notch_x)} {um(notch_y)} ) ( {um(width)} {um(height)} )"
    blockages = [f"    - PLACEMENT {rect} ;"] + [f"    - LAYER {layer} {rect} ;" for layer in case["blocked_layers"]]
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines.extend(blockages)
    lines.append("END BLOCKAGES")

    lines.append(f"NETS {len(case['nets'])} ;")
    for net, connections in case["nets"].items():
        text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        wires = case["wires"].get(net)
        lines.append(f"    - {net} {text} + USE {'CLOCK' if 'clk' in net else 'SIGNAL'}")
        for index, (layer, start, end, via) in enumerate(wires or []):
            keyword = "+ ROUTED" if index == 0 else "  NEW"
            end_text = f"( {um(end[0])} {um(end[1])} )" + (f" {via}" if via else "")
            lines.append(f"      {keyword} {layer} ( {um(start[0])} {um(start[1])} ) {end_text}")
        lines[-1] += " ;"
    lines.append("END NETS")
    lines.append("END DESIGN")
    (HERE / file_name).write_text("\n".join(lines) + "\n")


def write_netlist():
    """A stitched netlist with chains of one to three flops, an inverter in chain 7 and all three flavours."""
    lines = ["// Generated by tests/cases/checks/make_cases.py: a stitched netlist with 16 short chains.",
             "module archerfish_cpm (clk, axi_clk, rst_n, axi_rst_n, test_mode, scan_en, scan_in, scan_out);",
             "  input clk;", "  input axi_clk;", "  input rst_n;", "  input axi_rst_n;", "  input test_mode;",
             "  input scan_en;", "  input [15:0] scan_in;", "  output [15:0] scan_out;",
             "  wire clk_root;", "  wire axi_clk_root;", "  wire clk_gated;", "  wire axi_clk_gated;",
             "  wire reset_stage_1;"]
    cells = ["  BUFx4_ASAP7_75t_R clock_buffer_core (.A(clk), .Y(clk_root));",
             "  BUFx4_ASAP7_75t_R clock_buffer_axi (.A(axi_clk), .Y(axi_clk_root));",
             "  ICGx1_ASAP7_75t_R u_core_gate (.GCLK(clk_gated), .ENA(1'b0), .SE(scan_en), .CLK(clk_root));",
             "  ICGx1_ASAP7_75t_R u_axi_gate (.GCLK(axi_clk_gated), .ENA(1'b0), .SE(scan_en), .CLK(axi_clk_root));",
             "  DFFHQNx1_ASAP7_75t_R u_core_reset_sync_stage_1 (.QN(reset_stage_1), .D(rst_n), .CLK(clk_root));",
             "  TAPCELL_ASAP7_75t_R tap_0 ();"]
    flavours = ("R", "L", "SL")
    for chain in range(16):
        clock = "axi_clk_gated" if chain >= 14 else "clk_gated"
        source = f"scan_in[{chain}]"
        for stage in range(1 + chain % 3):
            output = f"chain{chain}_q{stage}"
            lines.append(f"  wire {output};")
            cells.append(f"  SDFHx1_ASAP7_75t_{flavours[(chain + stage) % 3]} u_chain{chain}_flop_{stage} "
                         f"(.QN({output}), .D(1'b0), .SE(scan_en), .SI({source}), .CLK({clock}));")
            source = output
            if chain == 7 and stage == 0:
                lines.append("  wire chain7_inverted;")
                cells.append(f"  INVx1_ASAP7_75t_L u_chain7_inverter (.A({source}), .Y(chain7_inverted));")
                source = "chain7_inverted"
        cells.append(f"  BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({source}), .Y(scan_out[{chain}]));")
    SCAN.mkdir(exist_ok=True)
    (SCAN / "stitched.v").write_text("\n".join(lines + [""] + cells + ["endmodule"]) + "\n")


def clock_case(delay_buffers):
    """Two clocks, each through a root buffer and a clock gate to four flops at equal distances."""
    case = {"die": (40.0, 40.0), "notch": (24.0, 22.0), "rows": [(0.54, 0.54), (0.54, 38.88)], "blocked_layers": [],
            "components": [], "pins": [], "nets": {}, "wires": {}}
    for clock, y in (("clk", 8.1), ("axi_clk", 16.2)):
        case["pins"].append((clock, "INPUT", "M5", 0.0, y, "west"))
        source = clock
        chain = delay_buffers if clock == "axi_clk" else 0
        for index in range(chain):
            name = f"{clock}_delay_{index}"
            case["components"].append((name, "BUFx2_ASAP7_75t_R", 1.08 + 0.54 * index, y, "N"))
            case["nets"].setdefault(source, []).append((name, "A"))
            source = f"{clock}_delayed_{index}"
            case["nets"][source] = [(name, "Y")]
        case["components"].append((f"{clock}_root", "BUFx4_ASAP7_75t_R", 6.48, y, "N"))
        case["components"].append((f"{clock}_gate", "ICGx1_ASAP7_75t_R", 8.64, y, "N"))
        case["nets"].setdefault(source, []).append((f"{clock}_root", "A"))
        case["nets"][f"{clock}_trunk"] = [(f"{clock}_root", "Y"), (f"{clock}_gate", "CLK")]
        case["nets"][f"{clock}_gated"] = [(f"{clock}_gate", "GCLK")]
        for index in range(4):
            flop = f"{clock}_flop_{index}"
            case["components"].append((flop, "SDFHx1_ASAP7_75t_R", 12.96 + 2.7 * index, y, "N"))
            case["nets"][f"{clock}_gated"].append((flop, "CLK"))
    case["pins"].append(("scan_en", "INPUT", "M5", 0.0, 30.0, "west"))
    case["nets"]["scan_en"] = [("PIN", "scan_en"), ("clk_gate", "SE"), ("axi_clk_gate", "SE")]
    return case


def main():
    write_netlist()
    CLOCK.mkdir(exist_ok=True)
    write(clock_case(0), "../clock/balanced.def", "two clocks with equal trees")
    write(clock_case(8), "../clock/late_axi.def", "eight extra buffers ahead of the axi_clk tree")
    HERE.mkdir(exist_ok=True)
    write(base_case(), "good.def", "a routed L that meets every target")

    case = base_case()
    case["components"].append(("intruder", "INVx2_ASAP7_75t_R", 200.0, 200.0, "N"))
    write(case, "notch_cell.def", "a cell inside the notch")

    case = base_case()
    case["blocked_layers"].remove("M5")
    write(case, "notch_open_m5.def", "no routing blockage on M5 in the notch")

    case = base_case()
    case["die"] = (20.0, 20.0)
    case["notch"] = (12.0, 11.0)
    case["rows"] = [(0.0, 0.0), (0.0, 19.71)]
    case["components"] = [(f"crowd_{index}", "SDFHx1_ASAP7_75t_R", 12.0 + 1.35 * (index % 5), 0.27 * (index // 5), "N")
                          for index in range(200)]
    case["pins"], case["nets"], case["wires"] = [], {}, {}
    write(case, "crowded_leg.def", "an east leg filled far beyond its budget")

    case = base_case()
    case["components"].append(("crowding_cell", "INVx2_ASAP7_75t_R", 201.0, 58.5, "N"))
    write(case, "keepout.def", "a cell inside the keep-out below the profile macro")

    case = base_case()
    case["pins"] = [pin if pin[0] != "est_valid" else ("est_valid", "INPUT", "M4", 30.0, 0.0, "south") for pin in case["pins"]]
    write(case, "est_pin_south.def", "est_valid on the south edge")

    case = base_case()
    case["components"] = [item if not item[0].startswith("u_history/bank_2_") else (*item[:4], "N") for item in case["components"]]
    write(case, "history_unpaired.def", "one history column with its pins turned away from its channel")

    case = base_case()
    case["wires"]["scan_in_0"].append(("M8", (10.5, 2.3), (10.5, 50.0), None))
    write(case, "wire_on_m8.def", "a signal wire on M8")

    case = base_case()
    nets = case["nets"]
    nets["clk_gated"].append(("u_chain14/flop_1", "CLK"))
    nets["axi_clk_gated"].remove(("u_chain14/flop_1", "CLK"))
    write(case, "chain_crosses_clock.def", "chain 14 holds a clk flop")

    case = base_case()
    nets = case["nets"]
    nets["chain3_q0"].remove(("u_chain3/flop_1", "SI"))
    nets["chain2_q0"].append(("u_chain3/flop_1", "SI"))
    write(case, "chain_branch.def", "chain 2 branches into chain 3")

    case = base_case()
    renamed = "u_core_reset_sync/stage1"
    case["components"] = [item if item[0] != "u_chain5/flop_1" else (renamed, *item[1:]) for item in case["components"]]
    case["nets"] = {net: [(renamed if instance == "u_chain5/flop_1" else instance, pin) for instance, pin in connections]
                    for net, connections in case["nets"].items()}
    write(case, "chain_ends_on_sync.def", "chain 5 ends on a reset synchronizer stage")


if __name__ == "__main__":
    main()
