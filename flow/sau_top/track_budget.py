import argparse
import re
import sys

import odb

# TRACK BUDGET AT NAMED CUTS
# For each cut line of the north band, the tracks of every layer that crosses it, less supply
# straps, partition obstructions and the wires of the nets that the revision leaves alone, against
# the links that must cross it with the revision's pin order.
parser = argparse.ArgumentParser(prog="track_budget.py")
parser.add_argument("--odb", default="build/flow/sau_top/final.odb", help="routed top of the base revision")
parser.add_argument("--order", default="flow/sau_top/pin_order.eco.txt", help="pin order of the revision")
arguments = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layers = [tech.findLayer(f"M{level}") for level in range(2, 8)]


def um(value):
    return value / dbu


# PARTITIONS
partitions = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    x, y = inst.getOrigin()
    obstructed = {box.getTechLayer().getName() for box in master.getObstructions()}
    partitions.append((inst.getName(), master.getName(), inst.getBBox(), obstructed, x, y))
ingress = next(box for name, master, box, *rest in partitions if master == "sau_ingress")
upper = max(box.yMin() for name, master, box, *rest in partitions if master == "sau_bank")
bank0 = min((box for name, master, box, *rest in partitions if master == "sau_bank" and box.yMin() == upper),
            key=lambda box: box.xMin())

# NORTH PINS OF THE REVISION
order = {}
for line in open(arguments.order):
    if line.startswith("#") or not line.strip():
        continue
    name, layer, x = line.split()
    order[name] = round(float(x) * dbu)


def group(name):
    return re.sub(r"_.*", "", name)


groups = {}
for name, x in order.items():
    groups.setdefault(group(name), []).append(x)
spans = sorted((min(xs), max(xs), name) for name, xs in groups.items())


# LINKS THAT MOVE
# A writeback bit runs from the cell that drives its port buffer, through buffers and inverters,
# to its pin. An ingress or response bit runs from its pin to the ingress's pin, and so does an
# input into the top's own logic.
def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def pin_of(iterm):
    if iterm.getInst().getMaster().isBlock():
        box = iterm.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return iterm.getInst().getLocation()


def far_end(term):
    net = term.getNet()
    seen = {net.getName()}
    output = term.getIoType() == "OUTPUT"
    while True:
        if output:
            ends = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        else:
            ends = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        chosen = next((iterm for iterm in ends if not is_repeater(iterm.getInst())), None)
        if chosen is not None or not ends:
            x, y = pin_of(chosen if chosen is not None else net.getITerms()[0])
            return x, y, seen
        inst = ends[0].getInst()
        following = [iterm.getNet() for iterm in inst.getITerms()
                     if iterm.getNet() is not None and not iterm.getNet().isSpecial() and
                     iterm.getSigType() == "SIGNAL" and iterm.isInputSignal() == output]
        following = [other for other in following if other.getName() not in seen]
        if not following:
            x, y = inst.getLocation()
            return x, y, seen
        net = following[0]
        seen.add(net.getName())


links = []
moved_nets = set()
for term in block.getBTerms():
    name = term.getName()
    if name not in order:
        continue
    x, y, nets = far_end(term)
    links.append((group(name), order[name], x, y))
    moved_nets |= nets

# SUPPLY STRAPS
straps = {layer.getName(): [] for layer in layers}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in straps:
                straps[box.getTechLayer().getName()].append(box)

# WIRES THAT STAY
wires = {layer.getName(): [] for layer in layers}
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getName() in moved_nets or net.getWire() is None:
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            if shape.shape.isVia():
                continue
            layer = shape.shape.getTechLayer().getName()
            if layer in wires:
                wires[layer].append(shape.shape.getBox())


def track_positions(layer, low, high):
    grid = block.findTrackGrid(layer)
    horizontal = layer.getDirection() == "HORIZONTAL"
    count = grid.getNumGridPatternsY() if horizontal else grid.getNumGridPatternsX()
    found = set()
    for index in range(count):
        origin, number, step = grid.getGridPatternY(index) if horizontal else grid.getGridPatternX(index)
        first = max(0, -(-(low - origin) // step))
        for k in range(first, number):
            position = origin + k * step
            if position >= high:
                break
            found.add(position)
    return sorted(found)


# One cut line is a coordinate across the wires of a direction, over a segment of the other axis.
def budget(line, at, low, high):
    crossing = "HORIZONTAL" if line == "vertical" else "VERTICAL"
    rows = []
    for layer in layers:
        if layer.getDirection() != crossing:
            continue
        name = layer.getName()
        keep = layer.getWidth() // 2 + layer.getSpacing()
        tracks = track_positions(layer, low, high)

        def point(position):
            return (at, position) if line == "vertical" else (position, at)

        def covers(box, position, margin=0):
            x, y = point(position)
            return box.xMin() - margin <= x <= box.xMax() + margin and box.yMin() - margin <= y <= box.yMax() + margin

        obstructed = [p for p in tracks if any(name in layers_of and covers(box, p)
                                               for _, _, box, layers_of, _, _ in partitions)]
        free = [p for p in tracks if p not in obstructed]
        strapped = [p for p in free if any(covers(box, p, keep) for box in straps[name])]
        free = [p for p in free if p not in strapped]
        if line == "vertical":
            crossing_wires = [(box.yMin() + box.yMax()) // 2 for box in wires[name] if box.xMin() < at < box.xMax()]
        else:
            crossing_wires = [(box.xMin() + box.xMax()) // 2 for box in wires[name] if box.yMin() < at < box.yMax()]
        used = sum(1 for p in crossing_wires if low <= p < high and
                   not any(name in layers_of and covers(box, p) for _, _, box, layers_of, _, _ in partitions))
        rows.append((name, len(tracks), len(strapped), len(obstructed), used, len(free) - used))
    return rows


# Over the ingress, the writeback bits cross where the plan puts them, under their pins.
def crossings(line, at, low=None, high=None):
    counted = {}
    for kind, pin_x, end_x, end_y in links:
        if line == "vertical":
            crosses = min(pin_x, end_x) < at < max(pin_x, end_x)
        else:
            crosses = kind == "wb" and low <= pin_x < high
        if crosses:
            counted[kind] = counted.get(kind, 0) + 1
    return counted


def report(title, line, at, segments):
    print(f"\n{title}")
    demand = crossings(line, at) if line == "vertical" else None
    if demand is not None:
        print("  links that must cross: " + ", ".join(f"{kind} {count}" for kind, count in sorted(demand.items())))
    print(f"  {'segment':<30} {'layer':<6} {'tracks':>7} {'straps':>7} {'obstr.':>7} {'base':>7} {'free':>7}")
    for label, low, high in segments:
        rows = budget(line, at, low, high)
        for name, tracks, strapped, obstructed, used, free in rows:
            print(f"  {label:<30} {name:<6} {tracks:>7} {strapped:>7} {obstructed:>7} {used:>7} {free:>7}")
        print(f"  {label:<30} {'all':<6} {sum(r[1] for r in rows):>7} {sum(r[2] for r in rows):>7} "
              f"{sum(r[3] for r in rows):>7} {sum(r[4] for r in rows):>7} {sum(r[5] for r in rows):>7}")
        if line == "horizontal":
            counted = crossings(line, at, low, high)
            print(f"  {label:<30} writeback bits under their pins: " +
                  (", ".join(f"{kind} {count}" for kind, count in sorted(counted.items())) or "none"))


print(f"Track budget of {arguments.odb} with the pin order {arguments.order}")
print("Pin groups, west to east: " + ", ".join(f"{name} {um(low):.1f} to {um(high):.1f} um" for low, high, name in spans))
print(f"Links moved: {len(links)}; nets of the base left out: {len(moved_nets)}")
vertical_segments = [("north strip", ingress.yMax(), die.yMax()), ("band over the ingress", ingress.yMin(), ingress.yMax()),
                     ("channel under the ingress", bank0.yMax(), ingress.yMin()), ("over bank 0", bank0.yMin(), bank0.yMax())]
cuts = []
for low, high, name in spans:
    cuts.append((f"middle of {name}", (low + high) // 2))
for (low, high, name), (next_low, _, next_name) in zip(spans, spans[1:]):
    cuts.append((f"between {name} and {next_name}", (high + next_low) // 2))
cuts.append(("east edge of the ingress", ingress.xMax() - dbu))
for label, at in sorted(cuts, key=lambda cut: cut[1]):
    report(f"Vertical cut at x = {um(at):.1f} um ({label})", "vertical", at, vertical_segments)
middle = (ingress.yMin() + ingress.yMax()) // 2
inner = [(high + next_low) // 2 for (low, high, name), (next_low, _, _) in zip(spans, spans[1:])]
boundaries = [ingress.xMin()] + [x for x in inner if ingress.xMin() < x < ingress.xMax()] + [ingress.xMax()]
segments = []
for low, high in zip(boundaries, boundaries[1:]):
    names = [name for l, h, name in spans if l < high and h > low]
    segments.append((f"x {um(low):.1f}-{um(high):.1f} ({'/'.join(names) or 'none'})", low, high))
report(f"Horizontal cut at y = {um(middle):.1f} um (middle of the ingress)", "horizontal", middle, segments)
