import re
import sys

import odb

level = sys.argv[1]
database = sys.argv[2] if len(sys.argv) > 2 else f"build/{level}/4_place.odb"
db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


def inside(inner, outer):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def overlap(one, other):
    return (one.xMin() < other.xMax() and other.xMin() < one.xMax()
            and one.yMin() < other.yMax() and other.yMin() < one.yMax())


def area(master):
    return um(master.getWidth()) * um(master.getHeight())


# utilisation: cells, taps and macros over the core
core_area = um(core.dx()) * um(core.dy())
used = sum(area(inst.getMaster()) for inst in block.getInsts())
utilisation = 100.0 * used / core_area
if level == "lane":
    check(54.0 <= utilisation <= 62.0, f"utilisation {utilisation:.1f}% within 54 to 62% (target 58%)")
else:
    rows = sum(um(row.getBBox().dx()) * um(row.getBBox().dy()) for row in block.getRows())
    cells = sum(area(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
    spine = 100.0 * cells / rows
    check(spine <= 62.0, f"spine utilisation {spine:.1f}% of the rows at most 62% (58% after hold repair)")

# every cell placed inside the core
outside = [inst.getName() for inst in block.getInsts()
           if not inst.isPlaced() or not inside(inst.getBBox(), core)]
check(not outside, f"every instance placed inside the core ({len(outside)} not)" + (f", first {outside[0]}" if outside else ""))

# routing layers
top_layer = {"lane": "M6", "stacker": "M7"}[level]
top_level = tech.findLayer(top_layer).getRoutingLevel()
check(block.getMaxRoutingLayer() == top_level,
      f"signal routing up to {top_layer} (set to level {block.getMaxRoutingLayer()})")
high = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
        if box.getTechLayer().getType() == "ROUTING" and box.getTechLayer().getRoutingLevel() > top_level
        and bterm.getSigType() not in ("POWER", "GROUND")]
check(not high, f"signal pins at or below {top_layer} ({len(high)} above)")


# pin sides
def side(bterm):
    box = bterm.getBBox()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


if level == "lane":
    sides = [(r"(ant|mon)_", "north"), (r"nbr_(out_lo|lo_in)", "west"), (r"nbr_(out_hi|hi_in)", "east"), (r".", "south")]
else:
    sides = [(r"(ant|mon)_", "north"), (r"(dac_|clk_f$|rst_n$)", "south"), (r"h", "west"),
             (r"(scan_|test_mode$)", "east")]
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    expected = next(edge for pattern, edge in sides if re.match(pattern, bterm.getName()))
    if side(bterm) != expected:
        wrong.append(f"{bterm.getName()} on {side(bterm)}, expected {expected}")
check(not wrong, f"every pin on its edge ({len(wrong)} not)" + (f", first {wrong[0]}" if wrong else ""))

# macros, lanes and channels
if level == "stacker":
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "lane"),
                   key=lambda inst: inst.getBBox().xMin())
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() in ("fakeram_256x64", "fakeregfile_128x64")]
    check(len(lanes) == 8 and len(rams) == 8, f"{len(lanes)} lanes and {len(rams)} RAMs")
    check(all(inst.getOrient() == "R0" for inst in lanes), "lanes placed R0")
    # one row under the north edge: the rows between the lanes and the core's north edge hold only
    # the stream ports' buffers, so the lanes end 4.32 um (16 rows) under it
    port_rows = round(4.32 * block.getDbUnitsPerMicron())
    check(all(inst.getBBox().yMax() == core.yMax() - port_rows for inst in lanes),
          "lanes in one row, 16 port rows under the core's north edge")
    check([inst.getName() for inst in lanes] == [f"u_lane{index}" for index in range(8)], "lane 0 west, then in order")
    check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in lanes + rams), "macros fixed")

    # Each RAM has its pins on one edge, west when placed R0, and must face its own logic.
    for inst in rams:
        pair = int(re.search(r"u_(?:corr|cal)([0-3])", inst.getName()).group(1))
        centre = (lanes[2 * pair].getBBox().xMax() + lanes[2 * pair + 1].getBBox().xMin()) / 2
        box = inst.getBBox()
        facing = "west" if inst.getOrient() == "R0" else "east" if inst.getOrient() == "MY" else inst.getOrient()
        outward = "west" if box.xMax() <= centre else "east"
        check(facing == outward, f"{inst.getName()} {inst.getOrient()} faces {facing}, its pair's logic lies {outward}")

    blockages = [blockage.getBBox() for blockage in block.getBlockages() if blockage.getMaxDensity() in (0, 100)]
    for west, east in zip(lanes, lanes[1:]):
        width = um(east.getBBox().xMin() - west.getBBox().xMax())
        channel = odb.Rect(west.getBBox().xMax(), west.getBBox().yMin(), east.getBBox().xMin(), core.yMax())
        covered = any(inside(channel, box) for box in blockages)
        cells = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and inst.getMaster().getType() != "CORE_WELLTAP" and overlap(channel, inst.getBBox())
                 and inst.getBBox().xMin() > channel.xMin() and inst.getBBox().xMax() < channel.xMax()]
        check(width <= 12.0 and covered and not cells,
              f"channel {west.getName()} to {east.getName()}: {width:.2f} um, blocked {covered}, {len(cells)} cells")


# scan chains: from each scan input through SI and QN (or a lockup latch's D and Q) to a scan output
# Buffers that the flow added on a chain net are followed through.
def following(net):
    flops, latches, ends = [], [], []
    nets = [net]
    for _ in range(6):
        reached = []
        for net in nets:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SI" and inst.getMaster().getName().startswith("SDFH"):
                    flops.append(inst)
                elif pin == "D" and inst.getMaster().getName().startswith("DLL"):
                    latches.append(inst)
                elif iterm.isInputSignal() and not inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                    inputs = [other for other in inst.getITerms() if other.isInputSignal()]
                    outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
                    if len(inputs) == 1 and outputs:
                        reached.append(outputs[0])
            ends += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if flops or latches:
            break
        nets = reached
    return flops, latches, ends


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return net.getName()
        source = drivers[0].getInst()
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("A", "CLK")]
        if len(clock_inputs) != 1:
            return source.getName()
        net = clock_inputs[0].getNet()
    return net.getName()


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chain_ports = {"lane": [0, 1], "stacker": [16, 17]}[level]
stitched = set()
for port in chain_ports:
    net = block.findBTerm(f"scan_in[{port}]").getNet()
    length = 0
    crossings = 0
    previous = None
    end = None
    while net is not None:
        flops, latches, end = following(net)
        if latches and not flops:
            net = latches[0].findITerm("Q").getNet()
            flops, _, end = following(net)
            crossings += 1
        if not flops:
            break
        inst = flops[0]
        if previous is not None and clock_root(previous) != clock_root(inst) and not latches:
            failures.append(f"chain {port} changes clock tree at {inst.getName()} without a lockup latch")
            print(f"FAIL  chain {port} changes clock tree at {inst.getName()} without a lockup latch")
        stitched.add(inst.getName())
        previous = inst
        length += 1
        net = inst.findITerm("QN").getNet()
    check(end == [f"scan_out[{port}]"], f"chain {port}: scan_in[{port}] through {length} flops and {crossings} lockup latches to {end}")
    if previous is not None:
        source = previous.findITerm("D").getNet()
        drivers = [iterm.getInst() for iterm in source.getITerms() if iterm.isOutputSignal()]
        first_stage = bool(drivers) and drivers[0].getMaster().isSequential() and clock_root(drivers[0]) != clock_root(previous)
        check(not first_stage, f"chain {port} does not end on a synchroniser's first stage ({previous.getName()})")
check(stitched == scan_flops, f"every scan flop on a chain ({len(scan_flops - stitched)} left out)")

print(f"check_floorplan {level}: {len(failures)} failed")
sys.exit(1 if failures else 0)
