#!/usr/bin/env python3
import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Runs a check and holds it to the verdict that its input should give")
    parser.add_argument("--name", required=True)
    parser.add_argument("--fails", help="the start of the failure line that the check must print")
    parser.add_argument("--prints", action="append", default=[], help="a whole line that a passing check must print")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command to run")

    finished = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    verdicts = [line for line in finished.stdout.splitlines() if line.startswith("CHECK ")]
    if arguments.fails:
        ok = finished.returncode != 0 and any(line.startswith(arguments.fails) for line in verdicts)
        wanted = f"a failure starting '{arguments.fails}'"
    else:
        lines = finished.stdout.splitlines()
        ok = finished.returncode == 0 and verdicts and all(line.endswith(" PASS") for line in verdicts)
        ok = ok and all(line in lines for line in arguments.prints)
        wanted = "a pass" + "".join(f", '{line}'" for line in arguments.prints)
    if ok:
        print(f"SELFTEST {arguments.name} ok", flush=True)
        return 0
    print(f"SELFTEST {arguments.name} FAILED: wanted {wanted}, got exit code {finished.returncode}", flush=True)
    for line in verdicts or finished.stdout.splitlines()[-10:]:
        print(f"  {line}", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
