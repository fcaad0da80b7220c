import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
KIT_LEF = PLATFORM / "lef"
KIT_LIB = PLATFORM / "lib" / "NLDM"
# The memories of release 1.2 and those that the wide-memory derivative adds
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_128x64", "fakeram7_256x256",
          "fakeregfile_128x64")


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


# SIMULATION

def simulate(template, files, top, folder, timeout, extra=()):
    """Runs a simulator command template ({files} and {top}) and returns its exit code and printed lines."""
    if not template or "{files}" not in template or "{top}" not in template:
        raise CannotRun("no simulator command with {files} and {top} was given (--simulator or CHECK_SIMULATOR)")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = (folder / "files.f").resolve()
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = template.format(files=shlex.quote(str(file_list)), top=shlex.quote(top), folder=shlex.quote(str(folder)))
    command += "".join(" " + shlex.quote(word) for word in extra)
    log = folder / "simulation.log"
    try:
        finished = subprocess.run(command, shell=True, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, timeout=timeout, errors="replace")
    except subprocess.TimeoutExpired as error:
        log.write_text((error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or ""))
        raise CannotRun(f"the simulation ran past {timeout} s; see {log}")
    log.write_text(f"$ {command}\n" + finished.stdout)
    return finished.returncode, finished.stdout.splitlines(), log


def design_sources():
    """The RTL files of the design, in design.json's order when it exists, else every file in rtl/."""
    design = Path("design.json")
    if design.is_file():
        files = json.loads(design.read_text()).get("files") or []
        if files:
            return [need_file(path, "RTL file") for path in files]
    files = sorted(Path("rtl").glob("*.sv")) + sorted(Path("rtl").glob("*.v"))
    if not files:
        raise CannotRun("there is no design.json and no RTL in rtl/")
    return files


def macro_models():
    files = sorted(Path("tb/models").glob("*.v")) + sorted(Path("tb/models").glob("*.sv"))
    if not files:
        raise CannotRun("the macro models in tb/models/ are missing")
    return files
