#!/usr/bin/env python3
"""Reset race simulation: the deciding flops of the command port, the rewrite packet, the packet count and the APB
bridge, each flop taking an asynchronous input either before or after the clock edge at which it changes, and a
structural search for flops that read a reset synchronizer's output through logic."""
import json
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import bch

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SEQ_LIBERTY = KIT / "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# The bound of constraints/func.sdc on every path from a reset port or from another clock domain. A change of such
# a source less than this long before an edge reaches each flop before or after that edge.
LATE_PS = 700
CLOCKS = {"core_clk": "core", "apb_clk": "apb"}
TRIALS = {"commit": 60, "launch": 60, "response": 150}
CLEAN_TRIALS = {"commit": 10, "launch": 10, "response": 20}
SEED = 22

# Units kept from pawnee_ras. Every other unit is taken out, and the nets that it drove become inputs of the model.
REMOVED_UNITS = ["u_rx*", "u_deskew", "u_synd*", "u_corrector", "u_cwbuf*", "u_acc*", "u_rebuild", "u_log"]
KEPT_INSIDE = {"scrub_controller": "u_port", "apb_regs": "u_bridge"}
OBSERVED = ["u_apb.req_*", "job_result_*", "job_ready", "cw_rd_req_*", "rw_ev_valid", "pkt_valid", "pkt_header",
            "u_apb.u_bridge.launch", "u_apb.u_bridge.ack_sync"]

# Ports of the model that the testbench drives or watches. Every other input of the cluster is held at zero.
DRIVEN = ["core_clk", "core_rst_n", "por_n", "apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite",
          "apb_paddr", "apb_pwdata", "apb_pstrb", "cmd_ready", "hw_req_valid", "hw_req_stripe", "u_scrub.job_valid",
          "u_scrub.job_slot", "u_scrub.job_line", "u_scrub.job_stripe", "u_scrub.lock_alloc_valid",
          "u_scrub.lock_alloc_slot", "u_scrub.lock_alloc_stripe", "cw_rd_req_ready", "cw_rd_valid", "cw_rd_data",
          "rw_ev_ready", "u_apb.rsp_valid", "u_apb.rsp_rdata", "u_apb.rsp_err"]
WATCHED = ["cmd_valid", "cmd_last", "cmd_data", "hw_rsp_valid", "apb_prdata", "apb_pready", "apb_pslverr",
           "u_apb.req_valid", "u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_strb",
           "job_result_valid", "job_result_code", "cw_rd_req_valid", "cw_rd_req_lane", "cw_rd_req_beat",
           "rw_ev_valid", "pkt_valid", "pkt_header", "u_apb.u_bridge.launch", "u_apb.u_bridge.ack_sync"]


def finish(passed, name):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {name}")
    sys.exit(0 if passed else 1)


def fail(reason, name):
    print(f"error: {reason}")
    finish(False, name)


def run(command, log, timeout):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


# CLUSTER
def extract(build, sources, name):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for file in design["files"]:
        path = sources / Path(file).name
        if not path.exists():
            fail(f"{path} is missing", name)
        files.append(str(path))
    models = sorted(str(path) for path in (ROOT / "tb/models").glob("*.sv"))
    top = design["top"]
    lines = [
        f"read_liberty -lib {SEQ_LIBERTY}",
        f"read_slang {' '.join(files + models)} --top {top} --keep-hierarchy",
        f"hierarchy -top {top}",
        "proc",
        "chformal -remove",
    ]
    for module, kept in KEPT_INSIDE.items():
        lines.append(f"delete {module}$*/t:* {module}$*/{kept} %d")
    lines.append("delete " + " ".join(f"{top}/{unit}" for unit in REMOVED_UNITS))
    lines += [
        "setattr -mod -set blackbox 1 reset_sync$*",
        f"hierarchy -top {top}",
        "flatten",
        "setundef -undriven -expose",
        "expose " + " ".join(f"{top}/w:{wire}" for wire in OBSERVED),
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_clean -purge",
        f"write_json {build / 'cluster.json'}",
    ]
    script = build / "extract.ys"
    script.write_text("\n".join(lines) + "\n")
    code, _ = run(["yosys", "-q", "-s", str(script)], build / "extract.log", 600)
    if code != 0:
        fail(f"Yosys could not extract the cluster, see {build / 'extract.log'}", name)
    return json.loads((build / "cluster.json").read_text())["modules"][top]


# RESET NETS
# After the retiming, a reset synchronizer's output may reach a flop only straight into the D pin of the first flop
# of another synchronizer. Every flop that reads it through logic is listed.
def reset_readers(module):
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name
    sources = set()
    for cell in module["cells"].values():
        if cell["type"].startswith("reset_sync"):
            sources.update(bit for bit in cell["connections"]["rst_n"] if isinstance(bit, int))
    reaches = {}

    def reads_reset(bit):
        pending = [bit]
        seen = set()
        while pending:
            current = pending.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current in sources or reaches.get(current):
                return True
            cell = module["cells"].get(drivers.get(current))
            if cell is None or not cell["type"].startswith("$") or cell["type"] in ("$dff", "$scopeinfo"):
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    pending.extend(bits)
        return False

    readers = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "$dff":
            continue
        data = cell["connections"]["D"]
        if all(bit in sources for bit in data):
            continue
        if any(reads_reset(bit) for bit in data):
            readers.append(cell_name)
    return readers


# EVERSION
# Every flop, clock gate and reset synchronizer leaves the netlist: its outputs become inputs of the logic and its
# inputs become outputs, so that the wrapper can evaluate the logic once with every source as it is and once for
# each domain with the sources of other domains as they were LATE_PS earlier.
def evert(module, name):
    ports = module["ports"]
    clock_bits = {ports[port]["bits"][0]: domain for port, domain in CLOCKS.items() if port in ports}
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    cells = {}
    flops = []
    gates = []
    synchronizers = []

    def fresh(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def buffer(label, source, target):
        cells[f"$evert${label}"] = {
            "hide_name": 1, "type": "$pos",
            "parameters": {"A_SIGNED": 0, "A_WIDTH": len(source), "Y_WIDTH": len(target)},
            "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": source, "Y": target}}

    def port_out(label, bits):
        target = fresh(len(bits))
        buffer(label, bits, target)
        ports[label] = {"direction": "output", "bits": target}

    def port_in(label, bits):
        source = fresh(len(bits))
        buffer(label, source, bits)
        ports[label] = {"direction": "input", "bits": source}

    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "$scopeinfo":
            continue
        if kind == "$dff":
            if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
                fail(f"{cell_name} is clocked on the falling edge", name)
            index = len(flops)
            flops.append({"name": cell_name, "width": len(connections["Q"]), "clock": connections["CLK"][0]})
            port_in(f"flop{index}_q", connections["Q"])
            port_out(f"flop{index}_d", connections["D"])
        elif kind.startswith("ICG"):
            index = len(gates)
            gates.append({"name": cell_name, "clock": connections["CLK"][0], "gated": connections["GCLK"][0]})
            port_out(f"gate{index}_enable", connections["ENA"] + connections["SE"])
        elif kind.startswith("reset_sync"):
            index = len(synchronizers)
            synchronizers.append({"name": cell_name, "clock": connections["clk"][0]})
            port_out(f"reset{index}_arst_n", connections["arst_n"])
            port_in(f"reset{index}_rst_n", connections["rst_n"])
        elif kind.startswith("$") and kind not in ("$dffe", "$adff", "$sdff", "$dlatch", "$mem", "$mem_v2", "$aldff"):
            cells[cell_name] = cell
        else:
            fail(f"{cell_name} of type {kind} is not modelled", name)
    module["cells"] = cells

    for gate in gates:
        if gate["clock"] not in clock_bits:
            fail(f"clock gate {gate['name']} is not on a model clock", name)
        gate["domain"] = clock_bits[gate["clock"]]
    gated = {gate["gated"]: index for index, gate in enumerate(gates)}
    for flop in flops:
        if flop["clock"] in gated:
            flop["gate"] = gated[flop["clock"]]
            flop["domain"] = gates[flop["gate"]]["domain"]
        elif flop["clock"] in clock_bits:
            flop["gate"] = None
            flop["domain"] = clock_bits[flop["clock"]]
        else:
            fail(f"flop {flop['name']} is on no model clock", name)
    for synchronizer in synchronizers:
        if synchronizer["clock"] not in clock_bits:
            fail(f"reset synchronizer {synchronizer['name']} is on no model clock", name)
        synchronizer["domain"] = clock_bits[synchronizer["clock"]]
    return flops, gates, synchronizers


def identifier(port):
    return port if port.replace("_", "a").isalnum() else "\\" + port + " "


def plain(port):
    return "".join(character if character.isalnum() else "_" for character in port)


# WRAPPER
def wrapper(module, original_ports, flops, gates, synchronizers):
    domains = sorted(set(CLOCKS.values()))
    out = ["`timescale 1ps/1ps", "", "module race_model ("]
    model_ports = []
    held = []
    for port in original_ports:
        direction = module["ports"][port]["direction"]
        width = len(module["ports"][port]["bits"])
        if port in DRIVEN or port in WATCHED:
            model_ports.append(f"  {direction} logic [{width - 1}:0] {plain(port)}")
        elif direction == "input":
            held.append(f"  logic [{width - 1}:0] {plain(port)} = '0;")
        else:
            held.append(f"  logic [{width - 1}:0] {plain(port)};")
    out.append(",\n".join(model_ports))
    out += [");", "", "  integer seed;", "  initial if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;", ""] + held + [""]

    # STATE
    for index, flop in enumerate(flops):
        width = flop["width"]
        out.append(f"  logic [{width - 1}:0] state{index}, late{index}, early_d{index};  // {flop['name']}")
        for domain in domains:
            out.append(f"  logic [{width - 1}:0] {domain}_d{index};")
        out.append(f"  always @(state{index}) late{index} <= #{LATE_PS} state{index};")
    for index, synchronizer in enumerate(synchronizers):
        out.append(f"  logic reset{index}_arst_n, reset{index}_rst_n, reset{index}_late;  // {synchronizer['name']}")
        out.append(f"  always @(reset{index}_rst_n) reset{index}_late <= #{LATE_PS} reset{index}_rst_n;")
    for index, gate in enumerate(gates):
        out.append(f"  logic [1:0] early_gate{index};  // {gate['name']}")
        for domain in domains:
            out.append(f"  logic [1:0] {domain}_gate{index};")
    out.append("")

    # LOGIC COPIES
    def instance(label, domain):
        connections = []
        for port in original_ports:
            used = label == "early" or module["ports"][port]["direction"] == "input"
            connections.append(f"    .{identifier(port)}({plain(port) if used else ''})")
        for index, flop in enumerate(flops):
            source = f"state{index}" if domain in (None, flop["domain"]) else f"late{index}"
            connections.append(f"    .flop{index}_q({source})")
            connections.append(f"    .flop{index}_d({label}_d{index})")
        for index in range(len(gates)):
            connections.append(f"    .gate{index}_enable({label}_gate{index})")
        for index in range(len(synchronizers)):
            source = f"reset{index}_rst_n" if domain is None else f"reset{index}_late"
            connections.append(f"    .reset{index}_rst_n({source})")
            connections.append(f"    .reset{index}_arst_n({'reset%d_arst_n' % index if label == 'early' else ''})")
        return [f"  race_logic u_{label} ("] + [",\n".join(connections)] + ["  );", ""]

    out += instance("early", None)
    for domain in domains:
        out += instance(domain, domain)

    # RESET SYNCHRONIZERS
    for index, synchronizer in enumerate(synchronizers):
        clock = [port for port, domain in CLOCKS.items() if domain == synchronizer["domain"]][0]
        out.append(f"  reset_sync u_reset{index} (.clk({clock}), .arst_n(reset{index}_arst_n), "
                   f".rst_n(reset{index}_rst_n));")
    out.append("")

    # EDGES
    # A flop whose two values differ at an edge takes each bit from one of them at random, and a clock gate's latch
    # takes its enable the same way.
    out += [
        "  function automatic logic [1023:0] pick(input logic [1023:0] early, input logic [1023:0] late);",
        "    logic [1023:0] mask;",
        "    for (int word = 0; word < 32; word++) mask[32 * word +: 32] = $random(seed);",
        "    return (early & ~mask) | (late & mask);",
        "  endfunction",
        "",
        "  integer splits;",
        "  initial splits = 0;",
        "",
    ]
    for domain in domains:
        clock = [port for port, value in CLOCKS.items() if value == domain][0]
        for index, gate in enumerate(gates):
            if gate["domain"] == domain:
                out.append(f"  logic open{index};")
        out.append(f"  always @(posedge {clock}) begin : edge_{domain}")
        for index, gate in enumerate(gates):
            if gate["domain"] == domain:
                out.append(f"    open{index} = |pick(early_gate{index}, {domain}_gate{index});")
        for index, flop in enumerate(flops):
            if flop["domain"] != domain:
                continue
            width = flop["width"]
            update = (f"if (early_d{index} !== {domain}_d{index}) begin splits = splits + 1; "
                      f"state{index} <= {width}'(pick(early_d{index}, {domain}_d{index})); end "
                      f"else state{index} <= early_d{index};")
            if flop["gate"] is not None:
                update = f"if (open{flop['gate']}) begin {update} end"
            out.append(f"    {update}")
        out.append("  end")
        out.append("")

    # POWER-UP
    out.append("  initial begin")
    for index, flop in enumerate(flops):
        out.append(f"    state{index} = {flop['width']}'(pick('0, '1));")
        out.append(f"    late{index} = state{index};")
    out += ["  end", "", "endmodule", ""]
    return "\n".join(out)


def codeword_file(build):
    rng = random.Random(SEED)
    words = bch.beats(bch.encode(rng.getrandbits(bch.K)))
    path = build / "codeword.hex"
    path.write_text("\n".join(f"{word:08x}" for word in words) + "\n")
    return path


def main():
    name = "reset-race"
    sources = Path(os.environ.get("RACE_RTL_DIR", ROOT / "rtl"))
    if not sources.is_absolute():
        sources = ROOT / sources
    build = ROOT / os.environ.get("RACE_BUILD", "build/checks/reset_race")
    build.mkdir(parents=True, exist_ok=True)

    module = extract(build, sources, name)
    for index, port in enumerate([port for port in module["ports"] if port.startswith("$")]):
        module["ports"][f"unnamed{index}"] = module["ports"].pop(port)
    original_ports = list(module["ports"])
    missing = [port for port in DRIVEN + WATCHED if port not in original_ports]
    if missing:
        fail(f"the cluster has no port {', '.join(missing)}", name)
    readers = reset_readers(module)
    print(f"reset nets: {len(readers)} flops read a reset synchronizer's output through logic")
    for reader in readers[:10]:
        print(f"  {reader}")
    flops, gates, synchronizers = evert(module, name)
    print(f"cluster: {len(flops)} flops ({sum(flop['width'] for flop in flops)} bits), {len(gates)} clock gates, "
          f"{len(synchronizers)} reset synchronizers: {', '.join(item['name'] for item in synchronizers)}")
    (build / "race_logic.json").write_text(json.dumps({"modules": {"race_logic": module}}))
    script = build / "logic.ys"
    script.write_text(f"read_json {build / 'race_logic.json'}\nwrite_verilog -noattr {build / 'race_logic.v'}\n")
    code, _ = run(["yosys", "-q", "-s", str(script)], build / "logic.log", 300)
    if code != 0:
        fail(f"Yosys could not write the logic, see {build / 'logic.log'}", name)
    (build / "race_model.v").write_text(wrapper(module, original_ports, flops, gates, synchronizers))

    binary = build / "reset_race.vvp"
    code, _ = run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_race_tb",
                   str(build / "race_logic.v"), str(build / "race_model.v"), str(sources / "reset_sync.sv"),
                   str(ROOT / "tests/checks/reset_race_tb.sv")], build / "compile.log", 600)
    if code != 0:
        fail(f"Icarus could not build the model, see {build / 'compile.log'}", name)

    # Each case runs first with every reset pin falling more than LATE_PS before the next edge, where nothing can
    # split, so that a fault of the testbench shows as such, and then with the pins falling anywhere in the cycle.
    failed = []
    codeword = codeword_file(build)
    cases = os.environ.get("RACE_CASES", "commit launch response").split()
    for case in cases:
        for mode, trials in (("clean", CLEAN_TRIALS[case]), ("race", TRIALS[case])):
            command = ["vvp", "-n", str(binary), f"+case={case}", f"+trials={trials}", f"+codeword={codeword}",
                       f"+seed={SEED}"] + (["+clean"] if mode == "clean" else [])
            code, output = run(command, build / f"{case}_{mode}.log", 900)
            lines = output.splitlines()
            for line in lines:
                if line.startswith(("RACE", "ERROR")):
                    print(f"{mode}: {line}")
            if code != 0 or f"RACE PASS {case}" not in lines:
                failed.append(case if mode == "race" else f"{case} (clean)")
                if mode == "clean":
                    print(f"error: the {case} case fails with no reset near a clock edge, so its testbench is wrong")
                    break
    print(f"cases failed: {' '.join(failed) if failed else 'none'}")
    finish(not failed and not readers, name)


if __name__ == "__main__":
    main()
