# Floorplan and scan check
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import failures, verdict  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
parser.add_argument("--placed", required=True, help="database after placement")
parser.add_argument("--config", required=True, help="flow settings")
parser.add_argument("--modules", required=True, help="instance paths of the synthesized modules")
arguments = parser.parse_args()

# Read the flow settings
settings = {}
with open(arguments.config) as config:
    for line in config:
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
target = float(settings["CORE_UTILIZATION"])
keepout_size = float(settings["KEEPOUT_SIZE"])
channel_gap = float(settings["MACRO_CHANNEL"])
column_gap = float(settings["MACRO_COLUMN_GAP"])
row_halo = float(settings["MACRO_ROW_HALO"])
aspect_limit = float(settings["CORE_ASPECT"])


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# Starting utilization: synthesized cells and macros over the core, taps left out
# Read the floorplan first, since a session holds one database at a time.
print(f"reading {arguments.floorplan}", flush=True)
floorplan = load(arguments.floorplan)
fp_dbu = floorplan.getDbUnitsPerMicron()
fp_core = floorplan.getCoreArea()
fp_area = {"cells": 0.0, "macros": 0.0}
for inst in floorplan.getInsts():
    master = inst.getMaster()
    kind = "macros" if master.isBlock() else "cells"
    if master.getType() != "CORE_WELLTAP":
        fp_area[kind] += master.getWidth() * master.getHeight() / fp_dbu / fp_dbu
start = 100.0 * (fp_area["cells"] + fp_area["macros"]) / (fp_core.dx() * fp_core.dy() / fp_dbu / fp_dbu)

print(f"reading {arguments.placed}", flush=True)
block = load(arguments.placed)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def plain(name):
    return name.replace("\\", "")


def overlap(box, rect):
    # Area shared by a database box and a rectangle
    width = min(box.xMax(), rect.xMax()) - max(box.xMin(), rect.xMin())
    height = min(box.yMax(), rect.yMax()) - max(box.yMin(), rect.yMin())
    return max(width, 0) * max(height, 0)


def covers(box, rect):
    return box.xMin() <= rect.xMin() and box.yMin() <= rect.yMin() and \
        box.xMax() >= rect.xMax() and box.yMax() >= rect.yMax()


# Outline
width, height = um(core.dx()), um(core.dy())
aspect = max(width, height) / min(width, height)
verdict("aspect", aspect <= aspect_limit + 1e-6, f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")

# Starting utilization
verdict("starting utilization", abs(start - target) <= 2.0, f"{start:.2f}% against {target:.0f}% (within 2 points)")

# Utilization at placement, reported only
cells = sum(area_um2(inst.getMaster()) for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("FILLER"))
macros = sum(area_um2(inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
placed = 100.0 * (cells + macros) / (width * height)
print(f"INFO utilization without fillers: {placed:.2f}% (cells {cells:.1f} um2 with taps, macros {macros:.1f} um2)")

# Keep-out: nothing placed, no M1 to M4 shapes, and the blockages present
keepout = odb.Rect(core.xMax() - int(keepout_size * dbu), core.yMax() - int(keepout_size * dbu),
                   core.xMax(), core.yMax())
inside = [inst.getName() for inst in block.getInsts()
          if inst.isPlaced() and overlap(inst.getBBox(), keepout) > 0]
verdict("keep-out cells", not inside, f"{len(inside)} instances overlap it {inside[:3]}")

low_layers = {"M1", "M2", "M3", "M4"}


def box_layers(box):
    if not box.isVia():
        return {box.getTechLayer().getName()}
    via = box.getTechVia() or box.getBlockVia()
    return {cut.getTechLayer().getName() for cut in via.getBoxes() if cut.getTechLayer() is not None}


supply_shapes = 0
routed_nets = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box_layers(box) & low_layers and overlap(box, keepout) > 0:
                supply_shapes += 1
    if net.getWire() is not None:
        routed_nets.append(net.getName())
verdict("keep-out supply grid", supply_shapes == 0, f"{supply_shapes} supply shapes on M1 to M4")

# Signal wiring on M1 to M4 is judged once the design is routed, segment by segment
def low_segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None and layer is not None and layer.getName() in low_layers:
                yield odb.Rect(min(last[0], point[0]), min(last[1], point[1]),
                               max(last[0], point[0]), max(last[1], point[1]))
            last = point


def touches(rect, box):
    return rect.xMin() < box.xMax() and rect.xMax() > box.xMin() and \
        rect.yMin() < box.yMax() and rect.yMax() > box.yMin()


crossing = []
for name in routed_nets:
    if any(touches(segment, keepout) for segment in low_segments(block.findNet(name).getWire())):
        crossing.append(name)
verdict("keep-out signal wiring", not crossing,
        f"{len(routed_nets)} routed nets, {len(crossing)} with M1 to M4 wiring over the keep-out {crossing[:3]}")

blockage = any(covers(b.getBBox(), keepout) for b in block.getBlockages())
obstructed = {obs.getBBox().getTechLayer().getName() for obs in block.getObstructions()
              if covers(obs.getBBox(), keepout)}
verdict("keep-out blockages", blockage and low_layers <= obstructed,
        f"placement blockage {'present' if blockage else 'missing'}, routing obstructions on {sorted(obstructed)}")

# Macros: inside the core, orientations, rows and columns
macro_list = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
outside = [inst.getName() for inst in macro_list if not covers(core, inst.getBBox())]
verdict("macros inside core", not outside and len(macro_list) == 7, f"{len(macro_list)} macros, outside: {outside}")

channel = sorted([inst for inst in macro_list if inst.getMaster().getName() == "fakeram_256x128"],
                 key=lambda inst: inst.getBBox().xMin())
orients = [inst.getOrient() for inst in channel]
flush = all(inst.getBBox().yMax() == core.yMax() for inst in channel)
facing = orients == ["MY", "R0", "MY", "R0"]
gaps = [um(channel[i + 1].getBBox().xMin() - channel[i].getBBox().xMax()) for i in range(len(channel) - 1)]
pairs = len(gaps) == 3 and gaps[0] >= channel_gap - 1e-3 and gaps[1] == 0 and gaps[2] >= channel_gap - 1e-3
west = len(channel) == 4 and (channel[0].getBBox().xMin() + channel[-1].getBBox().xMax()) / 2 < \
    (core.xMin() + core.xMax()) / 2
verdict("channel SRAM row", len(channel) == 4 and flush and facing and pairs and west,
        f"orientations {orients}, flush north {flush}, gaps {[round(g, 3) for g in gaps]} um, west of centre {west}")

column = sorted([inst for inst in macro_list if inst.getMaster().getName() in ("fakeram_256x64", "fakeram7_128x64")],
                key=lambda inst: -inst.getBBox().yMax())
east = all(inst.getBBox().xMax() == core.xMax() for inst in column)
facing_west = all(inst.getOrient() == "R0" for inst in column)
column_gaps = [um(column[i].getBBox().yMin() - column[i + 1].getBBox().yMax()) for i in range(len(column) - 1)]
stacked = all(abs(gap - column_gap) < 1e-3 for gap in column_gaps)
below = bool(column) and column[0].getBBox().yMax() <= keepout.yMin()
verdict("east SRAM column", len(column) == 3 and east and facing_west and stacked and below,
        f"flush east {east}, pins west (R0) {facing_west}, gaps {[round(g, 3) for g in column_gaps]} um, "
        f"below keep-out {below}")

# Gaps between macros, and between macros and the core edge, are 0 or at least the channel width
bad_gaps = []
for index, first in enumerate(macro_list):
    a = first.getBBox()
    edges = [a.xMin() - core.xMin(), core.xMax() - a.xMax(), a.yMin() - core.yMin(), core.yMax() - a.yMax()]
    for edge in edges:
        if 0 < um(edge) < channel_gap - 1e-3:
            bad_gaps.append(f"{first.getName()} to core edge {um(edge):.3f}")
    for second in macro_list[index + 1:]:
        b = second.getBBox()
        if a.yMin() < b.yMax() and b.yMin() < a.yMax():
            gap = um(max(b.xMin() - a.xMax(), a.xMin() - b.xMax()))
        elif a.xMin() < b.xMax() and b.xMin() < a.xMax():
            gap = um(max(b.yMin() - a.yMax(), a.yMin() - b.yMax()))
        else:
            continue
        # A gap narrower than both row halos holds no row, so it needs no taps
        if 2 * row_halo - 1e-3 <= gap < channel_gap - 1e-3:
            bad_gaps.append(f"{first.getName()} to {second.getName()} {gap:.3f}")
verdict("macro gaps", not bad_gaps,
        f"gaps under {channel_gap} um (from {2 * row_halo} um between macros): {bad_gaps[:4]}")

# Pins: each group on its edge, on M1 to M7
column_south = min(inst.getBBox().yMin() for inst in column) if column else core.yMax()


def pin_side(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


misplaced = []
allowed_layers = {f"M{n}" for n in range(1, 8)}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if name.startswith("s_axis_ch_"):
        want = "west"
    elif name.startswith("m_axis_grp_"):
        want = "east"
    else:
        want = "south"
    pins = list(bterm.getBPins())
    if not pins:
        misplaced.append(f"{name} unplaced")
        continue
    for bpin in pins:
        for box in bpin.getBoxes():
            side = pin_side(box)
            if side != want or box.getTechLayer().getName() not in allowed_layers:
                misplaced.append(f"{name} on {side} {box.getTechLayer().getName()}")
            elif want == "east" and box.yMax() > column_south:
                misplaced.append(f"{name} beside the SRAM column")
verdict("pin edges", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4]}")

# Routing layers in the flow settings
layers_ok = settings.get("MAX_ROUTING_LAYER") == "M7" and settings.get("MIN_ROUTING_LAYER") in {"M1", "M2"}
verdict("routing layers", layers_ok,
        f"signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} (M1 to M7 allowed)")

# Scan chains: scan_in[i] to scan_out[i] through flops of one clock
synchronizers = []
with open(arguments.modules) as module_map:
    for line in module_map:
        module, path = line.split()
        if module in ("ugs_sync", "ugs_reset_sync"):
            synchronizers.append(path + ".")


def is_buffer(inst):
    return re.match(r"BUF|HB", inst.getMaster().getName()) is not None


def sinks(net, seen=None):
    # Loads of a net, looking through buffers
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
            if output is not None:
                found += sinks(output)
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def source_port(net):
    # Walk back from a clock net through clock gates and buffers to its port
    for _ in range(64):
        if net is None:
            return None
        if list(net.getBTerms()):
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                  and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def scan_cell(iterm):
    # The flop behind a scan input: SI of a scan flop, or A2 of the scan mux of a cleared flop
    inst, pin = iterm.getInst(), iterm.getMTerm().getName()
    if pin == "SI" and inst.getMaster().getName().startswith("SDFH"):
        return inst
    if pin == "A2" and plain(inst.getName()).endswith("_scan_mux"):
        mux_out = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
        flops = [term.getInst() for term in mux_out.getITerms() if term.getMTerm().getName() == "D"]
        return flops[0] if flops else None
    return None


core_chains = int(settings["SCAN_CHAINS_CORE"])
chains = core_chains + int(settings["SCAN_CHAINS_APB"])
chained = set()
for index in range(chains):
    want_clock = "clk" if index < core_chains else "pclk"
    start = block.findBTerm(f"scan_in[{index}]")
    problems = []
    length = 0
    clocks = set()
    net = start.getNet() if start else None
    ended = False
    while net is not None and not ended and length < 100000:
        loads = sinks(net)
        following = [cell for cell in (scan_cell(load) for load in loads if isinstance(load, odb.dbITerm)) if cell]
        outputs = [load.getName() for load in loads if isinstance(load, odb.dbBTerm)]
        if f"scan_out[{index}]" in outputs and not following:
            ended = True
            break
        if len(following) != 1:
            problems.append(f"{len(following)} scan cells follow net {net.getName()}")
            break
        cell = following[0]
        if cell.getId() in chained:
            problems.append(f"{cell.getName()} reached twice")
            break
        chained.add(cell.getId())
        length += 1
        if any(plain(cell.getName()).startswith(prefix) for prefix in synchronizers):
            problems.append(f"synchronizer {cell.getName()} in the chain")
        clocks.add(source_port(cell.findITerm("CLK").getNet()))
        net = cell.findITerm("QN").getNet()
    if not ended and not problems:
        problems.append("does not reach its scan_out")
    if clocks != {want_clock}:
        problems.append(f"clocks {sorted(str(clock) for clock in clocks)}")
    verdict(f"scan chain {index}", not problems and length > 0,
            f"{length} flops on {sorted(str(clock) for clock in clocks)}, {'; '.join(problems) or 'ends on scan_out'}")

scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
missing = [inst.getName() for inst in scan_flops if inst.getId() not in chained]
verdict("scan coverage", not missing, f"{len(chained)} flops chained, {len(missing)} scan flops left out {missing[:3]}")

print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failed item(s) {failures}", flush=True)
sys.exit(1 if failures else 0)
