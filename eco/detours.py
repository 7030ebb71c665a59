import argparse
import re
import sys

import odb

# GLOBAL ROUTE AGAINST THE BASE
# Every net's length in the ECO's global route, summed from its guides, against its wire length in
# the base top's final database. A net that the base also holds with the same pins, none of them
# moved, is compared with its base wire; a new net, or one whose pins changed or moved, with the
# half-perimeter of its pins.
parser = argparse.ArgumentParser(prog="detours.py")
parser.add_argument("--odb", required=True, help="global route of the ECO revision")
parser.add_argument("--base", required=True, help="final database of the base top")
parser.add_argument("--ratio", type=float, default=1.5, help="length against the reference that counts as a detour")
parser.add_argument("--slack", type=float, default=5.0, help="least detour in um, so that short nets do not count")
parser.add_argument("--list", type=int, default=40, help="worst nets listed")
arguments = parser.parse_args(sys.argv[1:])


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def pins(net):
    names = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    names |= {term.getName() for term in net.getBTerms()}
    return frozenset(names)


def signal(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND", "CLOCK")


base_block = load(arguments.base)
base = {}
for net in base_block.getNets():
    if signal(net) and net.getWire() is not None:
        base[net.getName()] = (pins(net), net.getWire().getLength())
base_places = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in base_block.getInsts()}
base_ports = {term.getName(): [(box.xMin(), box.yMin()) for pin in term.getBPins() for box in pin.getBoxes()]
              for term in base_block.getBTerms()}

block = load(arguments.odb)
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
xs = grid.getGridX()
step = xs[1] - xs[0]


# A guide of one routing cell is a pin or a via; a longer one is a segment, as long as the
# distance between its end cells' centres.
def routed_length(net):
    total = 0
    for guide in net.getGuides():
        box = guide.getBox()
        total += max(box.dx(), box.dy()) - step
    return total


def half_perimeter(net):
    points = [iterm.getAvgXY()[1:] for iterm in net.getITerms() if iterm.getAvgXY()[0]]
    for term in net.getBTerms():
        for pin in term.getBPins():
            box = pin.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        return 0
    return max(x for x, y in points) - min(x for x, y in points) + max(y for x, y in points) - min(y for x, y in points)


# Changed: a net with a cell that the ECO placed (new, moved or reshaped) or a moved port.
placed = set()
for inst in block.getInsts():
    mark = odb.dbBoolProperty.find(inst, "eco_placed")
    if mark is not None and mark.getValue():
        placed.add(inst.getName())
moved_ports = set()
for term in block.getBTerms():
    boxes = [(box.xMin(), box.yMin()) for pin in term.getBPins() for box in pin.getBoxes()]
    if base_ports.get(term.getName()) != boxes:
        moved_ports.add(term.getName())


# Nets from each output port back to its register or partition pin, through buffers and inverters.
def output_nets(pattern):
    found = set()
    for term in block.getBTerms():
        if not re.match(pattern, term.getName()) or term.getIoType() != "OUTPUT":
            continue
        net = term.getNet()
        while net is not None and net.getName() not in found:
            found.add(net.getName())
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                break
            inst = drivers[0].getInst()
            master = inst.getMaster()
            if master.isBlock() or master.isSequential() or re.match(r"(SDF|DFF)", master.getName()):
                break
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None and signal(iterm.getNet())]
            net = inputs[0] if len(inputs) == 1 else None
    return found


writeback = output_nets(r"wb_")
response = output_nets(r"rsp_")


# Bus of a net: its name without indices, or for an unnamed net its driver's.
def bus(net):
    name = net.getName()
    if re.match(r"^(_\d+_|net\d+|wire\d+|split\d+|rebuffer\d+)$", name):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if drivers:
            name = drivers[0].getInst().getName()
            if re.match(r"^(wire|net|split|rebuffer|hold|input|output|place)\d+$", name):
                return "repair buffers"
            if re.match(r"^_\d+_$", name):
                return "unnamed logic"
        else:
            return "unnamed"
    name = re.sub(r"\\?\[\d+\\?\]", "[*]", name)
    name = re.sub(r"\$_.*$", "", name)
    return name


rows = []
counts = {"untouched": [0, 0, 0, 0], "changed": [0, 0, 0, 0], "new": [0, 0, 0, 0]}
for net in block.getNets():
    if not signal(net) or not net.getGuides():
        continue
    length = routed_length(net)
    name = net.getName()
    entry = base.get(name)
    touched = any(iterm.getInst().getName() in placed for iterm in net.getITerms()) or \
        any(term.getName() in moved_ports for term in net.getBTerms())
    if entry is not None and entry[0] == pins(net) and not touched:
        kind = "untouched"
        reference = entry[1]
        against = "base"
    else:
        kind = "new" if entry is None else "changed"
        reference = half_perimeter(net)
        against = "hpwl"
    tally = counts[kind]
    tally[0] += 1
    tally[1] += length
    tally[2] += reference
    if length > arguments.ratio * reference and length - reference > arguments.slack * dbu:
        tally[3] += 1
        rows.append((length / max(reference, 1), name, kind, against, length, reference, bus(net)))

um = lambda value: value / dbu
print(f"ECO global route {arguments.odb} against base {arguments.base}")
print(f"detour: over {arguments.ratio} times the reference and {arguments.slack} um longer\n")
print(f"{'nets':<12} {'count':>7} {'routed um':>11} {'reference um':>13} {'detoured':>9}")
for kind, (count, length, reference, detoured) in counts.items():
    print(f"{kind:<12} {count:>7} {um(length):>11.0f} {um(reference):>13.0f} {detoured:>9}")
print("\n(untouched nets against their base wire, changed and new nets against their pins' half-perimeter)")

buses = {}
for row in rows:
    buses.setdefault(row[6], []).append(row)
print(f"\n{'bus':<56} {'detoured':>8} {'worst':>7}")
for name, members in sorted(buses.items(), key=lambda item: -len(item[1]))[:30]:
    print(f"{name:<56} {len(members):>8} {max(row[0] for row in members):>7.2f}")

for title, group in (("writeback", writeback), ("response", response)):
    members = [row for row in rows if row[1] in group]
    print(f"\n{title} nets, register or partition pin to port: {len(group)}, detoured {len(members)}")
    for row in sorted(members, reverse=True)[:10]:
        print(f"  {row[1]:<48} {row[2]:<9} {um(row[4]):8.1f} um against {row[3]} {um(row[5]):8.1f} um ({row[0]:.2f})")

print(f"\nworst {arguments.list} nets")
for row in sorted(rows, reverse=True)[:arguments.list]:
    print(f"  {row[1]:<48} {row[2]:<9} {um(row[4]):8.1f} um against {row[3]} {um(row[5]):8.1f} um ({row[0]:.2f})  {row[6]}")
