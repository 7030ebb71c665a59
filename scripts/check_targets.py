import argparse
import glob
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    print("check_targets: FAIL, run it with openroad -python, which provides odb")
    sys.exit(1)

PARTITIONS = ["sau_bank", "sau_ingress"]
CHANNEL_MAX = 12.0  # um, top channels
SLVT_MAX = 32.0     # % of the unit's cells
IR_MAX = 3.0        # % of the supply, top and worst partition together

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


parser = argparse.ArgumentParser(prog="check_targets.py")
for level in ["sau_top"] + PARTITIONS:
    short = level.replace("sau_", "")
    parser.add_argument(f"--{short}", default=f"build/flow/{level}/final.odb", help=f"database of {level}")
for level in PARTITIONS:
    short = level.replace("sau_", "")
    placed = sorted(glob.glob(f"build/flow/{level}/*_place.odb"))
    parser.add_argument(f"--{short}-placed", default=placed[0] if len(placed) == 1 else f"build/flow/{level}/N_place.odb",
                        help=f"placed database of {level}, before the clock tree")
parser.add_argument("--reports", default="build/signoff", help="folder of the levels' sign-off output folders")
parser.add_argument("--eco", action="store_true", help="also count the ECO revision's changes to the top")
arguments = parser.parse_args(sys.argv[1:])


# DATABASES
def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no block in {path}")
    return chip.getBlock()


blocks = {}
for level in ["sau_top"] + PARTITIONS:
    path = getattr(arguments, level.replace("sau_", ""))
    try:
        blocks[level] = read_block(path)
        if blocks[level].getName() != level:
            raise RuntimeError(f"{path} holds {blocks[level].getName()}")
    except RuntimeError as error:
        result(f"database {level}", False, str(error))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# Logic cells have signal pins. Taps, decaps and fillers have none.
def is_logic(master):
    return not master.isBlock() and any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


# UTILIZATION
# Cells, taps and macros over the core, with decaps and fillers left out. The target and its band
# in the level's flow settings hold for the placed, scan-inserted database before the clock tree.
# The routed figure is printed beside it.
def utilization(block):
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = block.getCoreArea()
    return 100.0 * used / (microns(block, core.dx()) * microns(block, core.dy()))


for level in PARTITIONS:
    with open(f"flow/{level}/settings.tcl") as settings:
        text = settings.read()
    window = re.search(r"^set utilization_window \{(\S+) (\S+)\}", text, re.M)
    target = re.search(r"^set utilization_target (\S+)", text, re.M)
    if not window or not target:
        result(f"utilization {level}", False, f"no utilization_window or utilization_target in flow/{level}/settings.tcl")
        continue
    low, high = float(window.group(1)), float(window.group(2))
    path = getattr(arguments, level.replace("sau_", "") + "_placed")
    try:
        placed = read_block(path)
        if placed.getName() != level:
            raise RuntimeError(f"{path} holds {placed.getName()}")
    except RuntimeError as error:
        result(f"utilization {level}", False, str(error))
        continue
    share = utilization(placed)
    routed = f"{utilization(blocks[level]):.1f}%" if level in blocks else "not read"
    result(f"utilization {level}", low <= share <= high,
           f"placed {share:.1f}% (target {target.group(1)}%, allowed {low:g} to {high:g}%), routed {routed}")


# CHANNELS
# Every gap between two partitions of the top that face each other, east-west or north-south.
if "sau_top" in blocks:
    block = blocks["sau_top"]
    partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
                  and inst.getMaster().getName() in PARTITIONS]
    channels = []
    for inst in partitions:
        box = inst.getBBox()
        for axis in ("east", "north"):
            gaps = []
            for other in partitions:
                next_box = other.getBBox()
                if axis == "east" and next_box.yMin() < box.yMax() and next_box.yMax() > box.yMin() \
                        and next_box.xMin() >= box.xMax():
                    gaps.append((next_box.xMin() - box.xMax(), other))
                if axis == "north" and next_box.xMin() < box.xMax() and next_box.xMax() > box.xMin() \
                        and next_box.yMin() >= box.yMax():
                    gaps.append((next_box.yMin() - box.yMax(), other))
            if gaps:
                gap, other = min(gaps, key=lambda entry: entry[0])
                channels.append((microns(block, gap), inst.getName(), other.getName(), axis))
    if not channels:
        result("channels", False, f"no two partitions face each other among {len(partitions)}")
    for width, first, second, axis in channels:
        name = f"{first} {second}".replace("\\", "")
        result(f"channel {name}", width <= CHANNEL_MAX + 1e-6,
               f"{width:.3f} um {'east-west' if axis == 'east' else 'north-south'} (limit {CHANNEL_MAX:g})")


# THRESHOLD VOLTAGE
# Logic cells of the whole unit: the top's own, the ingress, and each bank once for every copy
# that the top places.
if len(blocks) == 3:
    copies = {level: 0 for level in PARTITIONS}
    for inst in blocks["sau_top"].getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() and name in copies:
            copies[name] += 1
    counts = {}
    for level, block in blocks.items():
        tally = {"SL": 0, "L": 0, "R": 0, "other": 0}
        for inst in block.getInsts():
            master = inst.getMaster()
            if not is_logic(master):
                continue
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
            tally[vt.group(1) if vt else "other"] += 1
        counts[level] = tally
        total = sum(tally.values())
        print(f"NOTE cells {level}: {total} logic cells, {tally['SL']} SLVT "
              f"({100.0 * tally['SL'] / max(total, 1):.1f}%), {tally['other']} of no kit Vt")
    weights = {"sau_top": 1, **copies}
    slvt = sum(weights[level] * counts[level]["SL"] for level in counts)
    total = sum(weights[level] * sum(counts[level].values()) for level in counts)
    missing = [level for level in PARTITIONS if copies[level] == 0]
    share = 100.0 * slvt / total if total else 100.0
    result("slvt", not missing and total > 0 and share <= SLVT_MAX,
           f"{share:.1f}% of {total} cells (limit {SLVT_MAX:g}%), {copies['sau_bank']} banks and "
           f"{copies['sau_ingress']} ingress placed by the top" + (f", none of {missing}" if missing else ""))
else:
    result("slvt", False, "needs the databases of all three levels")


# IR DROP
# The partitions hang on the top's grid, so their drops add to the top's. Each rail's figures come
# from the drop items of each level's ir check, whose largest is the level's ir_drop_pct.
def rail_drops(level):
    path = os.path.join(arguments.reports, level, "report.json")
    if not os.path.isfile(path):
        raise RuntimeError(f"no {path}")
    with open(path) as report:
        data = json.load(report)
    check = data.get("checks", {}).get("ir")
    if check is None:
        raise RuntimeError(f"{path} has no ir check")
    # A miss listed in signoff/pending reads "open": the check ran and its figures stand.
    if check.get("status") not in ("pass", "fail", "open"):
        raise RuntimeError(f"the ir check of {level} did not run ({check.get('status')})")
    figure = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise RuntimeError(f"{path} has no ir_drop_pct")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise RuntimeError(f"unparsed ir item {item['name']} of {level}: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise RuntimeError(f"no drop items in the ir check of {level}")
    if abs(max(drops.values()) - figure) > 1e-3 * max(abs(figure), 1e-3):
        raise RuntimeError(f"ir_drop_pct {figure} of {level} is not the largest of its rails {drops}")
    return drops, figure


levels = {}
for level in ["sau_top"] + PARTITIONS:
    try:
        levels[level] = rail_drops(level)
        drops, figure = levels[level]
        print(f"NOTE ir {level}: ir_drop_pct {figure:.3g}, " + ", ".join(f"{rail} {value:.3g}%" for rail, value in sorted(drops.items())))
    except (RuntimeError, ValueError, KeyError, json.JSONDecodeError) as error:
        result(f"ir {level}", False, str(error))
if len(levels) == 3:
    top_drops = levels["sau_top"][0]
    for rail in sorted(top_drops):
        lacking = [level for level in PARTITIONS if rail not in levels[level][0]]
        if lacking:
            result(f"ir {rail}", False, f"no drop of {rail} in {lacking}")
            continue
        worst = max(PARTITIONS, key=lambda level: levels[level][0][rail])
        total = top_drops[rail] + levels[worst][0][rail]
        result(f"ir {rail}", total <= IR_MAX,
               f"{total:.3g}% = top {top_drops[rail]:.3g}% + {worst} {levels[worst][0][rail]:.3g}% (limit {IR_MAX:g}%)")
    extra = sorted(set().union(*(levels[level][0] for level in PARTITIONS)) - set(top_drops))
    if extra:
        result("ir rails", False, f"partition rails {extra} have no drop at the top")

# ECO DISTURBANCE
# The ECO revision may add, resize or move at most a fifth of the top's instances, and a twentieth
# of each partition's. Its sign-off's frozen check counts the top's changes against the base
# database, and the share is taken of the base top's logic cells. The partitions are the base
# revision's own databases, which the ECO does not open.
ECO_TOP_MAX = 20.0  # % of the top's instances
if arguments.eco:
    path = os.path.join(arguments.reports, "sau_top_eco", "report.json")
    try:
        if not os.path.isfile(path):
            raise RuntimeError(f"no {path}")
        with open(path) as report:
            data = json.load(report)
        if data.get("checks", {}).get("frozen", {}).get("status") not in ("pass", "fail", "open"):
            raise RuntimeError("the frozen check of sau_top_eco did not run")
        figures = data.get("figures", {})
        counted = {key: figures.get(key) for key in ("cells_added", "cells_resized", "cells_moved")}
        if not all(isinstance(value, (int, float)) for value in counted.values()):
            raise RuntimeError(f"{path} lacks a figure of {counted}")
        if "sau_top" not in blocks:
            raise RuntimeError("needs the base top's database")
        base = sum(1 for inst in blocks["sau_top"].getInsts() if is_logic(inst.getMaster()))
        changed = sum(counted.values())
        share = 100.0 * changed / base
        result("eco sau_top", share <= ECO_TOP_MAX,
               f"{share:.1f}% of {base} cells ({counted['cells_added']} added, {counted['cells_resized']} resized, "
               f"{counted['cells_moved']} moved; limit {ECO_TOP_MAX:g}%)")
    except (RuntimeError, ValueError, json.JSONDecodeError) as error:
        result("eco sau_top", False, str(error))

if failures:
    print(f"check_targets: {failures} failed")
    sys.exit(1)
print("check_targets: all passed")
