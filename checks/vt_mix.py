#!/usr/bin/env python3
# =============================================================================
# vt_mix.py  Share of SLVT standard cells
# =============================================================================

import argparse
import collections
import re
import sys

# No bytecode cache in the source tree
sys.dont_write_bytecode = True

from netlist import NetlistError, default_lefs, read_def_components, read_lefs, read_verilog

FLAVOUR   = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
NAMES     = {"L": "lvt", "R": "rvt", "SL": "slvt", "SRAM": "sram"}
LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("design", help="mapped Verilog netlist or DEF")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF with cell classes")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest passing share in percent")
    arguments = parser.parse_args()

    try:
        lefs = default_lefs() + arguments.lef
        masters = read_lefs(lefs)
        if re.search(r"\.def(\.gz)?$", arguments.design):
            components = read_def_components(arguments.design)
            source = "DEF"
        else:
            module = read_verilog(arguments.design)
            components = [(instance.name, instance.master) for instance in module.instances]
            source = f"netlist, module {module.name}"
        print(f"vt_mix: read {arguments.design} ({source}), {len(components)} instances, "
              f"cell classes from {len(lefs)} LEF files")

        counts = collections.Counter()
        areas = collections.Counter()
        physical = 0
        blocks = 0
        unknown = set()
        for name, master_name in components:
            master = masters.get(master_name)
            if master is None:
                unknown.add(master_name)
                continue
            if master.block:
                blocks += 1
                continue
            if master.physical:
                physical += 1
                continue
            flavour = FLAVOUR.search(master_name)
            if flavour is None:
                unknown.add(master_name)
                continue
            counts[flavour.group(1)] += 1
            areas[flavour.group(1)] += master.width * master.height
        if unknown:
            raise NetlistError("cells of no known flavour or LEF: " + ", ".join(sorted(unknown)[:10]))
        cells = sum(counts.values())
        if cells == 0:
            raise NetlistError("no standard cells")
    except (NetlistError, OSError) as error:
        print(f"vt_mix: FAIL cannot check {arguments.design}: {error}")
        return 1

    area = sum(areas.values())
    share = 100.0 * counts["SL"] / cells
    print(f"vt_mix: left out {physical} fill, tap and decap cells and {blocks} macros")
    print("vt_mix: cells by flavour: " +
          ", ".join(f"{NAMES[key]} {counts[key]} ({100.0 * counts[key] / cells:.1f}%)" for key in ("L", "R", "SL", "SRAM")))
    print(f"vt_mix: slvt area share {100.0 * areas['SL'] / area:.1f}% of {area:.1f} um2 (not judged)")
    print(f"slvt_cells {counts['SL']}")
    print(f"std_cells {cells}")
    print(f"slvt_share_pct {share:.1f}")
    if share > arguments.limit:
        print(f"vt_mix: FAIL share {share:.1f}% is above {arguments.limit:.0f}%")
        return 1
    print(f"vt_mix: PASS share {share:.1f}% is at most {arguments.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
