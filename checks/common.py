import os
import re
import shlex
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
KIT_LEF = PLATFORM / "lef"
KIT_LIB = PLATFORM / "lib" / "NLDM"
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_128x64")


class CannotRun(Exception):
    pass


class Results:
    """Collects figures and verdicts, prints them, and gives the exit code."""

    def __init__(self):
        self.failed = False

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.4g}" if abs(value) < 1e4 else f"{value:.1f}"
        print(f"FIGURE {name} {value}", flush=True)

    def note(self, text):
        print(f"NOTE {text}", flush=True)

    def verdict(self, name, reasons):
        if reasons:
            self.failed = True
            print(f"CHECK {name} FAIL: " + "; ".join(reasons), flush=True)
        else:
            print(f"CHECK {name} PASS", flush=True)

    def exit_code(self):
        return 1 if self.failed else 0


def run_main(name, body):
    """Runs a check body and turns a missing input or a parse error into a failed check."""
    results = Results()
    try:
        body(results)
    except CannotRun as error:
        print(f"CHECK {name} FAIL: cannot run: {error}", flush=True)
        sys.exit(2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        if os.environ.get("CHECKS_TRACE"):
            raise
        print(f"CHECK {name} FAIL: cannot run: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)
    sys.exit(results.exit_code())


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} is missing")
    if path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is empty")
    return path


# FLOW SETTINGS

def read_make_settings(path):
    """Reads the assignments of a make settings file: NAME = VALUE, ?=, :=, += and export."""
    text = need_file(path, "flow settings file").read_text()
    text = re.sub(r"\\\n", " ", text)
    settings = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand_make(value.strip(), settings)
        if operator == "+=" and name in settings:
            settings[name] = (settings[name] + " " + value).strip()
        elif operator == "?=" and name in settings:
            continue
        else:
            settings[name] = value
    return settings


def expand_make(value, settings):
    def replace(match):
        name = match.group(1) or match.group(2)
        if name in settings:
            return settings[name]
        return os.environ.get(name, match.group(0))
    return re.sub(r"\$\((\w+)\)|\$\{(\w+)\}", replace, value)


def setting_words(settings, name):
    return shlex.split(settings.get(name, ""))
