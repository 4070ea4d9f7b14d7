"""Floorplan and scan targets on a placed qrt database.

Run with `openroad -python scripts/check_floorplan.py DATABASE FLOORPLAN_JSON`
(or CHECK_ODB and FLOORPLAN_RECORD in the environment). Exits 1 on any miss.
"""

import json
import os
import re
import sys

from openroad import Design, Tech

ASPECT = 1.5
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_CEILING = 0.66
NODE_CHANNEL_UM = 22.0
SCAN_CHAINS = 16
REG_CHAIN = 15
SIDES = [
    ("left", ("feed_",)),
    ("right", ("own_", "rank_")),
    ("bottom", ("reg_", "rst_", "clk_", "test_mode", "scan_")),
]
PIN_LAYER = {"left": "M4", "right": "M4", "bottom": "M5"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
POWER_ONLY_LAYERS = {"M8", "M9"}
CLOCK_PIN_TOLERANCE_UM = 5.0

faults = []


def fail(message):
    faults.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def microns(value):
    return value / dbu


def is_flop(master):
    return re.match(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_(L|R|SL)$", master.getName()) is not None


def passes_through(master):
    return re.match(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_(L|R|SL)$", master.getName()) is not None


def net_source(net):
    """Port name or (instance, pin) that drives a net, through buffers and inverters."""
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not passes_through(inst.getMaster()):
            return (inst, driver.getMTerm().getName())
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return None


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        source = net_source(net)
        if isinstance(source, str):
            return source
        if source is None or not source[0].getMaster().getName().startswith("ICG"):
            return None
        net = source[0].findITerm("CLK").getNet()
    return None


def cone_flops(net, forward):
    """Flops at the end of a combinational cone; macros and clock gates end it."""
    found, seen, queue = [], set(), [net]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if forward and not iterm.isInputSignal():
                continue
            if not forward and not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_flop(master):
                if not forward or iterm.getMTerm().getName() == "D":
                    found.append(inst)
                continue
            if master.isBlock() or master.getName().startswith("ICG"):
                continue
            for other in inst.getITerms():
                if (forward and other.isOutputSignal()) or (not forward and other.isInputSignal()):
                    queue.append(other.getNet())
    return found


def scan_loads(net):
    """SI pins and scan_out ports reached from a net through buffers and inverters."""
    pins, ports, queue, seen = [], [], [net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                pins.append(inst)
            elif passes_through(inst.getMaster()):
                queue += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
    return pins, ports


arguments = sys.argv[1:]
database = arguments[0] if arguments else os.environ["CHECK_ODB"]
record_path = arguments[1] if len(arguments) > 1 else os.environ["FLOORPLAN_RECORD"]
with open(record_path) as handle:
    record = json.load(handle)

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Outline and utilization
die_width, die_height = microns(die.dx()), microns(die.dy())
core_area = microns(core.dx()) * microns(core.dy())
print(f"Outline {die_width:.3f} x {die_height:.3f} um")
if abs(die_width / die_height - ASPECT) > 0.005 * ASPECT:
    fail(f"outline is {die_width / die_height:.4f}:1, not 3:2")
if abs(die_width - record["die_um"][0]) > 0.001 or abs(die_height - record["die_um"][1]) > 0.001:
    fail("the floorplan record belongs to another outline")
if abs(record["utilization"] - record["target_utilization"]) > UTILIZATION_TOLERANCE:
    fail(f"floorplan utilization {100 * record['utilization']:.1f}% is not "
         f"{100 * record['target_utilization']:.0f}%")
area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in insts)
placed_utilization = area / core_area
note(f"utilization {100 * record['utilization']:.1f}% at the floorplan, {100 * placed_utilization:.1f}% placed")
if placed_utilization > PLACED_UTILIZATION_CEILING:
    fail(f"placed utilization {100 * placed_utilization:.1f}% is over {100 * PLACED_UTILIZATION_CEILING:.0f}%")

# Macros: legal, in their bands, facing their channels
for inst in macros:
    box = inst.getBBox()
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{inst.getName()} lies outside the core")
    if box.xMin() % round(0.054 * dbu) or box.yMin() % round(2.16 * dbu):
        fail(f"{inst.getName()} is off the macro grid")
for index, inst in enumerate(macros):
    for other in macros[index + 1:]:
        a, b = inst.getBBox(), other.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"{inst.getName()} overlaps {other.getName()}")


def by_master(name):
    return sorted((inst for inst in macros if inst.getMaster().getName() == name),
                  key=lambda inst: [int(part) if part.isdigit() else part
                                    for part in re.split(r"(\d+)", inst.getName())])


def unit(inst):
    first = re.split(r"[./]", inst.getName().replace("\\", ""))[0]
    return re.sub(r"\[\d+\]", "", first)


nodes = by_master("fakeram_256x128")
smalls = by_master("fakeram_256x64")
owns = by_master("fakeram7_64x256")
groups = {}
for inst in smalls:
    groups.setdefault(unit(inst), []).append(inst)
maps = next((members for members in groups.values() if len(members) == 4), [])
levels = next((members for members in groups.values() if len(members) == 1), [])
note(f"SRAMs: {len(nodes)} node, {len(maps)} map, {len(levels)} level, {len(owns)} own")
if len(nodes) < 4 or len(maps) != 4 or len(levels) != 1 or len(owns) != 1:
    fail("the SRAMs are not the planned set")

core_top, core_bottom = microns(core.yMax()), microns(core.yMin())
centre = microns(core.xMin() + core.xMax()) / 2


def facing_pairs(members, channel, name):
    for left, right in zip(members[0::2], members[1::2]):
        gap = microns(right.getBBox().xMin() - left.getBBox().xMax())
        if left.getOrient() != "MY" or right.getOrient() != "R0":
            fail(f"{name} pair {left.getName()}, {right.getName()} is {left.getOrient()}, {right.getOrient()}, not MY, R0")
        elif channel is not None and abs(gap - channel) > 1.0:
            fail(f"{name} pair {left.getName()}, {right.getName()} has a {gap:.2f} um channel, not {channel} um")
        elif gap < 2 * record["halo_um"][0]:
            fail(f"{name} pair {left.getName()}, {right.getName()} leaves no channel ({gap:.2f} um)")


for inst in nodes:
    if core_top - microns(inst.getBBox().yMax()) > 2.16:
        fail(f"node SRAM {inst.getName()} is not in the north band")
facing_pairs(nodes, NODE_CHANNEL_UM, "node")
for inst in maps + levels + owns:
    if microns(inst.getBBox().yMin()) - core_bottom > 2.16:
        fail(f"{inst.getName()} is not in the south band")
facing_pairs(maps, None, "map")
for inst in maps:
    if abs(microns(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 - centre) > 0.25 * microns(core.dx()):
        fail(f"map bank {inst.getName()} is not near the centre")
for inst in owns:
    if microns(core.xMax() - inst.getBBox().xMax()) > 1.0 or inst.getOrient() != "R0":
        fail(f"own table {inst.getName()} is not at the east end facing west")
for inst in levels:
    own_left = min(microns(own.getBBox().xMin()) for own in owns)
    map_right = max(microns(bank.getBBox().xMax()) for bank in maps)
    level_box = inst.getBBox()
    if inst.getOrient() != "MY" or not map_right <= microns(level_box.xMin()) < microns(level_box.xMax()) < own_left:
        fail(f"level table {inst.getName()} is not between the map banks and the own table facing east ({inst.getOrient()})")

# Keep-outs and density caps
halo_x, halo_y = (round(value * dbu) for value in record["halo_um"])
intruders = 0
for inst in macros:
    box = inst.getBBox()
    for cell in cells:
        cell_box = cell.getBBox()
        if (cell_box.xMin() < box.xMax() + halo_x and box.xMin() - halo_x < cell_box.xMax()
                and cell_box.yMin() < box.yMax() + halo_y and box.yMin() - halo_y < cell_box.yMax()):
            intruders += 1
            if intruders <= 5:
                fail(f"{cell.getName()} lies in the keep-out of {inst.getName()}")
caps = [blockage for blockage in block.getBlockages() if 0 < blockage.getMaxDensity() < 100]
note(f"keep-outs {record['halo_um'][0]} x {record['halo_um'][1]} um, {len(caps)} density caps")
if len(caps) < len(macros):
    fail(f"only {len(caps)} density caps for {len(macros)} SRAMs")

# Pins by side, nothing north
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next((side for side, prefixes in SIDES if name.startswith(prefixes)), None)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            found = {"left": box.xMin() <= die.xMin(), "right": box.xMax() >= die.xMax(),
                     "bottom": box.yMin() <= die.yMin(), "top": box.yMax() >= die.yMax()}
            if found["top"]:
                fail(f"pin {name} is on the north edge")
            elif side is None or not found[side]:
                fail(f"pin {name} is not on the {side} edge")
            elif box.getTechLayer().getName() != PIN_LAYER[side]:
                fail(f"pin {name} is on {box.getTechLayer().getName()}, not {PIN_LAYER[side]}")
    if not bterm.getBPins():
        fail(f"pin {name} is not placed")

# Pins clear of the SRAMs on their edges
def blocked_spans(side):
    """Spans along an edge, in dbu, that a macro keep-out reaching that edge covers."""
    spans = []
    for inst in macros:
        box = inst.getBBox()
        reaches = {"left": box.xMin() - halo_x <= core.xMin(), "right": box.xMax() + halo_x >= core.xMax(),
                   "bottom": box.yMin() - halo_y <= core.yMin()}[side]
        if not reaches:
            continue
        if side == "bottom":
            spans.append((box.xMin() - halo_x, box.xMax() + halo_x))
        else:
            spans.append((box.yMin() - halo_y, box.yMax() + halo_y))
    return sorted(spans)


def free_stretches(side):
    """Free spans of an edge, leaving out slivers of under a micron that hold no pin."""
    start, end = (die.xMin(), die.xMax()) if side == "bottom" else (die.yMin(), die.yMax())
    stretches = []
    for span_start, span_end in blocked_spans(side) + [(end, end)]:
        if span_start - start >= dbu:
            stretches.append((start, span_start))
        start = max(start, span_end)
    return stretches


pin_spans = {}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_spans.setdefault(bterm.getName(), []).append(box)
for side, prefixes in SIDES:
    blocked = blocked_spans(side)
    along = []
    for name, boxes in pin_spans.items():
        if not name.startswith(prefixes):
            continue
        for box in boxes:
            low, high = (box.xMin(), box.xMax()) if side == "bottom" else (box.yMin(), box.yMax())
            along.append(low)
            for span_start, span_end in blocked:
                if low < span_end and span_start < high:
                    fail(f"pin {name} at {microns(low):.3f} um on the {side} edge lies in a macro keep-out "
                         f"({microns(span_start):.3f} to {microns(span_end):.3f} um)")
    stretches = ", ".join(f"{microns(a):.1f}-{microns(b):.1f}" for a, b in free_stretches(side))
    if along:
        note(f"{side} pins {microns(min(along)):.3f} to {microns(max(along)):.3f} um, free stretches {stretches} um")

# clk_core at the point of the free south edge nearest the clk_core flops
flops = [inst for inst in insts if is_flop(inst.getMaster())]
domains = {inst.getName(): clock_domain(inst) for inst in flops}
core_flops = [inst for inst in flops if domains[inst.getName()] == "clk_core"]
clock_boxes = pin_spans.get("clk_core", [])
stretches = free_stretches("bottom")
if not core_flops or not clock_boxes or not stretches:
    fail("clk_core has no flops, no pin or no free south stretch, so its position cannot be checked")
else:
    centroid_x = sum(inst.getBBox().xMin() + inst.getBBox().xMax() for inst in core_flops) / 2 / len(core_flops)
    centroid_y = sum(inst.getBBox().yMin() + inst.getBBox().yMax() for inst in core_flops) / 2 / len(core_flops)
    target = min((min(max(centroid_x, a), b) for a, b in stretches), key=lambda x: abs(x - centroid_x))
    clock_x = (clock_boxes[0].xMin() + clock_boxes[0].xMax()) / 2
    note(f"clk_core at {microns(clock_x):.3f} um, target {microns(target):.3f} um, "
         f"centroid of {len(core_flops)} clk_core flops ({microns(centroid_x):.1f}, {microns(centroid_y):.1f}) um")
    if abs(clock_x - target) > CLOCK_PIN_TOLERANCE_UM * dbu:
        fail(f"clk_core is {microns(abs(clock_x - target)):.2f} um from its target, "
             f"more than {CLOCK_PIN_TOLERANCE_UM} um")

# Routing layers: signals on M1 to M7, M8 and M9 for power only
routing = (os.environ.get("MIN_ROUTING_LAYER"), os.environ.get("MAX_ROUTING_LAYER"))
if routing[0] not in SIGNAL_LAYERS or routing[1] != "M7":
    fail(f"the flow's signal layers are {routing[0]} to {routing[1]}, not within M1 to M7")
power_layers = set()
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for sbox in swire.getWires():
            layer = sbox.getTechLayer()
            if layer is None:
                continue
            if supply:
                power_layers.add(layer.getName())
            elif layer.getName() in POWER_ONLY_LAYERS:
                fail(f"signal net {net.getName()} has a special wire on {layer.getName()}")
note(f"supply straps on {', '.join(sorted(power_layers))}")
if not POWER_ONLY_LAYERS <= power_layers:
    fail("M8 and M9 carry no power straps")

# Scan chains
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
first_stages = [inst for inst in flops
                if net_source(inst.findITerm("D").getNet()) in ("rst_core_n", "rst_reg_n")]
second_stages = [inst for inst in flops
                 if isinstance(net_source(inst.findITerm("D").getNet()), tuple)
                 and net_source(inst.findITerm("D").getNet())[0].getName() in {f.getName() for f in first_stages}]
resets = {inst.getName() for inst in first_stages + second_stages}
if len(resets) != 4:
    fail(f"found {len(resets)} reset synchroniser flops, expected 4")
for name in resets:
    if block.findInst(name).getMaster().getName().startswith("SDFH"):
        fail(f"reset synchroniser flop {name} is a scan flop")
captures = set()
for inst in flops:
    if domains[inst.getName()] != "clk_reg":
        continue
    for reader in cone_flops(inst.findITerm("QN").getNet(), True):
        if domains.get(reader.getName()) != "clk_reg":
            captures.add(reader.getName())
    for launcher in cone_flops(inst.findITerm("D").getNet(), False):
        if domains.get(launcher.getName()) != "clk_reg":
            captures.add(inst.getName())

chained = set()
lengths = {}
for chain in range(SCAN_CHAINS):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    net = scan_in.getNet() if scan_in else None
    members = []
    while True:
        pins, ports = scan_loads(net)
        if len(pins) > 1:
            fail(f"chain {chain} forks after {len(members)} flops")
            break
        if not pins:
            if f"scan_out[{chain}]" not in ports:
                fail(f"chain {chain} ends at {ports or 'nothing'} after {len(members)} flops")
            break
        inst = pins[0]
        if inst.getName() in chained:
            fail(f"chain {chain} loops at {inst.getName()}")
            break
        members.append(inst)
        chained.add(inst.getName())
        net = inst.findITerm("QN").getNet()
    clocks = {domains[inst.getName()] for inst in members}
    expected = "clk_reg" if chain == REG_CHAIN else "clk_core"
    if clocks != {expected}:
        fail(f"chain {chain} holds flops of {sorted(str(clock) for clock in clocks)}, not {expected} alone")
    if members and members[-1].getName() in captures:
        fail(f"chain {chain} ends on {members[-1].getName()}, which captures from the other clock")
    lengths[chain] = len(members)
core_lengths = [lengths[chain] for chain in range(SCAN_CHAINS) if chain != REG_CHAIN]
note(f"scan chains: clk_core {min(core_lengths)} to {max(core_lengths)} flops, clk_reg {lengths[REG_CHAIN]}")
if max(core_lengths) - min(core_lengths) > 1:
    fail("clk_core chains are not balanced")
unchained = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
if unchained:
    fail(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")

if faults:
    print(f"check_floorplan: {len(faults)} faults")
    sys.exit(1)
print("check_floorplan: floorplan and scan targets met")
