#!/usr/bin/env python3
"""Stage stamps by content.

    stamp.py STAGES STAMP [FILE | =TEXT ..]

STAGES are the flow's stage names (floorplan, place, cts, grt, route, final), joined by commas, or none for a
step that reads no flow settings. The stamp is rewritten only when the sum over the files and the stages' settings
in flow/config.mk, or in the settings file that STAMP_CONFIG names, changes. The settings of a file that it
includes from its own folder are read in place of the include line. An argument that begins with = is taken as
text, such as settings given on make's command line.
"""

import hashlib
import os
import re
import sys

import yaml

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
CONFIG = os.environ.get("STAMP_CONFIG") or os.path.join(FLOW_DIR, "config.mk")
SETTING = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?|:|\+)?=\s*(.*?)\s*$")
INCLUDE = re.compile(r"^\s*-?include\s.*?([\w.-]+\.mk)\s*$")


def config_lines(path):
    """Lines of a settings file, with the lines of each file that it includes from its own folder in its place."""
    if not os.path.isfile(path):
        sys.exit(f"stamp: {path} is missing")
    lines = []
    with open(path) as handle:
        for line in handle:
            found = INCLUDE.match(line)
            if found:
                lines += config_lines(os.path.join(os.path.dirname(path), found.group(1)))
            else:
                lines.append(line)
    return lines


def stage_settings(stages):
    """Lines of the settings file whose variable the flow reads in one of the stages, or in all of them."""
    with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    chosen = []
    for line in config_lines(CONFIG):
        found = SETTING.match(line)
        if not found:
            continue
        name = found.group(1)
        used = known.get(name, {}).get("stages")
        if used is None or "All stages" in used or set(used) & stages:
            chosen.append(line.strip())
    return chosen


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stages = set(sys.argv[1].split(","))
    stamp = sys.argv[2]
    digest = hashlib.sha256()
    if stages != {"none"}:
        for line in stage_settings(stages):
            digest.update(line.encode() + b"\n")
    for path in sys.argv[3:]:
        if path.startswith("="):
            digest.update(path.encode() + b"\n")
            continue
        if not os.path.isfile(path):
            sys.exit(f"stamp: {path} is missing")
        digest.update(path.encode() + b"\n")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    value = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
        step = os.path.splitext(os.path.basename(stamp))[0]
        print(f"stamp: what {step} reads has changed, so {step} runs again")


if __name__ == "__main__":
    main()
