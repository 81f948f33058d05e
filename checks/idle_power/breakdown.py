#!/usr/bin/env python3
# =============================================================================
# breakdown.py  Idle and full-load power by cell class, Vt and unit
# =============================================================================

import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import time

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)

import idle_power
from idle_power import CheckFailure
from netlist import BUFFER, FLOP, GATE, INVERTER, Design, NetlistError, default_lefs, read_lefs, read_verilog

CLOCK_PORTS = ("clk", "apb_clk")
LATCH       = re.compile(r"^(DLL|DHL)")
FLAVOUR     = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS    = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
WINDOWS     = ("full", "idle")
POWER_LIMIT_S = 1200

CLASSES = ("clock trunk", "clock gates", "clock behind gates", "registers", "combinational", "spare gates",
           "physical", "macros")
STANDARD = CLASSES[:6]
ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")


def say(message):
    print(f"breakdown: {message}", flush=True)


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# The clock network is traced from the clock ports through buffers and
# inverters. Cells ahead of the first clock gate form the trunk.
def clock_network(design):
    kinds = {}
    stack = [(design.find(port), False) for port in CLOCK_PORTS]
    seen = set()
    while stack:
        net, behind = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for kind, instance, pin in design.loads.get(net, []):
            if kind != "pin":
                continue
            if GATE.match(instance.master) and pin == "CLK":
                kinds[instance.name] = "clock gates"
                stack.append((design.net(instance, "GCLK"), True))
            elif (BUFFER.match(instance.master) or INVERTER.match(instance.master)) and pin == "A":
                kinds[instance.name] = "clock behind gates" if behind else "clock trunk"
                stack.append((design.net(instance, "Y"), behind))
    return kinds


def unit_of(name):
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", name.split(".", 1)[0])


def classify(design, masters):
    kinds = clock_network(design)
    for instance in design.module.instances:
        if instance.name in kinds:
            continue
        master = masters[instance.master]
        if master.block:
            kinds[instance.name] = "macros"
        elif master.physical:
            kinds[instance.name] = "physical"
        elif instance.name.startswith("spare_"):
            kinds[instance.name] = "spare gates"
        elif FLOP.match(instance.master) or LATCH.match(instance.master):
            kinds[instance.name] = "registers"
        else:
            kinds[instance.name] = "combinational"
    return kinds


# Logic belongs to the unit whose registers it feeds: a search backwards
# from every register input and output port, one level at a time, labels
# each combinational cell with the nearest such sink.
def units(design, masters, kinds):
    labels = {}
    level = []
    for instance in design.module.instances:
        kind = kinds[instance.name]
        if kind in ("registers", "macros"):
            label = unit_of(instance.name) if kind == "registers" else "(SRAM inputs)"
            labels[instance.name] = label
            for pin, bits in instance.pins.items():
                if masters[instance.master].direction(pin) == "INPUT" and pin != "CLK":
                    level += [(design.find(bit), label) for bit in bits]
        elif kind.startswith("clock"):
            labels[instance.name] = "(clock network)"
        elif kind == "spare gates":
            labels[instance.name] = "(spare gates)"
    for port, direction in design.module.ports.items():
        if direction == "output":
            level += [(design.find(bit), "(output ports)") for bit in design.port_bits(port)]
    while level:
        following = []
        for net, label in level:
            for kind, instance, _ in design.drivers.get(net, []):
                if kind != "pin" or instance.name in labels:
                    continue
                labels[instance.name] = label
                for pin, bits in instance.pins.items():
                    if masters[instance.master].direction(pin) == "INPUT":
                        following += [(design.find(bit), label) for bit in bits]
        level = following
    for instance in design.module.instances:
        labels.setdefault(instance.name, "(no sink)")
    return labels


def flavour_of(master):
    match = FLAVOUR.search(master)
    return FLAVOURS[match.group(1)] if match else "-"


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def windows_of(netlist, build):
    work = os.path.join(build, hashlib.sha256(netlist.encode()).hexdigest()[:12], "measured")
    found = {}
    for name in WINDOWS:
        path = os.path.join(work, f"{name}.vcd")
        if not os.path.isfile(path):
            raise CheckFailure(f"no {path}: run the idle-power check on {netlist} first")
        if os.path.getmtime(path) < os.path.getmtime(netlist):
            raise CheckFailure(f"{path} is older than {netlist}: run the idle-power check again")
        found[name] = path
    return work, found


def read_instances(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if not match:
                continue
            # The timer escapes brackets in instance names, the netlist reader does not.
            rows[match.group(5).replace("\\", "")] = [float(match.group(index)) for index in range(1, 5)]
    if not rows:
        raise CheckFailure(f"no instance rows in {path}")
    return rows


def report_groups(log_path):
    with open(log_path) as handle:
        text = handle.read()
    groups = {}
    for group in idle_power.ALL_GROUPS:
        rows = re.findall(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$", text, re.MULTILINE)
        if len(rows) != 1:
            raise CheckFailure(f"found {len(rows)} '{group}' rows in the power report, see {log_path}")
        groups[group] = [float(value) for value in rows[0]]
    return groups


def measure(netlist, spefs, corners, vcds, module, work):
    processes = {}
    for corner in corners:
        libraries, _ = idle_power.corner_libraries(module, corner)
        for window in WINDOWS:
            log_path = os.path.join(work, f"breakdown_{corner}_{window}.log")
            rows_path = os.path.join(work, f"breakdown_{corner}_{window}.txt")
            for path in (log_path, rows_path):
                if os.path.exists(path):
                    os.remove(path)
            environment = dict(os.environ, IDLE_POWER_LIBS=" ".join(libraries), IDLE_POWER_NETLIST=netlist,
                               IDLE_POWER_SDC=os.path.join(idle_power.ROOT, "flow", "crsic_func.sdc"),
                               IDLE_POWER_SPEF=spefs[corner], IDLE_POWER_SCOPE=idle_power.SCOPE,
                               IDLE_POWER_VCD=vcds[window], IDLE_POWER_INSTANCES=rows_path)
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "breakdown.tcl")]
            log = open(log_path, "w")
            processes[(corner, window)] = (subprocess.Popen(command, env=environment, stdout=log,
                                                            stderr=subprocess.STDOUT, cwd=work),
                                           log, log_path, rows_path)
    started = time.time()
    results = {}
    failure = None
    for key, (process, log, log_path, rows_path) in processes.items():
        try:
            status = process.wait(timeout=max(1, POWER_LIMIT_S - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "time-out"
        log.close()
        if status != 0:
            failure = failure or f"the {key[0]} {key[1]} power run ended with {status}, see {log_path}"
            continue
        with open(log_path) as handle:
            if "breakdown_tcl: done" not in handle.read():
                failure = failure or f"the {key[0]} {key[1]} power run did not finish, see {log_path}"
                continue
        results[key] = (report_groups(log_path), read_instances(rows_path))
    if failure:
        raise CheckFailure(failure)
    return results


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def milliwatts(values):
    return " ".join(f"{value * 1e3:10.4f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description="Power of the netlist by cell class, Vt flavour and unit")
    parser.add_argument("netlist", help="final netlist (.v) on which the idle-power check has run")
    parser.add_argument("--spef", required=True, help="parasitics of the netlist, for every corner")
    parser.add_argument("--corner", nargs="+", choices=idle_power.CORNERS, default=list(idle_power.CORNERS))
    parser.add_argument("--build", default=idle_power.BUILD, help="the idle-power check's build folder")
    parser.add_argument("--table", help="write every figure to this TSV file")
    arguments = parser.parse_args()

    try:
        netlist = os.path.abspath(arguments.netlist)
        spef = os.path.abspath(arguments.spef)
        for path in (netlist, spef):
            if not os.path.isfile(path):
                raise CheckFailure(f"{path} not found")
        work, vcds = windows_of(netlist, os.path.abspath(arguments.build))
        masters = read_lefs(default_lefs())
        module = read_verilog(netlist)
        design = Design(module, masters)
        kinds = classify(design, masters)
        labels = units(design, masters, kinds)
        counts = collections.Counter(kinds.values())
        say(f"read {netlist}: " + ", ".join(f"{kind} {counts[kind]}" for kind in CLASSES))
        corners = list(dict.fromkeys(arguments.corner))
        results = measure(netlist, {corner: spef for corner in corners}, corners, vcds, module, work)
    except (CheckFailure, NetlistError, OSError) as error:
        say(f"FAIL {error}")
        return 1

    table = []
    status = 0
    for corner in corners:
        print()
        print(f"{corner}: power by class in mW (internal, switching, leakage, total)")
        print(f"{'class':20s} {'cells':>6s}  " + "  ".join(f"{window + ' ' + part:>10s}" for window in WINDOWS
                                                      for part in ("int", "sw", "leak", "total")))
        sums = {}
        for kind in CLASSES:
            line = f"{kind:20s} {counts[kind]:6d}  "
            for window in WINDOWS:
                rows = results[(corner, window)][1]
                total = [0.0] * 4
                for name, values in rows.items():
                    if kinds.get(name) == kind:
                        total = [a + b for a, b in zip(total, values)]
                sums[(kind, window)] = total
                line += milliwatts(total) + "  "
                table.append((corner, window, "class", kind, counts[kind]) + tuple(total))
            print(line)

        # The instance rows must add up to the report's own groups.
        for window in WINDOWS:
            groups, rows = results[(corner, window)]
            missing = [instance.name for instance in module.instances
                       if not masters[instance.master].physical and instance.name not in rows]
            if missing:
                say(f"FAIL {corner} {window}: {len(missing)} cells have no power row, e.g. {missing[0]}")
                status = 1
            standard = sum(sums[(kind, window)][3] for kind in STANDARD)
            reported = sum(groups[group][3] for group in idle_power.STANDARD_GROUPS)
            if abs(standard - reported) > 0.005 * reported:
                say(f"FAIL {corner} {window}: instance rows give {standard * 1e3:.4f} mW of standard cells, "
                    f"the report {reported * 1e3:.4f} mW")
                status = 1
            full = sum(sums[(kind, 'full')][3] for kind in STANDARD)
            idle = sum(sums[(kind, 'idle')][3] for kind in STANDARD)
        print(f"{corner}: standard cells {full * 1e3:.4f} mW full, {idle * 1e3:.4f} mW idle, "
              f"idle share {100 * idle / full:.2f}%")

        print(f"{corner}: leakage and total power by Vt flavour in mW, idle window")
        by_flavour = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, values in results[(corner, "idle")][1].items():
            kind = kinds.get(name)
            if kind not in STANDARD:
                continue
            flavour = flavour_of(design.instances[name].master)
            for key in ((kind, flavour), ("all", flavour)):
                entry = by_flavour[key]
                entry[0] += 1
                entry[1] += values[2]
                entry[2] += values[3]
        full_rows = results[(corner, "full")][1]
        for name, values in full_rows.items():
            kind = kinds.get(name)
            if kind in STANDARD:
                by_flavour[("all", flavour_of(design.instances[name].master))][3] += values[3]
        print(f"{'class':20s} {'Vt':5s} {'cells':>6s} {'leakage':>10s} {'idle':>10s}")
        for (kind, flavour), (count, leakage, idle_total, full_total) in sorted(
                by_flavour.items(), key=lambda item: (item[0][0] != "all", item[0])):
            extra = f" {full_total * 1e3:10.4f} full" if kind == "all" else ""
            print(f"{kind:20s} {flavour:5s} {count:6d} {leakage * 1e3:10.4f} {idle_total * 1e3:10.4f}{extra}")
            table.append((corner, "idle", "flavour", f"{kind}/{flavour}", count, 0.0, 0.0, leakage, idle_total))

        print(f"{corner}: leakage by unit in mW, idle window")
        by_unit = collections.defaultdict(lambda: [0, 0.0])
        for name, values in results[(corner, "idle")][1].items():
            if kinds.get(name) not in STANDARD:
                continue
            entry = by_unit[labels[name]]
            entry[0] += 1
            entry[1] += values[2]
        leakage = sum(entry[1] for entry in by_unit.values())
        for unit, (count, value) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
            print(f"{unit:20s} {count:6d} {value * 1e3:10.4f} {100 * value / leakage:6.1f}%")
            table.append((corner, "idle", "unit", unit, count, 0.0, 0.0, value, 0.0))

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("corner\twindow\tgroup\tname\tcells\tinternal_W\tswitching_W\tleakage_W\ttotal_W\n")
            for row in table:
                handle.write("\t".join(str(value) for value in row) + "\n")
    if status:
        say("FAIL the breakdown does not add up")
    return status


if __name__ == "__main__":
    sys.exit(main())
