# Route the ECO's touched nets in a scratch session, every other wire held as a fixed special wire
#
# Input: the patched layout as DEF (ECO_SCRATCH_DEF) and its route guides (ECO_SCRATCH_GUIDES), both written from
# the patched database by eco/scratch_def.tcl; the router crashes on a session whose nets were made special after
# loading the .odb, so the session is built from the DEF.
# Every net that still has its wiring from the start layout is held: its wire's segments, vias and patches become
# special wires of the same net, and its regular wire is destroyed, so that the router sees it as a fixed obstacle
# and can neither rip it up nor move it. The nets without wiring (the nets that the patch touched, whose wires it
# took off, and the new nets) are routed globally and in detail on that fixed background.
# Output: the scratch database (ECO_SCRATCH_OUTPUT) and the list of routed nets (ECO_SCRATCH_NETS). Only the
# wiring of the routed nets is taken from it (eco/splice.py); the held nets' special wires exist in it alone.
#
# Fails on: a net of the touched list that has wiring or is missing, a wire opcode that is not understood, a
# routed net without wiring after the route, and any router marker left. When markers remain, the held nets that
# they name are written to ECO_SCRATCH_RELEASE and the exit code is 3: the next attempt (ECO_RELEASE) takes their
# wiring off and routes them too.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

from eco_nets import released_nets

start = time.time()


def progress(step):
    print(f"eco scratch route: {step} at {time.time() - start:.0f} s", flush=True)


def fail(message):
    print(f"eco scratch route: ERROR {message}", flush=True)
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/scripts/load.tcl")
design.evalTclString(f"read_def {os.environ['ECO_SCRATCH_DEF']}")
block = design.getBlock()
# The patch lists the nets that it touched; the repair's route has no list and routes every net without wiring
touched_file = os.environ.get("ECO_TOUCHED", "")
touched = set(open(touched_file).read().split()) if touched_file else None
progress(f"{len(touched)} touched nets listed" if touched is not None else "no list of touched nets")

# Held nets released by an earlier attempt: nets that its last markers named and that were held, since a held wire
# cannot move out of a touched net's way. Their wiring is taken off and they are routed with the touched nets.
released = released_nets(block)
for name in released:
    net = block.findNet(name)
    if net is None or net.isSpecial() or net.getWire() is None:
        fail(f"released net {name} is missing, special or without wiring")
    odb.dbWire_destroy(net.getWire())
if touched is not None:
    touched.update(released)
progress(f"{len(released)} held nets released by earlier attempts")

# Hold each wired net as special wiring: segments and vias from the path iterator, patches (RECT) from the
# decoder, which the path iterator leaves out (a patch is four offsets from the path's last point)
D = odb.dbWireDecoder


def patches(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    boxes = []
    while True:
        opcode = decoder.next()
        if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer()
        elif opcode == D.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == D.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == D.RECT:
            # The decoder's getRect takes references, which the Python binding cannot pass: read the opcode's
            # data and its three operands from the wire
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            boxes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
        elif opcode in (D.VIA, D.TECH_VIA):
            pass
        elif opcode in (D.ITERM, D.BTERM, D.RULE):
            pass
        elif opcode == D.END_DECODE:
            return boxes
        else:
            fail(f"wire opcode {opcode} of net {wire.getNet().getName()} not understood")


held = 0
shapes = 0
routed = []
single = []
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            routed.append(net.getName())
        else:
            single.append(net.getName())
        continue
    if touched is not None and net.getName() in touched:
        fail(f"touched net {net.getName()} still has wiring")
    swire = odb.dbSWire_create(net, "ROUTED")
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches(wire):
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
if touched is not None:
    missing = sorted(touched - {net.getName() for net in block.getNets()})
    if missing:
        fail(f"{len(missing)} touched nets not in the DEF, first {missing[:5]}")
    extra = sorted(set(routed) - touched)
    if extra:
        fail(f"{len(extra)} nets without wiring that the patch did not touch, first {extra[:5]}")
progress(f"{held} nets held as {shapes} special shapes, {len(routed)} nets to route, {len(single)} nets of one pin "
         f"left alone")
if not routed:
    open(os.environ["ECO_SCRATCH_NETS"], "w").close()
    progress("no net to route")
    sys.exit(0)

# Route the nets without wiring on the patch's guides, with the flow's layers
# The guides come from the patch's incremental global route, which knew the global routes of every held net; a
# global route in this session would not see the held wiring at all.
reports = os.environ["ECO_SCRATCH_REPORTS"]
design.evalTclString("source $::env(FLOW_DIR)/scripts/grt_layers.tcl")
wanted = set(routed)
kept = 0
with open(os.environ["ECO_SCRATCH_GUIDES"]) as source, open(f"{reports}/scratch.guide", "w") as target:
    lines = iter(source.read().split("\n"))
    for name in lines:
        if not name:
            continue
        if next(lines) != "(":
            fail(f"guide file: no '(' after net {name}")
        body = []
        for line in lines:
            if line == ")":
                break
            body.append(line)
        else:
            fail(f"guide file: net {name} not closed")
        if name in wanted:
            target.write("\n".join([name, "("] + body + [")"]) + "\n")
            wanted.discard(name)
            kept += 1
if wanted:
    fail(f"{len(wanted)} nets to route have no guide, first {sorted(wanted)[:5]}")
design.evalTclString(f"read_guides {reports}/scratch.guide")
progress(f"guides of {kept} nets read")
drc_report = f"{reports}/scratch_drc.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
end_iter = int(os.environ.get("ECO_SCRATCH_END_ITER", "64"))
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iter} "
                     f"-drc_report_iter_step 10 -verbose 1")
progress("routed in detail")
design.writeDb(os.environ["ECO_SCRATCH_OUTPUT"])
with open(os.environ["ECO_SCRATCH_NETS"], "w") as stream:
    stream.write("\n".join(sorted(routed)) + "\n")
progress("database written")
if not os.path.exists(drc_report):
    fail(f"the router wrote no marker report ({drc_report})")
# Name the held nets of the markers that remain, for the next attempt to release
report = open(drc_report).read()
markers = re.findall(r"violation type: (\S+)\n\s*srcs: (.*)\n\s*bbox = (.*)", report)
if len(markers) != report.count("violation type:"):
    fail(f"{report.count('violation type:')} markers in {drc_report}, {len(markers)} of them understood")
if markers:
    routed_set = set(routed)
    blocking = set()
    for kind, sources, box in markers:
        nets = [item[4:] for item in sources.split() if item.startswith("net:")]
        print(f"eco scratch route: marker {kind} {box}: " + ", ".join(
            f"{name} ({'routed' if name in routed_set else 'held'})" for name in nets), flush=True)
        blocking.update(name for name in nets if name not in routed_set and block.findNet(name) is not None
                        and not block.findNet(name).getSigType() in ("POWER", "GROUND"))
    with open(os.environ["ECO_SCRATCH_RELEASE"], "w") as stream:
        stream.write("\n".join(sorted(blocking)) + ("\n" if blocking else ""))
    progress(f"{len(markers)} router markers remain; {len(blocking)} held nets in them noted for release")
    sys.exit(3 if blocking else 1)
unrouted = [name for name in routed if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets without wiring after the route, first {unrouted[:5]}")
progress(f"{len(routed)} nets routed, no marker left")
