#!/usr/bin/env python3
# Hand-off view check
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
CLOCK_PORTS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
POWER = ("VDD", "VSS")
failures = []


def verdict(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def note(text):
    print(f"  note: {text}", flush=True)


def progress(text):
    print(f"check_views: {text}", flush=True)


def ranges(names):
    """Shorten bit names into bus ranges: a[3] a[2] a[1] b -> a[3:1], b."""
    groups = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if groups and groups[-1][0] == base and index is not None and groups[-1][2] is not None \
                and abs(index - groups[-1][2]) == 1 and (groups[-1][3] in (0, index - groups[-1][2])):
            groups[-1] = (base, groups[-1][1], index, index - groups[-1][2])
        else:
            groups.append((base, index, index, 0))
    text = []
    for base, first, last, _ in groups:
        if first is None:
            text.append(base)
        elif first == last:
            text.append(f"{base}[{first}]")
        else:
            text.append(f"{base}[{first}:{last}]")
    return ", ".join(text) if text else "none"


def bit_sort(names):
    def key(name):
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        return (match.group(1), -int(match.group(2))) if match else (name, 0)
    return sorted(names, key=key)


# Liberty reader
# A group is a dict of its type, args, simple attributes, complex attributes and groups. A simple attribute ends at
# ';' or at the end of its line, since the timing model writer leaves the ';' off the cell's area.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    with open(path) as file:
        tokens = list(liberty_tokens(file.read()))
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = {"type": kind, "args": args, "attrs": {}, "complex": [], "groups": []}
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in ("\n", ";"):
                continue
            if token == "}":
                return group
            name = token
            while tokens[position] == "\n":
                position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                group["attrs"][name] = " ".join(v.strip('"') for v in value)
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group["groups"].append(parse_group(name, args))
                else:
                    group["complex"].append((name, args))
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        if kind != "file":
            raise ValueError(f"{path}: group {kind}({', '.join(args)}) is not closed")
        return group

    top = parse_group("file", [])
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def table(group):
    index = [float(v) for arg in next((a for n, a in group["complex"] if n == "index_1"), []) for v in arg.split(",")]
    values = [float(v) for arg in next((a for n, a in group["complex"] if n == "values"), []) for v in arg.split(",")]
    return index, values


def liberty_cell(library, path):
    """Pins of cell ugs: {bit: {"direction", "clock", "arcs": [(related, type, {table: (index, values)})]}}."""
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == ["ugs"]]
    if len(cells) != 1:
        return None
    cell = cells[0]
    types = {group["args"][0]: group["attrs"] for group in library["groups"] if group["type"] == "type"}
    pins = {}

    def add_pin(group, inherited):
        name = group["args"][0]
        attrs = dict(inherited)
        attrs.update(group["attrs"])
        arcs = []
        for timing in (g for g in group["groups"] if g["type"] == "timing"):
            tables = {g["type"]: table(g) for g in timing["groups"]}
            arcs.append((timing["attrs"].get("related_pin", ""), timing["attrs"].get("timing_type", "combinational"),
                         tables))
        pins[name] = {"direction": attrs.get("direction", ""), "clock": attrs.get("clock", "false") == "true",
                      "arcs": arcs}

    for group in cell["groups"]:
        if group["type"] == "pin":
            add_pin(group, {})
        elif group["type"] == "bus":
            bits = [g for g in group["groups"] if g["type"] == "pin"]
            inherited = {key: value for key, value in group["attrs"].items() if key in ("direction", "clock")}
            for bit in bits:
                add_pin(bit, inherited)
            if not bits:
                bus_type = types.get(group["attrs"].get("bus_type", ""), {})
                first, last = int(bus_type.get("bit_from", 0)), int(bus_type.get("bit_to", 0))
                step = -1 if first > last else 1
                for index in range(first, last + step, step):
                    add_pin({"args": [f"{group['args'][0]}[{index}]"], "attrs": {}, "groups": []}, inherited)
    return {"pins": pins, "area": cell["attrs"].get("area"), "library": library["args"][0] if library["args"] else "",
            "attrs": library["attrs"]}


# LEF reader: the macros, their class, size and pins
def parse_lef(path):
    macros = {}
    macro = pin = None
    in_port = False
    with open(path) as file:
        for line in file:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                macro = macros.setdefault(fields[1], {"class": None, "size": None, "pins": {}})
                macro_name = fields[1]
            elif macro is None:
                continue
            elif pin is not None:
                if keyword == "PORT":
                    in_port = True
                elif keyword == "END" and len(fields) == 1:
                    in_port = False
                elif keyword == "END" and fields[1] == pin_name:
                    pin = None
                elif keyword == "DIRECTION":
                    pin["direction"] = fields[1]
                elif keyword == "USE":
                    pin["use"] = fields[1]
                elif keyword in ("RECT", "POLYGON") and in_port:
                    pin["shapes"] += 1
            elif keyword == "PIN":
                pin_name = fields[1]
                pin = macro["pins"].setdefault(pin_name, {"direction": None, "use": "SIGNAL", "shapes": 0})
            elif keyword == "CLASS":
                macro["class"] = fields[1]
            elif keyword == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "END" and len(fields) > 1 and fields[1] == macro_name:
                macro = None
    return macros


# Netlist reader: the port list of module ugs and the body after its declarations
def parse_netlist(path):
    with open(path) as file:
        text = file.read()
    header = re.search(r"\bmodule\s+ugs\s*\(([^;]*)\)\s*;", text)
    if header is None:
        raise ValueError(f"{path}: no module ugs header")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    position = header.end()
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    while True:
        match = declaration.match(text, position)
        if match is None:
            break
        direction, first, last, names = match.groups()
        for name in (n.strip() for n in names.split(",")):
            if first is None:
                ports[name] = (direction, [name])
            else:
                first_index, last_index = int(first), int(last)
                step = -1 if first_index > last_index else 1
                ports[name] = (direction, [f"{name}[{i}]" for i in range(first_index, last_index + step, step)])
        position = match.end()
    undeclared = [name for name in listed if name not in ports]
    unlisted = [name for name in ports if name not in listed]
    if undeclared or unlisted:
        raise ValueError(f"{path}: ports listed but not declared {undeclared}, declared but not listed {unlisted}")
    bits = {bit: direction for direction, names in ports.values() for bit in names}
    return bits, ports, references(text[position:], ports)


def references(body, ports):
    """The port bits that the netlist body names, bit by bit, as a whole bus or in a part select."""
    named = set()
    pattern = re.compile(r"(?<![\w$\\.])(" + "|".join(re.escape(name) for name in ports) +
                         r")(?![\w$])\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?")
    for name, first, last in pattern.findall(body):
        bits = ports[name][1]
        if not first:
            named.update(bits)
        else:
            low, high = sorted((int(first), int(last or first)))
            named.update(f"{name}[{index}]" for index in range(low, high + 1) if f"{name}[{index}]" in bits)
    return named


# SDC reader: clocks, port delays, false paths and constants of a hand-off SDC
def sdc_ports(text, bits):
    found = []
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", text):
        for pattern in (braced or bare).split():
            expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
            found += [bit for bit in bits if re.fullmatch(expression, bit)]
    return found


def parse_sdc(path, bits):
    with open(path) as file:
        commands = [line.strip() for line in file.read().replace("\\\n", " ").split("\n")]
    sdc = {"clocks": {}, "input": {}, "output": {}, "false": {}, "constant": set(), "max_delay": set()}
    for command in commands:
        fields = command.split()
        if not fields:
            continue
        if fields[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", command).group(1)
            for port in sdc_ports(command, bits):
                sdc["clocks"][name] = port
        elif fields[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^}\]\s]+)\}?\]|(\S+))", command)
            clock = clock.group(1) or clock.group(2)
            sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
            table_name = "input" if fields[0] == "set_input_delay" else "output"
            for port in sdc_ports(command, bits):
                for side in sides:
                    sdc[table_name].setdefault(port, {}).setdefault(side, set()).add(clock)
        elif fields[0] == "set_false_path":
            sides = [side for side in ("setup", "hold") if f"-{side}" in fields] or ["setup", "hold"]
            sections = dict(re.findall(r"-(from|to|through)\s+(.*?)(?=\s-(?:from|to|through)\s|$)", command))
            for key in ("from", "to"):
                if key in sections and (("to" if key == "from" else "from") not in sections) \
                        and "through" not in sections:
                    for port in sdc_ports(sections[key], bits):
                        sdc["false"].setdefault(port, set()).update(sides)
        elif fields[0] == "set_case_analysis":
            sdc["constant"].update(sdc_ports(command, bits))
        elif fields[0] == "set_max_delay":
            sections = dict(re.findall(r"-(from|to|through)\s+(.*?)(?=\s-(?:from|to|through)\s|$)", command))
            for key in ("from", "to"):
                sdc["max_delay"].update(sdc_ports(sections.get(key, ""), bits))
    return sdc


# Check the LEF against the netlist and the Liberty area
def check_lef(views, bits, ss_area):
    path = os.path.join(views, "ugs.lef")
    macros = parse_lef(path)
    macro = macros.get("ugs")
    if macro is None:
        verdict("1 lef macro", False, f"no MACRO ugs in {path} (macros: {', '.join(macros) or 'none'})")
        return
    size = macro["size"]
    good = macro["class"] == "BLOCK" and size is not None and size[0] > 0 and size[1] > 0
    size_text = f"{size[0]:.3f} x {size[1]:.3f} um" if size else "no SIZE"
    verdict("1 lef macro", good, f"MACRO ugs, CLASS {macro['class']}, SIZE {size_text}")

    # Compare the outline with the Liberty area
    if size is not None and ss_area is not None:
        outline = size[0] * size[1]
        verdict("1 lef area", abs(outline - ss_area) <= 1e-4 * outline,
                f"LEF outline {outline:.3f} um2, ugs_ss.lib area {ss_area:.3f} um2 ({100 * ss_area / outline:.1f}%"
                f" of the outline)")
    elif size is not None:
        note(f"ugs_ss.lib gives no area; the LEF outline is {size[0] * size[1]:.3f} um2")

    # Match the signal pins to the netlist ports
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [bit for bit in bits if bit not in signals]
    wrong = [f"{bit} ({signals[bit]['direction']}, netlist {bits[bit]})" for bit in bits
             if bit in signals and (signals[bit]["direction"] or "").lower() != bits[bit]]
    extra = [name for name in signals if name not in bits]
    bare = [name for name, pin in macro["pins"].items() if pin["shapes"] == 0]
    detail = f"{len(bits)} netlist ports, {len(signals)} LEF signal pins; missing {ranges(bit_sort(missing))};" \
             f" direction differs {', '.join(wrong) or 'none'}; extra {ranges(bit_sort(extra))};" \
             f" without shapes {ranges(bit_sort(bare))}"
    verdict("1 lef pins", not (missing or wrong or extra or bare), detail)

    # Check the supply pins
    supplies = {name: macro["pins"].get(name, {}).get("use") for name in POWER}
    verdict("1 lef power", supplies == {"VDD": "POWER", "VSS": "GROUND"},
            ", ".join(f"{name} USE {use or 'missing'}" for name, use in supplies.items()))


# Check the SPEF header against the netlist: the design name and the ports, up to the first net
def check_spef(views, bits):
    path = os.path.join(views, "ugs.spef")
    design, section, names, ports = None, None, {}, {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*D_NET":
                break
            if re.fullmatch(r"\*[A-Z_]+", fields[0]):
                section = fields[0]
                if section == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
            elif section == "*NAME_MAP" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "*PORTS":
                ports[names.get(fields[0], fields[0]).replace("\\", "")] = fields[1]
    directions = {"I": "input", "O": "output", "B": "inout"}
    missing = [bit for bit in bits if bit not in ports]
    wrong = [f"{bit} ({ports[bit]}, netlist {bits[bit]})" for bit in bits
             if bit in ports and directions.get(ports[bit]) != bits[bit]]
    extra = [name for name in ports if name not in bits]
    verdict("1 spef ports", design == "ugs" and not (missing or wrong or extra),
            f"*DESIGN {design}, {len(ports)} ports; missing {ranges(bit_sort(missing))}; direction differs"
            f" {', '.join(wrong) or 'none'}; extra {ranges(bit_sort(extra))}")


# Check one Liberty model against the netlist and the SDC
def check_liberty(corner, model, bits, sdc, named):
    item = f"2 {corner}"
    pins = model["pins"]

    # Match the pins to the netlist ports
    missing = [bit for bit in bits if bit not in pins]
    wrong = [f"{bit} ({pins[bit]['direction']}, netlist {bits[bit]})" for bit in bits
             if bit in pins and pins[bit]["direction"] != bits[bit]]
    extra = [name for name in pins if name not in bits and name not in POWER]
    power = [f"{name} ({pins[name]['direction']})" for name in POWER if name in pins]
    verdict(f"{item} pins", not (missing or wrong or extra),
            f"library {model['library']}, {len(pins)} bit pins for {len(bits)} netlist ports; missing"
            f" {ranges(bit_sort(missing))}; direction differs {', '.join(wrong) or 'none'};"
            f" extra {ranges(bit_sort(extra))}")
    if power:
        note(f"the model declares the supplies as signal pins: {', '.join(power)}; the LEF has them as POWER and"
             f" GROUND and the netlist has no such ports")

    # Check the clock pins
    clocks = {name: pins.get(name, {}).get("clock", False) for name in CLOCK_PORTS}
    verdict(f"{item} clocks", all(clocks.values()),
            ", ".join(f"{name} {'clock' if is_clock else 'not a clock'}" for name, is_clock in clocks.items()))

    def arcs(pin, kinds, related=None):
        return [arc for arc in pins.get(pin, {}).get("arcs", []) if arc[1] in kinds and (related is None or
                                                                                       arc[0] == related)]

    # Check the input arcs against the clocks that the SDC times each input against
    inputs = [bit for bit, direction in bits.items() if direction == "input" and bit not in CLOCK_PORTS]
    lacking, unloaded, untimed = [], [], []
    timed = 0
    for bit in inputs:
        if bit in sdc["constant"] or sdc["false"].get(bit, set()) >= {"setup", "hold"} or bit not in sdc["input"]:
            untimed.append(bit)
            continue
        setup_kinds = {"setup_rising", "setup_falling"} | ({"recovery_rising", "recovery_falling"}
                                                           if bit in RESETS else set())
        hold_kinds = {"hold_rising", "hold_falling"} | ({"removal_rising", "removal_falling"}
                                                        if bit in RESETS else set())
        absent = []
        for side, kinds in (("max", setup_kinds), ("min", hold_kinds)):
            if ("setup" if side == "max" else "hold") in sdc["false"].get(bit, set()):
                continue
            for clock in sdc["input"][bit].get(side, set()):
                if not arcs(bit, kinds, sdc["clocks"].get(clock)):
                    absent.append(f"{'setup' if side == 'max' else 'hold'} to {clock}")
        timed += 1
        if absent and bit not in named:
            unloaded.append(bit)
        elif absent:
            lacking.append(f"{bit} ({', '.join(absent)})")
    verdict(f"{item} input arcs", not lacking,
            f"{timed} inputs timed against a clock by the SDC; lacking setup or hold arcs:"
            f" {', '.join(lacking) or 'none'}")
    if unloaded:
        note(f"no arcs, and no load in the netlist, so nothing to time: {ranges(bit_sort(unloaded))}")

    # Check the output arcs
    outputs = [bit for bit, direction in bits.items() if direction == "output"]
    lacking, excused = [], []
    for bit in outputs:
        clocks_out = set().union(*sdc["output"].get(bit, {}).values()) if bit in sdc["output"] else set()
        wanted = [sdc["clocks"].get(clock) for clock in clocks_out] or [None]
        absent = [related or "any clock" for related in wanted if not arcs(bit, {"rising_edge"}, related)]
        if absent and sdc["false"].get(bit, set()) >= {"setup", "hold"}:
            excused.append(bit)
        elif absent:
            lacking.append(f"{bit} (from {', '.join(absent)})")
    verdict(f"{item} output arcs", not lacking,
            f"{len(outputs)} outputs; lacking a rising-edge clock-to-output arc: {', '.join(lacking) or 'none'}")
    if excused:
        note(f"outputs false-pathed by the SDC without a clock-to-output arc: {ranges(bit_sort(excused))}")

    # Report what the model carries at the ports that the SDC leaves untimed
    carried = {}
    for bit in bit_sort(untimed):
        kinds = sorted({f"{arc[1]} to {arc[0]}" for arc in pins.get(bit, {}).get("arcs", [])})
        reason = "constant in the SDC" if bit in sdc["constant"] else \
            "false path in the SDC" if bit in sdc["false"] else \
            "set_max_delay only in the SDC" if bit in sdc["max_delay"] else "no input delay in the SDC"
        carried.setdefault((reason, ", ".join(kinds) or "no arc"), []).append(bit)
    for (reason, kinds), names in carried.items():
        note(f"{ranges(names)} ({reason}): {kinds}")
    false_outputs = [bit for bit in outputs if bit in sdc["false"] and bit not in excused]
    if false_outputs:
        note(f"{ranges(bit_sort(false_outputs))} (false path in the SDC): carry rising-edge clock-to-output arcs"
             f" all the same")


# Compare the FF model's clock-to-output delays with the SS model's
def check_corners(ss, ff):
    compared, entries, faults = 0, 0, []
    ratios = []
    for name, pin in ss["pins"].items():
        for related, kind, tables in pin["arcs"]:
            if kind != "rising_edge":
                continue
            match = [arc for arc in ff["pins"].get(name, {}).get("arcs", []) if arc[:2] == (related, kind)]
            if not match:
                faults.append(f"{name} from {related}: no FF arc")
                continue
            compared += 1
            for delay in ("cell_rise", "cell_fall"):
                ss_index, ss_values = tables.get(delay, ([], []))
                ff_index, ff_values = match[0][2].get(delay, ([], []))
                if not ss_values or ss_index != ff_index or len(ss_values) != len(ff_values):
                    faults.append(f"{name} {delay}: tables differ in shape")
                    continue
                entries += len(ss_values)
                ratios += [f / s for f, s in zip(ff_values, ss_values)]
                if any(f >= s for f, s in zip(ff_values, ss_values)):
                    faults.append(f"{name} {delay}")
    detail = f"{compared} clock-to-output arcs, {entries} table entries"
    if ratios:
        detail += f", FF/SS from {min(ratios):.3f} to {max(ratios):.3f}"
    detail += f"; not smaller at FF: {len(faults)}"
    if faults:
        detail += f" ({', '.join(faults[:8])}{', ...' if len(faults) > 8 else ''})"
    verdict("2 ff-ss delays", compared > 0 and not faults, detail)

    # Report the clock insertion of each model
    for clock in CLOCK_PORTS:
        values = {}
        for corner, model in (("ss", ss), ("ff", ff)):
            for related, kind, tables in model["pins"].get(clock, {}).get("arcs", []):
                if kind.endswith("clock_tree_path"):
                    values[(corner, kind.split("_")[0])] = max(tables.get("cell_rise", ([], [0]))[1])
        if values:
            spans = [f"{corner.upper()} {values.get((corner, 'min'), 0):.1f} to"
                     f" {values.get((corner, 'max'), 0):.1f} ps" for corner in CORNERS]
            note(f"{clock} insertion in the models' clock-tree arcs (rise), {', '.join(spans)}")


# Read the views back into a top level, one openroad session per corner
def read_back(corner, views, platform, check_dir, liberty_arcs):
    command = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -no_splash -threads 4 -exit"))
    command.append(os.path.join(ROOT, "scripts", "check_views.tcl"))
    environment = dict(os.environ, CORNER=corner, VIEWS_DIR=views, PLATFORM_DIR=platform,
                       CHECK_DIR=os.path.join(check_dir, corner))
    progress(f"top-level read-back at {corner}: {' '.join(command)}")
    os.makedirs(os.path.join(check_dir, corner), exist_ok=True)
    log_path = os.path.join(check_dir, corner, "read_back.log")
    verdicts = 0
    seen_arcs = None
    with open(log_path, "w") as log:
        session = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in session.stdout:
            log.write(line)
            match = re.match(r"(PASS|FAIL) (3 \S+ [^:]+): (.*)", line)
            if match:
                verdict(match.group(2), match.group(1) == "PASS", match.group(3))
                verdicts += 1
            elif line.startswith("check_views:") or line.startswith("worst slack") or line.startswith("tns"):
                print(f"  {line.rstrip()}", flush=True)
            counts = re.match(r"check_views: macro arcs at the top: (.*)", line)
            if counts:
                seen_arcs = sum(int(part.split()[0]) for part in counts.group(1).split(", ") if part)
        rc = session.wait()
    if rc != 0 and not any(item.startswith(f"3 {corner}") for item in failures):
        verdict(f"3 {corner} session", False, f"openroad exited {rc} (log {log_path})")
    elif verdicts == 0:
        verdict(f"3 {corner} session", False, f"openroad gave no verdict (log {log_path})")
    if seen_arcs is not None and liberty_arcs is not None:
        verdict(f"3 {corner} arcs seen", seen_arcs == liberty_arcs,
                f"the top sees {seen_arcs} setup, hold and clock-to-output arcs on the macro, the model holds"
                f" {liberty_arcs}")


def check(views, platform, check_dir, only=None):
    def wanted(*parts):
        return only is None or any(part in only for part in parts)

    progress(f"views {views}, platform {platform}")
    bits, ports, named = parse_netlist(os.path.join(views, "ugs.v"))
    progress(f"ugs.v: {len(ports)} ports, {len(bits)} bits, {len(named)} of them named in the body")
    sdc = parse_sdc(os.path.join(views, "ugs_func_ss.sdc"), bits)
    progress(f"ugs_func_ss.sdc: clocks {', '.join(f'{c} on {p}' for c, p in sdc['clocks'].items())},"
             f" {len(sdc['input'])} inputs and {len(sdc['output'])} outputs with delays")
    models, errors = {}, {}
    for corner in CORNERS:
        path = os.path.join(views, f"ugs_{corner}.lib")
        try:
            models[corner] = liberty_cell(parse_liberty(path), path)
        except (OSError, ValueError) as error:
            errors[corner] = f"{type(error).__name__}: {error}"

    # Item 1: the LEF against the netlist and the layout, and the SPEF's port list beside it
    if wanted("lef"):
        progress("LEF")
        ss_area = float(models["ss"]["area"]) if models.get("ss") and models["ss"]["area"] else None
        check_lef(views, bits, ss_area)
        if models.get("ff") and models["ff"]["area"] and ss_area is not None:
            if abs(float(models["ff"]["area"]) - ss_area) > 1e-6 * ss_area:
                note(f"ugs_ff.lib gives area {models['ff']['area']}, ugs_ss.lib {ss_area}")
        check_lef_layout(views, os.path.join(check_dir, "layout"))
    if wanted("spef"):
        progress("SPEF header")
        check_spef(views, bits)

    # Item 2: the Liberty models
    arc_counts = {}
    for corner in CORNERS:
        model = models.get(corner)
        if not wanted("liberty", "readback"):
            break
        progress(f"Liberty at {corner}")
        if model is None:
            verdict(f"2 {corner} cell", False, errors.get(corner, f"no cell ugs in ugs_{corner}.lib"))
            continue
        verdict(f"2 {corner} cell", True, f"cell ugs in library {model['library']}, area {model['area']},"
                                          f" nom_voltage {model['attrs'].get('nom_voltage')},"
                                          f" nom_temperature {model['attrs'].get('nom_temperature')}")
        check_liberty(corner, model, bits, sdc, named)
        arc_counts[corner] = sum(1 for pin in model["pins"].values() for arc in pin["arcs"]
                                 if not arc[1].endswith("clock_tree_path"))
    if wanted("liberty"):
        if models.get("ss") and models.get("ff"):
            check_corners(models["ss"], models["ff"])
        else:
            verdict("2 ff-ss delays", False, "needs both models")

    # Item 3: the top-level read-back
    if wanted("readback"):
        for corner in CORNERS:
            read_back(corner, views, platform, check_dir, arc_counts.get(corner))

    # Item 4: the GDS
    if wanted("gds"):
        progress("GDS")
        with open(os.path.join(views, "ugs.v")) as file:
            macros = len(re.findall(r"^\s*fakeram\S*\s", file.read(), re.M))
        lef = parse_lef(os.path.join(views, "ugs.lef")).get("ugs", {})
        size = tuple(round(value, 3) for value in lef["size"]) if lef.get("size") else None
        check_gds(views, size, macros)

    # Items 5 and 6: the hand-off SDC and the timing report of each mode and corner
    for mode in MODES:
        for corner in CORNERS:
            case = f"{mode}-{corner}"
            if wanted("sdc", f"sdctext-{case}"):
                progress(f"hand-off SDC, {mode} at {corner}")
                check_sdc_text(views, mode, corner, bits)
            report = None
            if wanted("timing", "sdc", f"timing-{case}", f"sdcread-{case}"):
                progress(f"timing report, {mode} at {corner}")
                report = check_timing_report(views, mode, corner, bits)
            if wanted("sdc", f"sdcread-{case}"):
                check_sdc_readback(views, mode, corner, os.path.join(check_dir, "sdc"), report)


# LEF shapes: the rectangles of each pin and of each obstruction layer, in um
def parse_lef_shapes(path):
    pins, obstructions = {}, {}
    target = layer = None
    with open(path) as file:
        for line in file:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "PIN":
                target = pins.setdefault(fields[1], [])
            elif fields[0] == "OBS":
                target = "obs"
            elif fields[0] == "LAYER" and target is not None:
                layer = fields[1]
            elif fields[0] == "RECT" and target is not None:
                rect = tuple(round(float(value), 3) for value in fields[1:5])
                if target == "obs":
                    obstructions.setdefault(layer, []).append(rect)
                else:
                    target.append((layer, rect))
            elif fields[0] == "POLYGON" and target is not None:
                raise ValueError(f"{path}: POLYGON shapes are not read by this check")
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in pins:
                target = None
            elif fields[0] == "END" and len(fields) == 1 and target == "obs":
                target = None
    return pins, obstructions


# Run an openroad session and keep its prefixed lines
def session_lines(command_args, environment, log_path, prefix):
    command = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -no_splash -threads 4 -exit"))
    command += command_args
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=3600)
        log.write(result.stdout)
    lines = [line[len(prefix):].strip() for line in result.stdout.splitlines() if line.startswith(prefix)]
    return result.returncode, lines


# Check the abstract's pins, supplies and obstructions against the layout
# The layout facts come from the final database in a session of their own (tests/views/layout.tcl).
def check_lef_layout(views, check_dir):
    odb = os.environ.get("INPUT_ODB", os.path.join(ROOT, "build", "flow", "results", "6_final.odb"))
    os.makedirs(check_dir, exist_ok=True)
    log_path = os.path.join(check_dir, "layout.log")
    progress(f"layout facts from {odb}")
    rc, lines = session_lines([os.path.join(ROOT, "tests", "views", "layout.tcl")],
                              dict(os.environ, INPUT_ODB=odb), log_path, "layout ")
    if rc != 0 or "done" not in lines:
        for item in ("1 lef pin shapes", "1 lef supplies", "1 lef obstructions"):
            verdict(item, False, f"the layout session exited {rc} without its last line (log {log_path})")
        return
    layout = {"pin": {}, "supply_pin": {}, "strap": {}}
    for line in lines:
        fields = line.split()
        if fields[0] in ("die", "core"):
            layout[fields[0]] = tuple(float(value) for value in fields[1:5])
        elif fields[0] in ("pin", "supply_pin", "strap"):
            rect = tuple(round(float(value), 3) for value in fields[3:7])
            layout[fields[0]].setdefault(fields[1], []).append((fields[2], rect))
        elif fields[0] == "macros":
            layout["macros"] = int(fields[1])
    pins, obstructions = parse_lef_shapes(os.path.join(views, "ugs.lef"))

    # Compare every pin's shapes
    differ = []
    for name in sorted(set(layout["pin"]) | {n for n in pins if n not in ("VDD", "VSS")}):
        if sorted(layout["pin"].get(name, [])) != sorted(pins.get(name, [])):
            differ.append(name)
    verdict("1 lef pin shapes", not differ,
            f"{len(layout['pin'])} layout pins, {len(pins) - 2} LEF signal pins; layer or rectangle differs:"
            f" {ranges(bit_sort(differ))}")

    # Compare the supply pins with the straps on the top supply layer
    details, good = [], True
    for net in ("VDD", "VSS"):
        straps = layout["strap"].get(net, [])
        top = max((layer for layer, _ in straps), key=lambda name: int(name[1:]) if name[1:].isdigit() else 0,
                  default=None)
        top_straps = sorted(shape for shape in straps if shape[0] == top)
        lef_shapes = sorted(pins.get(net, []))
        same = bool(top_straps) and lef_shapes == top_straps
        good &= same
        details.append(f"{net} {len(lef_shapes)} LEF rectangles, {len(top_straps)} {top} straps in the layout,"
                       f" {'the same' if same else 'different'}")
    verdict("1 lef supplies", good, "; ".join(details))

    # Check the covers: the whole die on M5 to M7, the die less the keep-out opening on M1 to M4
    # The opening runs from the keep-out's southwest corner to the die's northeast corner, and no layout pin or
    # strap may reach into it on M1 to M4.
    import klayout.db as kdb
    scale = 1000

    def region(rects):
        result = kdb.Region()
        for x0, y0, x1, y1 in rects:
            result.insert(kdb.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
        result.merge()
        return result

    keepout = float(os.environ.get("KEEPOUT_SIZE", "20"))
    die, core = layout["die"], layout["core"]
    opening = region([(core[2] - keepout, core[3] - keepout, die[2], die[3])])
    whole = region([die])
    faults = []
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        cover = region(obstructions.get(layer, []))
        wanted = whole - opening if layer in ("M1", "M2", "M3", "M4") else whole
        uncovered = (wanted - cover).area() / scale ** 2
        blocked = (cover & opening).area() / scale ** 2 if layer in ("M1", "M2", "M3", "M4") else 0
        if uncovered > 0 or blocked > 0:
            faults.append(f"{layer} {uncovered:.3f} um2 uncovered, {blocked:.3f} um2 of the opening covered")
    inside = [f"{name} {layer}" for kind in ("pin", "supply_pin", "strap") for name, shapes in layout[kind].items()
              for layer, rect in shapes if layer in ("M1", "M2", "M3", "M4") and not (region([rect]) & opening).is_empty()]
    if inside:
        faults.append(f"layout shapes in the opening: {', '.join(sorted(set(inside))[:8])}")
    verdict("1 lef obstructions", not faults,
            f"die {die[2]:.3f} x {die[3]:.3f} um, opening from ({core[2] - keepout:.3f}, {core[3] - keepout:.3f})"
            f" on M1 to M4; {'; '.join(faults) or 'M1 to M7 covered as required'}")
    return layout


# Check the GDS: one top cell ugs on the LEF outline, with fill and the macros
def check_gds(views, lef_size, macros):
    import klayout.db as kdb
    path = os.path.join(views, "ugs.gds")
    if not os.path.isfile(path):
        verdict("4 gds", False, f"{path} does not exist")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell("ugs")
    counts = {}
    if top is not None:
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            counts[name] = counts.get(name, 0) + 1
    fill = sum(count for name, count in counts.items() if name.startswith("FILLER"))
    rams = sum(count for name, count in counts.items() if name.startswith("fakeram"))
    box = top.dbbox() if top is not None else None
    size = (round(box.width(), 3), round(box.height(), 3)) if box is not None else None
    good = tops == ["ugs"] and size == lef_size and fill > 0 and rams == macros
    verdict("4 gds", good, f"top cells {', '.join(tops) or 'none'}; extent {size} um, LEF SIZE {lef_size};"
                           f" {fill} filler cells, {rams} SRAM macros (layout {macros})")


# Hand-off SDC: standalone, resolved, every exception with its reason
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")


def commands_of(text):
    """Whole commands of Tcl text, with continuation lines joined and comments left out."""
    commands, pending = [], ""
    for line in text.split("\n"):
        if not pending and (not line.strip() or line.strip().startswith("#")):
            continue
        pending = f"{pending}\n{line}" if pending else line
        if pending.count("{") == pending.count("}") and pending.count("[") == pending.count("]") \
                and not pending.endswith("\\"):
            commands.append(pending.strip())
            pending = ""
    return commands


def check_sdc_text(views, mode, corner, bits):
    item = f"5 {mode} {corner} sdc text"
    path = os.path.join(views, f"ugs_{mode}_{corner}.sdc")
    source = os.path.join(ROOT, "flow", "constraints", f"{mode}.sdc")
    if not os.path.isfile(path):
        verdict(item, False, f"{path} does not exist")
        return None
    with open(path) as file:
        text = file.read()
    with open(source) as file:
        source_text = file.read()
    faults = []
    if not re.search(r"^# Generated by flow/scripts/views_sdc\.tcl", text, re.M):
        faults.append("no line naming its generator")
    commands = commands_of(text)
    for pattern, what in ((r"^source\b", "a source command"), (r"at_mean_arrival|mean_clock_arrival|clock_arrival",
                          "a sign-off procedure"), (r"-reference_pin", "a reference pin"), (r"\{\*\}", "an expansion"),
                          (r"^set\s", "a variable"), (r"/opt/", "a tool path")):
        found = [command for command in commands if re.search(pattern, command, re.M)]
        if found:
            faults.append(f"{what}: {found[0][:80]}")
    unbraced = [command for command in commands if "$" in re.sub(r"\{[^{}]*\}", "", command)]
    if unbraced:
        faults.append(f"a variable: {unbraced[0][:80]}")
    for command in commands:
        if command.split()[0] in ("set_input_delay", "set_output_delay") and \
                not re.search(r"-clock \S+ -(max|min) -?[0-9.]+ ", command):
            faults.append(f"a port delay without a clock and one side: {command[:80]}")

    # Find each exception's paragraph and its reason, a comment sentence beside the label
    paragraphs = re.split(r"\n\s*\n", text)
    counts = {}
    for paragraph in paragraphs:
        comments = [line for line in paragraph.split("\n") if line.strip().startswith("#")]
        reason = any(line.rstrip().endswith(".") for line in comments)
        for command in commands_of(paragraph):
            name = command.split()[0]
            if name in EXCEPTIONS:
                counts[name] = counts.get(name, 0) + 1
                if not reason:
                    faults.append(f"an exception without a reason: {command[:80]}")
    source_counts = {}
    for command in commands_of(source_text):
        name = command.split()[0]
        if name in EXCEPTIONS:
            source_counts[name] = source_counts.get(name, 0) + 1
    if counts != source_counts:
        faults.append(f"exceptions {counts}, the source has {source_counts}")
    kept = {line.strip() for line in text.split("\n")}
    lost = [line.strip() for line in source_text.split("\n") if line.strip().startswith("#") and line.strip() not in kept]
    if lost:
        faults.append(f"{len(lost)} comments of the source are missing, first {lost[0][:60]}")
    delays = sum(1 for command in commands if command.split()[0] in ("set_input_delay", "set_output_delay"))
    verdict(item, not faults, f"{len(commands)} commands, {delays} port delays, exceptions"
                              f" {sum(counts.values())} as in {os.path.relpath(source, ROOT)};"
                              f" {'; '.join(faults) or 'standalone and resolved'}")
    return parse_sdc(path, bits)


# Timing report: sections, groups, paths and ports
def parse_timing_report(path):
    report = {"sections": {}, "header": {}}
    section = None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("== "):
                section = line[3:]
                report["sections"][section] = []
            elif section is None:
                key, _, value = line.partition(" ")
                report["header"][key] = value
            else:
                report["sections"][section].append(line)
    return report


def table_rows(lines, columns):
    rows = []
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != columns:
            raise ValueError(f"unparsed line: {line}")
        rows.append(fields)
    return rows


def check_timing_report(views, mode, corner, bits):
    item = f"6 {mode} {corner} timing report"
    path = os.path.join(views, f"timing_{mode}_{corner}.rpt")
    if not os.path.isfile(path):
        verdict(item, False, f"{path} does not exist")
        return None
    report = parse_timing_report(path)
    faults = []
    sections = report["sections"]
    wanted = ["summary by path group", "summary by clock", "port slack", "interfaces", "worst paths setup",
              "worst paths hold", "end"] + (["read ports"] if mode == "func" else [])
    missing = [name for name in wanted if name not in sections]
    if missing:
        verdict(item, False, f"sections missing: {', '.join(missing)}")
        return None
    if report["header"].get("timing") != f"ugs mode {mode} corner {corner}":
        faults.append(f"header names {report['header'].get('timing')}")
    try:
        groups = table_rows(sections["summary by path group"], 6)
        clocks = table_rows(sections["summary by clock"], 5)
        ports = table_rows(sections["port slack"], 6)
        interfaces = table_rows(sections["interfaces"], 6)
        read_ports = table_rows(sections["read ports"], 5) if mode == "func" else []
    except ValueError as error:
        verdict(item, False, str(error))
        return None
    sides = {row[0] for row in groups}
    if sides != {"setup", "hold"}:
        faults.append(f"path group summary has sides {sorted(sides)}")
    if len(clocks) != 8:
        faults.append(f"{len(clocks)} clock pairs, expected 8")
    named = {(row[0], row[2]) for row in ports}
    wanted_ports = {(bit, side) for bit in bits if bit not in CLOCK_PORTS for side in ("setup", "hold")}
    if named != wanted_ports:
        faults.append(f"port slack lists {len(named)} port sides, the netlist has {len(wanted_ports)}")
    interface_keys = {(row[0], row[1], row[2]) for row in interfaces}
    if len(interface_keys) != 16:
        faults.append(f"{len(interface_keys)} interface rows, expected 16")
    if mode == "func" and len(read_ports) != 9:
        faults.append(f"{len(read_ports)} read ports, expected 9")

    # Count the full paths of each group
    for side in ("setup", "hold"):
        text = "\n".join(sections[f"worst paths {side}"])
        listed = re.findall(r"^Path Group: (.+)$", text, re.M)
        for row in groups:
            if row[0] != side:
                continue
            count = listed.count(row[1].replace("_", " "))
            if count < 1 or count > 10:
                faults.append(f"{count} full {side} paths of group {row[1]}")
        if "clock network delay" in text or "Startpoint:" not in text:
            faults.append(f"the {side} paths are not in full_clock_expanded form")
    worst = {row[0]: min(float(r[2]) for r in groups if r[0] == row[0]) for row in groups}
    verdict(item, not faults, f"{len(groups)} group rows (worst setup {worst.get('setup', 0):.2f} ps, hold"
                              f" {worst.get('hold', 0):.2f} ps), {len(clocks)} clock pairs, {len(ports)} port rows,"
                              f" {len(interfaces)} interface rows; {'; '.join(faults) or 'complete'}")
    return {"groups": {(row[0], row[1]): float(row[2]) for row in groups},
            "ports": {(row[0], row[2]): row[5] for row in ports}}


# Read a hand-off SDC in a session of its own and compare its slacks with the report's
# The session reads the final netlist, the SPEF and the kit's Liberty, never the sign-off tool (tests/views/sdc.tcl).
def check_sdc_readback(views, mode, corner, check_dir, report):
    item = f"5 {mode} {corner} sdc read-back"
    if report is None:
        verdict(item, False, "no parsed timing report to compare with")
        return
    os.makedirs(check_dir, exist_ok=True)
    log_path = os.path.join(check_dir, f"sdc_{mode}_{corner}.log")
    progress(f"hand-off SDC read-back, {mode} at {corner}")
    rc, lines = session_lines([os.path.join(ROOT, "tests", "views", "sdc.tcl")],
                              dict(os.environ, VIEWS_DIR=views, MODE=mode, CORNER=corner), log_path, "")
    if rc != 0 or "sdc_readback: done" not in lines:
        error = next((line for line in lines if "rror" in line), "")
        verdict(item, False, f"the session exited {rc} without finishing: {error} (log {log_path})")
        return
    ports, groups, group = {}, {}, None
    for line in lines:
        match = re.match(r"sdc_readback: port (\S+) (setup|hold) (\S+)$", line)
        if match:
            ports[(match.group(1), match.group(2))] = match.group(3)
            continue
        match = re.match(r"(max|min)_delay/\S+ group (.+)$", line)
        if match:
            group = ("setup" if match.group(1) == "max" else "hold", match.group(2).replace(" ", "_"))
            continue
        match = re.match(r"\S+ .*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$", line)
        if match and group is not None:
            groups[group] = float(match.group(1))
            group = None
    differ = []
    for key, value in report["ports"].items():
        other = ports.get(key)
        if other is None or (value == "none") != (other == "none") or \
                (value != "none" and abs(float(value) - float(other)) > 0.05):
            differ.append(f"{key[0]} {key[1]} {value} against {other}")
    for key, value in report["groups"].items():
        if key not in groups or abs(groups[key] - value) > 0.05:
            differ.append(f"group {key[1]} {key[0]} {value:.2f} against {groups.get(key)}")
    verdict(item, not differ and bool(ports),
            f"{len(ports)} port slacks and {len(groups)} group slacks without the sign-off tool, against the report"
            f" from the source SDC: {len(differ)} differ by more than 0.05 ps"
            f"{' (' + '; '.join(differ[:5]) + ')' if differ else ''}")


# Self-test: damaged copies of the views, each of which must fail on its item
def damaged_copy(views, case_dir, name, change):
    copy = os.path.join(case_dir, "views")
    os.makedirs(copy, exist_ok=True)
    for entry in os.listdir(views):
        target = os.path.join(copy, entry)
        if os.path.lexists(target):
            os.remove(target)
        if entry != name:
            os.symlink(os.path.abspath(os.path.join(views, entry)), target)
    if getattr(change, "writes_file", False):
        change(os.path.join(views, name), os.path.join(copy, name))
        return copy
    with open(os.path.join(views, name)) as file:
        text = file.read()
    damaged = change(text)
    if damaged == text:
        raise ValueError(f"self-test: the damage to {name} changed nothing")
    with open(os.path.join(copy, name), "w") as file:
        file.write(damaged)
    return copy


def without_fill(source, target):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    top = layout.cell("ugs")
    fill = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("FILLER")]
    if not fill:
        raise ValueError("self-test: the GDS has no filler cells to remove")
    for instance in fill:
        instance.delete()
    layout.write(target)


without_fill.writes_file = True


def obstruction_lines(layer, rects):
    def change(text):
        lines = "".join(f"     RECT {' '.join(f'{value:.3f}' for value in rect)} ;\n" for rect in rects)
        return re.sub(rf"(\n\s*LAYER {layer} ;\n)(\s*RECT [^\n]*\n)+", lambda match: match.group(1) + lines, text,
                      count=1)
    return change


def remove_first_rect(pin):
    def change(text):
        return re.sub(rf"(\n  PIN {re.escape(pin)}\n.*?)\n\s*RECT [^\n]*", r"\1", text, count=1, flags=re.S)
    return change


def move_pin(pin, offset):
    def change(text):
        def shift(match):
            values = [float(value) for value in match.group(2).split()]
            values = [values[0] + offset, values[1], values[2] + offset, values[3]]
            return f"{match.group(1)}{' '.join(f'{value:.3f}' for value in values)} ;"
        return re.sub(rf"(\n  PIN {re.escape(pin)}\n.*?RECT\s+)([-0-9. ]+?)\s*;", shift, text, count=1, flags=re.S)
    return change


def source_signoff(text):
    return text.replace("\ncreate_clock", "\nsource /opt/signoff/sdc.tcl\ncreate_clock", 1)


def without_reason(anchor):
    def change(text):
        paragraphs = text.split("\n\n")
        for index, paragraph in enumerate(paragraphs):
            if anchor in paragraph:
                paragraphs[index] = "\n".join(line for line in paragraph.split("\n") if not line.startswith("#"))
        return "\n\n".join(paragraphs)
    return change


def later_delay(pattern, extra):
    def change(text):
        def shift(match):
            return f"{match.group(1)}{float(match.group(2)) + extra:.2f}"
        return re.sub(rf"^({re.escape(pattern)} )(-?[0-9.]+)", shift, text, count=1, flags=re.M)
    return change


def cut_before(marker):
    def change(text):
        return text[:text.index(marker)] if marker in text else text
    return change


def remove_lef_pin(pin):
    def change(text):
        return re.sub(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, count=1, flags=re.S)
    return change


def flip_direction(pin):
    def change(text):
        return re.sub(rf'(pin\("{re.escape(pin)}"\) \{{\s*direction : )output;', r"\1input;", text, count=1)
    return change


def group_end(text, brace):
    """The index just past the '}' that closes the '{' at brace."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, brace):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces")


def clock_to_output_groups(text):
    """{(pin, related pin): (start, end)} of each rising-edge timing group, from the start of its line."""
    found = {}
    for pin in re.finditer(r'\bpin\("([^"]+)"\) \{', text):
        end = group_end(text, pin.end() - 1)
        position = pin.end()
        while (timing := text.find("timing() {", position, end)) >= 0:
            timing_end = group_end(text, timing + len("timing() "))
            body = text[timing:timing_end]
            if re.search(r"timing_type : rising_edge;", body):
                related = re.search(r'related_pin : "([^"]+)"', body).group(1)
                found[(pin.group(1), related)] = (text.rfind("\n", 0, timing) + 1, timing_end)
            position = timing_end
    return found


def remove_timing(pin):
    def change(text):
        groups = [span for (name, _), span in clock_to_output_groups(text).items() if name == pin]
        for start, end in sorted(groups, reverse=True):
            text = text[:start] + text[end:].lstrip(" ").removeprefix("\n")
        return text
    return change


def ss_delays_in_ff(views):
    def change(text):
        with open(os.path.join(views, "ugs_ss.lib")) as file:
            ss = file.read()
        ss_groups = clock_to_output_groups(ss)
        ff_groups = clock_to_output_groups(text)
        for key, (start, end) in sorted(ff_groups.items(), key=lambda item: item[1], reverse=True):
            if key in ss_groups:
                text = text[:start] + ss[slice(*ss_groups[key])] + text[end:]
        return text
    return change


def run_case(views, platform, check_dir, only=None):
    log_path = os.path.join(check_dir, "check.log")
    os.makedirs(check_dir, exist_ok=True)
    environment = dict(os.environ, VIEWS_DIR=views, PLATFORM_DIR=platform)
    environment.pop("CHECK_VIEWS_SELFTEST", None)
    command = [sys.executable, os.path.abspath(__file__), "--check-dir", check_dir]
    if only:
        command += ["--only", ",".join(only)]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([^:]+): (.*)", line)
        if match:
            items[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    return result.returncode, items, log_path


def selftest(views, platform, check_dir):
    base = os.path.join(check_dir, "selftest")
    cases = [
        ("lef-pin", "LEF without PIN s_axis_ch_tvalid", "ugs.lef", remove_lef_pin("s_axis_ch_tvalid"),
         ["1 lef pins"], ["lef"]),
        ("lef-pin-shape", "LEF with pin apb_psel 0.1 um off its layout position", "ugs.lef", move_pin("apb_psel", 0.1),
         ["1 lef pin shapes"], ["lef"]),
        ("lef-supply", "LEF with one M7 strap of VDD left out", "ugs.lef", remove_first_rect("VDD"),
         ["1 lef supplies"], ["lef"]),
        ("lef-short", "LEF with the M6 cover ending 1.357 um short of the north edge", "ugs.lef",
         obstruction_lines("M6", [(0, 0, 165.024, 195.203)]), ["1 lef obstructions"], ["lef"]),
        ("lef-keepout", "LEF with the keep-out covered on M3", "ugs.lef",
         obstruction_lines("M3", [(0, 0, 165.024, 196.56)]), ["1 lef obstructions"], ["lef"]),
        ("lib-direction", "SS Liberty with output m_axis_grp_tlast turned into an input", "ugs_ss.lib",
         flip_direction("m_axis_grp_tlast"), ["2 ss pins"], ["liberty"]),
        ("lib-arc", "FF Liberty without the clock-to-output arc of s_axis_ch_tready", "ugs_ff.lib",
         remove_timing("s_axis_ch_tready"), ["2 ff output arcs"], ["liberty"]),
        ("ff-is-ss", "FF Liberty with the SS clock-to-output tables in place of its own", "ugs_ff.lib",
         ss_delays_in_ff(views), ["2 ff-ss delays"], ["liberty"]),
        ("gds-fill", "GDS without its filler cells", "ugs.gds", without_fill, ["4 gds"], ["gds"]),
        ("sdc-source", "shift SDC at FF that sources the sign-off file", "ugs_shift_ff.sdc", source_signoff,
         ["5 shift ff sdc text", "5 shift ff sdc read-back"], ["sdctext-shift-ff", "sdcread-shift-ff"]),
        ("sdc-reason", "func SDC at SS without the comments above the scan false paths", "ugs_func_ss.sdc",
         without_reason("set_false_path -from [get_ports {scan_in[*]}]"), ["5 func ss sdc text"],
         ["sdctext-func-ss"]),
        ("sdc-delay", "func SDC at FF with the channel inputs' -max 50 ps later", "ugs_func_ff.sdc",
         later_delay("set_input_delay -clock clk -max", 50), ["5 func ff sdc read-back"], ["sdcread-func-ff"]),
        ("timing-report", "shift timing report at SS cut before its hold paths", "timing_shift_ss.rpt",
         cut_before("\n== worst paths hold"), ["6 shift ss timing report"], ["timing-shift-ss"]),
    ]
    progress("self-test: the good views first")
    rc, good, log_path = run_case(views, platform, os.path.join(base, "good"))
    print(f"  good views: exit {rc}, failing items: {', '.join(i for i, (p, _) in good.items() if not p) or 'none'}"
          f" (log {log_path})", flush=True)
    for case, description, name, change, items, only in cases:
        progress(f"self-test {case}: {description}")
        copy = damaged_copy(views, os.path.join(base, case), name, change)
        rc, found, log_path = run_case(copy, platform, os.path.join(base, case), only)
        newly = [item for item, (passed, _) in found.items() if not passed and good.get(item, (True,))[0]]
        print(f"  exit {rc}; items failing here but not on the good views: {', '.join(newly) or 'none'}"
              f" (log {log_path})", flush=True)
        for item in items:
            if item in found and not found[item][0]:
                print(f"    {item}: {found[item][1]}", flush=True)
        caught = rc != 0 and all(item in found and not found[item][0] and good.get(item, (False,))[0]
                                 for item in items)
        verdict(f"selftest {case}", caught,
                f"{' and '.join(items)} {'passes on the good views and fails here' if caught else 'not caught'}")


# Run the check or its self-test
# VIEWS_DIR defaults to build/flow/views, INPUT_ODB to build/flow/results/6_final.odb, PLATFORM_DIR to
# $FLOW_HOME/platforms/asap7 and OPENROAD to "openroad -no_init -no_splash -threads 4 -exit". The SDC read-back
# also needs the kit's file lists that the Makefile exports (TECH_LEF, SC_LEFS, SS_LIB_FILES and the rest).
def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views of ugs back as a chip top level would")
    parser.add_argument("--selftest", action="store_true", help="run on damaged copies, each of which must fail")
    parser.add_argument("--check-dir", default=os.path.join(ROOT, "build", "views-check"),
                        help="folder for reports and the self-test's copies")
    parser.add_argument("--only", help="comma-separated parts: lef, spef, liberty, readback, gds, sdc, timing,"
                                       " or sdctext-, sdcread-, timing- with MODE-CORNER")
    arguments = parser.parse_args()
    only = set(arguments.only.split(",")) if arguments.only else None
    views = os.environ.get("VIEWS_DIR", os.path.join(ROOT, "build", "flow", "views"))
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    selftest_mode = arguments.selftest or os.environ.get("CHECK_VIEWS_SELFTEST") == "1"
    try:
        if selftest_mode:
            selftest(os.path.abspath(views), os.path.abspath(platform), os.path.abspath(arguments.check_dir))
        else:
            check(os.path.abspath(views), os.path.abspath(platform), os.path.abspath(arguments.check_dir), only)
    except (OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        verdict("read", False, f"{type(error).__name__}: {error}")
    if failures:
        print(f"check_views{' self-test' if selftest_mode else ''}: FAIL, {len(failures)} items:"
              f" {', '.join(failures)}")
        return 1
    print(f"check_views{' self-test' if selftest_mode else ''}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
