#!/usr/bin/env python3
"""Copy the RTL to build/checks/faults/reset_race_rtl with each domain's reset taken from its synchronizer's asynchronous
output, past the retiming synchronizer, apb_rst_n back in the bridge's launch and the bridge's response cleared in
every core reset cycle."""
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TARGET = ROOT / "build/checks/faults/reset_race_rtl"

if TARGET.exists():
    shutil.rmtree(TARGET)
TARGET.mkdir(parents=True)
for name in json.loads((ROOT / "design.json").read_text())["files"]:
    shutil.copy(ROOT / name, TARGET / Path(name).name)

changes = {
    "pawnee_ras.sv": [(f".rst_n({domain}_rst_async_n)", f".rst_n({domain}_rst_sync_n)") for domain in
                      ("core", "por", "apb")] +
                     [(f".q({domain}_rst_sync_n)", ".q()") for domain in ("core", "por", "apb")],
    "apb_bridge.sv": [("assign launch      = start & core_up & bridge_idle;",
                       "assign launch      = apb_rst_n & start & core_up & bridge_idle;"),
                      ("      if (ack_toggle != req_sync) begin\n        resp_err   <= 1'b1;\n"
                       "        resp_rdata <= 32'd0;\n      end\n",
                       "      resp_err   <= 1'b1;\n      resp_rdata <= 32'd0;\n")],
}
for name, edits in changes.items():
    path = TARGET / name
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            print(f"'{old}' is not in {name} once, so no fault was planted")
            sys.exit(1)
        text = text.replace(old, new)
    path.write_text(text)
print(f"planted: every domain reset taken before its retiming synchronizer, apb_rst_n in launch and the response "
      f"cleared in every core reset cycle, in {TARGET}")
