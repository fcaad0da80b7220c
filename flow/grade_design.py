#!/usr/bin/env python3
"""Writes a grade's design description: release 1.7's copy's, with the grade's clocks and constraints.

Usage: grade_design.py SOURCE_JSON OUTPUT_JSON SDC
The core period is the one that the grade's constraints set, in ps. The AXI clock is divided by two from
the core clock, so its period is twice the core period.
"""
import json
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit(__doc__)
source, output, sdc = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
found = re.findall(r"^set core_period ([\d.]+)\s*$", Path(sdc).read_text(), re.M)
if len(found) != 1:
    sys.exit(f"grade_design: {sdc} does not set core_period exactly once")
period = round(float(found[0]) / 1000.0, 4)
description = json.loads(Path(source).read_text())
periods = {"clk": period, "axi_clk": round(2 * period, 4)}
ports = [clock["port"] for clock in description["clocks"]]
if sorted(ports) != sorted(periods):
    sys.exit(f"grade_design: the description's clocks are {ports}, not clk and axi_clk")
for clock in description["clocks"]:
    clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
description["flow"]["sdc"] = [sdc]
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(description, indent=2) + "\n")
