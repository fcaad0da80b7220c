#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Holds each released layout to the hash it was released with")
    parser.add_argument("hashes", type=Path, help="lines of 'sha256  path', as sha256sum writes them")
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that the paths count from")
    arguments = parser.parse_args()

    reasons = []
    try:
        lines = [line for line in arguments.hashes.read_text().splitlines() if line.strip()]
    except OSError as error:
        print(f"CHECK released_layouts FAIL: cannot run: {error}")
        return 1
    if not lines:
        print(f"CHECK released_layouts FAIL: cannot run: {arguments.hashes} names no layout")
        return 1
    for line in lines:
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            print(f"CHECK released_layouts FAIL: cannot run: unparsed line '{line}'")
            return 1
        expected, name = words
        path = arguments.root / name.lstrip("*")
        if not path.is_file():
            print(f"CHECK released_layouts FAIL: cannot run: {path} is missing")
            return 1
        found = hashlib.sha256(path.read_bytes()).hexdigest()
        print(f"FIGURE layout_sha256 {name} {found[:8]}")
        if found != expected:
            reasons.append(f"{name} has {found[:8]}, released as {expected[:8]}")
    if reasons:
        print(f"CHECK released_layouts FAIL: {'; '.join(reasons)}")
        return 1
    print("CHECK released_layouts PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
