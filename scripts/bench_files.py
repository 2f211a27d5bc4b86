# ============================================================================
# bench_files.py : file list and runs of the chip testbench
# ============================================================================

# Macro models are those of the sign-off configuration, and the kit's own
# model stands in for a macro that names none. Exit status 2 when a file is
# missing.

import argparse
import json
import os
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--config", default="signoff/ternion.toml")
parser.add_argument("--runs", action="store_true")
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())
if arguments.runs:
    for plusargs in design["bench"]["plusargs"]:
        print(plusargs)
    sys.exit(0)

kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
sram = kit / "sg13g2_sram" / "verilog"
files = [
    kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
]

# ---------------------------------------------------------------- macro models
config = tomllib.loads(Path(arguments.config).read_text())
for macro in config.get("macro", []):
    models = macro.get("model")
    if models:
        files += [Path(os.path.expandvars(model)) for model in models]
    else:
        files += [sram / f"{macro['name']}.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

files += [Path(name) for name in design["files"] + design["bench"]["files"]]

# ---------------------------------------------------------------- output
listed = []
for name in files:
    if name not in listed:
        listed.append(name)
missing = [str(name) for name in listed if not name.is_file()]
if missing:
    print("bench_files: missing " + " ".join(missing), file=sys.stderr)
    sys.exit(2)
for name in listed:
    print(name)
