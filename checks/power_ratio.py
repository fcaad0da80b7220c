#!/usr/bin/env python3
import argparse
import json

from common import run_main, CannotRun, need_file

IDLE_LIMIT_PCT = 15.0  # the specification's idle budget, of full-load standard-cell power
PARTIAL_LIMIT_PCT = 40.0  # the specification's partial-load budget


def figure(report, name, path):
    figures = dict(report.get("figures") or {})
    figures.update({key: value for key, value in ((report.get("checks") or {}).get("power") or {}).get("figures", {}).items()
                    if key not in figures})
    if name not in figures:
        raise CannotRun(f"{path} has no figure {name}")
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise CannotRun(f"the figure {name} in {path} is not a number: {value!r}")
    return float(value)


def read_report(path, label):
    try:
        return json.loads(need_file(path, f"{label} report").read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")


def layout_inputs(report):
    """The layout files that a run judged, with their hashes. Power is measured on the netlist written from them."""
    return {name: digest for name, digest in (report.get("inputs") or {}).items() if name.endswith((".def", ".odb"))}


def cell_power(report, path, results, label):
    """Standard-cell power of one run: the total less the macros' share, which holds their fixed estimates."""
    power_check = (report.get("checks") or {}).get("power")
    if power_check is None:
        raise CannotRun(f"{path} has no power check; run the sign-off layout group on this workload")
    if power_check.get("status") != "pass":
        raise CannotRun(f"the power check in {path} did not pass ({power_check.get('status')}), so its figures do not stand")
    total = figure(report, "power_mw", path)
    macros = figure(report, "macro_power_mw", path)
    pads = figure(report, "pad_power_mw", path) if "pad_power_mw" in (report.get("figures") or {}) else 0.0
    cells = total - macros - pads
    if cells <= 0:
        raise CannotRun(f"{path} gives no standard-cell power ({total} mW in all, {macros} mW in macros)")
    results.figure(f"power_{label}_mw", round(total, 4))
    results.figure(f"cell_power_{label}_mw", round(cells, 4))
    return cells


def main(results):
    parser = argparse.ArgumentParser(description="Idle and partial-load standard-cell power against full load")
    parser.add_argument("--full", required=True, help="report.json of the full-load workload")
    parser.add_argument("--idle", required=True, help="report.json of the idle workload")
    parser.add_argument("--partial", required=True, help="report.json of the partial-load workload")
    arguments = parser.parse_args()

    reports = {label: read_report(path, label) for label, path in
               (("full", arguments.full), ("idle", arguments.idle), ("partial", arguments.partial))}
    full = cell_power(reports["full"], arguments.full, results, "full")
    idle = cell_power(reports["idle"], arguments.idle, results, "idle")
    partial = cell_power(reports["partial"], arguments.partial, results, "partial")

    # SAME LAYOUT
    # A ratio means something only when all three workloads ran on the same netlist and layout.
    layouts = {label: layout_inputs(report) for label, report in reports.items()}
    for label in ("idle", "partial"):
        changed = sorted(name for name in layouts["full"].keys() & layouts[label].keys()
                         if layouts["full"][name] != layouts[label][name])
        if changed:
            raise CannotRun(f"the full-load and {label} runs judged different versions of {', '.join(changed)}")

    idle_pct = 100.0 * idle / full
    partial_pct = 100.0 * partial / full
    results.figure("idle_power_pct", round(idle_pct, 2))
    results.figure("partial_power_pct", round(partial_pct, 2))
    results.verdict("idle_power", [] if idle_pct <= IDLE_LIMIT_PCT else
                    [f"idle is {idle_pct:.2f}% of full-load cell power, above the specification's {IDLE_LIMIT_PCT}%"])
    results.verdict("partial_power", [] if partial_pct <= PARTIAL_LIMIT_PCT else
                    [f"partial load is {partial_pct:.2f}% of full-load cell power, above the specification's {PARTIAL_LIMIT_PCT}%"])


if __name__ == "__main__":
    run_main("power_ratio", main)
