import os
import re
import sys

import odb
from openroad import Design, Tech

# the ECO's detailed route, with every wire of the start held as an obstruction
# The router rips up and reroutes neighbours, clock trunks included, to clear its own markers, and neither FIXED
# wires nor dont_touch stop it: a first route moved 155 nets that the change did not touch (run e01). Here, in a
# scratch session read from DEF, every other net is made special and its wires are replaced by routing obstructions
# of exactly their shapes, so that only the ECO's nets are routed and only their wiring leaves this session. Held as
# special wiring instead, the other nets' shapes were not checked for corner-to-corner spacing, and the route left
# six such markers (run e02).


def fail(message):
    print(f"ECO route: {message}")
    sys.exit(1)


tech = Tech()
tech.readLef(os.environ["TECH_LEF_FILE"])
for path in (os.environ["CELL_LEF_FILES"] + " " + os.environ["SRAM_LEF_FILES"]).split():
    tech.readLef(path)
design = Design(tech)
design.readDef("5_3_eco_unrouted.def")
block = design.getBlock()

routed = [line.strip() for line in open("5_3_eco_nets.txt") if line.strip()]
routed_set = set(routed)
for name in routed:
    net = block.findNet(name)
    if net is None or net.getWire() is not None:
        fail(f"net {name} is missing or still has wires")

# every other wired net is held as obstructions of exactly its shapes
held = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in routed_set or wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = shape.point.x(), shape.point.y()
                for via_box in via.getBoxes():
                    odb.dbObstruction_create(block, via_box.getTechLayer(), x + via_box.xMin(), y + via_box.yMin(),
                                             x + via_box.xMax(), y + via_box.yMax())
            else:
                odb.dbObstruction_create(block, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"ECO route: {held} nets held as obstructions, {len(routed)} to route")

design.evalTclString(f"read_guides 5_3_eco.guide")
design.evalTclString(f"set_routing_layers -signal {os.environ['SIGNAL_LAYERS']} -clock {os.environ['CLOCK_LAYERS']}")
design.evalTclString("detailed_route -output_drc reports/eco_route_drc.rpt -verbose 1")

open_nets = [name for name in routed if block.findNet(name).getWire() is None
             and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() >= 2]
if open_nets:
    fail(f"nets without wires after the route: {open_nets}")
with open("reports/eco_route_drc.rpt") as report:
    markers = sum(1 for line in report if line.startswith("violation type"))
if markers:
    fail(f"the route ends with {markers} markers (reports/eco_route_drc.rpt)")
design.evalTclString("write_def 5_3_eco_routed.def")

# the routed nets' wiring spliced into the DEF of the ECO's database
unrouted = open("5_3_eco_unrouted.def").read()
scratch = open("5_3_eco_routed.def").read()


def net_entries(text):
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        fail("a DEF has no NETS section")
    return section, {match.group(1): match.group(0)
                     for match in re.finditer(r"^    - (\S+) .*?;\n", section.group(1), re.S | re.M)}


section, entries = net_entries(unrouted)
_, routed_entries = net_entries(scratch)
body = section.group(1)
for name in routed:
    if name not in entries or name not in routed_entries:
        fail(f"net {name} is not in both DEF files")
    body = body.replace(entries[name], routed_entries[name], 1)

# vias that the router defined in the scratch session
defined = set(re.findall(r"^    - (\S+)", (re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", unrouted, re.S | re.M) or
                                           re.match("()", "")).group(1), re.M))
scratch_vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", scratch, re.S | re.M)
used = set(re.findall(r"\b([A-Za-z]\w*)\s+\(\s*[-\d*]", "".join(routed_entries[name] for name in routed)))
new_vias = []
if scratch_vias:
    for match in re.finditer(r"^    - (\S+).*?;\n", scratch_vias.group(1), re.S | re.M):
        if match.group(1) in used and match.group(1) not in defined:
            new_vias.append(match.group(0))
text = unrouted[:section.start(1)] + body + unrouted[section.end(1):]
if new_vias:
    vias = re.search(r"^VIAS (\d+) ;\n", text, re.M)
    if vias is None:
        fail("the router defined vias, and the DEF has no VIAS section to take them")
    count = int(vias.group(1)) + len(new_vias)
    text = text[:vias.start()] + f"VIAS {count} ;\n" + "".join(new_vias) + text[vias.end():]
open("5_3_eco.def", "w").write(text)
print(f"ECO route: {len(routed)} nets routed, {len(new_vias)} new via definitions")
