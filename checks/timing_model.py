#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import shlex
import subprocess
from pathlib import Path

from common import CannotRun, need_file, run_main

SCRIPT = "checks/timing_model.tcl"
PORT_PATTERNS = "est_* rpt_* axi_*"
CHECK_TOLERANCE_PS = 0.1  # setup and hold, read at the same table point on both sides
# The flat analysis takes at each gate the worst slew of all its inputs, and the model the slew of the
# port's own path. Where a slower side input shares the last gate, a flop's setup and hold differ by a
# few tenths of a picosecond (0.24 ps at most on run 17, to the model's safe side). A difference to the
# unsafe side still fails beyond the rounding.
SAFE_SIDE_PS = 1.0
DELAY_TOLERANCE_PS = 2.0  # clock to output, read between the model's load points

# The models' setup and hold hold the block's on-chip variation, but their clock-to-output arcs hold none.
# The SoC derates those arcs as it derates any cell's, so they are scaled here by sign-off's 5%.
OCV_DERATE = 0.05

# Port groups of the interfaces, each with the figures that its ports carry.
GROUPS = (
    ("est_in", "input", ("est_valid", "est_data*", "est_antenna*", "est_symbol*")),
    ("est_ready", "output", ("est_ready",)),
    ("rpt_out", "output", ("rpt_valid", "rpt_data*")),
    ("rpt_ready", "input", ("rpt_ready",)),
    ("axi_in", "input", ("axi_awvalid", "axi_awaddr*", "axi_wvalid", "axi_wdata*", "axi_wstrb*",
                         "axi_bready", "axi_arvalid", "axi_araddr*", "axi_rready")),
    ("axi_out", "output", ("axi_awready", "axi_wready", "axi_bvalid", "axi_bresp*", "axi_arready",
                           "axi_rvalid", "axi_rdata*", "axi_rresp*", "axi_irq")),
)
FIGURES = {"input": ("setup", "hold"), "output": ("late", "early")}


def group_of(port):
    for name, direction, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, direction
    return None, None


# LIBERTY

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif symbol is not None:
            yield symbol
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def parse_group(kind, names):
        nonlocal position
        group = Group(kind, names)
        while position < len(stream):
            word = stream[position]
            position += 1
            if word == "}":
                return group
            following = stream[position]
            if following == ":":
                value = stream[position + 1]
                position += 2
                if stream[position] == ";":
                    position += 1
                group.attributes[word] = value
            elif following == "(":
                position += 1
                arguments = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        arguments.append(stream[position])
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    group.groups.append(parse_group(word, arguments))
                else:
                    if stream[position] == ";":
                        position += 1
                    group.attributes.setdefault(word, arguments)
            else:
                raise ValueError(f"unexpected Liberty word {word!r} before {following!r}")
        if kind != "root":
            raise ValueError("the Liberty file ends inside a group")
        return group

    if stream[:1] != ["library"]:
        raise ValueError("the file does not start with a Liberty library group")
    root = parse_group("root", [])
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("the file holds no single library")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        variables, indices = [], []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            index = group.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
            if variable is None:
                break
            variables.append(variable)
            indices.append(numbers(index))
        flat = numbers(group.attributes.get("values", []))
        self.variables = variables
        self.indices = indices
        self.rows = [flat]
        if len(variables) == 2:
            width = len(indices[1])
            self.rows = [flat[row * width:(row + 1) * width] for row in range(len(indices[0]))]
        expected = (len(indices[0]) if variables else 1) * (len(indices[1]) if len(variables) == 2 else 1)
        if len(flat) != expected:
            raise ValueError(f"a table of template {group.names} has {len(flat)} values, not {expected}")

    def lookup(self, point):
        """Linear interpolation, and extrapolation past the ends, as static timing reads a table."""
        values = [point[variable] for variable in self.variables]
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], values[0])
        column = [interpolate(self.indices[1], row, values[1]) for row in self.rows]
        return interpolate(self.indices[0], column, values[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    lower = 0
    while lower < len(index) - 2 and x > index[lower + 1]:
        lower += 1
    share = (x - index[lower]) / (index[lower + 1] - index[lower])
    return values[lower] + share * (values[lower + 1] - values[lower])


def model_arcs(path):
    """Direction, capacitance and timing groups (related pin, timing type, tables) of each port of the model."""
    library = parse_liberty(need_file(path, "timing model").read_text())
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} cells, not the block's one")
    pins = {}

    def add_pin(group):
        for name in group.names:
            pins[name] = group

    for group in cells[0].groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            for member in group.find("pin"):
                add_pin(member)
    arcs = {}
    for name, pin in pins.items():
        entries = []
        for timing in pin.find("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            entries.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type"), tables))
        arcs[name] = {"direction": pin.attributes.get("direction"), "capacitance": float(pin.attributes.get("capacitance", 0.0)),
                      "timing": entries}
    return arcs, library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit")


def model_figures(arcs, loads):
    """The model's figures at ideal clock and data edges, as the constraints without driving cells give them,
    and at the flat analysis's load on each output. Static timing adds an output's own pin capacitance to
    the load that it drives, and takes the latest and earliest of parallel arcs."""
    figures = {}
    for port, pin in arcs.items():
        group, direction = group_of(port)
        if group is None:
            continue
        for related, kind, tables in pin["timing"]:
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                figure = "setup" if kind == "setup_rising" else "hold"
                for transition in ("rise", "fall"):
                    table = tables.get(f"{transition}_constraint")
                    if table is None:
                        continue
                    value = table.lookup({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                                          "input_net_transition": 0.0})
                    key = (port, figure, transition, related)
                    figures[key] = max(value, figures.get(key, value))
            elif direction == "output" and kind == "rising_edge":
                load = loads.get(port)
                if load is None:
                    continue
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table is None:
                        continue
                    value = table.lookup({"input_net_transition": 0.0,
                                          "total_output_net_capacitance": load + pin["capacitance"]})
                    late, early = (port, "late", transition, related), (port, "early", transition, related)
                    figures[late] = max(value * (1 + OCV_DERATE), figures.get(late, value * (1 + OCV_DERATE)))
                    figures[early] = min(value * (1 - OCV_DERATE), figures.get(early, value * (1 - OCV_DERATE)))
    return figures


# FLAT ANALYSIS

def separate_inputs_hook():
    """The layout tool's step that times the inputs of each gate one by one, from its hook folder."""
    folder = os.environ.get("LAYOUT_HOOKS")
    if not folder:
        raise CannotRun("--separate-inputs needs the layout tool's hook folder in LAYOUT_HOOKS")
    hook = Path(folder) / "separate_inputs.tcl"
    if not hook.is_file():
        raise CannotRun(f"--separate-inputs needs {hook}, which is missing")
    return hook


def run_flat(corner, arguments, folder):
    if not arguments.layout_tool or "{script}" not in arguments.layout_tool:
        raise CannotRun("no layout tool command with {script} was given (--layout-tool or CHECK_LAYOUT_TOOL)")
    hook = separate_inputs_hook() if arguments.separate_inputs else None
    for path, what in ((arguments.netlist, "routed netlist"), (arguments.sdc, "constraints"),
                       (arguments.spef.get(corner), f"{corner} parasitics")):
        if path is None:
            raise CannotRun(f"no {what} was given")
        need_file(path, what)
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / f"flat_{corner}.tsv"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_NETLIST=str(Path(arguments.netlist).resolve()),
                       CHECK_SPEF=str(Path(arguments.spef[corner]).resolve()), CHECK_SDC=str(Path(arguments.sdc).resolve()),
                       CHECK_TABLE=str(table.resolve()), CHECK_PORTS=PORT_PATTERNS,
                       CHECK_TIMING_HOOK=str(hook.resolve()) if hook else "")
    command = arguments.layout_tool.format(script=shlex.quote(str(Path(SCRIPT).resolve())))
    log = folder / f"flat_{corner}.log"
    try:
        finished = subprocess.run(command, shell=True, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, errors="replace", timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the flat {corner} session ran past {arguments.timeout} s")
    log.write_text(f"$ {command}\n" + finished.stdout)
    lines = finished.stdout.splitlines()
    failures = [line.split("cannot run: ", 1)[-1] for line in lines if line.startswith("CHECK timing_model FAIL")]
    if finished.returncode != 0 or failures or not any(line.startswith(f"FLAT {corner}: ") for line in lines):
        reason = failures[0] if failures else f"exit code {finished.returncode}"
        raise CannotRun(f"the flat {corner} session failed ({reason}); see {log}")
    return table


def read_flat(path):
    figures, loads = {}, {}
    with open(need_file(path, "flat figures")) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CannotRun(f"{path} holds no port figures")
    for row in rows:
        if group_of(row["port"])[0] is None:
            continue
        figures[(row["port"], row["figure"], row["transition"], row["clock"])] = float(row["value_ps"])
        if row["direction"] == "output":
            loads[row["port"]] = float(row["load_ff"])
    return figures, loads


# COMPARISON

def compare(corner, model, flat, results):
    """Reasons to fail, each with its weight (the difference in ps, or infinity for a missing arc)."""
    reasons = []
    worst = {}
    for key in sorted(set(model) | set(flat)):
        port, figure, transition, clock = key
        group, _ = group_of(port)
        if key not in model:
            reasons.append((float("inf"), f"{corner}: the model has no {figure} arc for {port} ({transition}, {clock}), "
                                          f"which the flat analysis gives {flat[key]:.1f} ps"))
            continue
        if key not in flat:
            reasons.append((float("inf"), f"{corner}: the model gives {port} a {figure} arc ({transition}, {clock}) "
                                          f"that the flat analysis does not time"))
            continue
        difference = model[key] - flat[key]
        if figure in ("setup", "hold"):
            low, high = -CHECK_TOLERANCE_PS, SAFE_SIDE_PS
        else:
            low, high = -DELAY_TOLERANCE_PS, DELAY_TOLERANCE_PS
        if not low <= difference <= high:
            reasons.append((abs(difference), f"{corner}: {figure} of {port} ({transition}, {clock}) is {model[key]:.1f} ps "
                                             f"in the model and {flat[key]:.1f} ps flat, {difference:+.1f} ps against "
                                             f"{low:+g} to {high:+g} ps allowed"))
        entry = worst.setdefault((group, figure), {"model": None, "flat": None, "difference": 0.0, "ports": set()})
        entry["ports"].add(port)
        pick = min if figure == "early" else max
        entry["model"] = model[key] if entry["model"] is None else pick(entry["model"], model[key])
        entry["flat"] = flat[key] if entry["flat"] is None else pick(entry["flat"], flat[key])
        if abs(difference) > abs(entry["difference"]):
            entry["difference"] = difference

    # TABLE
    print(f"{corner:6}  {'group':9}  {'figure':6}  {'ports':>5}  {'model ps':>9}  {'flat ps':>9}  {'largest difference ps':>21}")
    for name, direction, _ in GROUPS:
        for figure in FIGURES[direction]:
            entry = worst.get((name, figure))
            if entry is None:
                reasons.append((float("inf"), f"{corner}: no {figure} figure of the group {name} was compared"))
                continue
            print(f"{corner:6}  {name:9}  {figure:6}  {len(entry['ports']):5}  {entry['model']:9.2f}  {entry['flat']:9.2f}  "
                  f"{entry['difference']:+21.2f}", flush=True)
            results.figure(f"timing_model_{corner}_{name}_{figure}_difference_ps", round(entry["difference"], 3))
    return reasons


def pairs(values, what):
    found = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in ("slow", "fast") or not path:
            raise CannotRun(f"{what} must be given as slow=PATH or fast=PATH, not {value}")
        found[corner] = path
    return found


def main(results):
    parser = argparse.ArgumentParser(description="Timing models against flat timing of the routed layout, port group by port group")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--flat", action="append", default=[], metavar="CORNER=TSV",
                        help="flat figures from an earlier session, in place of a new one")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=SPEF")
    parser.add_argument("--netlist")
    parser.add_argument("--sdc", help="the constraints the models were written from")
    parser.add_argument("--separate-inputs", action="store_true",
                        help="time the inputs of each gate one by one in the flat analysis, as the models were written")
    parser.add_argument("--layout-tool", default=os.environ.get("CHECK_LAYOUT_TOOL"),
                        help="command template that runs a Tcl script, with {script}")
    parser.add_argument("--out", default="build/checks/timing_model")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    models = pairs(arguments.model, "--model")
    flats = pairs(arguments.flat, "--flat")
    arguments.spef = pairs(arguments.spef, "--spef")
    if sorted(models) != ["fast", "slow"]:
        raise CannotRun("a model at both the slow and the fast corner is needed")
    folder = Path(arguments.out)

    reasons = []
    for corner in ("slow", "fast"):
        arcs, time_unit, load_unit = model_arcs(models[corner])
        if time_unit != "1ps" or load_unit != ["1", "fF"]:
            raise CannotRun(f"{models[corner]} counts time in {time_unit} and load in {load_unit}, not ps and fF")
        flat_table = flats.get(corner) or run_flat(corner, arguments, folder)
        flat, loads = read_flat(flat_table)
        reasons += compare(corner, model_figures(arcs, loads), flat, results)
    # The largest disagreements are named first.
    ordered = [text for _, text in sorted(reasons, key=lambda reason: -reason[0])]
    shown = ordered[:5] + ([f"and {len(ordered) - 5} more"] if len(ordered) > 5 else [])
    results.verdict("timing_model", shown)


if __name__ == "__main__":
    run_main("timing_model", main)
