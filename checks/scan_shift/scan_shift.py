#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan chain shift simulation of the netlist
# =============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from netlist import (BUFFER, FLOP, INVERTER, ROOT, SCAN_FLOP, Design, NetlistError,
                     default_lefs, macro_model, read_lefs, read_verilog)

RESULTS = os.path.join(ROOT, "build", "flow", "orfs", "results", "asap7", "crsic", "base")
BUILD   = os.path.join(ROOT, "build", "checks", "scan_shift")

# Stages with stitched chains
STAGES = ["6_final", "5_3_fillcell", "5_route", "5_2_route", "5_1_grt", "4_cts",
          "3_place", "3_5_place_dp", "3_4_place_resized", "3_3_place_gp"]

CHAIN_LIMIT   = 800
PERIOD_NS     = 10.0
FLOP_DELAY_NS = 0.01
TIME_LIMIT_S  = 900
PATTERN       = "00110101" * 8 + "1" + "0" * 31

# Only sensitivity and specify shortfalls are accepted from Icarus.
ACCEPTED_SORRY = ("ifnone with an edge-sensitive path", "constant selects in always_")


class CheckFailure(Exception):
    def __init__(self, category, message):
        super().__init__(message)
        self.category = category


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# A later stage's file can be left over from an earlier run, so the newest
# file wins rather than the latest stage.
def latest_netlist():
    found = [os.path.join(RESULTS, stage + suffix) for stage in STAGES for suffix in (".v", ".odb")]
    found = [path for path in found if os.path.isfile(path)]
    if not found:
        raise CheckFailure("input", f"no netlist or database from placement or later in {RESULTS}")
    return max(found, key=os.path.getmtime)


def verilog_from_odb(odb, work):
    path = os.path.join(work, "from_odb.v")
    script = os.path.join(work, "write_verilog.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {path}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CheckFailure("input", f"openroad could not write a netlist from {odb}: {result.stdout[-400:]}")
    return path


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def scan_targets(design, net):
    """Scan inputs and scan_out bits that a net reaches through buffers and
    inverters, each with its inversion parity."""
    targets = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, load, pin in design.loads.get(net, []):
            if kind == "port":
                if load.startswith("scan_out["):
                    targets.append(("port", load, parity))
            elif SCAN_FLOP.match(load.master) and pin == "SI":
                targets.append(("flop", load, parity))
            elif (BUFFER.match(load.master) or INVERTER.match(load.master)) and pin == "A":
                output = design.net(load, "Y")
                if output is not None:
                    stack.append((output, parity ^ (1 if INVERTER.match(load.master) else 0)))
    return targets


class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.inversions = 0


def trace_chains(design, scan_inputs):
    chains = []
    owner = {}
    for scan_in in scan_inputs:
        chain = Chain(scan_in)
        net = design.find(scan_in)
        where = scan_in
        while True:
            targets = scan_targets(design, net)
            if not targets:
                raise CheckFailure("structure", f"chain {scan_in}: {where} reaches no SI pin and no scan_out")
            if len(targets) > 1:
                names = ", ".join(target.name if kind == "flop" else target for kind, target, _ in targets[:4])
                raise CheckFailure("structure", f"chain {scan_in}: {where} reaches {len(targets)} scan inputs ({names})")
            kind, target, parity = targets[0]
            chain.inversions += parity
            if kind == "port":
                drivers = design.drivers.get(design.find(target), [])
                if len(drivers) != 1:
                    names = ", ".join(f"{driver.master} {driver.name}" if kind == "pin" else driver
                                      for kind, driver, _ in drivers)
                    raise CheckFailure("structure", f"chain {scan_in}: {target} has {len(drivers)} drivers ({names})")
                chain.scan_out = target
                break
            if target.name in owner:
                raise CheckFailure("structure", f"chain {scan_in}: {target.name} is already on chain {owner[target.name]}")
            if target.master.startswith("SDFL"):
                raise CheckFailure("structure", f"chain {scan_in}: {target.name} is a falling-edge scan flop")
            owner[target.name] = scan_in
            chain.flops.append(target)
            if target.pins.get("QN"):
                net = design.net(target, "QN")
                chain.inversions += 1
            else:
                net = design.net(target, "Q")
            if net is None:
                raise CheckFailure("structure", f"chain {scan_in}: output of {target.name} is not connected")
            where = f"flop {target.name}"
        if not chain.flops:
            raise CheckFailure("structure", f"chain {scan_in}: no flop between {scan_in} and {chain.scan_out}")
        chains.append(chain)
    outputs = [chain.scan_out for chain in chains]
    if len(set(outputs)) != len(outputs):
        raise CheckFailure("structure", "two chains end on one scan_out bit")
    return chains, owner


# -----------------------------------------------------------------------------
# Simulation files
# -----------------------------------------------------------------------------

def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailure("input", "FLOW_HOME is not set")
    files = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if not files:
        raise CheckFailure("input", "no cell models in the kit's verilog/stdcell folder")
    modules = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.MULTILINE):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in match.group(2).split(",")]
            if set(ports) != set(directions):
                raise CheckFailure("input", f"cannot read the ports of {match.group(1)} in {path}")
            modules[match.group(1)] = [(port, directions[port]) for port in ports]
    return files, modules


def cell_wrappers(masters_used, masters, models):
    """One sim_ module for each cell used, mapped on the kit's RVT model.
    Flop and latch outputs get a small delay, so that a zero-delay clock tree
    of any depth cannot race the data."""
    lines = ["// generated by checks/scan_shift/scan_shift.py; do not edit", "`timescale 1ns/1ps", ""]
    for master_name in sorted(masters_used):
        master = masters[master_name]
        if master.physical:
            lines += [f"module sim_{master_name};", "endmodule", ""]
            continue
        if "_ASAP7_75t_" not in master_name:
            raise CheckFailure("input", f"{master_name} is not a cell of the kit")
        base = master_name[:master_name.rindex("_ASAP7_75t_")]
        model = models.get(base + "_ASAP7_75t_R")
        if model is None:
            raise CheckFailure("input", f"no kit model for {master_name}")
        delayed = FLOP.match(master_name) or re.match(r"^(DHL|DLL)", master_name)
        lines.append(f"module sim_{master_name} ({', '.join(port for port, _ in model)});")
        for port, direction in model:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in model:
            if delayed and direction == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #({FLOP_DELAY_NS}) {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});")
        lines += ["endmodule", ""]
    return "\n".join(lines)


def renamed_netlist(text, cell_count, masters_used):
    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(name) for name in sorted(masters_used)) + r")(\s)", re.MULTILINE)
    renamed, count = pattern.subn(r"\1sim_\2\3", text)
    if count != cell_count:
        raise CheckFailure("input", f"renamed {count} cell instances of {cell_count}")
    return renamed


def testbench(module, scan_width, output_width, cycles):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    connections = []
    for port, direction in module.ports.items():
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in resets:
            connections.append(f".{port}(1'b{1 if resets[port] == 'low' else 0})")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    missing = [port for port in clocks + list(resets) + ["scan_en", "scan_in", "scan_out"] if port not in module.ports]
    if missing:
        raise CheckFailure("input", "netlist lacks ports " + ", ".join(missing))
    half = PERIOD_NS / 2
    return "\n".join([
        "// generated by checks/scan_shift/scan_shift.py; do not edit",
        "`timescale 1ns/1ps",
        "",
        "module crsic_scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg  [{scan_width - 1}:0] scan_in = '0;",
        f"  wire [{output_width - 1}:0] scan_out;",
        f"  reg  [{scan_width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    log = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #({half}) clock = 1'b1;",
        f"      #({half}) clock = 1'b0;",
        '      $fdisplay(log, "%b", scan_out);',
        "    end",
        '    $fdisplay(log, "end");',
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ])


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Chain c gets the pattern c cycles late, so a chain fed from another
# one cannot match by accident.
def pattern_bit(chain, cycle):
    offset = cycle - chain
    return PATTERN[offset] if 0 <= offset < len(PATTERN) else "0"


def check(netlist, work, label):
    os.makedirs(work, exist_ok=True)
    started = time.time()
    masters = read_lefs(default_lefs())
    module = read_verilog(netlist)
    design = Design(module, masters)
    for port in ("scan_in", "scan_out"):
        if module.ranges.get(port, (0, 1))[1] != 0:
            raise CheckFailure("input", f"netlist has no {port}[N:0] bus")
    scan_inputs = design.port_bits("scan_in")[::-1]
    scan_width = len(scan_inputs)
    scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.master)]
    plain_flops = [instance for instance in module.instances
                   if FLOP.match(instance.master) and not SCAN_FLOP.match(instance.master)]
    print(f"scan_shift: {label}: read {netlist}, module {module.name}, {len(module.instances)} instances, "
          f"{len(scan_flops)} scan flops, {len(plain_flops)} other flops, {scan_width} scan inputs")

    chains, owner = trace_chains(design, scan_inputs)
    for chain in chains:
        print(f"scan_shift: {label}: chain {chain.scan_in} -> {chain.scan_out}, {len(chain.flops)} flops, "
              f"{chain.inversions} inversions")
    print(f"scan_shift: {label}: {len(owner)} flops on chains, {len(scan_flops) - len(owner)} scan flops on none")
    longest = max(len(chain.flops) for chain in chains)
    if longest > CHAIN_LIMIT:
        raise CheckFailure("structure", f"a chain has {longest} flops, over {CHAIN_LIMIT}")

    # Stimulus, scan_in[0] in the last column
    cycles = longest + len(PATTERN) + scan_width
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(pattern_bit(chain, cycle) for chain in reversed(range(scan_width))) + "\n")

    # Cells, netlist, bench
    files, models = kit_models()
    masters_used = {instance.master for instance in module.instances if instance.master in masters
                    and not masters[instance.master].block}
    cell_count = sum(1 for instance in module.instances if instance.master in masters_used)
    with open(netlist) as handle:
        text = handle.read()
    with open(os.path.join(work, "netlist_sim.v"), "w") as handle:
        handle.write(renamed_netlist(text, cell_count, masters_used))
    with open(os.path.join(work, "cells_sim.v"), "w") as handle:
        handle.write(cell_wrappers(masters_used, masters, models))
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(module, scan_width, len(design.port_bits("scan_out")), cycles))
    source, first, last = macro_model(os.path.join(work, "fakeram_256x128.v"))
    print(f"scan_shift: {label}: macro model {source}, lines {first} to {last} (specify block) dropped")
    sources = ["scan_shift_tb.v", "netlist_sim.v", "cells_sim.v", "fakeram_256x128.v"] + files

    # Compile and run
    compiled = subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "crsic_scan_shift_tb"] + sources,
                              cwd=work, capture_output=True, text=True)
    log = compiled.stdout + compiled.stderr
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(log)
    if compiled.returncode != 0:
        errors = [line for line in log.split("\n") if "error" in line] or log.strip().split("\n")[-1:]
        raise CheckFailure("tool", "compile failed: " + errors[0])
    shortfalls = [line for line in log.split("\n") if "sorry:" in line and not any(text in line for text in ACCEPTED_SORRY)]
    if shortfalls:
        raise CheckFailure("tool", "compile reported unsupported constructs: " + shortfalls[0])
    output_file = os.path.join(work, "scan_out.txt")
    if os.path.exists(output_file):
        os.remove(output_file)
    try:
        run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, capture_output=True, text=True,
                             timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckFailure("tool", f"simulation exceeded {TIME_LIMIT_S} s")
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckFailure("tool", f"simulation ended with status {run.returncode}")
    if not os.path.isfile(output_file):
        raise CheckFailure("tool", "simulation wrote no scan_out.txt")
    with open(output_file) as handle:
        samples = handle.read().split()
    if len(samples) != cycles + 1 or samples[-1] != "end":
        raise CheckFailure("tool", f"simulation stopped after {len(samples)} of {cycles} cycles")

    # Compare: after cycle k the last flop of a chain of L holds bit k - L + 1.
    output_bits = design.port_bits("scan_out")
    failures = []
    for index, chain in enumerate(chains):
        length = len(chain.flops)
        position = output_bits.index(chain.scan_out)
        mismatches = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = pattern_bit(index, cycle - length + 1)
            if chain.inversions % 2:
                expected = "1" if expected == "0" else "0"
            seen = samples[cycle][position]
            if seen != expected:
                mismatches += 1
                if first is None:
                    first = f"cycle {cycle}: {seen} for {expected}"
        checked = cycles - length + 1
        print(f"scan_shift: {label}: chain {chain.scan_in}: {checked} bits checked at {chain.scan_out}, "
              f"{mismatches} mismatches" + (f" (first at {first})" if first else ""))
        if mismatches:
            failures.append(chain.scan_in)
    print(f"scan_shift: {label}: {cycles} shift cycles at {PERIOD_NS:.0f} ns, longest chain {longest}, "
          f"{time.time() - started:.0f} s")
    if failures:
        raise CheckFailure("mismatch", f"mismatches on {len(failures)} of {len(chains)} chains ({', '.join(failures)})")


# -----------------------------------------------------------------------------
# Bad netlists
# -----------------------------------------------------------------------------

def edit_pin(text, instance, pin, value):
    """Reconnect one pin of one instance in the netlist text."""
    name = instance.name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        head = re.compile(r"\s" + re.escape(name) + r"\s*\(")
    else:
        head = re.compile(r"\\" + re.escape(name) + r"\s+\(")
    matches = list(head.finditer(text))
    if len(matches) != 1:
        raise CheckFailure("input", f"found {name} {len(matches)} times in the netlist text")
    start = matches[0].end()
    end = text.index(";", start)
    body = text[start:end]
    connection = re.search(r"\." + pin + r"\s*\(", body)
    if connection is None:
        raise CheckFailure("input", f"{name} has no {pin} connection")
    close = connection.end()
    while body[close] != ")":
        if body[close] == "\\":
            while not body[close].isspace():
                close += 1
        close += 1
    body = body[:connection.end()] + value + body[close:]
    return text[:start] + body + text[end:]


def bad_runs(netlist, work):
    masters = read_lefs(default_lefs())
    module = read_verilog(netlist)
    design = Design(module, masters)
    chains, _ = trace_chains(design, design.port_bits("scan_in")[::-1])
    victim = chains[0].flops[len(chains[0].flops) // 2]
    with open(netlist) as handle:
        text = handle.read()

    cases = [
        ("cut", "SI", "", "structure", f"SI of {victim.name} disconnected"),
        ("stuck", "SE", "1'b0", "mismatch", f"SE of {victim.name} tied low"),
    ]
    expected_failures = 0
    for label, pin, value, category, description in cases:
        path = os.path.join(work, f"bad_{label}.v")
        with open(path, "w") as handle:
            handle.write(edit_pin(text, victim, pin, value))
        print(f"scan_shift: bad {label}: {description} in a copy, {path}")
        try:
            check(path, os.path.join(work, f"bad_{label}"), f"bad {label}")
            print(f"scan_shift: bad {label}: passed, but must fail")
        except CheckFailure as failure:
            print(f"scan_shift: bad {label}: failed ({failure.category}): {failure}")
            if failure.category == category:
                expected_failures += 1
            else:
                print(f"scan_shift: bad {label}: expected a {category} failure")
    return expected_failures == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="?", help="netlist (.v) or database (.odb); default: the flow's latest")
    parser.add_argument("--bad", action="store_true", help="break one chain in copies and expect failures")
    arguments = parser.parse_args()

    work = BUILD
    os.makedirs(work, exist_ok=True)
    try:
        netlist = arguments.netlist or latest_netlist()
        if not os.path.isfile(netlist):
            raise CheckFailure("input", f"{netlist} not found")
        if netlist.endswith(".odb"):
            print(f"scan_shift: writing a netlist from {netlist}")
            netlist = verilog_from_odb(netlist, work)
        if arguments.bad:
            if bad_runs(netlist, work):
                print("scan_shift: PASS every broken copy failed as expected")
                return 0
            print("scan_shift: FAIL a broken copy did not fail as expected")
            return 1
        check(netlist, os.path.join(work, "good"), "netlist")
    except (CheckFailure, NetlistError, OSError, subprocess.SubprocessError) as error:
        category = getattr(error, "category", "input")
        print(f"scan_shift: FAIL ({category}) {error}")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
