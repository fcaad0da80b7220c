#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_CELLS = re.compile(r"^\s*(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports and without "
                                     "the cells that have no logic")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="NAME")
    arguments = parser.parse_args()
    removed = set(arguments.remove_port)

    text = open(arguments.netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_netlist: no module header in {arguments.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = removed - set(ports)
    if missing:
        sys.exit(f"strip_netlist: {arguments.netlist} has no port {', '.join(sorted(missing))}")
    kept = [name for name in ports if name not in removed]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # PORT DECLARATIONS
    # The nets of a removed output stay as plain wires, so their drivers keep a load to name.
    for name in removed:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text)
        if count != 1:
            sys.exit(f"strip_netlist: {count} declarations of {name} in {arguments.netlist}")

    # PHYSICAL CELLS
    lines = text.splitlines(keepends=True)
    kept_lines = [line for line in lines if not PHYSICAL_CELLS.match(line)]
    with open(arguments.output, "w") as output:
        output.writelines(kept_lines)
    print(f"strip_netlist: removed {len(removed)} ports and {len(lines) - len(kept_lines)} physical cells")


if __name__ == "__main__":
    main()
