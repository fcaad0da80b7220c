#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
from pathlib import Path

from common import CannotRun, need_file, run_main

SCRIPT = "checks/clock_tree.tcl"


def main(results):
    parser = argparse.ArgumentParser(description="Clock latency, skew and balance of a DEF after the clock tree")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--layout-tool", default=os.environ.get("CHECK_LAYOUT_TOOL"),
                        help="command template that runs a Tcl script, with {script}")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    if not arguments.layout_tool or "{script}" not in arguments.layout_tool:
        raise CannotRun("no layout tool command with {script} was given (--layout-tool or CHECK_LAYOUT_TOOL)")
    need_file(arguments.def_file, "DEF")
    need_file(arguments.sdc, "constraints")
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    # ONE SESSION A CORNER
    # Each corner reads only its own libraries, so every arrival in a session belongs to that corner.
    for corner in arguments.corners:
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=str(Path(arguments.def_file).resolve()),
                           CHECK_SDC=str(Path(arguments.sdc).resolve()), CHECK_OUT=str(folder.resolve()))
        command = arguments.layout_tool.format(script=shlex.quote(str(Path(SCRIPT).resolve())))
        log = folder / f"{corner}.log"
        try:
            finished = subprocess.run(command, shell=True, env=environment, stdout=subprocess.PIPE,
                                      stderr=subprocess.STDOUT, text=True, errors="replace", timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the {corner} session ran past {arguments.timeout} s")
        log.write_text(f"$ {command}\n" + finished.stdout)
        lines = finished.stdout.splitlines()
        verdicts = [line for line in lines if line.startswith(f"CHECK clock_tree_{corner} ")]
        for line in lines:
            if line.startswith("FIGURE "):
                print(line, flush=True)
        if len(verdicts) != 1 or finished.returncode not in (0, 1, 2):
            raise CannotRun(f"the {corner} session gave {len(verdicts)} verdicts and exit code {finished.returncode}; see {log}")
        verdict = verdicts[0][len(f"CHECK clock_tree_{corner} "):]
        if verdict == "PASS" and finished.returncode != 0:
            raise CannotRun(f"the {corner} session passed but exited with {finished.returncode}; see {log}")
        if verdict.startswith("FAIL: cannot run: "):
            raise CannotRun(f"{verdict[len('FAIL: cannot run: '):]} ({corner}); see {log}")
        results.verdict(f"clock_tree_{corner}", [] if verdict == "PASS" else [verdict[len("FAIL: "):]])


if __name__ == "__main__":
    run_main("clock_tree", main)
