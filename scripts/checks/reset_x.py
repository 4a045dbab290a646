#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: no control output of pawnee_ras is unknown once the resets have acted."""
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def finish(passed):
    print(f"CHECK {'PASS' if passed else 'FAIL'} reset-x")
    sys.exit(0 if passed else 1)


def fail(reason):
    print(f"error: {reason}")
    finish(False)


def run(command, log, timeout, environment=None):
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=timeout)
    text = "\n".join(line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line)
    log.write_text(text + "\n")
    return result.returncode, result.stdout


# RTL
# Icarus reads neither packed array parameters nor 'inside', so Yosys (read_slang) elaborates the RTL first and
# writes it back as plain Verilog. Processes become multiplexers, and a multiplexer with an unknown select gives an
# unknown result, so unknowns travel at least as far as in the RTL. Case statements are turned into multiplexer
# trees for the same reason, and assertions are dropped.
def elaborate(build, sources):
    design = json.loads((ROOT / os.environ.get("CHECK_DESIGN", "design.json")).read_text())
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
def netlist(build, path):
    if not path.exists():
        fail(f"netlist {path} is missing")
    renamed, wrappers, _ = kit_cells.prepare(path.read_text())
    (build / "netlist_sim.v").write_text(renamed)
    (build / "flops.v").write_text(wrappers)
    models = [file for file in kit_cells.model_files() if "SEQ" not in file.name]
    return [build / "netlist_sim.v", build / "flops.v"] + models + sorted((ROOT / "tb/models").glob("*.sv"))


def layout_netlist(build):
    """Write the netlist of the database that the other checks read, in openroad."""
    environment = dict(os.environ, CHECK_NETLIST_OUT=str(build / "layout.v"))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(ROOT / "scripts/checks/scan_trace.tcl")]
    code, output = run(command, build / "layout.log", 1200, environment)
    for line in output.splitlines():
        if line.startswith("database:"):
            print(f"layout {line}")
    if code != 0 or "trace done" not in output.splitlines():
        fail(f"openroad could not write the layout netlist, see {build / 'layout.log'}")
    return build / "layout.v"


def prepare(design, build):
    if design == "rtl":
        sources = Path(os.environ["CHECK_RTL_DIR"]) if os.environ.get("CHECK_RTL_DIR") else None
        print(f"rtl: {os.environ.get('CHECK_DESIGN', 'design.json')}'s RTL{f' from {sources}' if sources else ''}, elaborated by Yosys")
        return elaborate(build, sources)
    if design == "synth":
        source = ROOT / os.environ.get("CHECK_SYNTH", "build/flow/1_synth.v")
        print(f"synth: {source}, cells from the kit's Verilog models")
        return netlist(build, source)
    return netlist(build, layout_netlist(build))


# DESIGNS
# The RTL, the synthesized netlist and the netlist of the chosen database run side by side. CHECK_RTL_DIR runs the
# RTL alone, from another folder. CHECK_DESIGN and CHECK_SYNTH name another design.json and synthesized netlist.
def main():
    designs = ["rtl"] if os.environ.get("CHECK_RTL_DIR") else ["rtl", "synth", "layout"]
    top = ROOT / "build/checks/reset_x" / os.environ.get("CHECK_NAME", "own")
    bench = ROOT / "tests/checks/reset_x_tb.v"
    seq_model = KIT / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    simulations = {}
    for design in designs:
        build = top / design
        build.mkdir(parents=True, exist_ok=True)
        files = prepare(design, build)

        # The clock gate cell comes from the kit's model, a latch and an AND gate.
        command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(build / "reset_x.vvp"), str(bench)]
        command += [str(file) for file in files] + [str(seq_model)]
        script = f"{' '.join(command)} > {build / 'compile.log'} 2>&1 && vvp -n {build / 'reset_x.vvp'} > {build / 'simulation.log'} 2>&1"
        simulations[design] = subprocess.Popen(["bash", "-c", script], cwd=ROOT)

    passed = True
    for design, process in simulations.items():
        build = top / design
        process.wait(timeout=3600)
        output = (build / "simulation.log").read_text() if (build / "simulation.log").exists() else ""
        lines = output.splitlines()
        for line in lines:
            if not line.startswith("VCD") and "$finish" not in line and not line.startswith("RESET X"):
                print(f"{design}: {line}")
        if "RESET X PASS" in lines:
            print(f"{design}: pass")
        elif "RESET X FAIL" in lines:
            print(f"{design}: FAIL")
            passed = False
        else:
            compile_log = (build / "compile.log").read_text() if (build / "compile.log").exists() else ""
            print(compile_log[-2000:])
            print(f"{design}: FAIL, the simulation ended without a verdict (see {build})")
            passed = False
    finish(passed)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        fail(f"{type(error).__name__}: {error}")
