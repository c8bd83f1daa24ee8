#!/usr/bin/env python3
# Scan shift simulation
import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"
SRAM_MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))
KIT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t)_(L|SL|R)$")
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
RESET_CYCLES = 4
WINDOW = 64
FLOP_DELAY = "0.01"

# Inverting scan input select of SDFH, as one primitive
SCAN_SELECT = """primitive scan_select (y, d, se, si);
  output y;
  input d, se, si;
  table
    ? 1 0 : 1;
    ? 1 1 : 0;
    0 0 ? : 1;
    1 0 ? : 0;
    0 x 0 : 1;
    1 x 1 : 0;
  endtable
endprimitive
"""

# Kit gates that it replaces
SCAN_SELECT_GATES = """
    not (SI__bar, SI);
    and (int_fwire_0, SE, SI__bar);
    not (D__bar, D);
    and (int_fwire_1, D__bar, SI__bar);
    not (SE__bar, SE);
    and (int_fwire_2, D__bar, SE__bar);
    or (int_fwire_d, int_fwire_2, int_fwire_1, int_fwire_0);
"""


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def expected_chains():
    settings = {}
    with open(ROOT / "flow" / "config.mk") as config:
        for line in config:
            match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return int(settings["SCAN_CHAINS_CORE"]) + int(settings["SCAN_CHAINS_APB"])


# Netlist reading

class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
        if modules != ["ugs"]:
            raise CheckError(f"{path} holds modules {' '.join(modules[:4])}, the flat netlist of ugs expected")
        self.statements = text.split(";")
        self.ports = {}
        self.aliases = {}
        self.instances = {}
        for index, statement in enumerate(self.statements):
            self._read(index, statement.strip())

    def _read(self, index, statement):
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement, flags=re.S)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                self.ports[match.group(4)] = (keyword, width)
            return
        if keyword in ("", "module", "endmodule", "wire", "reg", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement, flags=re.S)
            if not match:
                raise CheckError(f"cannot read: {statement[:80]}")
            self.aliases[match.group(1)] = match.group(2)
            return
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise CheckError(f"cannot read: {statement[:80]}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)))
        self.instances[match.group(2)] = {"master": match.group(1), "pins": pins, "statement": index}

    def masters(self):
        return sorted({instance["master"] for instance in self.instances.values()})

    def index_drivers(self, directions):
        self.drivers = {}
        for name, instance in self.instances.items():
            outputs = directions.get(instance["master"], {})
            for pin, net in instance["pins"].items():
                if outputs.get(pin) == "output" and net:
                    self.drivers.setdefault(net, []).append((name, pin))

    def write_with(self, path, edits):
        statements = list(self.statements)
        for name, pin, value in edits:
            index = self.instances[name]["statement"]
            statement, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+|[^()\s]*)\s*\)", f".{pin}({value})", statements[index])
            if count != 1:
                raise CheckError(f"cannot tie {name}/{pin}")
            statements[index] = statement
        Path(path).write_text(";".join(statements))


# Cell models

def kit_name(master):
    match = KIT_SUFFIX.match(master)
    return f"{match.group(1)}_R" if match else None


def read_kit(folder):
    modules, primitives = {}, {}
    # Skip the stand-in flops written for Verilator
    for path in sorted(Path(folder).glob("*.v")):
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, flags=re.S | re.M):
            modules.setdefault(match.group(1), (match.group(2) or "", match.group(3)))
    return modules, primitives


def pin_directions(body):
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
        for name in names.split(","):
            directions[name.strip()] = kind
    return directions


def sram_directions(path):
    text = Path(path).read_text()
    match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    ports = re.findall(r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2))
    return match.group(1), {name: kind for kind, name in ports}


def cell_model(name, ports, body):
    # Keep the function and drop the timing checks, whose delayed copies of the inputs become the inputs
    function = body.split("// Timing")[0]
    port_names = {port.strip() for port in ports.split(",") if port.strip()}
    lines = []
    for line in function.splitlines():
        declared = re.match(r"^\s*wire\s+(.*);\s*$", line)
        if declared:
            names = [item.strip() for item in declared.group(1).split(",")]
            if all(item.startswith("delayed_") and item[8:] in port_names for item in names):
                continue
        lines.append(re.sub(r"\bdelayed_(\w+)", r"\1", line))
    function = "\n".join(lines)

    if not name.startswith(("DFF", "SDF")):
        return function

    # Delay the flop outputs by one time step
    # The clock tree has no delay here, so a flop on a short branch would otherwise race one on a long branch.
    function, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({FLOP_DELAY}) (\1,", function)
    if count != 1:
        raise CheckError(f"no output buffer found in the model of {name}")

    # Trim the flop models for speed
    # The clock-unknown detector is left out because the testbench never drives an unknown clock, and the seven
    # gates of the scan input select become one primitive with the same handling of unknowns.
    function, count = re.subn(r"^\s*altos_\w+_err\s*\(xcr_0,[^;]*;\s*$\n?", "", function, flags=re.M)
    function = function.replace(", xcr_0);", ", 1'b0);")
    if count != 1 or "xcr_0)" in function:
        raise CheckError(f"unexpected clock check in the model of {name}")
    if name.startswith("SDF"):
        gates = re.compile(r"\s*".join(map(re.escape, SCAN_SELECT_GATES.split())))
        function, count = gates.subn("scan_select (int_fwire_d, D, SE, SI);", function)
        if count != 1:
            raise CheckError(f"unexpected scan input select in the model of {name}")
    return function


def write_models(netlist, kit_folder, path):
    modules, primitives = read_kit(kit_folder)
    directions, missing, text = {}, [], ["`timescale 1ns/10ps", ""]
    text += [primitives[name] + "\n" for name in sorted(primitives)] + [SCAN_SELECT]
    srams = dict(sram_directions(model) for model in SRAM_MODELS)
    for master in netlist.masters():
        if master in srams:
            directions[master] = srams[master]
            continue
        source = kit_name(master)
        if source not in modules:
            missing.append(master)
            continue
        ports, body = modules[source]
        directions[master] = pin_directions(body)
        header = f"module {master} ({ports.strip()});" if ports.strip() else f"module {master};"
        text += [header, cell_model(master, ports, body), "endmodule", ""]
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    Path(path).write_text("\n".join(text))
    return directions


# Chain tracing

def trace_chain(netlist, index):
    # Walk back from scan_out through buffers, inverters, scan flops and scan muxes to scan_in
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    stages, inversions, seen = [], 0, set()
    while net != start:
        if net in seen:
            raise CheckError(f"loop at net {net}")
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if re.fullmatch(r"\d*'[bh][0-9a-fxz]+", net):
            raise CheckError(f"tied to {net} ahead of {stages[-1] if stages else 'scan_out'}")
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        name, pin = drivers[0]
        instance = netlist.instances[name]
        master = instance["master"]
        if master.startswith(BUFFERS) or master.startswith(INVERTERS):
            inversions += master.startswith(INVERTERS)
            net = instance["pins"].get("A", "")
        elif master.startswith("SDFH") and pin == "QN":
            stages.append(name)
            inversions += 1
            net = instance["pins"].get("SI", "")
        elif master.startswith("DFFASRHQN") and pin == "QN":
            stages.append(name)
            inversions += 1
            mux = netlist.drivers.get(instance["pins"].get("D", ""), [])
            if len(mux) != 1 or not netlist.instances[mux[0][0]]["master"].startswith("AO22"):
                raise CheckError(f"{name} has no scan mux on D")
            net = netlist.instances[mux[0][0]]["pins"].get("A2", "")
        else:
            raise CheckError(f"chain runs into {master} {name} pin {pin}")
        if not net:
            raise CheckError(f"{name} has no scan input net")
    stages.reverse()
    return {"stages": stages, "length": len(stages), "inverted": inversions % 2}


def clock_source(netlist, name):
    # Walk back from a flop's clock pin through clock buffers and gates to a port
    net = netlist.instances[name]["pins"].get("CLK", "")
    for _ in range(64):
        if net in netlist.ports:
            return net
        net = netlist.aliases.get(net, net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance = netlist.instances[drivers[0][0]]
        net = instance["pins"].get("CLK", instance["pins"].get("A", ""))
    return None


# Pattern and comparison

def prbs15(seed, count):
    state, bits = seed, []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def latency(pattern, observed, cycles):
    # Find the first delay and polarity at which the whole remaining stream comes out
    for delay in range(0, cycles - WINDOW + 1):
        for inverted in (0, 1):
            if all(observed[cycle] == str(pattern[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                return delay, inverted
    return None, None


# Check

def simulate(netlist, models, chains, cycles, out, timeout):
    # Hold each pattern bit for two shift cycles
    # Like the usual 0011 flush pattern, this still shows a missing or extra stage at every change of the pattern,
    # and it halves the toggling of the functional logic, which takes most of the simulation time.
    streams = [prbs15(1 + 3001 * chain, (cycles + 1) // 2) for chain in range(chains)]
    patterns = [[stream[cycle // 2] for cycle in range(cycles)] for stream in streams]
    pattern_file = out / "scan_pattern.txt"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Compile
    binary = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.CYCLES={cycles}",
               f"-Pscan_shift_tb.RESET_CYCLES={RESET_CYCLES}",
               str(models), str(netlist.path), *map(str, SRAM_MODELS), str(TESTBENCH)]
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    say(f"compiling {netlist.path} with {version[0] if version else 'iverilog'}")
    started = time.time()
    with open(out / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not binary.exists():
        print((out / "compile.log").read_text()[-3000:])
        raise CheckError(f"iverilog exited with {result.returncode}, see {out}/compile.log")
    say(f"compiled in {time.time() - started:.0f} s")

    # Simulate
    trace_file = out / "scan_out.txt"
    if trace_file.exists():
        trace_file.unlink()
    started = time.time()
    say(f"simulating {cycles} shift cycles")
    process = subprocess.Popen(["vvp", "-n", str(binary), f"+pattern={pattern_file}", f"+trace={trace_file}"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    with open(out / "simulate.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
    process.wait()
    watchdog.cancel()
    if process.returncode < 0:
        raise CheckError(f"simulation stopped after {time.time() - started:.0f} s, the limit is {timeout} s")
    log_text = (out / "simulate.log").read_text()
    if process.returncode != 0 or "scan_shift_tb: done" not in log_text or not trace_file.exists():
        raise CheckError(f"simulation did not finish, see {out}/simulate.log")
    say(f"simulated in {time.time() - started:.0f} s")

    rows = trace_file.read_text().split()
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise CheckError(f"{trace_file} holds {len(rows)} rows, {cycles} expected")
    observed = [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]
    return patterns, observed


def show(value):
    return "-" if value is None else str(value)


def check(netlist_path, out, kit_folder, chains, timeout):
    started = time.time()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    for path in [TESTBENCH, *SRAM_MODELS, Path(netlist_path)]:
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")
    if not Path(kit_folder).is_dir():
        raise CheckError(f"cell models not found at {kit_folder}")

    # Read the netlist and write its cell models
    say(f"reading {netlist_path}")
    netlist = Netlist(netlist_path)
    for port in ("scan_in", "scan_out"):
        width = netlist.ports.get(port, (None, 0))[1]
        if width != chains:
            raise CheckError(f"port {port} is {width} bits wide, {chains} chains expected")
    models = out / "cells.v"
    directions = write_models(netlist, kit_folder, models)
    netlist.index_drivers(directions)
    say(f"{len(netlist.instances)} instances of {len(netlist.masters())} masters, models in {models}")

    # Trace every chain in the netlist
    traces = {}
    for chain in range(chains):
        try:
            traces[chain] = trace_chain(netlist, chain)
            clocks = {clock_source(netlist, stage) for stage in traces[chain]["stages"]}
            traces[chain]["clock"] = "/".join(sorted(str(clock) for clock in clocks))
            say(f"chain {chain}: {traces[chain]['length']} cells on {traces[chain]['clock']}, "
                f"{'inverting' if traces[chain]['inverted'] else 'non-inverting'}")
        except CheckError as error:
            traces[chain] = {"error": str(error)}
            say(f"chain {chain}: trace failed, {error}")
    # Shift twice the longest chain and a margin, so the stream that comes out is longer than any chain
    lengths = [trace["length"] for trace in traces.values() if "length" in trace]
    cycles = 2 * max(lengths + [WINDOW]) + WINDOW

    # Shift the pattern through and compare
    patterns, observed = simulate(netlist, models, chains, cycles, out, timeout)
    results = []
    for chain in range(chains):
        trace = traces[chain]
        delay, inverted = latency(patterns[chain], observed[chain], cycles)
        row = {"chain": chain, "clock": trace.get("clock", "-"), "length": trace.get("length"),
               "inverted": trace.get("inverted"), "latency": delay}
        flush = trace.get("length", delay if delay is not None else max(lengths + [0]))
        compared = range(flush, cycles)
        row["compared"] = len(compared)
        row["unknown"] = sum(observed[chain][cycle] not in "01" for cycle in compared)
        if "length" in trace:
            row["mismatches"] = sum(observed[chain][cycle] != str(patterns[chain][cycle - flush] ^ trace["inverted"])
                                    for cycle in compared)
        else:
            row["mismatches"] = None
        reasons = []
        if "error" in trace:
            reasons.append(f"trace: {trace['error']}")
        if "/" in row["clock"] or row["clock"] == "None":
            reasons.append(f"scan clock {row['clock']}")
        if row["unknown"]:
            reasons.append(f"{row['unknown']} unknown bits after the flush")
        if row["mismatches"]:
            reasons.append(f"{row['mismatches']} of {row['compared']} bits wrong")
        if delay is None:
            reasons.append("the pattern never came out")
        elif "length" in trace and (delay, inverted) != (trace["length"], trace["inverted"]):
            reasons.append(f"pattern came out after {delay} cycles, {'inverted' if inverted else 'true'}")
        row["reasons"] = reasons
        results.append(row)

    # Report
    lines = [f"Scan shift simulation of {netlist_path}",
             f"{cycles} shift cycles with scan_en high after {RESET_CYCLES} reset and {RESET_CYCLES} released cycles",
             "PRBS-15 pattern per chain, each bit held for two cycles",
             "",
             f"{'chain':>5} {'clock':>6} {'length':>6} {'inverting':>9} {'latency':>7} {'compared':>8} "
             f"{'wrong':>5} {'X':>4}  result"]
    for row in results:
        inverting = "-" if row["inverted"] is None else ("yes" if row["inverted"] else "no")
        verdict = "FAIL" if row["reasons"] else "PASS"
        lines.append(f"{row['chain']:>5} {row['clock']:>6} {show(row['length']):>6} {inverting:>9} "
                     f"{show(row['latency']):>7} {row['compared']:>8} {show(row['mismatches']):>5} "
                     f"{row['unknown']:>4}  {verdict}")
    failed = [row for row in results if row["reasons"]]
    lines.append("")
    for row in failed:
        lines.append(f"chain {row['chain']} FAIL: {'; '.join(row['reasons'])}")
    lines.append(f"{'FAIL' if failed else 'PASS'}: {chains - len(failed)} of {chains} chains shift "
                 f"({time.time() - started:.0f} s)")
    report = "\n".join(lines) + "\n"
    (out / "scan_shift.rpt").write_text(report)
    print(report, end="", flush=True)
    return [row["chain"] for row in failed]


def selftest(netlist_path, out, kit_folder, chains, timeout):
    # Break two chains in a copy: one scan input tied low, and one scan enable tied low
    # The tied scan enable leaves the chain whole in the netlist, so only the simulation can find it.
    say("reading the netlist to pick the stages to break")
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path)
    directions = write_models(netlist, kit_folder, out / "cells.v")
    netlist.index_drivers(directions)
    edits, broken = [], []
    for chain, pin in ((chains // 2, "SI"), (chains - 1, "SE")):
        stages = [stage for stage in trace_chain(netlist, chain)["stages"]
                  if netlist.instances[stage]["master"].startswith("SDFH")]
        stage = stages[len(stages) // 2]
        edits.append((stage, pin, "1'b0"))
        broken.append(chain)
        say(f"chain {chain}: {pin} of {stage} tied low")
    copy = out / "broken.v"
    netlist.write_with(copy, edits)

    failed = check(copy, out, kit_folder, chains, timeout)
    if failed != broken:
        raise CheckError(f"self-test, the check failed chains {failed} on the broken copy, chains {broken} expected")
    say(f"PASS: self-test, the check failed exactly the broken chains {broken}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist of ugs")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--selftest", action="store_true", help="check a copy with two chains broken, which must fail")
    parser.add_argument("--chains", type=int, default=None, help="expected chain count (default from the flow settings)")
    parser.add_argument("--cells", default=None, help="kit cell models (default $FLOW_HOME/platforms/asap7/verilog/stdcell)")
    parser.add_argument("--timeout", type=int, default=900, help="compile and simulation limit in seconds")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_folder = arguments.cells or f"{flow_home}/platforms/asap7/verilog/stdcell"
    try:
        chains = arguments.chains or expected_chains()
        if arguments.selftest:
            selftest(arguments.netlist, out / "selftest", kit_folder, chains, arguments.timeout)
            return 0
        failed = check(arguments.netlist, out, kit_folder, chains, arguments.timeout)
        return 1 if failed else 0
    except (CheckError, OSError, subprocess.SubprocessError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
