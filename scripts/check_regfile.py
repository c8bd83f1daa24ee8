#!/usr/bin/env python3
# Register file area and read-port slack check
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import failures, verdict  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="regfile_CORNER.txt from report_regfile_corner.tcl, or 3_place_regfile.txt")
parser.add_argument("--read-ports", type=int, default=9, help="read ports that must be reported")
parser.add_argument("--max-fill", type=float, default=float(os.environ.get("REGFILE_DENSITY", "0.45")),
                    help="largest share of the fence that the register file cells may take")
parser.add_argument("--max-area-um2", type=float, help="largest register file area, in place of the fence fill")
arguments = parser.parse_args()

for path in arguments.reports:
    if not os.path.isfile(path):
        verdict(path, False, "report does not exist")
        continue
    with open(path) as report:
        text = report.read()
    corner = re.search(r"^corner (\S+)", text, re.M)
    item = corner.group(1) if corner else path

    # Judge the area against the fence
    # The fence was sized for the register file at REGFILE_DENSITY, which bounds the cells unless a limit is given.
    area = re.search(r"^register file cells (\d+), area ([\d.]+) um2", text, re.M)
    fence = re.search(r"^fence area ([\d.]+) um2", text, re.M)
    if arguments.max_area_um2 is not None:
        limit, basis = arguments.max_area_um2, "given"
    elif fence:
        limit = arguments.max_fill * float(fence.group(1))
        basis = f"{100 * arguments.max_fill:.0f}% of the {float(fence.group(1)):.1f} um2 fence"
    else:
        limit, basis = None, ""
    if not area:
        verdict(f"{item} area", False, f"{path} has no register file area line")
    elif limit is None:
        verdict(f"{item} area", False, f"{path} names no fence area; give --max-area-um2")
    else:
        value = float(area.group(2))
        verdict(f"{item} area", value <= limit,
                f"{area.group(1)} cells, {value:.1f} um2, limit {limit:.1f} um2 ({basis})")

    # Judge the setup slack of every read port
    ports = {}
    for match in re.finditer(r"^(\d+)\s+\d+ lane input pins\s+(\S+)\s+(\S+)", text, re.M):
        ports[int(match.group(1))] = (float(match.group(2)), match.group(3))
    missing = [port for port in range(arguments.read_ports) if port not in ports]
    if missing:
        verdict(f"{item} read ports", False, f"ports {missing} not reported in {path}")
        continue
    negative = {port: entry for port, entry in ports.items() if entry[0] < 0}
    worst = min(ports, key=lambda port: ports[port][0])
    for port, (slack, endpoint) in sorted(negative.items()):
        print(f"  port {port}: {slack:.1f} ps at {endpoint}")
    verdict(f"{item} read ports", not negative,
            f"{len(ports)} ports, worst port {worst} at {ports[worst][0]:.1f} ps, {len(negative)} negative")

sys.exit(1 if failures else 0)
