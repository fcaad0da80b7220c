#!/usr/bin/env python3
"""Points a patched copy's design description and bench at the copy's own files."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
prefix = copy.as_posix().rstrip("/")

description = json.loads((copy / "design.json").read_text())
description["files"] = [f"{prefix}/{path}" for path in description["files"]]
description["inc"] = [f"{prefix}/{path}" for path in description["inc"]]
description["model"] = f"{prefix}/{description['model']}"
bench = description["bench"]
bench["files"] = [f"{prefix}/{path}" for path in bench["files"]]
bench["inc"] = [f"{prefix}/{path}" for path in bench["inc"]]
bench["data"] = [f"{prefix}/{path}" for path in bench["data"]]
(copy / "design.json").write_text(json.dumps(description, indent=2) + "\n")

# The bench opens its cases relative to the project's root.
for path in bench["files"]:
    source = Path(path)
    text = source.read_text()
    if text.count('"tests/cases/"') != 1:
        sys.exit(f"point_copy: {path} does not open its cases at \"tests/cases/\" exactly once")
    source.write_text(text.replace('"tests/cases/"', f'"{prefix}/tests/cases/"'))
