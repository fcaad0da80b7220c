#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

WORKLOADS = ("full_load", "idle", "partial")
GROUPS = (("Clock", "clock network"), ("Sequential", "registers"), ("Combinational", "combinational logic"))


def fail(message):
    sys.exit(f"power_report: {message}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_json(path, what):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def macro_powers(path):
    """Instance, internal, switching, leakage and total in W from the layout tool's instance table."""
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and re.fullmatch(r"[-+0-9.e]+", words[0]):
            rows.append((words[4].replace("\\", ""), *(float(value) for value in words[:4])))
    if not rows:
        fail(f"{path} lists no macro")
    return rows


def masters(def_file, instances):
    """The master of each named instance, from the COMPONENTS section of the DEF."""
    wanted = {name for name, *_ in instances}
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
                name = words[1].replace("\\", "")
                if name in wanted:
                    found[name] = words[2]
    missing = wanted - set(found)
    if missing:
        fail(f"{def_file} has no component {sorted(missing)[0]}")
    return found


def workload_report(name, run, prefix, macro_mw, layout_digest, def_file):
    report = read_json(Path(run) / "report.json", "sign-off report")
    power_check = (report.get("checks") or {}).get("power")
    if not power_check or power_check.get("status") != "pass":
        fail(f"the sign-off run {run} has no passing power check")
    # An ECO's run also reads its start layout, which its configuration names under [frozen]. That one is
    # left out, and only the entry of this DEF is compared.
    configuration = Path("signoff") / f"{report.get('name', '')}.toml"
    start = None
    if configuration.is_file():
        start = (tomllib.loads(configuration.read_text()).get("frozen") or {}).get("start")
    judged = [value for path, value in (report.get("inputs") or {}).items()
              if path.endswith(".def") and path != start and Path(path).resolve() == Path(def_file).resolve()]
    if len(judged) != 1 or judged[0] != layout_digest:
        fail(f"the sign-off run {run} judged another layout than {def_file}")
    if not any(f"test={name}," in item.get("text", "") for item in power_check.get("items", [])):
        fail(f"the sign-off run {run} did not run the workload {name}")

    groups = read_json(f"{prefix}.groups.json", "power groups")
    macros = macro_powers(f"{prefix}.macros.txt")
    kinds = masters(def_file, macros)
    annotation = Path(f"{prefix}.annotation").read_text()
    counts = {found.group(1): int(found.group(2)) for found in re.finditer(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)}
    if "user" not in counts:
        fail(f"{prefix}.annotation counts no pin with its own activity")

    # MACRO ESTIMATE
    # The SRAM views are not characterized for power, so the specification's fixed figure for each macro
    # is added to what they give, as sign-off adds it.
    liberty_macros = sum(total for *_, total in macros) * 1e3
    added = 0.0
    macro_rows = []
    for instance, *_, total in sorted(macros):
        master = kinds[instance]
        if master not in macro_mw:
            fail(f"the limits give no macro_mw for {master}")
        added += macro_mw[master]
        macro_rows.append((instance, master, total * 1e3, macro_mw[master]))

    rows = []
    for key, label in GROUPS:
        entry = groups.get(key)
        if entry is None:
            fail(f"{prefix}.groups.json has no group {key}")
        rows.append((label, entry["internal"] * 1e3, entry["switching"] * 1e3, entry["leakage"] * 1e3, entry["total"] * 1e3))
    cells = sum(row[4] for row in rows)
    macro_group = groups["Macro"]
    total = cells + macro_group["total"] * 1e3 + added
    signoff_total = power_check["figures"]["power_mw"]["value"]

    lines = [f"Power of archerfish_cpm, workload {name}", ""]
    lines += [f"layout       {def_file} (sha256 {layout_digest[:16]})",
              f"sign-off run {run}",
              "activity     gate-level simulation of the workload's own bench run on the routed netlist, from that run",
              "parasitics   extracted by that run, typical corner (TT, 0.70 V, 25 C)",
              f"annotated    {counts.get('user', 0)} pins with their own activity, {counts.get('unannotated', 0)} without, "
              f"{counts.get('input', 0)} ports", ""]
    lines.append(f"{'group':34}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>11}{'share':>8}")
    for label, internal, switching, leakage, power in rows:
        lines.append(f"{label:34}{internal:13.3f}{switching:14.3f}{leakage:12.3f}{power:11.3f}{100 * power / total:7.1f}%")
    lines.append(f"{'macros, Liberty views':34}{macro_group['internal'] * 1e3:13.3f}{macro_group['switching'] * 1e3:14.3f}"
                 f"{macro_group['leakage'] * 1e3:12.3f}{liberty_macros:11.3f}{100 * liberty_macros / total:7.1f}%")
    lines.append(f"{'macros, estimate added (macro_mw)':34}{'':13}{'':14}{'':12}{added:11.3f}{100 * added / total:7.1f}%")
    lines.append(f"{'total':34}{'':13}{'':14}{'':12}{total:11.3f}")
    lines.append(f"{'standard cells':34}{'':13}{'':14}{'':12}{cells:11.3f}")
    lines += ["", f"Sign-off's power check on the same run gives {signoff_total:.3f} mW in all.",
              "The macro figures are estimates. The SRAMs' Liberty views give their leakage and the internal",
              "energy of their pins, mostly that of the clock, and the specification's fixed figure for each",
              "macro (macro_mw) is added on top, as sign-off adds it.", ""]
    lines.append(f"{'macro instance':42}{'master':18}{'Liberty mW':>11}{'added mW':>10}{'estimate mW':>13}")
    for instance, master, liberty, extra in macro_rows:
        lines.append(f"{instance:42}{master:18}{liberty:11.3f}{extra:10.3f}{liberty + extra:13.3f}")
    notes = power_check.get("notes") or []
    if notes:
        lines += ["", "Sign-off's notes on the run:"] + [f"- {note}" for note in notes]
    summary = {"clock": rows[0][4], "registers": rows[1][4], "combinational": rows[2][4],
               "macros": liberty_macros + added, "total": total, "cells": cells, "signoff": signoff_total}
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser(description="Power reports of the three workloads, split by cell group")
    parser.add_argument("--run", action="append", required=True, metavar="WORKLOAD=DIR",
                        help="a sign-off run of the workload's power, with report.json")
    parser.add_argument("--tables", required=True, help="folder of the layout tool's tables, WORKLOAD.* in it")
    parser.add_argument("--limits", required=True, help="the locked limits, with [power] macro_mw")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout the runs must have judged")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    runs = dict(value.split("=", 1) for value in arguments.run)
    if sorted(runs) != sorted(WORKLOADS):
        fail(f"runs of {', '.join(WORKLOADS)} are needed, not {', '.join(sorted(runs))}")
    limits = tomllib.loads(Path(arguments.limits).read_text())
    macro_mw = (limits.get("power") or {}).get("macro_mw") or {}
    if not macro_mw:
        fail(f"{arguments.limits} gives no [power] macro_mw")
    layout_digest = digest(arguments.def_file)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    summaries = {}
    for name in WORKLOADS:
        text, summaries[name] = workload_report(name, runs[name], Path(arguments.tables) / name, macro_mw,
                                                layout_digest, arguments.def_file)
        (out / f"{name}.rpt").write_text(text)

    # SUMMARY
    full = summaries["full_load"]["cells"]
    lines = ["Power of archerfish_cpm by workload, typical corner, in mW (macros are estimates)", "",
             f"{'workload':11}{'clock':>9}{'registers':>11}{'logic':>9}{'macros':>9}{'total':>9}{'cells':>9}{'of full load':>14}"]
    for name in WORKLOADS:
        entry = summaries[name]
        lines.append(f"{name:11}{entry['clock']:9.2f}{entry['registers']:11.2f}{entry['combinational']:9.2f}"
                     f"{entry['macros']:9.2f}{entry['total']:9.2f}{entry['cells']:9.2f}{100 * entry['cells'] / full:13.1f}%")
    (out / "summary.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
