# Threshold voltage mix check
import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="placed or later database")
parser.add_argument("--max-slvt-pct", type=float, default=28.0, help="largest SLVT share of the logic cells")
parser.add_argument("--swap-to-slvt-pct", type=float, default=0.0,
                    help="self-test: first swap this share of the LVT logic cells to SLVT, in memory")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    print(f"FAIL vt: {arguments.database} does not exist")
    sys.exit(1)
print(f"reading {arguments.database}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
if block is None:
    print(f"FAIL vt: {arguments.database} holds no block")
    sys.exit(1)

# Sort the standard cells by flavour
# Taps, fill and decaps carry no logic and stay out of the count.
physical_only = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
logic = []
physical = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in physical_only:
        physical += 1
    else:
        logic.append(inst)

# Swap LVT cells to their SLVT twins for the self-test
if arguments.swap_to_slvt_pct > 0:
    lvt = [inst for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_L")]
    wanted = int(len(logic) * arguments.swap_to_slvt_pct / 100.0)
    swapped = 0
    for inst in lvt:
        if swapped >= wanted:
            break
        twin = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"self-test: swapped {swapped} of {len(lvt)} LVT logic cells to SLVT in memory", flush=True)

counts = {"LVT": 0, "SLVT": 0, "other": 0}
others = {}
for inst in logic:
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_SL"):
        counts["SLVT"] += 1
    elif name.endswith("_ASAP7_75t_L"):
        counts["LVT"] += 1
    else:
        counts["other"] += 1
        others[name] = others.get(name, 0) + 1

# Report and judge
total = len(logic)
share = 100.0 * counts["SLVT"] / total if total else 0.0
print(f"logic cells {total}: LVT {counts['LVT']}, SLVT {counts['SLVT']}, other {counts['other']}")
print(f"physical-only cells left out {physical}")
for name, count in sorted(others.items()):
    print(f"  other: {name} {count}")
failures = []
if total == 0:
    failures.append("the database holds no logic cells")
if counts["other"]:
    failures.append(f"{counts['other']} logic cells are neither LVT nor SLVT")
if share > arguments.max_slvt_pct:
    failures.append(f"SLVT {share:.2f}% is above the limit of {arguments.max_slvt_pct:.2f}%")
if failures:
    for failure in failures:
        print(f"FAIL vt: {failure}")
    sys.exit(1)
print(f"PASS vt: SLVT {share:.2f}% of logic cells, limit {arguments.max_slvt_pct:.2f}%")
