#!/usr/bin/env python3
# =============================================================================
# gating.py  Share of flip-flops behind a clock gate
# =============================================================================

import argparse
import collections
import sys

# No bytecode cache in the source tree
sys.dont_write_bytecode = True

from netlist import BUFFER, FLOP, GATE, INVERTER, Design, NetlistError, default_lefs, read_lefs, read_verilog

TARGET_PCT  = 90.0
DEPTH_LIMIT = 256


def block_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


class ClockTracer:
    def __init__(self, design):
        self.design = design
        self.known = {}

    def source(self, instance, pin):
        """Port that clocks a pin, and the clock gate closest to the pin."""
        net = self.design.net(instance, pin)
        if net is None:
            raise NetlistError(f"{instance.name}: clock pin {pin} is not connected")
        path = []
        for _ in range(DEPTH_LIMIT):
            if net in self.known:
                result = self.known[net]
                break
            path.append(net)
            if net.startswith("1'b"):
                raise NetlistError(f"{instance.name}: clock pin {pin} is tied to {net}")
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                raise NetlistError(f"{instance.name}: clock net {net} has {len(drivers)} drivers")
            kind, driver, driver_pin = drivers[0]
            if kind == "port":
                result = (driver, None)
                break
            master = driver.master
            if GATE.match(master) and driver_pin == "GCLK":
                root, _ = self.source(driver, "CLK")
                result = (root, driver)
                break
            if (BUFFER.match(master) or INVERTER.match(master)) and driver_pin == "Y":
                net = self.design.net(driver, "A")
                if net is None:
                    raise NetlistError(f"{driver.name}: input A on the clock path is not connected")
                continue
            raise NetlistError(f"{instance.name}: clock path reaches {master} {driver.name} pin {driver_pin}, "
                               "which is not a buffer, inverter, clock gate or port")
        else:
            raise NetlistError(f"{instance.name}: clock path longer than {DEPTH_LIMIT} cells")
        for step in path:
            self.known[step] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked through an ICG")
    parser.add_argument("netlist", help="mapped Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF with cell pin directions")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="lowest passing share in percent")
    arguments = parser.parse_args()

    try:
        lefs = default_lefs() + arguments.lef
        masters = read_lefs(lefs)
        module = read_verilog(arguments.netlist)
        design = Design(module, masters)
        print(f"gating: read {arguments.netlist}, module {module.name}, {len(module.instances)} instances, "
              f"pin directions from {len(lefs)} LEF files")

        tracer = ClockTracer(design)
        gates = [instance for instance in module.instances if GATE.match(instance.master)]
        flops = [instance for instance in module.instances if FLOP.match(instance.master)]
        if not flops:
            raise NetlistError("no flip-flops (DFF*, SDF*) in the netlist")

        gated = 0
        by_root = collections.Counter()
        gated_by_root = collections.Counter()
        ungated_by_block = collections.Counter()
        gates_used = set()
        for flop in flops:
            root, gate = tracer.source(flop, "CLK")
            by_root[root] += 1
            if gate is not None:
                gated += 1
                gated_by_root[root] += 1
                gates_used.add(gate.name)
            else:
                ungated_by_block[block_of(flop.name)] += 1
    except (NetlistError, OSError) as error:
        print(f"gating: FAIL cannot check {arguments.netlist}: {error}")
        return 1

    share = 100.0 * gated / len(flops)
    print(f"gating: clock gates {len(gates)}, {len(gates_used)} of them clocking flops")
    print("gating: flops by clock port: " +
          ", ".join(f"{root} {count} ({gated_by_root[root]} gated)" for root, count in sorted(by_root.items())))
    print("gating: ungated flops by block: " +
          ", ".join(f"{block} {count}" for block, count in ungated_by_block.most_common()))
    print(f"gated_flops {gated}")
    print(f"flops {len(flops)}")
    print(f"gated_share_pct {share:.1f}")
    if share < arguments.target:
        print(f"gating: FAIL share {share:.1f}% is below {arguments.target:.0f}%")
        return 1
    print(f"gating: PASS share {share:.1f}% is at least {arguments.target:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
