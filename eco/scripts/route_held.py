import os
import resource
import sys
import time

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_shapes

patched_path = os.environ["ECO_PATCHED_DB"]
changed_path = os.environ["ECO_CHANGED_NETS"]
work_dir = os.environ["ECO_WORK_DIR"]
bottom_layer = os.environ.get("ECO_BOTTOM_LAYER", "M2")
top_layer = os.environ.get("ECO_TOP_LAYER", "M5")
os.makedirs(work_dir, exist_ok=True)
started = time.time()


def report_step(name, since):
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    print(f"step {name}: {time.time() - since:.1f} s, peak memory {peak:.2f} GB", flush=True)
    return time.time()


with open(changed_path) as names:
    changed = {line.strip() for line in names if line.strip()}
if not changed:
    raise SystemExit(f"no changed nets in {changed_path}")

# PATCHED DEF
# The router crashes on a scratch block read from the .odb, so it gets the patched block as DEF.
since = time.time()
patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, patched_path)
def_path = os.path.join(work_dir, "patched.def")
odb.write_def(patched_db.getChip().getBlock(), def_path)
odb.dbDatabase.destroy(patched_db)
since = report_step("write_def", since)

# SCRATCH SESSION
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_path)
block = design.getBlock()
since = report_step("read_def", since)

missing = sorted(name for name in changed if block.findNet(name) is None)
if missing:
    raise SystemExit(f"changed nets not in the block: {' '.join(missing)}")

# HOLD EVERY OTHER NET
# For global routing, each net outside the list becomes special, with a copy of its wire as special
# boxes of the same layers and vias, so that the global router leaves it alone and counts its
# metal as used. Its regular wire stays, and its exact shapes are kept to compare at the end.
held_nets = []
held_shapes = 0
signatures = {}
for net in block.getNets():
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        signatures[name] = wire_shapes.wire_signature(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        for item in wire_shapes.wire_items(wire):
            if item[0] == "box":
                odb.dbSBox_create(swire, item[1], *item[2], "NONE")
            else:
                odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
            held_shapes += 1
    net.setSpecial()
    held_nets.append(net)
print(f"held nets: {len(held_nets)}, held shapes: {held_shapes}, nets to route: {len(changed)}")
since = report_step("hold", since)

# GLOBAL ROUTE
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '3')}")
design.evalTclString(f"set_routing_layers -signal {bottom_layer}-{top_layer} -clock {bottom_layer}-{top_layer}")
design.evalTclString(f"set_global_routing_layer_adjustment {bottom_layer}-{top_layer} 0.25")
congestion_report = os.path.join(work_dir, "congestion.rpt")
design.evalTclString(f"global_route -congestion_report_file {congestion_report} -verbose")

# evalTclString prints a command's error and returns, so each step is judged by what it left.
unguided = [net.getName() for net in map(block.findNet, sorted(changed))
            if net.getITermCount() + net.getBTermCount() > 1 and not net.getGuides()]
if unguided:
    raise SystemExit(f"global route left no guides on {' '.join(unguided[:8])}")
since = report_step("global_route", since)

# HELD NETS REGULAR AGAIN
# The detailed router does not weigh a new wire's corners and line ends against special wiring (a
# route that kept the held nets special left 50 corner-spacing errors on M2 and M3 that the sign-off
# routing check found). The held nets therefore go back to regular nets with their own wires and no
# guides. Every other net then has a route, so the router works in its incremental mode: it routes
# only the nets without wires, checks them against every other wire with all of the layers' rules,
# and its first passes rip up no net that was routed before.
for net in held_nets:
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
since = report_step("release", since)

# DETAILED ROUTE
# The layer range comes from set_routing_layers above, since detailed_route no longer takes one.
drc_report = os.path.join(work_dir, "drc.rpt")
if os.path.exists(drc_report):
    os.remove(drc_report)
design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1")
since = report_step("detailed_route", since)

# CHECKS
# The router ends without an error when violations remain, so they are counted from its report.
if not os.path.exists(drc_report):
    raise SystemExit(f"no DRC report at {drc_report}")
with open(drc_report) as report:
    violations = sum(1 for line in report if line.startswith("violation type:"))
print(f"routing violations: {violations}")

failures = []
layer_names = [layer.getName() for layer in block.getTech().getLayers()]
allowed = set(layer_names[layer_names.index("M1"):layer_names.index(top_layer) + 1])
for name in sorted(changed):
    net = block.findNet(name)
    layers = wire_shapes.wire_layers(net)
    opens = wire_shapes.open_terminals(net)
    print(f"net {name}: layers {' '.join(sorted(layers)) or 'none'}, open terminals {len(opens)}")
    if opens:
        failures.append(f"{name} open at {' '.join(opens[:4])}")
    if layers - allowed:
        failures.append(f"{name} uses {' '.join(sorted(layers - allowed))}")

antenna_report = os.path.join(work_dir, "antenna.rpt")
antenna_nets = int(design.evalTclString(f"check_antennas -report_file {antenna_report}") or 0)
print(f"antenna violations: {antenna_nets}")
if antenna_nets:
    failures.append(f"{antenna_nets} nets break the antenna rule (see {antenna_report})")
since = report_step("checks", since)

# Later passes of the router may rip up a routed net next to an error it cannot clear otherwise:
# every held net must keep its wire exactly. ECO_PROBE_HELD_NET names a held net whose wire is
# removed here, to see this comparison fail on a bad result.
probe = os.environ.get("ECO_PROBE_HELD_NET", "")
if probe:
    if probe not in signatures:
        raise SystemExit(f"probe net {probe} is not a held net with a wire")
    odb.dbWire_destroy(block.findNet(probe).getWire())
held_moved = sorted(name for name, signature in signatures.items()
                    if block.findNet(name).getWire() is None
                    or wire_shapes.wire_signature(block.findNet(name).getWire()) != signature)
print(f"held nets with changed wires: {len(held_moved)}")
if held_moved:
    failures.append(f"{len(held_moved)} held nets have changed wires, first {' '.join(held_moved[:8])}")

scratch_path = os.path.join(work_dir, "scratch_routed.odb")
odb.write_db(design.getDb(), scratch_path)
report_step("write_db", since)
print(f"total: {time.time() - started:.1f} s")

if violations:
    failures.append(f"{violations} routing violations (see {drc_report})")
if failures:
    raise SystemExit("route_held failed: " + "; ".join(failures))
print("route_held passed")
