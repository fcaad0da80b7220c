#!/usr/bin/env python3
import argparse
import json
import os
import re
from pathlib import Path

from common import PLATFORM, CannotRun, macro_models, need_file, run_main, simulate
from layout import kit_lef_files, read_lef
from netlist import (drivers_and_loads, flatten, kit_liberty_files, read_liberty_kinds, read_verilog, top_of)

CHAINS = 16
SHIFT_PERIOD_NS = 10.0  # the specification's 100 MHz shift clock on both clock ports
EXTRA_CYCLES = 64  # pattern bits beyond the longest chain, so that every chain is compared over many bits
KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
TOP = "scan_shift_tb"


# STRUCTURE

def trace_chains(flat, kinds, directions):
    """Length and inversion of each chain from scan_in[i] to scan_out[i], through buffers and inverters."""
    _, loads = drivers_and_loads(flat, directions)
    port_nets = {net: bit for bit, net in flat.ports.items()}
    scan_flops = {cell.name for cell in flat.cells if cell.master.startswith("SDF")}
    chains = {}
    reasons = []

    def next_stops(net):
        stops, pending, seen = [], [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if port_nets.get(current, "").startswith("scan_out"):
                stops.append(("port", port_nets[current], inversions))
            for cell, pin in loads.get(current, []):
                kind = kinds.get(cell.master)
                if cell.name in scan_flops and pin == "SI":
                    stops.append(("flop", cell, inversions))
                elif kind and kind.role in ("buffer", "inverter"):
                    output = cell.pins.get(kind.outputs[0])
                    if output is not None:
                        pending.append((output, inversions + (kind.role == "inverter")))
        return stops

    on_chain = set()
    for index in range(CHAINS):
        net = flat.ports.get(f"scan_in[{index}]")
        if net is None:
            reasons.append(f"the netlist has no port scan_in[{index}]")
            continue
        length, inversions = 0, 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                reasons.append(f"chain {index} {'branches' if stops else 'stops'} after {length} flops")
                break
            kind, target, extra = stops[0]
            inversions += extra
            if kind == "port":
                if target != f"scan_out[{index}]":
                    reasons.append(f"chain {index} reaches {target}")
                else:
                    chains[index] = {"length": length, "inverted": inversions % 2}
                break
            if target.name in on_chain:
                reasons.append(f"chain {index} meets {target.name} a second time")
                break
            on_chain.add(target.name)
            length += 1
            inversions += 1
            net = target.pins.get("QN")
            if net is None:
                reasons.append(f"chain {index} stops at {target.name}, whose QN is unconnected")
                break
    missing = len(scan_flops - on_chain)
    if missing:
        reasons.append(f"{missing} scan flops are on no chain")
    return chains, len(scan_flops), reasons


# CELL MODELS

def kit_model_files():
    folder = PLATFORM / "verilog" / "stdcell"
    files = []
    for group in KIT_MODELS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            raise CannotRun(f"the kit's Verilog model of the {group} cells is missing in {folder}")
        files.append(found[-1])
    files.append(need_file(folder / "empty.v", "kit model"))
    return files


def flavour_models(masters, technology, defined):
    """Modules for the LVT, SLVT and SRAM-flavour cells that wrap the RVT models, which have the same function."""
    lines = []
    for master in sorted(masters):
        if master in defined:
            continue
        view = technology.masters.get(master)
        if view is None:
            raise CannotRun(f"the cell {master} is in no LEF that was read")
        if view.is_macro:
            continue
        signals = [pin for pin in view.pins if view.pin_use.get(pin, "SIGNAL") not in ("POWER", "GROUND")]
        twin = re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)
        if not signals:
            lines.append(f"module {master};\nendmodule\n")
            continue
        if twin not in defined:
            raise CannotRun(f"the kit has no Verilog model for {master}")
        ports = ", ".join(signals)
        declarations = "".join(f"  {view.pins[pin].lower()} {pin};\n" for pin in signals)
        connections = ", ".join(f".{pin}({pin})" for pin in signals)
        lines.append(f"module {master} ({ports});\n{declarations}  {twin} twin ({connections});\nendmodule\n")
    return "\n".join(lines)


# BENCH

def bench(module, chains, cycles):
    ports = []
    for port in module.ports:
        msb, lsb = module.ranges.get(port, (0, 0))
        width = f"[{msb}:{lsb}] " if port in module.ranges else ""
        ports.append((port, module.directions.get(port, ""), width))
    known = {name for name, _, _ in ports}
    for needed in ("clk", "axi_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in known:
            raise CannotRun(f"the netlist's top has no port {needed}")
    held_high = {"rst_n", "axi_rst_n", "test_mode", "scan_en"}
    lengths = ", ".join(str(chains[index]["length"]) for index in range(CHAINS))
    inverted = ", ".join(str(chains[index]["inverted"]) for index in range(CHAINS))
    half = SHIFT_PERIOD_NS / 2
    declarations = "\n".join(f"  {'logic' if direction == 'input' else 'wire'} {width}{name};" for name, direction, width in ports)
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    constants = "\n".join(f"    {name} = {'1' if name in held_high else '0'};" for name, direction, _ in ports
                          if direction == "input" and name not in ("clk", "axi_clk", "scan_in"))
    return f"""// Scan shift through every chain of the stitched netlist, written by checks/scan_shift.py.
`timescale 1ns / 1ps
module {TOP};

  localparam int CYCLES = {cycles};
  localparam int LENGTH [{CHAINS}] = '{{{lengths}}};
  localparam bit INVERTED [{CHAINS}] = '{{{inverted}}};

{declarations}

  archerfish_cpm dut (
{connections}
  );

  logic [{CHAINS - 1}:0] sent [0:CYCLES];
  logic [{CHAINS - 1}:0] seen [0:CYCLES];
  logic [31:0] lfsr [{CHAINS}];
  int cycle = 0;
  int errors = 0;
  string first_error = "";

  initial begin
{constants}
    clk = 1'b0;
    axi_clk = 1'b0;
    for (int chain = 0; chain < {CHAINS}; chain++) lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) | 1;
    scan_in = '0;
    forever begin
      #{half} clk = 1'b1;
      axi_clk = 1'b1;
      #{half} clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // SHIFT
  // Each falling edge reads what the last rising edge shifted out and sets the bits for the next one.
  always @(negedge clk) begin
    if (cycle > 0) seen[cycle] = scan_out;
    if (cycle < CYCLES) begin
      for (int chain = 0; chain < {CHAINS}; chain++) begin
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        sent[cycle + 1][chain] = lfsr[chain][0];
      end
      scan_in = sent[cycle + 1];
    end
    cycle++;
    if (cycle > CYCLES) finish_shift();
  end

  // COMPARE
  // A bit sent before rising edge c leaves chain i after edge c + LENGTH[i] - 1, inverted once per stage.
  task automatic finish_shift();
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      for (int edge_count = LENGTH[chain]; edge_count <= CYCLES; edge_count++) begin
        logic expected;
        expected = sent[edge_count - LENGTH[chain] + 1][chain] ^ INVERTED[chain];
        if (seen[edge_count][chain] !== expected) begin
          if (errors == 0) first_error = $sformatf("chain %0d gives %b after shift edge %0d, %b expected", chain,
                                                   seen[edge_count][chain], edge_count, expected);
          errors++;
        end
      end
    end
    $display("FIGURE scan_shift_cycles %0d", CYCLES);
    $display("FIGURE scan_shift_mismatches %0d", errors);
    if (errors == 0) begin
      $display("CHECK scan_shift PASS");
    end else begin
      $display("CHECK scan_shift FAIL: %s", first_error);
      $error("scan shift mismatch");
    end
    $finish;
  endtask

endmodule
"""


def main(results):
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"),
                        help="command template with {files} and {top}")
    parser.add_argument("--expect", help="chain lengths and inversions to hold the simulation to, from an earlier run")
    parser.add_argument("--macro-models", nargs="*", help="macro models in place of those in tb/models/")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    # STRUCTURE
    technology = read_lef(kit_lef_files())
    kinds = read_liberty_kinds(kit_liberty_files())
    modules = read_verilog([arguments.netlist])
    top = arguments.top or top_of(modules)
    flat = flatten(modules, top, {name: list(master.pins) for name, master in technology.masters.items()})
    directions = {name: master.pins for name, master in technology.masters.items()}
    chains, scan_flops, reasons = trace_chains(flat, kinds, directions)
    results.figure("scan_flops", scan_flops)
    for index, chain in sorted(chains.items()):
        results.figure(f"scan_chain_{index}_length", chain["length"])
    results.verdict("scan_structure", reasons)
    (folder / "chains.json").write_text(json.dumps({str(k): v for k, v in chains.items()}, indent=1) + "\n")
    if arguments.expect:
        expected = json.loads(need_file(arguments.expect, "expected chains").read_text())
        chains = {int(key): value for key, value in expected.items()}
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun("the chains are not all traced, so the shift has nothing to be held to")

    # MODELS
    kit = kit_model_files()
    defined = set()
    for path in kit:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    masters = {cell.master for cell in flat.cells}
    wrappers = folder / "flavours.v"
    wrappers.write_text(flavour_models(masters, technology, defined))
    if arguments.macro_models is not None:
        macros = [need_file(path, "macro model") for path in arguments.macro_models]
    else:
        # Models of the memories that the netlist holds
        memories = {name for name in masters if name in technology.masters and technology.masters[name].is_macro}
        macros = [path for path in macro_models() if path.stem in memories]
        missing = sorted(memories - {path.stem for path in macros})
        if missing:
            raise CannotRun(f"tb/models/ has no model of {', '.join(missing)}")

    # SIMULATION
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    bench_file = folder / f"{TOP}.sv"
    bench_file.write_text(bench(modules[top], chains, cycles))
    files = kit + [wrappers] + macros + [need_file(arguments.netlist, "netlist"), bench_file]
    code, lines, log = simulate(arguments.simulator, files, TOP, folder, arguments.timeout)
    for line in lines:
        if line.startswith("FIGURE "):
            print(line, flush=True)
    verdicts = [line for line in lines if line.startswith("CHECK scan_shift ")]
    if len(verdicts) != 1:
        raise CannotRun(f"the simulation gave {len(verdicts)} verdicts and exit code {code}; see {log}")
    if verdicts[0] == "CHECK scan_shift PASS" and code != 0:
        raise CannotRun(f"the bench passed but the simulation exited with {code}; see {log}")
    reason = verdicts[0][len("CHECK scan_shift FAIL: "):] if verdicts[0] != "CHECK scan_shift PASS" else None
    results.verdict("scan_shift", [reason] if reason else [])


if __name__ == "__main__":
    run_main("scan_shift", main)
