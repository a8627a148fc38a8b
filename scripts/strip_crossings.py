import argparse
import bisect
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--cuts", type=float, nargs="+", default=[1100.0, 2230.0, 3350.0])
parser.add_argument("--detail", type=int, default=0, help="contributors listed for each group and cut")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if not os.path.isfile(arguments.database):
    fail(f"no database {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
if database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"no block in {arguments.database}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return value / dbu


# STRIP
# The strip runs from the partitions' north edge to the top of the core.
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "mgi_channel"]
if len(partitions) != 4:
    fail(f"expected four mgi_channel instances, found {len(partitions)}")
strip_bottom = max(inst.getBBox().yMax() for inst in partitions)
strip_top = block.getCoreArea().yMax()
cuts = []
for cut in arguments.cuts:
    x = int(round(cut * dbu))
    if not die.xMin() < x < die.xMax():
        fail(f"cut x = {cut:g} um lies outside the die ({microns(die.xMin()):g} to {microns(die.xMax()):g} um)")
    cuts.append(x)
print(f"Database {arguments.database}")
print(f"Strip y = {microns(strip_bottom):.2f} to {microns(strip_top):.2f} um ({microns(strip_top - strip_bottom):.2f} um)")

# ROUTING
# Routed wires are used where a net has them, its global route guides
# otherwise. Guides cover whole gcells, so for guides the cut moves to the
# nearest gcell boundary and a guide crosses it only if it covers the gcells
# on both sides.
gcell_x = sorted(block.getGCellGrid().getGridX()) if block.getGCellGrid() else []


def nearest_boundary(x):
    if not gcell_x:
        return x
    index = bisect.bisect_left(gcell_x, x)
    candidates = gcell_x[max(0, index - 1):index + 1]
    return min(candidates, key=lambda boundary: abs(boundary - x))


guide_cuts = [nearest_boundary(x) for x in cuts]
path_iterator = odb.dbWirePathItr()
crossings = [dict() for _ in cuts]    # net -> layers it crosses on
segments = [collections.Counter() for _ in cuts]
wired_nets = 0
guided_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    boxes = []
    if wire is not None:
        wired_nets += 1
        path_iterator.begin(wire)
        path = odb.dbWirePath()
        while path_iterator.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                if shape.xMax() - shape.xMin() <= shape.yMax() - shape.yMin():
                    continue
                boxes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        positions = cuts
    else:
        guides = net.getGuides()
        if not guides:
            continue
        guided_nets += 1
        for guide in guides:
            box = guide.getBox()
            boxes.append((guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        positions = guide_cuts
    for index, x in enumerate(positions):
        for layer, x1, y1, x2, y2 in boxes:
            if x1 < x < x2 and strip_bottom <= (y1 + y2) // 2 <= strip_top:
                crossings[index].setdefault(net, set()).add(layer)
                segments[index][layer] += 1
print(f"Nets with routed wires {wired_nets}, with global route guides only {guided_nets}")
if wired_nets == 0:
    print("Cuts for guides at gcell boundaries x = " + ", ".join(f"{microns(x):g}" for x in guide_cuts) + " um")

# DRIVER AND LOADS
# Buffers, inverters and delay cells from the repair steps are passed through,
# so that a net is judged by the logic at its ends. The loads are those of the
# whole buffer tree, from the net that the driver itself drives.
buffer_pattern = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")


def is_buffer(inst):
    return buffer_pattern.match(inst.getMaster().getName()) is not None and not inst.getMaster().isBlock()


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == io_type and iterm.getSigType() not in ("POWER", "GROUND")]


# Tree builders put an escaped slash into their buffers' names.
hierarchy = re.compile(r"(?<!\\)/")


def endpoint(iterm):
    inst = iterm.getInst()
    name = inst.getName()
    if hierarchy.search(name):
        unit = hierarchy.split(name)[0]
    elif inst.getMaster().isBlock():
        unit = name
    else:
        unit = "(top)"
    master = iterm.getMTerm()
    return {"unit": unit, "inst": name, "pin": master.getName(), "clock": master.getSigType() == "CLOCK",
            "master": inst.getMaster().getName()}


def port(bterm):
    return {"unit": "(port)", "inst": "", "pin": bterm.getName(), "clock": False, "master": ""}


def source_of(net):
    for _ in range(100):
        driver = next((iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"), None)
        if driver is None:
            bterm = next((bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
            return (port(bterm) if bterm else None), net
        inst = driver.getInst()
        if not is_buffer(inst):
            return endpoint(driver), net
        inputs = signal_iterms(inst, "INPUT")
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return endpoint(driver), net
        net = inputs[0].getNet()
    return None, net


def sinks_of(net):
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_antenna"):
                continue
            if is_buffer(inst):
                pending.extend(output.getNet() for output in signal_iterms(inst, "OUTPUT") if output.getNet())
                continue
            sinks.append(endpoint(iterm))
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append(port(bterm))
    return sinks


# GROUPS
GROUPS = ["partition outputs", "combiner pair sums", "combiner, other", "correction internal", "configuration",
          "scenario bank 0", "scenario bank 1", "scenario banks 0 and 1", "BIST", "scan", "resets",
          "clock-gate enables", "clocks", "output pins", "other"]
reset_units = {"u_core_reset_sync", "u_axi_reset_sync"}
reset_ports = {"rst_n", "axi_aresetn", "jtag_trst_n"}
configuration_units = {"u_cfg", "u_regs", "u_axi"}
partition_names = {inst.getName() for inst in partitions}


def is_bist(end):
    return (end["unit"] in ("u_mbist", "u_tap") or "bist" in end["inst"].lower() or "bist" in end["pin"].lower()
            or end["pin"].startswith("jtag_"))


def is_scan(end):
    return end["pin"] in ("SCD", "SCE") or re.match(r"(scan_|test_mode)", end["pin"]) is not None


def classify(net):
    source, root = source_of(net)
    source = source or {"unit": "", "inst": "", "pin": "", "clock": False, "master": ""}
    sinks = sinks_of(root)
    name = net.getName()
    if net.getSigType() == "CLOCK" or any(end["clock"] for end in sinks) or source["pin"] == "GCLK":
        return "clocks", source, sinks
    if source["unit"] in reset_units or source["pin"] in reset_ports or re.search(r"rst", name) \
            or (sinks and all(end["pin"] == "RESET_B" for end in sinks)):
        return "resets", source, sinks
    if any(end["pin"] == "GATE" and end["inst"].endswith("/u_cell") for end in sinks):
        return "clock-gate enables", source, sinks
    if is_scan(source) or (sinks and all(is_scan(end) for end in sinks)):
        return "scan", source, sinks
    if is_bist(source) or (sinks and all(is_bist(end) for end in sinks)):
        return "BIST", source, sinks
    # A scan stitch from one unit into another does not make the net shared.
    sinks = [end for end in sinks if not is_scan(end)]
    units = {source["unit"]} | {end["unit"] for end in sinks}
    if source["unit"] in partition_names:
        if source["pin"].startswith("chout_"):
            return "partition outputs", source, sinks
        if source["pin"].startswith("cfg_"):
            return "configuration", source, sinks
    if "u_scen_ram0" in units and "u_scen_ram1" in units:
        return "scenario banks 0 and 1", source, sinks
    if "u_scen_ram0" in units:
        return "scenario bank 0", source, sinks
    if "u_scen_ram1" in units:
        return "scenario bank 1", source, sinks
    if source["unit"] == "u_combiner":
        if re.search(r"pair", source["inst"]):
            return "combiner pair sums", source, sinks
        return "combiner, other", source, sinks
    if units & configuration_units or "cfg" in name:
        return "configuration", source, sinks
    if units == {"u_correction"}:
        return "correction internal", source, sinks
    if any(end["unit"] == "(port)" and end["pin"].startswith("out_") for end in sinks):
        return "output pins", source, sinks
    return "other", source, sinks


def contributor(source, sinks):
    targets = sorted({end["unit"] for end in sinks})
    if len(targets) > 3:
        targets = targets[:3] + ["..."]
    return f"{source['unit'] or '?'} > {','.join(targets) or '?'}"


counts = [collections.Counter() for _ in cuts]
contributors = [collections.defaultdict(collections.Counter) for _ in cuts]
classified = {}
for index in range(len(cuts)):
    for net in crossings[index]:
        if net.getId() not in classified:
            classified[net.getId()] = classify(net)
        group, source, sinks = classified[net.getId()]
        counts[index][group] += 1
        contributors[index][group][contributor(source, sinks)] += 1
if not any(sum(count.values()) for count in counts):
    fail("no net crosses any cut")

# TABLE
header = f"{'group':<24}" + "".join(f"{'x=' + format(microns(x), 'g'):>10}" for x in cuts)
print()
print(header)
print("-" * len(header))
for group in GROUPS:
    print(f"{group:<24}" + "".join(f"{count[group]:>10}" for count in counts))
print("-" * len(header))
print(f"{'nets crossing':<24}" + "".join(f"{sum(count.values()):>10}" for count in counts))

# TRACKS
# Horizontal tracks of Metal2 to Metal5 inside the strip, less those that a
# macro obstruction or a supply wire covers at the cut, against the wire
# segments (or guide boxes) that cross the cut on that layer.
tech = database.getTech()
layers = [tech.findLayer(name) for name in ("Metal2", "Metal3", "Metal4", "Metal5")]
if any(layer is None for layer in layers):
    fail("Metal2 to Metal5 not found in the technology")
blockages = collections.defaultdict(list)
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    transform = inst.getTransform()
    for obstruction in inst.getMaster().getObstructions():
        if obstruction.getTechLayer() is None:
            continue
        corners = [odb.Point(obstruction.xMin(), obstruction.yMin()), odb.Point(obstruction.xMax(), obstruction.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        blockages[obstruction.getTechLayer().getName()].append((xs[0], ys[0], xs[1], ys[1]))
for net in block.getNets():
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                continue
            blockages[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
print()
print(f"{'layer':<24}" + "".join(f"{'x=' + format(microns(x), 'g'):>16}" for x in cuts))
print(f"{'':<24}" + "".join(f"{'used / free':>16}" for _ in cuts))
total_used = [0] * len(cuts)
total_free = [0] * len(cuts)
for layer in layers:
    grid = block.findTrackGrid(layer)
    track_y = []
    if grid is not None and layer.getDirection() == "HORIZONTAL":
        track_y = [y for y in grid.getGridY() if strip_bottom <= y <= strip_top]
    row = f"{layer.getName() + ' (' + layer.getDirection().lower() + ')':<24}"
    for index, x in enumerate(cuts):
        covers = [(y1, y2) for x1, y1, x2, y2 in blockages[layer.getName()] if x1 <= x <= x2]
        free = sum(1 for y in track_y if not any(y1 <= y <= y2 for y1, y2 in covers))
        used = segments[index][layer.getName()]
        total_used[index] += used
        total_free[index] += free
        row += f"{str(used) + ' / ' + str(free):>16}"
    print(row)
print(f"{'Metal2 to Metal5':<24}" + "".join(f"{str(used) + ' / ' + str(free):>16}" for used, free in zip(total_used, total_free)))

# CONTRIBUTORS
if arguments.detail:
    for index, x in enumerate(cuts):
        print()
        print(f"Contributors at x = {microns(x):g} um (source unit > sink units)")
        for group in GROUPS:
            for key, count in contributors[index][group].most_common(arguments.detail):
                print(f"  {group:<24} {count:>5}  {key}")

    # Where each unit's cells stand along the strip
    print()
    print(f"{'unit':<24}{'cells':>8}{'area um2':>12}{'x 10% um':>10}{'x 50% um':>10}{'x 90% um':>10}")
    positions = collections.defaultdict(list)
    areas = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or not hierarchy.search(inst.getName()):
            continue
        box = inst.getBBox()
        unit = hierarchy.split(inst.getName())[0]
        positions[unit].append((box.xMin() + box.xMax()) // 2)
        areas[unit] += microns(master.getWidth()) * microns(master.getHeight())
    for unit in sorted(positions):
        xs = sorted(positions[unit])
        quantiles = [microns(xs[int(fraction * (len(xs) - 1))]) for fraction in (0.1, 0.5, 0.9)]
        print(f"{unit:<24}{len(xs):>8}{areas[unit]:>12.0f}" + "".join(f"{value:>10.0f}" for value in quantiles))
