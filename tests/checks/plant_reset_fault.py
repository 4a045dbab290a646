#!/usr/bin/env python3
"""Copy the RTL to build/checks/faults/rtl with the reset of the APB bridge's PSLVERR register removed."""
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TARGET = ROOT / "build/checks/faults/rtl"

if TARGET.exists():
    shutil.rmtree(TARGET)
TARGET.mkdir(parents=True)
for name in json.loads((ROOT / "design.json").read_text())["files"]:
    shutil.copy(ROOT / name, TARGET / Path(name).name)

bridge = TARGET / "apb_bridge.sv"
lines = bridge.read_text().splitlines(keepends=True)
for index, line in enumerate(lines):
    if line.strip() == "if (!apb_rst_n) begin":
        for inner in range(index + 1, len(lines)):
            if lines[inner].strip() == "apb_pslverr <= 1'b0;":
                del lines[inner]
                bridge.write_text("".join(lines))
                print(f"planted: the reset of apb_pslverr removed from {bridge}")
                sys.exit(0)
            if lines[inner].strip().startswith("end"):
                break
print("the reset of apb_pslverr was not found in rtl/apb_bridge.sv, so no fault was planted")
sys.exit(1)
