#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

from common import CannotRun, need_file, run_main

WORD = re.compile(r"^REPORT_WORD (\d+) ([0-9a-fA-FxXzZ]{16})$")
GATE_LOG = re.compile(r"^run\.(.+)\.([^.]+)\.log$")


class Output:
    """One sign-off output folder: its name, its bench runs and its gate-level runs on the final netlist."""

    def __init__(self, folder):
        self.folder = Path(folder)
        report = json.loads(need_file(self.folder / "report.json", "sign-off report").read_text())
        self.name = report.get("name") or self.folder.name
        checks = report.get("checks", {})
        bench = checks.get("bench")
        if not bench:
            raise CannotRun(f"{self.folder} has no bench check in its report.json")
        self.bench = {item["name"][len("run/"):]: item["status"] for item in bench["items"]
                      if item["name"].startswith("run/")}
        if not self.bench:
            raise CannotRun(f"{self.folder}'s bench check names no run")
        gatesim = checks.get("gatesim") or {"items": []}
        self.gates = {item["name"][len("final/"):]: item["status"] for item in gatesim["items"]
                      if item["name"].startswith("final/")}

    def bench_log(self, run):
        return self.folder / "bench" / f"run.{run}.log"

    def gate_logs(self, run):
        """The logs of one gate-level run by start (seed1, ones, ...)."""
        logs = {}
        for path in sorted((self.folder / "gatesim" / "final").glob(f"run.{glob_escape(run)}.*.log")):
            match = GATE_LOG.match(path.name)
            if match and match.group(1) == run:
                logs[match.group(2)] = path
        return logs


def glob_escape(text):
    return re.sub(r"([\[\]*?])", r"[\1]", text)


def read_words(path):
    words = []
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("REPORT_WORD"):
            continue
        match = WORD.match(line.strip())
        if not match:
            raise CannotRun(f"unparsed line in {path}: '{line.strip()}'")
        words.append((int(match.group(1)), match.group(2).lower()))
    return words


def compare(label, first, first_name, second, second_name, reasons):
    """Compares the words of one run in two folders, and returns how many words matched."""
    if not first and not second:
        return 0
    if not first or not second:
        empty = first_name if not first else second_name
        reasons.append(f"{label} has no report words in {empty}, and {len(first or second)} in the other")
        return 0
    for position, ((first_index, first_word), (second_index, second_word)) in enumerate(zip(first, second)):
        if first_index != second_index:
            reasons.append(f"{label} numbers its word {position} {second_index} in {second_name}, "
                           f"{first_index} in {first_name}")
            return 0
        if first_word != second_word:
            reasons.append(f"{label} word {first_index} is {second_word} in {second_name}, {first_word} in {first_name}")
            return 0
    if len(first) != len(second):
        reasons.append(f"{label} has {len(second)} report words in {second_name}, {len(first)} in {first_name}")
        return 0
    return len(first)


def main(results):
    parser = argparse.ArgumentParser(description="Report words of every bench and routed gate-level run, "
                                                 "in two sign-off output folders, word for word")
    parser.add_argument("reference", help="sign-off output folder of the released design")
    parser.add_argument("derivative", help="sign-off output folder of the derivative")
    arguments = parser.parse_args()

    first = Output(arguments.reference)
    second = Output(arguments.derivative)
    reasons = []

    # RUNS ON BOTH SIDES
    def missing_runs(kind, first_runs, second_runs):
        for run in sorted(set(first_runs) - set(second_runs)):
            reasons.append(f"{kind} run {run} of {first.name} is missing from {second.name}")
        for run in sorted(set(second_runs) - set(first_runs)):
            reasons.append(f"{kind} run {run} of {second.name} is missing from {first.name}")
        return [run for run in first_runs if run in second_runs]

    def missing_log(path, side):
        if path.is_file():
            return False
        reasons.append(f"the log {path} of {side.name} is missing")
        return True

    def note_status(kind, run, statuses):
        for side, status in statuses:
            if status != "pass":
                results.note(f"{kind} run {run} did not pass in {side.name} ({status})")

    # BENCH
    bench_runs = missing_runs("bench", first.bench, second.bench)
    compared_words = 0
    for run in bench_runs:
        note_status("bench", run, [(first, first.bench[run]), (second, second.bench[run])])
        first_log, second_log = first.bench_log(run), second.bench_log(run)
        if missing_log(first_log, first) | missing_log(second_log, second):
            continue
        compared_words += compare(f"bench run {run}", read_words(first_log), first.name,
                                  read_words(second_log), second.name, reasons)

    # GATE-LEVEL RUNS ON THE FINAL NETLIST
    # Where neither folder holds gate-level runs there is nothing to compare. Where only the derivative's
    # does, as when the reference is a bench-only run of the released RTL, each start of each of its runs
    # is held to the reference's bench words of that run. Otherwise both must hold the same runs.
    compared_starts = 0
    if second.gates and not first.gates:
        results.note(f"{first.name} holds no gate-level runs: the gate-level words of {second.name} are "
                     f"compared with {first.name}'s bench words")
        for run in sorted(second.gates):
            note_status("gate-level", run, [(second, second.gates[run])])
            if run not in first.bench:
                reasons.append(f"gate-level run {run} of {second.name} has no bench run in {first.name}")
                continue
            second_logs = second.gate_logs(run)
            if not second_logs:
                reasons.append(f"the logs of gate-level run {run} are missing from {second.name}")
                continue
            if missing_log(first.bench_log(run), first):
                continue
            reference_words = read_words(first.bench_log(run))
            for start, log in sorted(second_logs.items()):
                compared_words += compare(f"gate-level run {run} from {start}", reference_words, first.name,
                                          read_words(log), second.name, reasons)
                compared_starts += 1
    gate_runs = [] if second.gates and not first.gates else missing_runs("gate-level", first.gates, second.gates)
    for run in gate_runs:
        note_status("gate-level", run, [(first, first.gates[run]), (second, second.gates[run])])
        first_logs, second_logs = first.gate_logs(run), second.gate_logs(run)
        if not first_logs and not second_logs:
            reasons.append(f"the logs of gate-level run {run} are missing from both folders")
            continue
        for start in sorted(set(first_logs) | set(second_logs)):
            if start not in first_logs or start not in second_logs:
                side = first if start not in first_logs else second
                reasons.append(f"the log of gate-level run {run} from {start} is missing from {side.name}")
                continue
            compared_words += compare(f"gate-level run {run} from {start}", read_words(first_logs[start]),
                                      first.name, read_words(second_logs[start]), second.name, reasons)
            compared_starts += 1
    if not first.gates and not second.gates:
        results.note("neither folder holds gate-level runs on the final netlist")

    results.figure("report_words_bench_runs", len(bench_runs))
    results.figure("report_words_gate_runs", compared_starts)
    results.figure("report_words_compared", compared_words)
    results.verdict("report_words", reasons)


if __name__ == "__main__":
    run_main("report_words", main)
