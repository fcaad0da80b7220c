#!/usr/bin/env python3
"""Writes the spare-cell check's cases: a good layout, broken copies of it, and three ECO layouts."""
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLUSTER = ["INVx1", "INVx1", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AO22x1", "XOR2x1", "BUFx2", "TIELOx1"]
INPUTS = {"INVx1": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"], "AOI21x1": ["A1", "A2", "B"],
          "OAI21x1": ["A1", "A2", "B"], "AO22x1": ["A1", "A2", "B1", "B2"], "XOR2x1": ["A", "B"], "BUFx2": ["A"]}
WIDTH = {"INVx1": 162, "NAND2x1": 324, "NOR2x1": 324, "AOI21x1": 432, "OAI21x1": 432, "AO22x1": 486,
         "XOR2x1": 648, "BUFx2": 270, "TIELOx1": 162}


def layout(clusters, cells, move_last_cell=0, clock_on_spare=False, loose_input=False, used=None):
    """used: an ECO's spare NAND2 in cluster 0 drives logic_0/D and reads logic_1's output, which also
    feeds logic_2's scan input, on A; its B is tied ("scan_read"), on a clock trunk ("trunk"), or open
    ("floating")."""
    components = []
    nets = []
    for index, (x, y) in enumerate(clusters):
        tie = f"spare_{index}_tie"
        pins = []
        counts = {}
        offset = x
        for master in CLUSTER:
            kind = master.split("x")[0]
            counts[kind] = counts.get(kind, 0) + 1
            name = f"spare_{index}_{kind}_{counts[kind]}"
            components.append(f"- {name} {master}_ASAP7_75t_R + FIXED ( {offset} {y} ) N ;")
            offset += WIDTH[master]
            if master == "TIELOx1":
                pins.append(f"( {name} L )")
            else:
                for pin in INPUTS[master]:
                    if loose_input and index == 0 and kind == "NAND2" and pin == "B":
                        continue
                    if used and index == 0 and kind == "NAND2" and (pin == "A" or used != "scan_read"):
                        continue
                    if clock_on_spare and index == 0 and kind == "BUF":
                        continue
                    pins.append(f"( {name} {pin} )")
        nets.append(f"- {tie} {' '.join(pins)} ;")
    for index, (x, y) in enumerate(cells):
        if index == len(cells) - 1:
            x += move_last_cell
        components.append(f"- logic_{index} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
        clock = f"( logic_{index} CLK )"
        if clock_on_spare and index == 0:
            clock += " ( spare_0_BUF_1 A )"
        if used == "trunk" and index == 0:
            continue
        nets.append(f"- clock_{index} {clock} ;")
    if used:
        nets.append("- eco_next ( spare_0_NAND2_1 Y ) ( logic_0 D ) ;")
        nets.append("- eco_read ( logic_1 QN ) ( logic_2 SI ) ( spare_0_NAND2_1 A ) ;")
    if used == "trunk":
        components.append("- clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;")
        components.append("- clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;")
        nets.append("- clk ( PIN clk ) ( clkbuf_0 A ) ;")
        nets.append("- clock_trunk ( clkbuf_0 Y ) ( clkbuf_1 A ) ( spare_0_NAND2_1 B ) ;")
        nets.append("- clock_0 ( clkbuf_1 Y ) ( logic_0 CLK ) ;")
    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN spares ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


clusters = [(x * 1000, y * 1000) for x in (15, 40, 65) for y in (15, 40, 65)]
cells = [(x * 1000, y * 1000) for x in range(5, 80, 10) for y in range(5, 80, 10)]
# Every cell lies within 22 um of a cluster in the good layout. The last one moves 40 um out in the far case.
(HERE / "good.def").write_text(layout(clusters, cells))
(HERE / "far.def").write_text(layout(clusters, cells, move_last_cell=40000))
(HERE / "clock.def").write_text(layout(clusters, cells, clock_on_spare=True))
(HERE / "loose.def").write_text(layout(clusters, cells, loose_input=True))
(HERE / "eco_reads_scan.def").write_text(layout(clusters, cells, used="scan_read"))
(HERE / "eco_trunk.def").write_text(layout(clusters, cells, used="trunk"))
(HERE / "eco_floating.def").write_text(layout(clusters, cells, used="floating"))
