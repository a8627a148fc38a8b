import fnmatch
import re
import sys

import odb

LEVEL, DATABASE = sys.argv[1], sys.argv[2]

# FLOW SETTINGS
settings = {}
for path in (f"flow/{LEVEL}/config.mk", "flow/common/ihp.mk"):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2)

database = odb.dbDatabase.create()
database = odb.read_db(database, DATABASE)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def microns(value):
    return value / dbu


def area(box):
    return microns(box.xMax() - box.xMin()) * microns(box.yMax() - box.yMin())


# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 at both levels.
if settings.get("MIN_ROUTING_LAYER") != "Metal2" or settings.get("MAX_ROUTING_LAYER") != "Metal5":
    fail(f"routing layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not Metal2 to Metal5")
signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() not in signal_layers:
                fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in signal_layers:
            fail(f"net {net.getName()} is routed on {layer.getName()}")
            break

# PIN SIDES
if LEVEL == "mgi_channel":
    sides = [("tgt_*", "south"), ("*", "north")]
else:
    sides = [("tgt*", "south"), ("out_*", "north"), ("clk", "north"), ("rst_n", "north"), ("*", "east")]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    expected = next(side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern))
    box = bterm.getBBox()
    touches = {
        "north": box.yMax() == die.yMax(),
        "south": box.yMin() == die.yMin(),
        "east": box.xMax() == die.xMax(),
        "west": box.xMin() == die.xMin(),
    }
    if not bterm.getBPins() or not touches[expected]:
        fail(f"pin {name} is not on the {expected} edge")
center_x = (die.xMin() + die.xMax()) / 2
for name in ("clk", "rst_n"):
    box = block.findBTerm(name).getBBox()
    if abs((box.xMin() + box.xMax()) / 2 - center_x) > 20 * dbu:
        fail(f"pin {name} is {microns(abs((box.xMin() + box.xMax()) / 2 - center_x)):.1f} um from the centre of the north edge")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    if inst.getOrient() not in ("R0", "MX", "MY"):
        fail(f"macro {inst.getName()} is rotated ({inst.getOrient()})")


def one(master, wrapper):
    found = [inst for inst in by_master.get(master, []) if f"{wrapper}/" in inst.getName()]
    if len(found) != 1:
        fail(f"expected one {master} in {wrapper}, found {len(found)}")
        return None
    return found[0]


def orient(inst, expected, why):
    if inst is not None and inst.getOrient() != expected:
        fail(f"{inst.getName()} is {inst.getOrient()}, not {expected}: {why}")


if LEVEL == "mgi_channel":
    delay = one("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_delay_ram")
    refl = one("RM_IHPSG13_1P_256x32_c2_bm_bist", "u_refl_ram")
    fade = one("RM_IHPSG13_1P_256x32_c2_bm_bist", "u_fade_ram")
    orient(delay, "MX", "its pins must face north into the image band")
    orient(refl, "MX", "its pins must face north towards the configuration pins")
    orient(fade, "R0", "its pins must face south into the image band")
    if None not in (delay, refl, fade):
        if delay.getBBox().yMin() <= core.yMin():
            fail("no input band under the delay SRAM")
        for table in (refl, fade):
            if table.getBBox().yMin() <= delay.getBBox().yMax():
                fail(f"{table.getName()} is not north of the delay SRAM")
            if table.getBBox().yMax() >= core.yMax():
                fail(f"no monopulse band above {table.getName()}")
        if not fade.getBBox().yMax() < refl.getBBox().yMin():
            fail("the reflection SRAM is not stacked above the fading SRAM")
        for table in (refl, fade):
            if table.getBBox().xMin() - core.xMin() > 4 * dbu:
                fail(f"{table.getName()} is not at the west edge")
else:
    partitions = sorted(by_master.get("mgi_channel", []), key=lambda inst: inst.getName())
    if len(partitions) != 4:
        fail(f"expected four partitions, found {len(partitions)}")
    for index, inst in enumerate(partitions):
        if index < 2:
            orient(inst, "MY", "the western partitions' pins must face the centre, clear of bank 0")
        else:
            orient(inst, "R0", "the partition is hardened upright")
    boxes = [inst.getBBox() for inst in partitions]
    for left, right, name in zip(boxes, boxes[1:], [inst.getName() for inst in partitions[1:]]):
        if left.yMin() != right.yMin():
            fail(f"{name} is not in one row with the other partitions")
        channel = microns(right.xMin() - left.xMax())
        if not 0 < channel <= 30.0:
            fail(f"the channel west of {name} is {channel:.2f} um, not up to 30 um")
    if boxes:
        band = microns(min(box.yMin() for box in boxes) - core.yMin())
        if not 20.0 <= band <= 30.0:
            fail(f"the band under the partitions is {band:.2f} um, not about 25 um")
    bank0 = one("RM_IHPSG13_1P_256x64_c2_bm_bist", "u_scen_ram0")
    bank1 = one("RM_IHPSG13_1P_256x64_c2_bm_bist", "u_scen_ram1")
    for bank, edge in ((bank0, "west"), (bank1, "east")):
        if bank is None:
            continue
        orient(bank, "R0", "its pins must face south into the strip")
        box = bank.getBBox()
        if core.yMax() - box.yMax() > 4 * dbu:
            fail(f"{bank.getName()} is not along the north edge")
        gap = box.xMin() - core.xMin() if edge == "west" else core.xMax() - box.xMax()
        if gap > 50 * dbu:
            fail(f"{bank.getName()} is not at the {edge} end")
    ratio = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    if not 2.3 <= ratio <= 2.7:
        fail(f"the outline is {ratio:.2f}:1, not about 2.5:1")
    print(f"Outline {microns(die.xMax()):.2f} x {microns(die.yMax()):.2f} um, {ratio:.2f}:1")

# KEEP-OUTS
# No cell may sit in the halo of an SRAM.
halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
for macro in macros:
    if not macro.getMaster().getName().startswith("RM_IHPSG13_"):
        continue
    box = macro.getBBox()
    x1, y1 = box.xMin() - halo_x * dbu, box.yMin() - halo_y * dbu
    x2, y2 = box.xMax() + halo_x * dbu, box.yMax() + halo_y * dbu
    inside = [cell.getName() for cell in cells
              if cell.getBBox().xMax() > x1 and cell.getBBox().xMin() < x2
              and cell.getBBox().yMax() > y1 and cell.getBBox().yMin() < y2]
    if inside:
        fail(f"{len(inside)} cells in the keep-out of {macro.getName()}, first {inside[0]}")

# UTILIZATION
# Cells and the level's own SRAMs over the level's own area: the core of the
# partition, and at the top the strip above the partitions.
target = float(settings["UTILIZATION_TARGET"])
cell_area = sum(area(cell.getBBox()) for cell in cells if cell.getMaster().getType() == "CORE")
own_macros = [macro for macro in macros if macro.getMaster().getName() != "mgi_channel"]
macro_area = sum(area(macro.getBBox()) for macro in own_macros)
own_area = area(core)
if LEVEL == "newberg_mgi" and by_master.get("mgi_channel"):
    strip_bottom = max(inst.getBBox().yMax() for inst in by_master["mgi_channel"])
    own_area = microns(core.xMax() - core.xMin()) * microns(core.yMax() - strip_bottom)
    cell_area = sum(area(cell.getBBox()) for cell in cells
                    if cell.getMaster().getType() == "CORE" and cell.getBBox().yMin() >= strip_bottom)
utilization = 100.0 * (cell_area + macro_area) / own_area
print(f"Utilization {utilization:.1f}% of {own_area:.0f} um2 (target {target:.0f}%)")
if not target - 2.0 <= utilization <= target + 15.0:
    fail(f"utilization {utilization:.1f}% is not between {target - 2:.0f}% and {target + 15:.0f}%")

# SCAN CHAINS
# Each chain is traced from its scan input through the SCD and Q pins of its
# flops, and through partitions' chains of the same number, to the gate in front
# of its scan output.
chain_clocks = settings["SCAN_CLOCKS"].split()
skip = settings.get("SCAN_SKIP", "").split()
scan_flops = {inst.getName(): inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("sg13g2_sdfrbp")}
plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_dfrbp")]


def clock_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if "gcp_" in master:
            iterm = inst.findITerm("CLK")
        elif re.match(r"sg13g2_(buf|inv)_", master) or master.startswith("clkbuf"):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()) is not None


def source_net(iterm):
    net = iterm.getNet()
    for _ in range(16):
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()] if net else []
        if not drivers or not is_buffer(drivers[0].getInst()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def end_gate(port):
    net = port.getNet()
    for _ in range(16):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            return inst
        net = inst.findITerm("A").getNet()
    return None


# The next link of a chain from a net: a scan input of a flop, a partition's scan
# input of the same number, or the scan output, found through buffers alone.
def next_link(net, index, end, gate):
    seen = set()
    frontier = [net]
    for _ in range(8):
        found = []
        following = []
        for current in frontier:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            if any(bterm.getName() == end.getName() for bterm in current.getBTerms()):
                found.append(("end", None))
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SCD" and inst.getName() in scan_flops:
                    found.append(("flop", inst))
                elif inst.getMaster().getName() == "mgi_channel" and pin == f"scan_in[{index}]":
                    found.append(("partition", inst))
                elif is_buffer(inst) or inst == gate:
                    following.append(output_net(inst))
        if found:
            return found
        frontier = following
    return []


chained = {}
for index, clock in enumerate(chain_clocks):
    port = block.findBTerm(f"scan_in[{index}]")
    end = block.findBTerm(f"scan_out[{index}]")
    if port is None or end is None:
        fail(f"chain {index} has no scan_in[{index}] or scan_out[{index}]")
        continue
    gate = end_gate(end)
    test_net = block.findBTerm("test_mode").getNet()
    if gate is None or not any(source_net(iterm) == test_net for iterm in gate.getITerms() if iterm.isInputSignal()):
        fail(f"scan_out[{index}] is not gated by test_mode")
    net = port.getNet()
    length = 0
    reached = False
    for _ in range(len(scan_flops) + 10):
        links = next_link(net, index, end, gate)
        if len(links) != 1:
            if links:
                fail(f"chain {index} forks after {length} flops: {[kind for kind, _ in links]}")
            break
        kind, inst = links[0]
        if kind == "end":
            reached = True
            break
        if kind == "partition":
            net = inst.findITerm(f"scan_out[{index}]").getNet()
            continue
        if inst.getName() in chained:
            fail(f"{inst.getName()} is on chains {chained[inst.getName()]} and {index}")
            break
        chained[inst.getName()] = index
        length += 1
        if clock_port(inst.findITerm("CLK")) != clock:
            fail(f"{inst.getName()} on chain {index} is not clocked by {clock}")
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in skip):
            fail(f"chain {index} runs through synchronizer stage {inst.getName()}")
        net = inst.findITerm("Q").getNet()
    if not reached:
        fail(f"chain {index} does not reach scan_out[{index}]")
    print(f"Scan chain {index} on {clock}: {length} flops")
lengths = {}
for name, index in chained.items():
    lengths[index] = lengths.get(index, 0) + 1
for clock in set(chain_clocks):
    counts = [lengths.get(index, 0) for index, owner in enumerate(chain_clocks) if owner == clock]
    if max(counts) - min(counts) > 1:
        fail(f"chains on {clock} are not balanced: {counts}")
unchained = [name for name in scan_flops if name not in chained]
if unchained:
    fail(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
for inst in plain_flops:
    if clock_port(inst.findITerm("CLK")) in chain_clocks and \
            not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in skip):
        fail(f"{inst.getName()} on {clock_port(inst.findITerm('CLK'))} is not a scan flop")

if failures:
    print(f"check_floorplan: {LEVEL} FAILED, {len(failures)} faults")
    sys.exit(1)
print(f"check_floorplan: {LEVEL} passed")
