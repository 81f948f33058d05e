# =============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# =============================================================================

import os
import re
import sys

import odb

FAILURES = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        FAILURES.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def um(value):
    return value / DBU


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

arguments = [a for a in sys.argv[1:] if a != "--"]
if len(arguments) != 2:
    sys.exit("usage: check_floorplan.py ODB CONFIG")
odb_path, config_path = arguments
settings = read_settings(config_path)
for key in ("DIE_AREA", "CORE_AREA", "CORE_UTILIZATION_TARGET", "CORE_ASPECT", "MACRO_CHANNEL",
            "MACRO_ROWS_HALO_X", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    if key not in settings:
        sys.exit(f"FAIL  {key} is not set in {config_path}")

database = odb.dbDatabase.create()
if odb.read_db(database, odb_path) is None:
    sys.exit(f"FAIL  cannot read {odb_path}")
block = database.getChip().getBlock()
DBU = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_lx, core_ly, core_ux, core_uy = (um(core.xMin()), um(core.yMin()),
                                      um(core.xMax()), um(core.yMax()))
core_width = core_ux - core_lx
core_height = core_uy - core_ly
instances = list(block.getInsts())
macros = {inst.getName(): inst for inst in instances if inst.getMaster().isBlock()}

# -----------------------------------------------------------------------------
# Outline and utilisation
# -----------------------------------------------------------------------------

# The outline fixed at RTL freeze (specification, floorplan section)
DIE = (0.0, 0.0, 161.298, 241.110)
CORE = (1.08, 1.08, 160.218, 240.030)


def outline(text):
    return tuple(float(value) for value in text.split())


def same(first, second):
    return len(first) == len(second) and all(abs(a - b) < 0.0015 for a, b in zip(first, second))


die_box = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
core_box = (core_lx, core_ly, core_ux, core_uy)
check(same(outline(settings.get("DIE_AREA", "")), DIE) and same(outline(settings.get("CORE_AREA", "")), CORE),
      f"settings: die {settings.get('DIE_AREA')}, core {settings.get('CORE_AREA')}")
check(same(die_box, DIE) and same(core_box, CORE),
      f"die {die_box[2] - die_box[0]:.3f} x {die_box[3] - die_box[1]:.3f} um,"
      f" core {core_width:.3f} x {core_height:.3f} um")

aspect = float(settings["CORE_ASPECT"])
target = float(settings["CORE_UTILIZATION_TARGET"])
check(aspect == 1.5 and abs(core_height / core_width - aspect) < 0.01 * aspect,
      f"core height to width {core_height / core_width:.3f} (target {aspect})")

# Before the tree and hold repair the placed area lies a few points under
# the routed target.
area = 0.0
for inst in instances:
    master = inst.getMaster()
    if master.getType() not in ("CORE_SPACER",):
        area += um(master.getWidth()) * um(master.getHeight())
utilisation = 100.0 * area / (core_width * core_height)
check(target == 54 and target - 8.0 <= utilisation <= target + 3.0,
      f"utilisation {utilisation:.1f}% of the core (routed target {target:.0f}%)")

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

ORIENTATIONS = {
    "u_sram_g1": ("north", "MY"), "u_sram_ea0": ("north", "R0"),
    "u_sram_eb0": ("north", "MY"), "u_sram_fs0": ("north", "R0"),
    "u_sram_g0": ("south", "R180"), "u_sram_ea1": ("south", "MX"),
    "u_sram_eb1": ("south", "R180"), "u_sram_fs1": ("south", "MX"),
}
check(len(macros) == 8, f"{len(macros)} macros (8 expected)")
placed = {}
for name, (row, orientation) in ORIENTATIONS.items():
    found = [inst for full, inst in macros.items() if re.search(rf"{name}\W.*u_macro$", full)]
    if len(found) != 1:
        check(False, f"{name}: {len(found)} instances match {name}*u_macro")
        continue
    inst = found[0]
    box = inst.getBBox()
    placed[name] = box
    # place_macro puts the pins on track, which can leave up to a row free
    flush = (-0.001 < core_uy - um(box.yMax()) < 0.3 if row == "north"
             else abs(um(box.yMin()) - core_ly) < 0.001)
    check(inst.getOrient() == orientation and flush and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
          f"{name}: {inst.getOrient()} {inst.getPlacementStatus()} at"
          f" ({um(box.xMin()):.3f} {um(box.yMin()):.3f}), {row} row, {orientation} expected")

channel = float(settings["MACRO_CHANNEL"])
for left, right in (("u_sram_g1", "u_sram_ea0"), ("u_sram_eb0", "u_sram_fs0"),
                    ("u_sram_g0", "u_sram_ea1"), ("u_sram_eb1", "u_sram_fs1")):
    if left in placed and right in placed:
        width = um(placed[right].xMin() - placed[left].xMax())
        check(abs(width - channel) < 0.1, f"channel {left} to {right} {width:.2f} um ({channel} expected)")

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
check(len(soft) == 4, f"{len(soft)} soft blockages at the channel mouths (4 expected)")
for box in soft:
    inside = any(placed[l].xMax() < box.xMin() and box.xMax() < placed[r].xMin()
                 for l, r in (("u_sram_g1", "u_sram_ea0"), ("u_sram_eb0", "u_sram_fs0"))
                 if l in placed and r in placed)
    check(inside, f"soft blockage ({um(box.xMin()):.2f} {um(box.yMin()):.2f}) lies in a channel")

# Rows are cut around each macro by its halo, and the legaliser keeps cells
# on rows, so the halo is judged on the rows.
halo = float(settings["MACRO_ROWS_HALO_X"])
rows_in_halo = 0
for row in block.getRows():
    box = row.getBBox()
    for macro in placed.values():
        if (box.xMax() > macro.xMin() - halo * DBU + 1 and box.xMin() < macro.xMax() + halo * DBU - 1 and
                box.yMax() > macro.yMin() + 1 and box.yMin() < macro.yMax() - 1):
            rows_in_halo += 1
check(rows_in_halo == 0, f"{rows_in_halo} rows inside a macro or its {halo} um halo")

# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
low = LAYERS.index(settings["MIN_ROUTING_LAYER"])
high = LAYERS.index(settings["MAX_ROUTING_LAYER"])
check(settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == "M7",
      f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} (M2 to M7)")

SIDES = [("s_axis_", "west"), ("m_grid_", "east"), ("m_est_", "east"), ("apb_", "north"),
         ("scan_", "south"), ("clk", "south"), ("rst_n", "south")]
middle = (um(die.xMin()) + um(die.xMax())) / 2
wrong_side, wrong_layer, unplaced = [], [], []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers <= {"M8", "M9"} and layers, f"supply {name} pins on {sorted(layers)}")
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        unplaced.append(name)
        continue
    box = boxes[0]
    if LAYERS.index(box.getTechLayer().getName()) not in range(low, high + 1):
        wrong_layer.append(name)
    side = {box.xMin() <= die.xMin(): "west", box.xMax() >= die.xMax(): "east",
            box.yMax() >= die.yMax(): "north", box.yMin() <= die.yMin(): "south"}.get(True)
    expected = next(s for prefix, s in SIDES if name == prefix or name.startswith(prefix))
    if side != expected:
        wrong_side.append(f"{name} {side}")
    if name in ("clk", "rst_n") and abs(um(box.xMin()) - middle) > 5.0:
        wrong_side.append(f"{name} {um(box.xMin()) - middle:+.1f} um from the middle")
check(not unplaced, f"{len(unplaced)} unplaced pins {unplaced[:4]}")
check(not wrong_side, f"{len(wrong_side)} pins off their side {wrong_side[:4]}")
check(not wrong_layer, f"{len(wrong_layer)} pins outside the signal layers {wrong_layer[:4]}")

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------


def driver(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver(net)
        if source is None or isinstance(source, str):
            return source
        upstream = source.getInst()
        pin = upstream.findITerm("CLK") or upstream.findITerm("A")
        if pin is None:
            return None
        net = pin.getNet()
    return None


flops = [inst for inst in instances if inst.getMaster().getName().startswith("SDFH")]
plain = [inst.getName() for inst in instances
         if re.match(r"DFF|ASYNC_DFF", inst.getMaster().getName())]
check(not plain, f"{len(plain)} flops without scan {plain[:3]}")
domain = {inst.getName(): clock_root(inst) for inst in flops}
chain_count = len([b for b in block.getBTerms() if b.getName().startswith("scan_in")])
compute = sum(1 for d in domain.values() if d == "clk")
needed = -(-compute // 800)
check(chain_count - 1 >= needed, f"{chain_count - 1} clk chains for {compute} flops ({needed} needed)")

def port_buffer(bterm):
    """The buffer that serves a scan port alone, or None."""
    net = bterm.getNet()
    if net is None or len(net.getBTerms()) != 1 or len(net.getITerms()) != 1:
        return None
    inst = net.getITerms()[0].getInst()
    return inst if inst.getMaster().getName().startswith("BUF") else None


def buffer_net(inst, pin):
    return inst.findITerm(pin).getNet() if inst is not None else None


unbuffered = []
for bterm in block.getBTerms():
    if bterm.getName().startswith(("scan_in", "scan_out")) and port_buffer(bterm) is None:
        unbuffered.append(bterm.getName())
check(not unbuffered, f"{len(unbuffered)} scan ports without their own buffer {unbuffered[:4]}")

seen = set()
lengths = []
for index in range(chain_count):
    net = buffer_net(port_buffer(block.findBTerm(f"scan_in[{index}]")), "Y")
    out_net = buffer_net(port_buffer(block.findBTerm(f"scan_out[{index}]")), "A")
    chain = []
    while net is not None:
        loads = [it for it in net.getITerms() if it.getMTerm().getName() == "SI"]
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        if inst.getName() in seen:
            break
        seen.add(inst.getName())
        chain.append(inst)
        net = inst.findITerm("QN").getNet()
    ends = net is not None and out_net is not None and net.getName() == out_net.getName()
    domains = {domain[inst.getName()] for inst in chain}
    expected = "apb_clk" if index == chain_count - 1 else "clk"
    last = chain[-1].getName() if chain else ""
    pin = block.findBTerm(f"scan_in[{index}]").getBPins()
    pin_box = next(iter(pin[0].getBoxes())) if pin else None
    reach = []
    if pin_box is not None and chain:
        for inst in (chain[0], chain[-1]):
            box = inst.getBBox()
            reach.append(um(abs(box.xMin() - pin_box.xMin()) + abs(box.yMin() - pin_box.yMin())))
    # The apb_clk flops sit under the north pins, so only the clk chains are
    # held to ends near their south pins.
    near = reach and (expected == "apb_clk" or max(reach) < 0.5 * core_height)
    check(ends and domains == {expected} and len(chain) <= 800 and near
          and not re.search(r"(sync|reset_sync)\w*\.stage1", last),
          f"chain {index}: {len(chain)} flops, {sorted(d or '?' for d in domains)}, "
          f"ends at scan_out {ends}, last {last}, ends within {max(reach) if reach else 0:.0f} um of its pins")
    if expected == "clk":
        lengths.append(len(chain))
check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")
check(lengths and max(lengths) - min(lengths) <= 1, f"clk chains balanced, {min(lengths or [0])} to {max(lengths or [0])} flops")

# openroad -python ignores sys.exit, so the status is set directly.
print(f"check_floorplan: {len(FAILURES)} failures", flush=True)
os._exit(1 if FAILURES else 0)
