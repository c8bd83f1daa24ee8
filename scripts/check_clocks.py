#!/usr/bin/env python3
# Clock arrival check
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import failures, verdict  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="clocks_CORNER.txt from report_clocks.tcl, one for each corner")
parser.add_argument("--corners", default="ss,ff", help="corners that must be reported, separated by commas")
parser.add_argument("--clocks", default="clk,pclk", help="clocks that must be reported, separated by commas")
parser.add_argument("--window-pct", type=float, default=5.0, help="port register window, percent of the period")
parser.add_argument("--window-ps", type=float, default=30.0, help="port register window, ps")
parser.add_argument("--max-spread-ps", type=float, help="largest register spread of any clock, ps")
arguments = parser.parse_args()

# Read the reports
corners = {}
for path in arguments.reports:
    if not os.path.isfile(path):
        verdict("report", False, f"{path} does not exist")
        continue
    corner = None
    clocks = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner":
                corner = fields[1]
            elif fields[0] == "selftest":
                print(f"{path}: self-test input, {' '.join(fields[1:])}")
            elif fields[0] == "clock":
                values = dict(zip(fields[2::2], fields[3::2]))
                clocks[fields[1]] = {key: float(value) for key, value in values.items()} | {"ports": [], "srams": []}
            elif fields[0] in ("port", "sram"):
                clocks[fields[1]][fields[0] + "s"].append((float(fields[2]), float(fields[3]), fields[4]))
    if corner is None:
        verdict("report", False, f"{path} names no corner")
        continue
    corners[corner] = clocks

# Judge each clock at each corner
# The spread limit is twice the port window unless given: a wider tree can no longer hold every register,
# port registers included, within the window of the mean.
for corner in arguments.corners.split(","):
    if corner not in corners:
        verdict(f"{corner}", False, "no report for this corner")
        continue
    for name in arguments.clocks.split(","):
        item = f"{corner} {name}"
        clock = corners[corner].get(name)
        if clock is None or not clock.get("registers"):
            verdict(item, False, "no registers reported")
            continue
        period = clock["period"]
        window = max(arguments.window_pct / 100.0 * period, arguments.window_ps)
        spread_limit = arguments.max_spread_ps if arguments.max_spread_ps is not None else 2 * window
        print(f"{item}: {int(clock['registers'])} registers, min {clock['min']:.1f}, max {clock['max']:.1f}, "
              f"mean {clock['mean']:.1f}, spread {clock['spread']:.1f} ps")
        for time, offset, pin in clock["srams"]:
            print(f"  SRAM {pin} {time:.1f} ps, {offset:+.1f} from the mean")
        verdict(f"{item} spread", clock["spread"] <= spread_limit,
                f"{clock['spread']:.1f} ps, limit {spread_limit:.1f}")

        ports = clock["ports"]
        if not ports:
            verdict(f"{item} port registers", False, "none found, so the window cannot be judged")
            continue
        worst = max(ports, key=lambda port: abs(port[1]))
        outside = [port for port in ports if abs(port[1]) > window]
        near = [port for port in ports if abs(port[1]) > arguments.window_ps]
        print(f"  {len(ports)} port registers from {min(p[1] for p in ports):+.1f} to {max(p[1] for p in ports):+.1f} ps "
              f"of the mean, {len(near)} beyond {arguments.window_ps:.0f} ps")
        for time, offset, pin in sorted(outside, key=lambda port: -abs(port[1]))[:10]:
            print(f"  outside: {pin} {offset:+.1f} ps")
        verdict(f"{item} port window", not outside,
                f"worst {worst[2]} {worst[1]:+.1f} ps, window {window:.1f} ps "
                f"({arguments.window_pct:g}% of {period:.0f} or {arguments.window_ps:g} ps), {len(outside)} outside")

sys.exit(1 if failures else 0)
