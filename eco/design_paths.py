#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import sys
from pathlib import Path

PATH_KEYS = {"files", "inc", "data", "spec", "model", "config", "sdc"}


def log(message):
    print(f"design_paths: {message}", flush=True)


def rebase(value, key, prefix, copy, missing):
    """Prefix every path under a path key, and note those that the copy lacks."""
    if isinstance(value, dict):
        return {name: rebase(item, name, prefix, copy, missing) for name, item in value.items()}
    if isinstance(value, list):
        return [rebase(item, key, prefix, copy, missing) for item in value]
    if isinstance(value, str) and key in PATH_KEYS:
        if not (copy / value).exists():
            missing.append(value)
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description="Write a design description that points at a copy's own files")
    parser.add_argument("--copy", type=Path, required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--out", type=Path, required=True, help="design description to write, for sign-off")
    args = parser.parse_args()
    prefix = args.copy.as_posix().rstrip("/")
    path = args.copy / "design.json"
    design = json.loads(path.read_text())

    # Prefix the paths
    missing = []
    design = rebase(design, None, prefix, args.copy, missing)
    if missing:
        log(f"the copy lacks {', '.join(missing[:8])}")
        return 1

    # Give every bench run the cases of the copy
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        log("the design description has no bench runs")
        return 1
    cases = f"+cases={prefix}/tests/cases"
    bench["plusargs"] = [f"{entry} {cases}" for entry in bench["plusargs"]]

    args.out.write_text(json.dumps(design, indent=2) + "\n")
    log(f"{args.out}: paths under {prefix}/, {len(bench['plusargs'])} bench runs with {cases}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
