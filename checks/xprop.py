#!/usr/bin/env python3
import argparse
import os

from common import CannotRun, design_sources, macro_models, need_file, run_main, simulate

BENCH = "tests/xprop_tb.sv"
TOP = "xprop_tb"


def main(results):
    parser = argparse.ArgumentParser(description="Four-state simulation from an unknown start through reset")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"),
                        help="command template with {files} and {top}")
    parser.add_argument("--design", nargs="+", help="design files in place of the RTL and the macro models")
    parser.add_argument("--out", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    design = [need_file(path, "design file") for path in arguments.design] if arguments.design else design_sources() + macro_models()
    code, lines, log = simulate(arguments.simulator, design + [need_file(BENCH, "bench")], TOP, arguments.out, arguments.timeout)

    # VERDICT
    # Only the bench's own lines count, and only with a clean exit: a crash or a missing verdict fails.
    verdicts = [line for line in lines if line.startswith("CHECK xprop ")]
    for line in lines:
        if line.startswith("FIGURE "):
            print(line, flush=True)
    if len(verdicts) != 1:
        raise CannotRun(f"the simulation gave {len(verdicts)} verdicts and exit code {code}; see {log}")
    if verdicts[0] == "CHECK xprop PASS" and code != 0:
        raise CannotRun(f"the bench passed but the simulation exited with {code}; see {log}")
    reason = verdicts[0][len("CHECK xprop FAIL: "):] if verdicts[0] != "CHECK xprop PASS" else None
    results.verdict("xprop", [reason] if reason else [])


if __name__ == "__main__":
    run_main("xprop", main)
