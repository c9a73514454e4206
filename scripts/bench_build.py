# Testbench sources and build steps

import json
import os
import shutil
import subprocess
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class SourceError(Exception):
    """A tool or file that the testbench build needs is missing."""


def find_sources():
    """The simulator, design.json, the testbench sources and the kit's sequential cell models."""
    # Find the simulator
    verilator = shutil.which("verilator")
    if verilator is None:
        raise SourceError("verilator is not on PATH, so no run can be made")

    # Collect the design, macro model and testbench files
    design = json.loads((ROOT / "design.json").read_text())
    config = tomllib.loads((ROOT / "signoff" / "coypu_rcb.toml").read_text())
    models = [name for macro in config.get("macro", []) for name in macro.get("model", [])]
    sources = [ROOT / name for name in design["files"] + models + design["bench"]["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        raise SourceError(f"missing sources {missing}")

    # Find the cell models for the clock gates
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    cells = sorted((flow_home / "platforms" / "asap7" / "verilog" / "stdcell").glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if not cells:
        raise SourceError(f"no sequential cell models of the kit under {flow_home}, for the clock gates")
    return verilator, design, sources, cells


def step(command, log, timeout):
    """Run one command into its log; False on a nonzero exit or a time-out."""
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stream.write(f"\ntimed out after {timeout} s\n")
            return False
    return result.returncode == 0
