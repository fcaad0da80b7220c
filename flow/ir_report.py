#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
REQUIRED_PCT = 3.0  # the specification's static drop per rail
REQUIRED_SCALE = 1.25  # at this multiple of full-load power
MEMORY_PREFIXES = ("fakeram", "fakeregfile")  # the kit's SRAMs and register files


def fail(message):
    sys.exit(f"ir_report: {message}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def solver_summary(path):
    """The figures that the grid solver prints for one net, in SI units."""
    text = Path(path).read_text()
    figures = {}
    for label, key in (("Total power", "power_w"), ("Supply voltage", "supply_v"), ("Worstcase voltage", "worst_v"),
                       ("Average voltage", "average_v"), ("Worstcase IR drop", "worst_drop_v"),
                       ("Average IR drop", "average_drop_v"), ("Percentage drop", "drop_pct")):
        found = re.search(rf"^{label}\s*:\s*([-+0-9.e]+)", text, re.M)
        if not found:
            fail(f"{path} gives no '{label}'")
        figures[key] = float(found.group(1))
    return figures


def component_masters(def_file):
    found = {}
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if words[2].startswith(MEMORY_PREFIXES):
                    found[words[1].replace("\\", "")] = words[2]
    return found


def pin_drops(path, supply, ground):
    """The drop at every cell and macro supply pin: below the supply on VDD, above zero on VSS."""
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            fail(f"{path} is not a table of pin voltages")
        for row in reader:
            voltage = float(row[-1])
            drops.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), voltage if ground else supply - voltage))
    if not drops:
        fail(f"{path} holds no pin")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR report of each rail from a sign-off run's grid analysis")
    parser.add_argument("run", help="the whole sign-off run, with ir/ and report.json")
    parser.add_argument("--limits", required=True, help="the locked limits, with ir_drop_pct and macro_mw")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout the run must have judged")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read the sign-off report of {run}: {error}")
    ir_check = (report.get("checks") or {}).get("ir")
    if not ir_check:
        fail(f"the sign-off run {run} has no IR check")
    layout = digest(arguments.def_file)
    # An ECO's run also reads its start layout, which its configuration names under [frozen]. That one is
    # left out, and only the entry of this DEF is compared.
    configuration = Path("signoff") / f"{report.get('name', '')}.toml"
    start = None
    if configuration.is_file():
        start = (tomllib.loads(configuration.read_text()).get("frozen") or {}).get("start")
    judged = [value for path, value in (report.get("inputs") or {}).items()
              if path.endswith(".def") and path != start
              and Path(path).resolve() == Path(arguments.def_file).resolve()]
    if len(judged) != 1 or judged[0] != layout:
        fail(f"the sign-off run {run} judged another layout than {arguments.def_file}")
    limits = tomllib.loads(Path(arguments.limits).read_text())
    limit_pct = (limits.get("limits") or {}).get("ir_drop_pct")
    macro_mw = (limits.get("power") or {}).get("macro_mw") or {}
    if limit_pct is None or not macro_mw:
        fail(f"{arguments.limits} gives no ir_drop_pct or no [power] macro_mw")
    macros = component_masters(arguments.def_file)
    items = {item["name"]: item for item in ir_check.get("items", [])}
    figures = report.get("figures") or {}
    try:
        power_mw, macro_power_mw = (float(figures[name]["value"] if isinstance(figures[name], dict) else figures[name])
                                    for name in ("power_mw", "macro_power_mw"))
    except (KeyError, TypeError, ValueError):
        fail(f"the sign-off report of {run} gives no power_mw or macro_power_mw")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for rail in RAILS:
        solver = solver_summary(run / "ir" / f"{rail}.log")
        ground = rail == "VSS"
        nominal = solver["supply_v"] if not ground else solver_summary(run / "ir" / "VDD.log")["supply_v"]
        drops = pin_drops(run / "ir" / f"{rail}.voltage.csv", solver["supply_v"], ground)
        ordered = sorted(drop for *_, drop in drops)
        worst = max(drops, key=lambda entry: entry[3])
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"the IR check of {run} has no item drop/{rail}")

        def pct(volts):
            return 100.0 * volts / nominal

        lines = [f"Static IR drop of archerfish_cpm on {rail}", "",
                 f"layout        {arguments.def_file} (sha256 {layout[:16]})",
                 f"sign-off run  {run}, workload full_load, typical corner",
                 f"power         {power_mw:.1f} mW in all, of which the macros' {macro_power_mw:.1f} mW are estimates",
                 f"supply        {nominal:.3f} V, fed at the bump pads listed in the run's power sources", "",
                 f"{'figure':44}{'mV':>9}{'% of supply':>13}"]
        for label, volts in (("worst drop", worst[3]), ("average drop over all pins", solver["average_drop_v"]),
                             ("median drop over all pins", ordered[len(ordered) // 2]),
                             ("99th percentile", ordered[int(0.99 * (len(ordered) - 1))]),
                             (f"worst drop at {REQUIRED_SCALE:g} times full-load power", REQUIRED_SCALE * worst[3])):
            lines.append(f"{label:44}{volts * 1e3:9.2f}{pct(volts):13.2f}")
        lines += ["",
                  f"The worst drop is at {worst[0]} ({worst[1]:.2f}, {worst[2]:.2f}) um. Static drop is linear in",
                  f"power, so at {REQUIRED_SCALE:g} times full-load power it is {REQUIRED_SCALE * pct(worst[3]):.2f}%, "
                  f"against the specification's {REQUIRED_PCT:g}%.",
                  f"Sign-off holds it to {limit_pct:g}% at full-load power and reads: {item['text']} ({item['status']}).", ""]

        # MACROS
        worst_at = {}
        for instance, _, _, drop in drops:
            if instance in macros:
                worst_at[instance] = max(drop, worst_at.get(instance, 0.0))
        missing = sorted(set(macros) - set(worst_at))
        if missing:
            fail(f"{rail} has no pin voltage at the macro {missing[0]}")
        lines.append("Drop at the macros. Each draws its Liberty view's power and the fixed figure below on top, so")
        lines.append("these figures are estimates.")
        lines.append("")
        lines.append(f"{'macro instance':42}{'master':18}{'added mW':>12}{'worst mV':>10}")
        for instance in sorted(worst_at):
            master = macros[instance]
            lines.append(f"{instance:42}{master:18}{macro_mw.get(master, float('nan')):12.1f}{worst_at[instance] * 1e3:10.2f}")
        (out / f"{rail}.rpt").write_text("\n".join(lines) + "\n")
        print(f"{rail}: worst {worst[3] * 1e3:.2f} mV ({pct(worst[3]):.2f}%), "
              f"{REQUIRED_SCALE * pct(worst[3]):.2f}% at {REQUIRED_SCALE:g} times full-load power")


if __name__ == "__main__":
    main()
