#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of the placed or routed netlist in Icarus."""
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "checks" / "scan"
CHAINS = 14
MARGIN = 200
PERIOD_NS = 5.0
UNPROVED_SHOWN = 20


def finish(passed):
    print(f"CHECK {'PASS' if passed else 'FAIL'} scan")
    sys.exit(0 if passed else 1)


def fail(reason):
    print(f"error: {reason}")
    finish(False)


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$", line)
        if match:
            index, clock, length, first, last = match.groups()
            if first != index or last != index:
                fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] in {path}")
            chains[int(index)] = (clock, int(length))
        elif line.startswith("chain"):
            fail(f"unread line in {path}: {line}")
    return chains


def trace(environment):
    """Write the netlist, follow each chain and resolve the shift exceptions in the database, in openroad."""
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(ROOT / "scripts/checks/scan_trace.tcl")]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1200)
    (BUILD / "trace.log").write_text(result.stdout + result.stderr)
    traced = {}
    exceptions = {"cells": {}, "sites": [], "unproved": [], "done": None}
    done = False
    patterns = {
        "trace": r"trace (\d+) (\d+) (\d+) \{(.*)\}$",
        "scan_cell": r"scan_cell (\S+) ([01]) \{(.*)\}$",
        "exception": r"exception (\S+) (\d+) (\d+) (\d+) \{([\d ]*)\} \{(.+)\}$",
        "unproved": r"unproved \{(.+)\} \{(.+)\} \{(.+)\}$",
        "exceptions": r"exceptions done (\d+) (\d+)$",
    }
    for line in result.stdout.splitlines():
        if line.startswith(("database:", "note:", "error:")):
            print(line)
        kind = line.split(" ", 1)[0]
        if line == "trace done" or kind not in patterns:
            done = done or line == "trace done"
            continue
        match = re.match(patterns[kind], line)
        if not match:
            fail(f"unread line from the chain trace: {line}")
        if kind == "trace":
            traced[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
        elif kind == "scan_cell":
            exceptions["cells"][match.group(1)] = (match.group(2) == "1", match.group(3))
        elif kind == "exception":
            command, calls, count, unproved, chains, site = match.groups()
            exceptions["sites"].append((site, command, int(calls), int(count), int(unproved), chains.split()))
        elif kind == "unproved":
            exceptions["unproved"].append(match.groups())
        else:
            exceptions["done"] = (int(match.group(1)), int(match.group(2)))
    if result.returncode != 0 or not done or exceptions["done"] is None:
        fail(f"the chain trace or the reading of the shift exceptions in openroad did not finish, see {BUILD / 'trace.log'}")
    return traced, exceptions


def judge_exceptions(exceptions):
    """Print one line per scan cell, exception line and unproved endpoint of the shift constraints; True if all pass."""
    passed = bool(exceptions["sites"]) and bool(exceptions["cells"])
    for cell, (follows, state) in exceptions["cells"].items():
        passed = passed and follows
        print(f"scan cell {cell}: next state {state}, with SE = 1 {'SI alone' if follows else 'not SI alone'}: "
              f"{'pass' if follows else 'FAIL'}")
    for site, command, calls, count, unproved, chains in exceptions["sites"]:
        ok = count > 0 and unproved == 0
        passed = passed and ok
        print(f"shift exception {site} {command} ({calls} calls): {count} endpoints, {unproved} not proved, "
              f"on chains {', '.join(chains) or 'none'}: {'pass' if ok else 'FAIL'}")
    for pin, sites, reason in exceptions["unproved"][:UNPROVED_SHOWN]:
        print(f"not proved: {pin} ({sites}) {reason}: FAIL")
    if len(exceptions["unproved"]) > UNPROVED_SHOWN:
        print(f"not proved: {len(exceptions['unproved']) - UNPROVED_SHOWN} more endpoints, see {BUILD / 'trace.log'}: FAIL")
    passed = passed and not exceptions["unproved"]
    calls, endpoints = exceptions["done"]
    print(f"shift exceptions: {calls} calls, {endpoints} endpoints, each to be the D pin of a scan flop on a traced "
          f"chain with SE buffered from scan_en: {'pass' if passed else 'FAIL'}")
    return passed


# TESTBENCH
def bench(chains, parity, cycles, seed):
    generator = random.Random(seed)
    patterns = {k: [generator.randint(0, 1) for _ in range(cycles)] for k in chains}
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg clock = 1'b0;",
             f"  always #{PERIOD_NS / 2} clock = ~clock;", "  reg [13:0] scan_in = 14'd0;", "  wire [13:0] scan_out;"]
    for k in chains:
        text = "".join(str(bit) for bit in reversed(patterns[k]))
        lines.append(f"  localparam [{cycles - 1}:0] PATTERN{k} = {cycles}'b{text};")
        lines.append(f"  integer compared{k} = 0;")
        lines.append(f"  integer mismatched{k} = 0;")
        lines.append(f"  integer first{k} = -1;")
    clocks = ["core_clk", "apb_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
    resets = ["core_rst_n", "por_n", "apb_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
    held = ["cmd_ready", "hw_req_valid", "apb_psel", "apb_penable", "apb_pwrite", "rx0_valid", "rx1_valid",
            "rx2_valid", "rx3_valid"]
    buses = {"hw_req_stripe": 32, "apb_paddr": 12, "apb_pwdata": 32, "apb_pstrb": 4, "apb_pprot": 3,
             "rx0_data": 32, "rx1_data": 32, "rx2_data": 32, "rx3_data": 32}
    connections = [f".{clock}(clock)" for clock in clocks]
    connections += [f".{reset}(1'b1)" for reset in resets]
    connections += [f".{port}(1'b0)" for port in held]
    connections += [f".{port}({width}'d0)" for port, width in buses.items()]
    connections += [".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    lines.append("  pawnee_ras dut (" + ", ".join(connections) + ");")

    # After edge n the last of L flops holds the bit that was applied before edge n - L + 1.
    lines.append("  task check(input integer n);")
    lines.append("    begin")
    for k, (_, length) in chains.items():
        expected = f"(PATTERN{k}[n - {length - 1}] ^ 1'b{parity[k]})"
        lines.append(f"      if (n >= {length - 1}) begin")
        lines.append(f"        compared{k} = compared{k} + 1;")
        lines.append(f"        if (scan_out[{k}] !== {expected}) begin")
        lines.append(f"          mismatched{k} = mismatched{k} + 1;")
        lines.append(f"          if (first{k} < 0) first{k} = n;")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("  integer n;")
    lines.append("  initial begin")
    lines.append(f"    for (n = 0; n < {cycles}; n = n + 1) begin")
    lines.append("      @(negedge clock);")
    lines.append("      if (n > 0) check(n - 1);")
    for k in chains:
        lines.append(f"      scan_in[{k}] = PATTERN{k}[n];")
    lines.append("    end")
    lines.append("    @(negedge clock);")
    lines.append(f"    check({cycles - 1});")
    for k in chains:
        lines.append(f'    $display("chain {k} compared %0d mismatched %0d first %0d", compared{k}, mismatched{k}, first{k});')
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    chain_file = Path(environment.get("CHECK_CHAINS", ROOT / "build/flow/scan_chains_cts.txt"))
    if not chain_file.exists():
        fail(f"{chain_file} is missing (the clock tree stage writes it)")
    chains = read_chains(chain_file)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{chain_file} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    print(f"chains: {chain_file}")

    traced, exceptions = trace(environment)
    parity = {}
    structure_ok = True
    for k, (clock, length) in chains.items():
        if k not in traced:
            fail(f"chain {k} was not traced")
        flops, inversions, end = traced[k]
        if end == f"scan_out[{k}]":
            parity[k] = inversions % 2
        else:
            # The walk broke, so the parity is taken as one inversion a flop, and the simulation decides.
            parity[k] = length % 2
            structure_ok = False
        if flops != length:
            structure_ok = False

    models = kit_cells.model_files()
    renamed, wrappers, flops = kit_cells.prepare((BUILD / "netlist.v").read_text())
    (BUILD / "netlist_sim.v").write_text(renamed)
    (BUILD / "flops.v").write_text(wrappers)
    cycles = max(length for _, length in chains.values()) + MARGIN
    (BUILD / "scan_tb.v").write_text(bench(chains, parity, cycles, seed=7))

    sram_models = sorted(str(path) for path in (ROOT / "tb/models").glob("*.sv"))
    compile_command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", str(BUILD / "scan.vvp"),
                       str(BUILD / "scan_tb.v"), str(BUILD / "netlist_sim.v"), str(BUILD / "flops.v")]
    compile_command += [str(file) for file in models] + sram_models
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=1800)
    log = "\n".join(line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line)
    (BUILD / "compile.log").write_text(log)
    if result.returncode != 0:
        print(log[-3000:])
        fail("Icarus could not compile the netlist")

    result = subprocess.run(["vvp", "-n", str(BUILD / "scan.vvp")], capture_output=True, text=True, timeout=3600)
    (BUILD / "simulation.log").write_text(result.stdout + result.stderr)
    results = {}
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+) compared (\d+) mismatched (\d+) first (-?\d+)$", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if "shift done" not in result.stdout or sorted(results) != sorted(chains):
        fail(f"the simulation did not finish, see {BUILD / 'simulation.log'}")

    # RESULTS
    passed = structure_ok
    print(f"shift at {PERIOD_NS} ns with scan_en = 1, {cycles} cycles, flops {', '.join(flops)}")
    for k, (clock, length) in chains.items():
        flops_traced, inversions, end = traced[k]
        compared, mismatched, first = results[k]
        ok = mismatched == 0 and compared >= MARGIN and flops_traced == length and end == f"scan_out[{k}]"
        passed = passed and ok
        detail = f"first mismatch after edge {first}" if mismatched else "all bits out after the chain's length"
        print(f"chain {k:2d} {clock:8s} length {length:4d}, traced {flops_traced:4d} flops to {end}, "
              f"{'inverting' if parity[k] else 'not inverting'}: {compared} bits compared, {mismatched} wrong, "
              f"{detail}: {'pass' if ok else 'FAIL'}")
    passed = judge_exceptions(exceptions) and passed
    finish(passed)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        fail(f"{type(error).__name__}: {error}")
