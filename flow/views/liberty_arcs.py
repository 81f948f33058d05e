#!/usr/bin/env python3
# =============================================================================
# liberty_arcs.py  Port arcs of the timing models against the budgets
# =============================================================================

import argparse
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]

# The flow's SDC sources the installed procedures for at_mean_arrival, which
# are stood in for below, so that file is skipped.
INSTALLED_PROCS = "/opt/signoff/sdc.tcl"

CLOCK_TREE     = {"min_clock_tree_path", "max_clock_tree_path"}
CHECK_TYPES    = {"setup_rising": "setup", "hold_rising": "hold"}
CHECK_TABLES   = {"rise_constraint", "fall_constraint"}
EDGE_TABLES    = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}

# Kind, title, side of the limit
KINDS = [
    ("setup", "Setup at an input",      "at most"),
    ("hold",  "Hold at an input",       "at most"),
    ("late",  "Clock to output, late",  "at most"),
    ("early", "Clock to output, early", "at least"),
]


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'[ \t\r\n]+|\\\n|/\*.*?\*/|"([^"]*)"|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path} line {line}: cannot read {text[position:position + 20]!r}")
        if match.group(1) is not None:
            tokens.append(("string", match.group(1), line))
        elif match.group(2) is not None:
            tokens.append(("punct", match.group(2), line))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def parse_body(tokens, position, group, path):
    def expect(index, what):
        if index >= len(tokens):
            raise CheckError(f"{path}: file ends inside {group.kind} ({', '.join(group.args)}) "
                             f"opened at line {group.line}, expecting {what}")
        return tokens[index]

    while True:
        if position >= len(tokens):
            if group.kind != "file":
                expect(position, "'}'")
            return position
        kind, text, line = tokens[position]
        if (kind, text) == ("punct", "}"):
            if group.kind == "file":
                raise CheckError(f"{path} line {line}: '}}' closes no group")
            return position + 1
        if (kind, text) == ("punct", ";"):
            position += 1
            continue
        if kind != "word":
            raise CheckError(f"{path} line {line}: expected a name, found {text!r}")

        name = text
        _, separator, _ = expect(position + 1, "':' or '('")
        if separator == ":":
            value_kind, value, _ = expect(position + 2, "a value")
            if value_kind == "punct":
                raise CheckError(f"{path} line {line}: attribute {name} has no value")
            group.attributes[name] = value
            position += 3
            # write_timing_model leaves the semicolon off some attributes (area).
            if position < len(tokens) and tokens[position][:2] == ("punct", ";"):
                position += 1
        elif separator == "(":
            args = []
            position += 2
            while True:
                arg_kind, arg, arg_line = expect(position, "')'")
                if (arg_kind, arg) == ("punct", ")"):
                    position += 1
                    break
                if (arg_kind, arg) == ("punct", ","):
                    position += 1
                    continue
                if arg_kind == "punct":
                    raise CheckError(f"{path} line {arg_line}: unexpected {arg!r} in {name}(...)")
                args.append(arg)
                position += 1
            if position < len(tokens) and tokens[position][:2] == ("punct", "{"):
                child = Group(name, args, line)
                group.groups.append(child)
                position = parse_body(tokens, position + 1, child, path)
            else:
                group.complex.setdefault(name, []).append(args)
        else:
            raise CheckError(f"{path} line {line}: expected ':' or '(' after {name}, found {separator!r}")


def numbers(text, path, line):
    try:
        return [float(item) for item in text.replace("\\", "").split(",") if item.strip()]
    except ValueError:
        raise CheckError(f"{path} line {line}: bad number in {text!r}") from None


class Table:
    def __init__(self, group, templates, path):
        self.line = group.line
        rows = group.complex.get("values")
        if not rows:
            raise CheckError(f"{path} line {group.line}: {group.kind} has no values")
        self.values = [value for row in rows for arg in row for value in numbers(arg, path, group.line)]
        template = group.args[0] if group.args else "scalar"
        self.index = []
        self.variable = None
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"{path} line {group.line}: {group.kind} names unknown template {template}")
            self.variable, index = templates[template]
            if "index_1" in group.complex:
                index = numbers(group.complex["index_1"][0][0], path, group.line)
            self.index = index

    def at_load(self, load, path):
        if not self.index:
            if len(self.values) != 1:
                raise CheckError(f"{path} line {self.line}: scalar table with {len(self.values)} values")
            return self.values[0]
        if self.variable != "total_output_net_capacitance" or len(self.index) != len(self.values):
            raise CheckError(f"{path} line {self.line}: table over {self.variable} with "
                             f"{len(self.index)} points and {len(self.values)} values is not a load table")
        if len(self.index) == 1:
            return self.values[0]
        # Linear between the nearest two points, and beyond the ends.
        segment = 0
        while segment < len(self.index) - 2 and load > self.index[segment + 1]:
            segment += 1
        x0, x1 = self.index[segment], self.index[segment + 1]
        y0, y1 = self.values[segment], self.values[segment + 1]
        return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


class Model:
    def __init__(self, path):
        self.path = path
        self.directions = {}
        self.capacitances = {}
        self.buses = {}
        self.arcs = []


def read_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    try:
        with open(path) as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    tokens = tokenize(text, path)
    root = Group("file", [], 1)
    parse_body(tokens, 0, root, path)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(root.groups)} top groups")
    library = libraries[0]

    # Units
    time_unit = library.attributes.get("time_unit")
    if time_unit != "1ps":
        raise CheckError(f"{path}: time unit {time_unit}, expected 1ps")
    load_unit = [arg.lower() for arg in library.complex.get("capacitive_load_unit", [[]])[0]]
    if load_unit not in (["1", "ff"], ["1.0", "ff"]):
        raise CheckError(f"{path}: capacitive load unit {load_unit}, expected 1 fF")

    templates = {}
    for template in library.children("lu_table_template"):
        variable = template.attributes.get("variable_1")
        index = template.complex.get("index_1", [[""]])[0][0]
        templates[template.args[0]] = (variable, numbers(index, path, template.line))

    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell, found {len(cells)}")

    # Pins, bus bits included
    model = Model(path)
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            bits = group.children("pin")
            model.buses[group.args[0]] = [bit.args[0] for bit in bits]
            pins.extend(bits)
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{path} line {pin.line}: pin {name} has direction {direction}")
        model.directions[name] = direction
        model.capacitances[name] = sum(numbers(pin.attributes.get("capacitance", "0"), path, pin.line))
        for timing in pin.children("timing"):
            model.arcs.extend(read_timing(timing, name, templates, path))
    if not model.arcs:
        raise CheckError(f"{path}: no setup, hold or clock to output arcs")
    return model


def read_timing(timing, pin, templates, path):
    timing_type = timing.attributes.get("timing_type", "combinational")
    if timing_type in CLOCK_TREE:
        return []
    if timing_type in CHECK_TYPES:
        allowed = CHECK_TABLES
    elif timing_type == "rising_edge":
        allowed = EDGE_TABLES
    else:
        raise CheckError(f"{path} line {timing.line}: pin {pin} has a timing group of type "
                         f"{timing_type}, which this check does not know")
    tables = {}
    for group in timing.groups:
        if group.kind not in allowed:
            raise CheckError(f"{path} line {group.line}: {timing_type} arc of pin {pin} "
                             f"holds an unknown table {group.kind}")
        tables[group.kind] = Table(group, templates, path)
    related = timing.attributes.get("related_pin", "").split()
    if not related:
        raise CheckError(f"{path} line {timing.line}: {timing_type} arc of pin {pin} has no related pin")

    arcs = []
    for clock_pin in related:
        if timing_type in CHECK_TYPES:
            if not tables:
                raise CheckError(f"{path} line {timing.line}: {timing_type} arc of pin {pin} has no constraint")
            # A constraint table over slews is taken at its worst entry.
            value = max(max(table.values) for table in tables.values())
            arcs.append({"pin": pin, "clock_pin": clock_pin, "kind": CHECK_TYPES[timing_type], "value": value})
        else:
            delays = [tables[name] for name in ("cell_rise", "cell_fall") if name in tables]
            if not delays:
                raise CheckError(f"{path} line {timing.line}: rising_edge arc of pin {pin} has no delay table")
            arcs.append({"pin": pin, "clock_pin": clock_pin, "kind": "edge", "tables": delays})
    return arcs


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

def glob_pattern(pattern):
    # sta matches only * and ?, so brackets in bus bits are literal.
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + r"\Z")


def read_constraints(path, model):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    try:
        import tkinter
        tcl = tkinter.Tcl()
    except Exception as error:
        raise CheckError(f"no Tcl interpreter to read {path}: {error}") from None

    clocks = {}
    delays = {}
    loads = {}
    problems = []
    ports = model.directions

    def command(function):
        def call(*args):
            try:
                return function(*args)
            except CheckError as error:
                problems.append(str(error))
                raise
        return call

    def objects(values, known, what):
        found = []
        for value in values:
            for item in tcl.splitlist(value):
                if item in known:
                    found.append(item)
                    continue
                parts = tcl.splitlist(item)
                if len(parts) == 1 and parts[0] == item:
                    raise CheckError(f"{item} is not a {what}")
                found.extend(objects(parts, known, what))
        return found

    def options(args, flags, valued):
        found = {}
        rest = []
        position = 0
        while position < len(args):
            arg = args[position]
            if arg in flags:
                found[arg] = True
            elif arg in valued:
                if position + 1 >= len(args):
                    raise CheckError(f"{arg} has no value")
                found[arg] = args[position + 1]
                position += 1
            elif arg.startswith("-") and not re.fullmatch(r"-[0-9.]+", arg):
                raise CheckError(f"option {arg} is not handled by this check")
            else:
                rest.append(arg)
            position += 1
        return found, rest

    def number(text):
        try:
            return float(text)
        except ValueError:
            raise CheckError(f"{text!r} is not a number") from None

    # Object queries
    def get_ports(*args):
        _, patterns = options(args, {"-quiet"}, set())
        found = []
        for pattern in [item for value in patterns for item in tcl.splitlist(value)]:
            match = glob_pattern(pattern)
            names = [name for name in ports if match.match(name)]
            for bus, bits in model.buses.items():
                if match.match(bus):
                    names.extend(bits)
            if not names:
                raise CheckError(f"get_ports {pattern} matches no port of {model.path}")
            found.extend(name for name in names if name not in found)
        return tuple(found)

    def get_clocks(*args):
        found = []
        for pattern in [item for value in args for item in tcl.splitlist(value)]:
            match = glob_pattern(pattern)
            names = [name for name in clocks if match.match(name)]
            if not names:
                raise CheckError(f"get_clocks {pattern} matches no clock")
            found.extend(names)
        return tuple(found)

    def by_direction(direction):
        return lambda: tuple(name for name, side in ports.items() if side == direction)

    # Clocks
    def create_clock(*args):
        found, rest = options(args, {"-add"}, {"-name", "-period", "-waveform"})
        if "-add" in found:
            raise CheckError("create_clock -add is not handled by this check")
        sources = objects(rest, ports, "port")
        name = found.get("-name") or (sources[0] if sources else None)
        if "-period" not in found or not name:
            raise CheckError("create_clock needs -period and a name or a port")
        if len(sources) != 1:
            raise CheckError(f"clock {name} has {len(sources)} source ports, expected one")
        clocks[name] = {"period": number(found["-period"]), "port": sources[0]}

    def set_clock_uncertainty(*args):
        found, rest = options(args, {"-setup", "-hold"}, set())
        if len(rest) != 2:
            raise CheckError("set_clock_uncertainty takes a value and clocks")
        value = number(rest[0])
        for clock in objects(rest[1:], clocks, "clock"):
            for side in ("setup", "hold"):
                if f"-{side}" in found or not ("-setup" in found or "-hold" in found):
                    clocks[clock][side] = value

    def at_mean_arrival(clock):
        if clock not in clocks:
            raise CheckError(f"at_mean_arrival names no clock {clock}")
        return ("-clock", clock)

    # Port delays and loads
    def port_delay(direction):
        def set_delay(*args):
            found, rest = options(args, {"-max", "-min"}, {"-clock"})
            if len(rest) != 2:
                raise CheckError(f"set_{direction}_delay takes a value and ports")
            clock = found.get("-clock")
            if clock not in clocks:
                raise CheckError(f"set_{direction}_delay names no clock {clock}")
            value = number(rest[0])
            for port in objects(rest[1:], ports, "port"):
                if ports[port] != direction:
                    raise CheckError(f"set_{direction}_delay on {port}, which is an {ports[port]}")
                record = delays.get(port)
                if record is None or record["clock"] != clock:
                    record = delays[port] = {"clock": clock, "direction": direction}
                for side in ("max", "min"):
                    if f"-{side}" in found or not ("-max" in found or "-min" in found):
                        record[side] = value
        return set_delay

    def set_load(*args):
        _, rest = options(args, set(), set())
        if len(rest) != 2:
            raise CheckError("set_load takes a value and ports")
        for port in objects(rest[1:], ports, "port"):
            loads[port] = number(rest[0])

    def source(file_name):
        if os.path.abspath(file_name) != INSTALLED_PROCS:
            tcl.call("tcl_source", file_name)

    tcl.eval("rename source tcl_source")
    commands = {
        "source": source,
        "get_ports": get_ports,
        "get_clocks": get_clocks,
        "all_clocks": lambda: tuple(clocks),
        "all_inputs": by_direction("input"),
        "all_outputs": by_direction("output"),
        "get_pins": lambda *args: args,
        "get_lib_cells": lambda *args: args,
        "create_clock": create_clock,
        "set_clock_uncertainty": set_clock_uncertainty,
        "at_mean_arrival": at_mean_arrival,
        "set_input_delay": port_delay("input"),
        "set_output_delay": port_delay("output"),
        "set_load": set_load,
        "set_max_delay": lambda *args: None,
        "set_false_path": lambda *args: None,
        "set_driving_cell": lambda *args: None,
        "set_timing_derate": lambda *args: None,
        "set_propagated_clock": lambda *args: None,
    }
    for name, function in commands.items():
        tcl.createcommand(name, command(function))

    try:
        tcl.call("tcl_source", path)
    except tkinter.TclError as error:
        where = re.findall(r'\(file "([^"]+)" line (\d+)\)', tcl.getvar("errorInfo"))
        place = f"{where[0][0]} line {where[0][1]}" if where else path
        raise CheckError(f"{place}: {problems[0] if problems else error}") from None

    # Every budgeted port needs both sides and a clock with both uncertainties.
    for port, record in delays.items():
        for side in ("max", "min"):
            if side not in record:
                raise CheckError(f"{path}: {port} has no -{side} {record['direction']} delay")
        clock = clocks[record["clock"]]
        for side in ("setup", "hold"):
            if side not in clock:
                raise CheckError(f"{path}: clock {record['clock']} has no {side} uncertainty")
        if record["direction"] == "output" and port not in loads:
            raise CheckError(f"{path}: output {port} has no set_load")
    if not delays:
        raise CheckError(f"{path}: no set_input_delay or set_output_delay")
    return clocks, delays, loads


def read_insertion(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    means = {}
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            pairs = dict(zip(fields[1::2], fields[2::2]))
            try:
                means[fields[0]] = float(pairs["mean"])
            except (KeyError, ValueError):
                raise CheckError(f"{path} line {line_number}: no mean insertion delay in {line.strip()!r}") from None
    return means


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def shares(clocks, delays):
    groups = {}
    for port, record in delays.items():
        clock = clocks[record["clock"]]
        share = clock["period"] - record["max"] - clock["setup"]
        key = (record["clock"], record["max"], record["min"], share)
        group = groups.setdefault(key, {"input": 0, "output": 0, "names": []})
        group[record["direction"]] += 1
        base = port.split("[")[0]
        if base not in group["names"]:
            group["names"].append(base)
    return groups


def bus_ranges(names):
    bits = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        bits.setdefault(base, []).append(index)
    ranges = []
    for base, indices in sorted(bits.items()):
        if None in indices:
            ranges.append(base)
            continue
        indices.sort(reverse=True)
        start = indices[0]
        for position, index in enumerate(indices):
            last = position + 1 == len(indices)
            if last or indices[position + 1] != index - 1:
                ranges.append(f"{base}[{start}]" if start == index else f"{base}[{start}:{index}]")
                if not last:
                    start = indices[position + 1]
    return ranges


def figures(model, insertion, means, clocks, delays, loads):
    rows = {kind: [] for kind, _, _ in KINDS}
    missing = []
    unused = []
    outside = []

    by_port = {}
    for arc in model.arcs:
        by_port.setdefault(arc["pin"], []).append(arc)

    for port, record in delays.items():
        clock = clocks[record["clock"]]
        if record["clock"] not in means:
            raise CheckError(f"{insertion} has no clock {record['clock']}")
        mean = means[record["clock"]]
        share = clock["period"] - record["max"] - clock["setup"]

        # An input that drives nothing and an output held constant have no
        # arc at all, which the top sees as an untimed port.
        if port not in by_port and (record["direction"] == "output" or model.capacitances[port] == 0):
            unused.append(port)
            continue
        arcs = [arc for arc in by_port.get(port, []) if arc["clock_pin"] == clock["port"]]

        # Limits of the CRSIC Integration Notes, section 5, with the minimum
        # outside delay and the hold uncertainty taken from the constraints.
        if record["direction"] == "input":
            limits = {
                "setup": share - mean,
                "hold": mean + record["min"] - clock["hold"],
            }
            for kind, limit in limits.items():
                values = [arc["value"] for arc in arcs if arc["kind"] == kind]
                if not values:
                    missing.append(f"{port} {kind} to {clock['port']}")
                    continue
                rows[kind].append((limit - max(values), max(values), limit, port, record["clock"]))
        else:
            edges = [arc for arc in arcs if arc["kind"] == "edge"]
            if not edges:
                missing.append(f"{port} clock to output from {clock['port']}")
                continue
            # The models hold only the late clock to output, which the top
            # also takes for hold, so the early figure is the smaller edge of
            # the same tables.
            values = [table.at_load(loads[port], model.path) for arc in edges for table in arc["tables"]]
            late_limit = share + mean
            early_limit = mean + clock["hold"] - record["min"]
            rows["late"].append((late_limit - max(values), max(values), late_limit, port, record["clock"]))
            rows["early"].append((min(values) - early_limit, min(values), early_limit, port, record["clock"]))

    # Arcs of unbudgeted ports, or to a clock other than the budget's
    for arc in model.arcs:
        record = delays.get(arc["pin"])
        if record is None or arc["clock_pin"] != clocks[record["clock"]]["port"]:
            kind = "clock to output" if arc["kind"] == "edge" else arc["kind"]
            outside.append(f"{arc['pin']} {kind} to {arc['clock_pin']}")
    return rows, missing, unused, outside


def main():
    parser = argparse.ArgumentParser(description="Port arcs of the block's timing models against the port budgets")
    parser.add_argument("--sdc", default="flow/crsic_func.sdc", help="functional constraints with the budgets")
    parser.add_argument("--views", default="build/views", help="folder with crsic_CORNER.lib")
    parser.add_argument("--insertion", help="folder with insertion_CORNER.txt (VIEWS/work)")
    parser.add_argument("--corners", nargs="+", default=CORNERS, help="corners to check")
    arguments = parser.parse_args()
    insertion = arguments.insertion or os.path.join(arguments.views, "work")

    try:
        models = {}
        files = {}
        means = {}
        for corner in arguments.corners:
            models[corner] = read_liberty(os.path.join(arguments.views, f"crsic_{corner}.lib"))
            files[corner] = os.path.join(insertion, f"insertion_{corner}.txt")
            means[corner] = read_insertion(files[corner])

        # The constraints are read against each model, so every port they
        # name must be in every model.
        constraints = {corner: read_constraints(arguments.sdc, model) for corner, model in models.items()}

        results = []
        failures = []
        unused = set()
        outside = set()
        for corner in arguments.corners:
            rows, missing, unused_ports, outside_arcs = figures(models[corner], files[corner], means[corner],
                                                                *constraints[corner])
            unused.update(unused_ports)
            outside.update(outside_arcs)
            if missing:
                failures.append(f"{corner} lacks {len(missing)} arcs of budgeted ports ({', '.join(missing[:4])})")
            if not any(rows.values()):
                raise CheckError(f"{models[corner].path}: no arc of a budgeted port")
            for kind, title, side in KINDS:
                if not rows[kind]:
                    results.append((corner, title, None, None, None, side, None, None))
                    failures.append(f"{corner} has no {title.lower()} arc")
                    continue
                margin, value, limit, port, clock = min(rows[kind])
                results.append((corner, title, port, clock, value, side, limit, margin))
                if margin < 0:
                    failures.append(f"{corner} {title.lower()} {value:.1f} ps at {port}, {side} {limit:.1f} ps")
    except CheckError as error:
        print(f"liberty_arcs: FAIL cannot check: {error}")
        return 1

    # Budgets
    clocks, delays, _ = constraints[arguments.corners[0]]
    print(f"liberty_arcs: budgets from {arguments.sdc}, models and insertion delays of "
          f"{' '.join(arguments.corners)} from {arguments.views} and {insertion}")
    print()
    print("Block shares, the period less the outside delay and the setup uncertainty, in ps:")
    print()
    print(f"  {'Clock':<8} {'Period':>6} {'Setup':>6} {'Hold':>5} {'Outside':>8} {'Min':>4} {'Share':>6} "
          f"{'Inputs':>7} {'Outputs':>8}  Ports")
    order = list(clocks)
    for (clock, maximum, minimum, share), group in sorted(shares(clocks, delays).items(),
                                                          key=lambda item: (order.index(item[0][0]), item[0][1:])):
        print(f"  {clock:<8} {clocks[clock]['period']:6.0f} {clocks[clock]['setup']:6.0f} "
              f"{clocks[clock]['hold']:5.0f} {maximum:8.0f} {minimum:4.0f} {share:6.0f} "
              f"{group['input']:7d} {group['output']:8d}  {' '.join(group['names'])}")
    print()
    print("Mean insertion delays, in ps:")
    print()
    print(f"  {'Clock':<8} " + " ".join(f"{corner:>6}" for corner in arguments.corners))
    for clock in clocks:
        print(f"  {clock:<8} " + " ".join(f"{means[corner].get(clock, float('nan')):6.1f}"
                                         for corner in arguments.corners))

    # Worst arcs
    print()
    print("Worst arc of each kind at each corner against its limit, in ps:")
    print()
    print(f"  {'Corner':<6}  {'Arc':<22}  {'Port':<18} {'Clock':<8} {'Figure':>6}  {'Limit':>17}  "
          f"{'Margin':>6}  Result")
    for corner, title, port, clock, value, side, limit, margin in results:
        if port is None:
            print(f"  {corner:<6}  {title:<22}  {'none':<18} {'':<8} {'':>6}  {'':>17}  {'':>6}  FAIL")
            continue
        result = "PASS" if margin >= 0 else "FAIL"
        print(f"  {corner:<6}  {title:<22}  {port:<18} {clock:<8} {value:6.1f}  {side:>8} {limit:8.1f}  "
              f"{margin:6.1f}  {result}")
    print()
    if unused:
        print("Budgeted ports without any arc, not judged: " + " ".join(bus_ranges(unused)))
    if outside:
        print("Arcs outside the port budgets, not judged: " + ", ".join(sorted(outside)))
    print()

    if failures:
        print("liberty_arcs: FAIL " + "; ".join(failures))
        return 1
    print("liberty_arcs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
