# Splice the wiring of the nets routed in the scratch session into the patched database
#
# Input: the patched database (ECO_SPLICE_INPUT), the scratch database (ECO_SCRATCH_OUTPUT) and its list of routed
# nets (ECO_SCRATCH_NETS). Each routed net's wire is decoded from the scratch database and encoded again on the
# same net of the patched database, by name: layers, vias, non-default rules, pins and junctions are looked up in
# the patched database, never copied by id. Every other net keeps the wiring it has in the patched database,
# which is the start layout's.
# Check: each spliced wire decodes to the same sequence as its source (opcodes, layers and vias by name,
# coordinates, pins by name, junctions by position), and every routed net with two pins or more has a wire.
# Output: ECO_SPLICE_OUTPUT.

import os
import sys
import time

import odb
import openroad
from openroad import Design, Tech

from eco_nets import released_nets

start = time.time()
D = odb.dbWireDecoder


def progress(step):
    print(f"eco splice: {step} at {time.time() - start:.0f} s", flush=True)


def fail(message):
    print(f"eco splice: ERROR {message}", flush=True)
    sys.exit(1)


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return f"PIN/{term.getName()}"


def rule_name(rule):
    if rule is None:
        return None
    return f"{rule.getNonDefaultRule().getName()}/{rule.getLayer().getName()}"


def via_name(decoder, opcode):
    via = decoder.getTechVia() if opcode == D.TECH_VIA else decoder.getVia()
    return via.getName()


def decode(wire):
    """The wire as a list of tuples that name every object; junctions refer to the position of their point."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    position = {}
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            return items
        if opcode == D.PATH:
            items.append(("PATH", decoder.getLayer().getName(), str(decoder.getWireType())))
        elif opcode == D.JUNCTION:
            items.append(("JUNCTION", position[decoder.getJunctionValue()], decoder.getLayer().getName(),
                          str(decoder.getWireType())))
        elif opcode == D.RULE:
            items.append(("RULE", rule_name(decoder.getRule())))
        elif opcode == D.POINT:
            position[decoder.getJunctionId()] = len(items)
            items.append(("POINT", *decoder.getPoint()[:2]))
        elif opcode == D.POINT_EXT:
            position[decoder.getJunctionId()] = len(items)
            items.append(("POINT_EXT", *decoder.getPoint_ext()[:3]))
        elif opcode in (D.VIA, D.TECH_VIA):
            position[decoder.getJunctionId()] = len(items)
            items.append(("VIA" if opcode == D.VIA else "TECH_VIA", via_name(decoder, opcode)))
        elif opcode == D.RECT:
            # The binding cannot pass getRect's references: the four offsets are the opcode's data and operands
            index = decoder.getJunctionId()
            position[index] = len(items)
            items.append(("RECT", *(wire.getData(index + offset) for offset in range(4))))
        elif opcode == D.ITERM:
            items.append(("ITERM", term_name(decoder.getITerm())))
        elif opcode == D.BTERM:
            items.append(("BTERM", term_name(decoder.getBTerm())))
        else:
            fail(f"wire opcode {opcode} of net {wire.getNet().getName()} not understood")


def encode(items, net, block, tech):
    """Build the net's wire in the patched database from the decoded items."""
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junction = {}
    pending = None
    index = 0

    def open_path(rule):
        kind = pending[0]
        layer = tech.findLayer(pending[-2])
        wire_type = pending[-1]
        if kind == "PATH":
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif rule is None:
            encoder.newPath(junction[pending[1]], wire_type)
        else:
            encoder.newPath(junction[pending[1]], wire_type, rule)

    for position, item in enumerate(items):
        kind = item[0]
        if kind in ("PATH", "JUNCTION"):
            if pending is not None:
                fail(f"net {net.getName()}: a path with no point")
            pending = item
            continue
        if kind == "RULE":
            name, layer_name = item[1].split("/")
            ndr = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
            if ndr is None:
                fail(f"net {net.getName()}: non-default rule {name} not in the patched database")
            open_path(ndr.getLayerRule(tech.findLayer(layer_name)))
            pending = None
            continue
        if pending is not None:
            open_path(None)
            pending = None
        if kind == "POINT":
            junction[position] = encoder.addPoint(item[1], item[2])
        elif kind == "POINT_EXT":
            junction[position] = encoder.addPoint(item[1], item[2], item[3], 0)
        elif kind == "TECH_VIA":
            via = tech.findVia(item[1])
            if via is None:
                fail(f"net {net.getName()}: technology via {item[1]} not found")
            junction[position] = encoder.addTechVia(via)
        elif kind == "VIA":
            via = block.findVia(item[1])
            if via is None:
                fail(f"net {net.getName()}: via {item[1]} not in the patched database")
            junction[position] = encoder.addVia(via)
        elif kind == "RECT":
            junction[position] = encoder.addRect(*item[1:])
        elif kind == "ITERM":
            inst_name, mterm = item[1].rsplit("/", 1)
            inst = block.findInst(inst_name)
            iterm = None if inst is None else inst.findITerm(mterm)
            if iterm is None:
                fail(f"net {net.getName()}: pin {item[1]} not in the patched database")
            encoder.addITerm(iterm)
        elif kind == "BTERM":
            bterm = block.findBTerm(item[1][4:])
            if bterm is None:
                fail(f"net {net.getName()}: port {item[1]} not in the patched database")
            encoder.addBTerm(bterm)
    encoder.end()
    return wire


tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/scripts/load.tcl")
design.evalTclString(f"read_db {os.environ['ECO_SPLICE_INPUT']}")
block = design.getBlock()
db_tech = openroad.get_db_tech()
names = open(os.environ["ECO_SCRATCH_NETS"]).read().split()
progress(f"{len(names)} routed nets listed")

# Held nets that the scratch route released lose their wiring here too, and are spliced like the touched nets
released = released_nets(block)
for name in released:
    net = block.findNet(name)
    if name not in names or net is None or net.getWire() is None:
        fail(f"released net {name} is not routed, missing or without wiring")
    odb.dbWire_destroy(net.getWire())
progress(f"{len(released)} released nets unwired")
if names:
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, os.environ["ECO_SCRATCH_OUTPUT"])
    scratch_block = scratch.getChip().getBlock()

spliced = 0
for name in names:
    source = scratch_block.findNet(name)
    target = block.findNet(name)
    if source is None or target is None:
        fail(f"net {name} missing from the {'scratch' if source is None else 'patched'} database")
    if target.getWire() is not None:
        fail(f"net {name} already has wiring in the patched database")
    if source.getWire() is None:
        fail(f"net {name} has no wiring in the scratch database")
    items = decode(source.getWire())
    wire = encode(items, target, block, db_tech)
    if decode(wire) != items:
        fail(f"net {name}: the spliced wire does not decode to its source")
    spliced += 1
progress(f"{spliced} wires spliced, each decoding to its source")

unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets of two pins or more without wiring, first {unrouted[:5]}")
design.writeDb(os.environ["ECO_SPLICE_OUTPUT"])
progress("database written")
