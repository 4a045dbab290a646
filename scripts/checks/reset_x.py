#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: no control output of pawnee_ras is unknown once the resets have acted."""
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def finish(passed):
    print(f"CHECK {'PASS' if passed else 'FAIL'} reset-x")
    sys.exit(0 if passed else 1)


def fail(reason):
    print(f"error: {reason}")
    finish(False)


def run(command, log, timeout):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    text = "\n".join(line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line)
    log.write_text(text + "\n")
    return result.returncode, result.stdout


# RTL
# Icarus reads neither packed array parameters nor 'inside', so Yosys (read_slang) elaborates the RTL first and
# writes it back as plain Verilog. Processes become multiplexers, and a multiplexer with an unknown select gives an
# unknown result, so unknowns travel at least as far as in the RTL. Case statements are turned into multiplexer
# trees for the same reason, and assertions are dropped.
def elaborate(build, sources):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = sources / Path(name).name if sources else ROOT / name
        if not path.exists():
            fail(f"{path} is missing")
        files.append(str(path))
    models = sorted(str(path) for path in (ROOT / "tb/models").glob("*.sv"))
    seq_liberty = KIT / "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    output = build / "rtl_elaborated.v"
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {seq_liberty}",
        f"read_slang {' '.join(files + models)} --top {design['top']}",
        f"hierarchy -top {design['top']}",
        "proc",
        "chformal -remove",
        "pmuxtree",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ]) + "\n")
    code, _ = run(["yosys", "-q", "-s", str(script)], build / "elaborate.log", 900)
    if code != 0 or not output.exists():
        fail(f"Yosys could not elaborate the RTL, see {build / 'elaborate.log'}")
    return [output]


# NETLIST
# The kit's models are RVT only, and every flavour has the same function, so the netlist copy names the RVT cell.
def netlist(build, path):
    if not path.exists():
        fail(f"netlist {path} is missing")
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", path.read_text())
    copy = build / "netlist_sim.v"
    copy.write_text(text)
    cells = KIT / "verilog/stdcell"
    kit = [cells / name for name in ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                                     "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                                     "empty.v"]]
    return [copy] + kit + sorted((ROOT / "tb/models").glob("*.sv"))


def main():
    name = os.environ.get("CHECK_NAME", "rtl")
    build = ROOT / "build/checks/reset_x" / name
    build.mkdir(parents=True, exist_ok=True)
    bench = ROOT / "tests/checks/reset_x_tb.v"
    if os.environ.get("CHECK_NETLIST"):
        source = Path(os.environ["CHECK_NETLIST"])
        print(f"design: netlist {source}, cells from the kit's Verilog models")
        files = netlist(build, source)
    else:
        sources = Path(os.environ["CHECK_RTL_DIR"]) if os.environ.get("CHECK_RTL_DIR") else None
        print(f"design: RTL of design.json{f' from {sources}' if sources else ''}, elaborated by Yosys")
        files = elaborate(build, sources)

    # The clock gate cell comes from the kit's model, a latch and an AND gate.
    seq_model = KIT / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(build / "reset_x.vvp"), str(bench)]
    command += [str(file) for file in files] + [str(seq_model)]
    code, _ = run(command, build / "compile.log", 1800)
    if code != 0:
        print((build / "compile.log").read_text()[-3000:])
        fail("Icarus could not compile the design")

    code, output = run(["vvp", "-n", str(build / "reset_x.vvp")], build / "simulation.log", 1800)
    for line in output.splitlines():
        if not line.startswith("VCD") and "$finish" not in line:
            print(line)
    lines = output.splitlines()
    if "RESET X PASS" in lines:
        finish(True)
    if "RESET X FAIL" not in lines:
        fail(f"the simulation ended without a verdict, see {build / 'simulation.log'}")
    finish(False)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        fail(f"{type(error).__name__}: {error}")
