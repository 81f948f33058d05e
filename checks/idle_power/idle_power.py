#!/usr/bin/env python3
# =============================================================================
# idle_power.py  Idle against full-load standard-cell power
# =============================================================================

import argparse
import glob
import hashlib
import operator
import os
import re
import signal
import subprocess
import sys
import time

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from netlist import BUFFER, INVERTER, ROOT, NetlistError, default_lefs, macro_model, read_lefs, read_verilog

RESULTS = os.path.join(ROOT, "build", "flow", "orfs", "results", "asap7", "crsic", "base")
BUILD   = os.path.join(ROOT, "build", "idle_power")

# Newest of these wins, since a later stage can be left over from an earlier run
CANDIDATES = ["6_final.v", "4_cts.odb", "3_place.odb"]

LIMIT_PCT       = 12.0
PERIOD_NS       = 0.941
THREADS         = 3
SCOPE           = "idle_power_tb/bench/dut"
COVERAGE_PCT    = 99.0
COMPILE_LIMIT_S = 900
RUN_LIMIT_S     = 600
POWER_LIMIT_S   = 600
POWER_RUNS      = 3

FIGURES = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")

# Report rows of report_power
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
MACRO_GROUPS    = ("Macro",)
ALL_GROUPS      = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# Two-state models of the sequential cells, by master name
SEQUENTIAL_MODELS = [
    (re.compile(r"^SDFH"), "scan_flop_model"),
    (re.compile(r"^ICG"), "clock_gate_model"),
]

# Liberty files by kit group, with the flavour and corner filled in
LIBERTY = {
    "AO":     "asap7sc7p5t_AO_{}_{}_nldm_211120.lib.gz",
    "INVBUF": "asap7sc7p5t_INVBUF_{}_{}_nldm_220122.lib.gz",
    "OA":     "asap7sc7p5t_OA_{}_{}_nldm_211120.lib.gz",
    "SEQ":    "asap7sc7p5t_SEQ_{}_{}_nldm_220123.lib",
    "SIMPLE": "asap7sc7p5t_SIMPLE_{}_{}_nldm_211120.lib.gz",
}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# The ratio limit holds at every corner that is measured. The SRAM has a
# typical view only, so its share at SS and FF is an estimate.
CORNERS        = ("TT", "SS", "FF")
LOG_CORNER     = "TT"
MACRO_LIBERTY  = "fakeram_256x128.lib"


class CheckFailure(Exception):
    pass


def say(message):
    print(f"idle_power: {message}", flush=True)


# Each tool runs in a process group of its own, so that a time-out also
# ends the compilers that a Verilator build leaves behind.
def run(command, log_path, limit, what, cwd=None, environment=None):
    started = time.time()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, cwd=cwd, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=limit)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckFailure(f"{what} exceeded {limit} s, see {log_path}")
    except OSError as error:
        raise CheckFailure(f"{what} could not start: {error}")
    if status != 0:
        with open(log_path, errors="replace") as log:
            tail = log.read().strip().split("\n")[-3:]
        raise CheckFailure(f"{what} ended with status {status}: {' | '.join(tail)}")
    return time.time() - started


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def latest_netlist():
    found = [os.path.join(RESULTS, name) for name in CANDIDATES]
    found = [path for path in found if os.path.isfile(path)]
    if not found:
        raise CheckFailure(f"no {', '.join(CANDIDATES)} in {RESULTS}")
    return max(found, key=os.path.getmtime)


def verilog_from_odb(odb, work):
    path = os.path.join(work, "from_odb.v")
    script = os.path.join(work, "write_verilog.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {path}\n")
    if os.path.exists(path):
        os.remove(path)
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
        os.path.join(work, "write_verilog.log"), 600, "openroad write_verilog")
    if not os.path.isfile(path):
        raise CheckFailure(f"openroad wrote no netlist from {odb}")
    return path


# -----------------------------------------------------------------------------
# Simulation files
# -----------------------------------------------------------------------------

def kit_models():
    """Ports of the kit's combinational models, and the files that hold them."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailure("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    combinational = [path for path in files if "_SEQ_" not in os.path.basename(path)]
    if len(combinational) < 4 or len(combinational) == len(files):
        raise CheckFailure(f"unexpected cell model files in {folder}")
    models = {}
    for path in combinational:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.MULTILINE):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in match.group(2).split(",")]
            if set(ports) != set(directions):
                raise CheckFailure(f"cannot read the ports of {match.group(1)} in {path}")
            models[match.group(1)] = [(port, directions[port]) for port in ports]
    return combinational, models


def cell_wrappers(masters_used, masters, models):
    """One sim_ module per master: the kit's RVT model for logic, a two-state
    model for flops and clock gates."""
    lines = ["// generated by checks/idle_power/idle_power.py; do not edit", "`timescale 1ns/1ps", ""]
    for name in sorted(masters_used):
        master = masters[name]
        if master.physical:
            lines += [f"module sim_{name};", "endmodule", ""]
            continue
        if "_ASAP7_75t_" not in name:
            raise CheckFailure(f"{name} is not a cell of the kit")
        base = name[:name.rindex("_ASAP7_75t_")]
        sequential = [model for pattern, model in SEQUENTIAL_MODELS if pattern.match(name)]
        if sequential:
            ports = [(pin, master.directions[pin].lower()) for pin in sorted(master.directions)
                     if master.directions[pin] in ("INPUT", "OUTPUT")]
            target = sequential[0]
        elif base + "_ASAP7_75t_R" in models:
            ports = models[base + "_ASAP7_75t_R"]
            target = base + "_ASAP7_75t_R"
        else:
            raise CheckFailure(f"no simulation model for {name}")
        lines.append(f"module sim_{name} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {target} model ({connections});")
        lines += ["endmodule", ""]
    return "\n".join(lines)


# Verilator 5.046 stops in V3Localize ("AstVarRef not under function") on
# the netlists with a clock tree, and crashes with -fno-localize. The load
# cells of the tree (clkload*), buffers and inverters whose outputs connect
# to nothing, set it off. Each buffer or inverter with its output open is
# therefore simulated as an empty module with its input only. No net loses
# its driver, the cell's scope still carries the input pin into the VCD,
# and report_power takes the open output's activity from the input.
def open_cells(module, masters):
    found = []
    for instance in module.instances:
        if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
            continue
        outputs = [pin for pin, direction in masters[instance.master].directions.items() if direction == "OUTPUT"]
        if outputs and not any(instance.pins.get(pin) for pin in outputs):
            found.append(instance)
    return found


def open_wrappers(open_masters, masters):
    lines = []
    for name in sorted(open_masters):
        inputs = sorted(pin for pin, direction in masters[name].directions.items() if direction == "INPUT")
        lines.append(f"module sim_open_{name} ({', '.join(inputs)});")
        lines += [f"  input {pin};" for pin in inputs]
        lines += ["endmodule", ""]
    return "\n".join(lines)


def renamed_open_cells(text, instances):
    names = {instance.name for instance in instances}
    pattern = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(?=\s*\()", re.MULTILINE)
    count = 0

    def rename(match):
        nonlocal count
        if match.group(4).lstrip("\\") not in names:
            return match.group(0)
        count += 1
        return f"{match.group(1)}sim_open_{match.group(2)}{match.group(3)}{match.group(4)}"

    renamed = pattern.sub(rename, text)
    if count != len(names):
        raise CheckFailure(f"renamed {count} cells with open outputs of {len(names)}")
    return renamed


def renamed_netlist(text, cell_count, masters_used):
    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(name) for name in sorted(masters_used)) + r")(\s)",
                         re.MULTILINE)
    renamed, count = pattern.subn(r"\1sim_\2\3", text)
    if count != cell_count:
        raise CheckFailure(f"renamed {count} cell instances of {cell_count}")
    return renamed


# Verilator leaves names with a leading underscore out of the trace, and
# Yosys gives most nets and cells such names. They get a prefix in the
# simulation copy and lose it again in the VCD windows. Escaped names are
# left alone.
UNDERSCORE_PREFIX = "trace_"
PLAIN_UNDERSCORE  = re.compile(r"(?<![A-Za-z0-9_$\\])_")
ESCAPED_NAME      = re.compile(r"(\\\S+)")


def traced_names(text):
    if re.search(r"(?<![A-Za-z0-9_$\\])" + UNDERSCORE_PREFIX, text):
        raise CheckFailure(f"the netlist already holds names starting with {UNDERSCORE_PREFIX}")
    parts = ESCAPED_NAME.split(text)
    for index in range(0, len(parts), 2):
        parts[index] = PLAIN_UNDERSCORE.sub(UNDERSCORE_PREFIX + "_", parts[index])
    return "".join(parts)


def original_name(name):
    return name[len(UNDERSCORE_PREFIX):] if name.startswith(UNDERSCORE_PREFIX + "_") else name


# The model ORs each write into the old word, which would leave the words
# the design rewrites with stale ones and give the read data false toggles.
def plain_macro_model(path):
    source, first, last = macro_model(path)
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)\s*;", "<= wd_in;", text)
    if count != 1:
        raise CheckFailure(f"found {count} ORed writes in the macro model, expected 1")
    with open(path, "w") as handle:
        handle.write(text)
    return source, first, last


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def build_simulation(netlist, work):
    masters = read_lefs(default_lefs())
    module = read_verilog(netlist)
    if module.name != "crsic":
        raise CheckFailure(f"netlist top is {module.name}, not crsic")
    unknown = sorted({instance.master for instance in module.instances if instance.master not in masters})
    if unknown:
        raise CheckFailure(f"cells without a LEF master: {', '.join(unknown[:5])}")
    blocks = [instance for instance in module.instances if masters[instance.master].block]
    opened = open_cells(module, masters)
    open_names = {instance.name for instance in opened}
    masters_used = {instance.master for instance in module.instances
                    if not masters[instance.master].block and instance.name not in open_names}
    cells = [instance for instance in module.instances
             if instance.master in masters_used and instance.name not in open_names]
    logic_cells = [instance for instance in cells if not masters[instance.master].physical]
    say(f"read {netlist}, {len(module.instances)} instances, {len(logic_cells) + len(opened)} logic cells, "
        f"{len(blocks)} macros ({', '.join(sorted({block.master for block in blocks}))})")
    say(f"{len(opened)} buffers and inverters with the output open simulated by their input only")

    model_files, models = kit_models()
    with open(netlist) as handle:
        text = handle.read()
    with open(os.path.join(work, "netlist_sim.v"), "w") as handle:
        handle.write(traced_names(renamed_netlist(renamed_open_cells(text, opened), len(cells), masters_used)))
    with open(os.path.join(work, "cells_sim.v"), "w") as handle:
        handle.write(cell_wrappers(masters_used, masters, models) + "\n"
                     + open_wrappers({instance.master for instance in opened}, masters))
    source, first, last = plain_macro_model(os.path.join(work, "fakeram_256x128.v"))
    say(f"macro model {source}, lines {first} to {last} (specify block) dropped, writes not ORed")

    # The bench alone takes over ten minutes to compile with optimisation,
    # and the unoptimised model still runs the workload in about two.
    object_dir = os.path.join(work, "obj")
    sources = [os.path.join(ROOT, "tb", "crsic_tb.sv"), os.path.join(HERE, "idle_power_tb.sv"),
               os.path.join(work, "netlist_sim.v"), os.path.join(work, "cells_sim.v"),
               os.path.join(HERE, "sequential_cells.v"), os.path.join(work, "fakeram_256x128.v")] + model_files
    command = ["verilator", "--binary", "--timing", "--trace", "-j", str(THREADS),
               "--top-module", "idle_power_tb", "--timescale", "1ns/1ps",
               "--x-assign", "0", "--x-initial", "0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "+incdir+" + os.path.join(ROOT, "tests", "cases"),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "-Mdir", object_dir, "-o", "idle_power_sim"] + sources

    # Build again only when a source or the command has changed
    digest = hashlib.sha256("\0".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "build.sha256")
    binary = os.path.join(object_dir, "idle_power_sim")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"verilator build reused, sources unchanged since {time.ctime(os.path.getmtime(stamp))}")
        return binary, module, masters
    if os.path.exists(stamp):
        os.remove(stamp)
    seconds = run(command, os.path.join(work, "compile.log"), COMPILE_LIMIT_S, "verilator build")
    if not os.path.isfile(binary):
        raise CheckFailure(f"verilator built no {binary}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    say(f"verilator build {seconds:.0f} s")
    return binary, module, masters


def simulate(binary, work):
    vcd = os.path.join(work, "workload.vcd")
    log_path = os.path.join(work, "workload.log")
    for path in (vcd, log_path):
        if os.path.exists(path):
            os.remove(path)
    seconds = run([binary, "+test=workload", f"+period_ns={PERIOD_NS}", "+vcd=" + vcd], log_path,
                  RUN_LIMIT_S, "workload simulation", cwd=ROOT)
    with open(log_path) as handle:
        log = handle.read()
    figures = {}
    for name in FIGURES:
        found = re.findall(rf"^FIGURE {name} (\d+)\s*$", log, re.MULTILINE)
        if len(found) != 1:
            raise CheckFailure(f"workload log has {len(found)} lines 'FIGURE {name}', see {log_path}")
        figures[name] = int(found[0])
    if not re.search(r"^BENCH PASS$", log, re.MULTILINE) or re.search(r"^BENCH FAIL", log, re.MULTILINE):
        raise CheckFailure(f"the bench did not pass on the netlist, see {log_path}")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        raise CheckFailure(f"simulation wrote no {vcd}")
    say(f"workload simulation {seconds:.0f} s, {os.path.getsize(vcd) / 1e6:.0f} MB of VCD, "
        + ", ".join(f"{name} {value}" for name, value in figures.items()))
    return vcd, figures


# -----------------------------------------------------------------------------
# VCD windows
# -----------------------------------------------------------------------------

TIME_UNITS  = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
BLOCK_BYTES = 1 << 26
TIMESTAMP   = re.compile(rb"^#(\d+)[ \t\r]*$", re.MULTILINE)
HEADER_NAME = re.compile(rb"^(\s*\$scope\s+module\s+|\s*\$var\s+\S+\s+\d+\s+\S+\s+)(\S+)")


class Window:
    def __init__(self, name, start, end, path):
        self.name = name
        self.start = start
        self.end = end
        self.path = path
        self.handle = None


# Every line is filed under the text after its first character, which is
# the identifier of a scalar. Vector and real lines are filed again under
# their own identifier, and the stray keys are dropped when written out.
SCALAR_KEY  = operator.itemgetter(slice(1, None))
VECTOR_LINE = re.compile(rb"^[bBrR]\S* \S+$", re.MULTILINE)


class Values:
    def __init__(self):
        self.lines = {}
        self.vectors = {}

    def update(self, text):
        lines = text.split(b"\n")
        self.lines.update(zip(map(SCALAR_KEY, lines), lines))
        for line in VECTOR_LINE.findall(text):
            self.vectors[line.split(b" ")[1]] = line

    def dump(self):
        out = []
        for line in self.lines.values():
            first = line[:1]
            if not first or first in b"$bBrR":
                continue
            if first not in b"01xzXZ":
                raise CheckFailure(f"cannot read VCD line {line[:60]!r}")
            out.append(line)
        out.extend(self.vectors.values())
        return b"\n".join(out) + b"\n"


def split_vcd(vcd, windows, work):
    """Write one VCD per window, each opening with the values current at
    its start and closing on a timestamp at its end."""
    header = []
    with open(vcd, "rb") as source:
        for line in source:
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise CheckFailure(f"{vcd} has no $enddefinitions")
        header = [HEADER_NAME.sub(lambda match: match.group(1) + original_name(match.group(2).decode()).encode(),
                                  line) for line in header]
        text = b"".join(header).decode(errors="replace")
        scale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", text)
        if not scale:
            raise CheckFailure(f"cannot read the timescale of {vcd}")
        ticks_per_ns = 1.0 / (int(scale.group(1)) * TIME_UNITS[scale.group(2)])

        pending = sorted((Window(name, round(start * ticks_per_ns), round(end * ticks_per_ns),
                                 os.path.join(work, f"{name}.vcd")) for name, start, end in windows),
                         key=lambda window: window.start)
        active = []
        values = Values()
        now = 0
        rest = b""
        while pending or active:
            block = source.read(BLOCK_BYTES)
            text = rest + block
            rest = b""
            if block:
                cut = text.rfind(b"\n#")
                if cut < 0:
                    rest = text
                    continue
                text, rest = text[:cut + 1], text[cut + 1:]
            stretches = []
            position = 0
            for match in TIMESTAMP.finditer(text):
                if match.start() > position:
                    stretches.append((now, text[position:match.start()]))
                now = int(match.group(1))
                position = match.end() + 1
            stretches.append((now, text[position:]))

            # Stretches hold the changes at one time
            for time_ticks, changes in stretches:
                while pending and time_ticks > pending[0].start:
                    window = pending.pop(0)
                    window.handle = open(window.path, "wb")
                    window.handle.writelines(header)
                    window.handle.write(b"#%d\n$dumpvars\n" % window.start)
                    window.handle.write(values.dump() + b"$end\n")
                    active.append(window)
                for window in list(active):
                    if time_ticks > window.end:
                        window.handle.write(b"#%d\n" % window.end)
                        window.handle.close()
                        active.remove(window)
                    elif time_ticks > window.start:
                        window.handle.write(b"#%d\n" % time_ticks + changes)
                if pending:
                    values.update(changes)
                if not pending and not active:
                    break
            if not block:
                break
    for window in active:
        window.handle.close()
    if pending or active:
        missing = ", ".join(window.name for window in pending + active)
        raise CheckFailure(f"the VCD ends at {now / ticks_per_ns:.0f} ns, before the {missing} window is over")
    return {name: os.path.join(work, f"{name}.vcd") for name, _, _ in windows}


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def corner_libraries(module, corner):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailure("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    flavours = set()
    for instance in module.instances:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", instance.master)
        if match:
            flavours.add(match.group(1))
    libraries = []
    for flavour in sorted(flavours):
        for pattern in LIBERTY.values():
            libraries.append(os.path.join(folder, pattern.format(FLAVOURS[flavour], corner)))
    libraries.append(os.path.join(folder, MACRO_LIBERTY))
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        raise CheckFailure(f"Liberty file {missing[0]} not found")
    return libraries, sorted(FLAVOURS[flavour] for flavour in flavours)


def expected_pins(module, masters):
    count = 0
    for instance in module.instances:
        master = masters[instance.master]
        if master.physical:
            continue
        for pin, bits in instance.pins.items():
            if bits and master.direction(pin) in ("INPUT", "OUTPUT"):
                count += len(bits)
    return count


def parse_power(log_path):
    with open(log_path) as handle:
        text = handle.read()
    if "idle_power_tcl: done" not in text:
        raise CheckFailure(f"the power run did not finish, see {log_path}")
    annotated = re.findall(r"^Annotated (\d+) pin activities", text, re.MULTILINE)
    if len(annotated) != 1:
        raise CheckFailure(f"no read_vcd annotation count in {log_path}")
    groups = {}
    for group in ALL_GROUPS:
        rows = re.findall(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$", text, re.MULTILINE)
        if len(rows) != 1:
            raise CheckFailure(f"found {len(rows)} '{group}' rows in the power report, see {log_path}")
        try:
            groups[group] = [float(value) for value in rows[0]]
        except ValueError:
            raise CheckFailure(f"cannot read the '{group}' row of the power report, see {log_path}")
    return int(annotated[0]), groups


# At most POWER_RUNS sessions run at once, one thread each, and every run
# has its own time limit from its start.
def measure_power(netlist, runs, work):
    waiting = list(runs)
    running = {}
    results = {}
    failure = None
    while (waiting or running) and not failure:
        while waiting and len(running) < POWER_RUNS:
            key = waiting.pop(0)
            corner, name = key
            libraries, spef, vcd = runs[key]
            environment = dict(os.environ, IDLE_POWER_LIBS=" ".join(libraries), IDLE_POWER_NETLIST=netlist,
                               IDLE_POWER_SDC=os.path.join(ROOT, "flow", "crsic_func.sdc"),
                               IDLE_POWER_SPEF=spef or "", IDLE_POWER_SCOPE=SCOPE, IDLE_POWER_VCD=vcd)
            suffix = "" if corner == LOG_CORNER else "_" + corner
            log_path = os.path.join(work, f"power_{name}{suffix}.log")
            command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                       os.path.join(HERE, "idle_power.tcl")]
            log = open(log_path, "w")
            process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=work)
            running[key] = (process, log, log_path, time.time())
        time.sleep(1)
        for key, (process, log, log_path, started) in list(running.items()):
            label = f"{key[0]} {key[1]}"
            status = process.poll()
            if status is None:
                if time.time() - started > POWER_LIMIT_S:
                    process.kill()
                    process.wait()
                    log.close()
                    del running[key]
                    failure = failure or f"the {label} power run exceeded {POWER_LIMIT_S} s"
                continue
            log.close()
            del running[key]
            if status != 0:
                failure = failure or f"the {label} power run ended with status {status}, see {log_path}"
            else:
                try:
                    results[key] = parse_power(log_path) + (time.time() - started,)
                except CheckFailure as error:
                    failure = failure or str(error)
    for process, log, _, _ in running.values():
        process.kill()
        process.wait()
        log.close()
    if failure:
        raise CheckFailure(failure)
    return results


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of the netlist")
    parser.add_argument("netlist", nargs="?", help="netlist (.v) or database (.odb); default: the flow's newest")
    parser.add_argument("--spef", action="append", default=[],
                        help="parasitics of the netlist, once for every corner or once per corner in order")
    parser.add_argument("--corner", nargs="+", choices=CORNERS, default=list(CORNERS),
                        help="Liberty corners of the standard cells, all on one simulation, each judged "
                             "(default: all)")
    parser.add_argument("--build", default=BUILD, help=f"folder of the build products (default: {BUILD})")
    parser.add_argument("--swap-windows", action="store_true",
                        help="measure the idle window as full load and the other way round")
    arguments = parser.parse_args()

    started = time.time()
    try:
        corners = list(dict.fromkeys(arguments.corner))
        if len(arguments.spef) not in (0, 1, len(corners)):
            raise CheckFailure(f"{len(arguments.spef)} SPEF files for {len(corners)} corners")
        spef_paths = [os.path.abspath(path) for path in arguments.spef]
        spefs = {corner: (spef_paths[min(index, len(spef_paths) - 1)] if spef_paths else None)
                 for index, corner in enumerate(corners)}

        netlist = os.path.abspath(arguments.netlist or latest_netlist())
        if not os.path.isfile(netlist):
            raise CheckFailure(f"{netlist} not found")
        work = os.path.join(os.path.abspath(arguments.build), hashlib.sha256(netlist.encode()).hexdigest()[:12])
        os.makedirs(work, exist_ok=True)
        say(f"netlist {netlist}, work folder {work}")
        if netlist.endswith(".odb"):
            netlist = verilog_from_odb(netlist, work)
        binary, module, masters = build_simulation(netlist, work)

        # Libraries and parasitics
        libraries_by_corner = {}
        for corner in corners:
            libraries, flavours = corner_libraries(module, corner)
            macro = MACRO_LIBERTY if corner == "TT" else f"{MACRO_LIBERTY} (TT, its only view)"
            say(f"Liberty: {corner} {', '.join(flavours)} and {macro}, {len(libraries)} files")
            libraries_by_corner[corner] = libraries
        for spef in sorted(set(spefs.values()) - {None}):
            if not os.path.isfile(spef):
                raise CheckFailure(f"{spef} not found")
        if len(set(spefs.values())) == 1 and spefs[corners[0]]:
            say(f"parasitics {spefs[corners[0]]}")
        elif len(set(spefs.values())) > 1:
            for corner in corners:
                say(f"parasitics at {corner}: {spefs[corner] or 'none, pin capacitance only'}")
        else:
            say("no SPEF given: wire load is left out, pin capacitance only")

        # A swapped run keeps its own outputs and shares the build
        outputs = os.path.join(work, "swapped" if arguments.swap_windows else "measured")
        os.makedirs(outputs, exist_ok=True)
        vcd, figures = simulate(binary, outputs)

        # Windows
        windows = [("full", figures["full_start_ns"], figures["full_end_ns"]),
                   ("idle", figures["idle_start_ns"], figures["idle_end_ns"])]
        if arguments.swap_windows:
            windows = [("full", windows[1][1], windows[1][2]), ("idle", windows[0][1], windows[0][2])]
            say("windows swapped on request: the idle stretch stands in for full load")
        for name, start, end in windows:
            if end - start < 100 * PERIOD_NS:
                raise CheckFailure(f"the {name} window {start} to {end} ns is shorter than 100 cycles")
        split_started = time.time()
        vcds = split_vcd(vcd, windows, outputs)
        say(f"VCD split in {time.time() - split_started:.0f} s: "
            + ", ".join(f"{name} {start} to {end} ns" for name, start, end in windows))

        # Power, full runs first since they take longest
        runs = {(corner, name): (libraries_by_corner[corner], spefs[corner], vcds[name])
                for name in ("full", "idle") for corner in corners}
        power_started = time.time()
        results = measure_power(netlist, runs, outputs)
        say(f"power runs {time.time() - power_started:.0f} s")
        pins = expected_pins(module, masters)
        for corner in corners:
            for name in ("full", "idle"):
                annotated = results[(corner, name)][0]
                say(f"{corner} {name}: {annotated} pins annotated from the VCD of {pins} connected cell pins")
                if annotated < pins * COVERAGE_PCT / 100:
                    raise CheckFailure(f"{corner} {name}: VCD activity reached {annotated} of {pins} cell pins, "
                                       f"under {COVERAGE_PCT:.0f}%")

        # Report
        summary = {}
        print(f"{'corner':6s} {'window':8s} {'group':14s} {'internal_W':>12s} {'switching_W':>12s} "
              f"{'leakage_W':>12s} {'total_W':>12s}")
        for corner in corners:
            standard = {}
            for name in ("full", "idle"):
                groups = results[(corner, name)][1]
                standard[name] = [sum(groups[group][i] for group in STANDARD_GROUPS) for i in range(4)]
                macro = [sum(groups[group][i] for group in MACRO_GROUPS) for i in range(4)]
                for label, row in (("standard", standard[name]), ("macro", macro), ("total", groups["Total"])):
                    print(f"{corner:6s} {name:8s} {label:14s} " + " ".join(f"{value:12.4e}" for value in row))
            if standard["full"][3] <= 0:
                raise CheckFailure(f"{corner} full-load standard-cell power is not positive")
            seconds = max(results[(corner, name)][2] for name in ("full", "idle"))
            summary[corner] = (results[(corner, "full")][1]["Total"][3], standard["full"][3], standard["idle"][3],
                               100 * standard["idle"][3] / standard["full"][3], seconds)

        print()
        print(f"{'corner':6s} {'full_total_mW':>14s} {'full_standard_mW':>17s} {'idle_standard_mW':>17s} "
              f"{'idle_pct':>9s} {'power_s':>8s}")
        for corner in corners:
            full_total, full_standard, idle_standard, ratio, seconds = summary[corner]
            print(f"{corner:6s} {full_total * 1e3:14.4f} {full_standard * 1e3:17.4f} {idle_standard * 1e3:17.4f} "
                  f"{ratio:9.2f} {seconds:8.0f}")
        estimated = [corner for corner in corners if corner != "TT"]
        if estimated:
            say(f"macro power at {', '.join(estimated)} is an estimate, since {MACRO_LIBERTY} "
                f"has a TT view only")

        # Verdict
        for corner in corners:
            _, full_total, idle_total, ratio, _ = summary[corner]
            suffix = "" if corner == LOG_CORNER else "_" + corner
            print(f"full_power{suffix}_mw {full_total * 1e3:.4f}")
            print(f"idle_power{suffix}_mw {idle_total * 1e3:.4f}")
            print(f"idle_power{suffix}_pct {ratio:.2f}")
        over = [corner for corner in corners if summary[corner][3] > LIMIT_PCT]
        worst = max(corners, key=lambda corner: summary[corner][3])
        if over:
            others = [corner for corner in over if corner != worst]
            also = f", also over at {', '.join(others)}" if others else ""
            say(f"FAIL ratio {summary[worst][3]:.2f}% is over {LIMIT_PCT:.0f}% at {worst}{also} "
                f"({time.time() - started:.0f} s)")
            return 1
        say(f"PASS ratio {summary[worst][3]:.2f}% at {worst}, the highest of {', '.join(corners)}, "
            f"is at most {LIMIT_PCT:.0f}% ({time.time() - started:.0f} s)")
        return 0
    except (CheckFailure, NetlistError, OSError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
