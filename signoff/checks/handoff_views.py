#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL = "fiddlehead_bmp"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
LATENCY_TOLERANCE_PS = 1.0  # Liberty clock tree path against the measured insertion delay
SIZE_TOLERANCE_UM = 0.0005  # half a LEF database unit


class ParseError(Exception):
    pass


def view_files():
    files = {
        "gds": f"{CELL}.gds",
        "lef": f"{CELL}.lef",
        "netlist": f"{CELL}.v",
        "die": f"{CELL}.die",
        "pins": "pins.rst",
    }
    for mode in MODES:
        files[f"sdc {mode}"] = f"{CELL}.{mode}.sdc"
    for corner in CORNERS:
        files[f"spef {corner}"] = f"{CELL}_{corner}.spef"
        for mode in MODES:
            files[f"lib {corner}/{mode}"] = f"{CELL}_{corner}_{mode}.lib"
            files[f"latency {corner}/{mode}"] = f"{CELL}_{corner}_{mode}.latency"
    return files


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# LEF

LEF_KEYWORDS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN", "CLASS",
    "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT",
    "POLYGON", "VIA", "OBS", "PROPERTY", "MUSTJOIN", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
    "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR", "TAPERRULE", "WIDTH", "SPACING",
    "DESIGNRULEWIDTH", "MASK", "FIXEDMASK",
}


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    obstruction_layers = set()
    obstruction_shapes = 0
    in_obstruction = False
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            keyword = words[0]
            if keyword not in LEF_KEYWORDS and not keyword.startswith("ANTENNA"):
                raise ParseError(f"{path} line {number}: cannot parse '{line}'")
            if keyword == "MACRO":
                if macro is not None:
                    raise ParseError(f"{path} line {number}: second MACRO {words[1]}")
                macro = words[1]
            elif keyword == "SIZE":
                match = re.fullmatch(r"SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", line)
                if not match:
                    raise ParseError(f"{path} line {number}: cannot parse '{line}'")
                size = (float(match.group(1)), float(match.group(2)))
            elif keyword == "PIN":
                if len(words) != 2:
                    raise ParseError(f"{path} line {number}: cannot parse '{line}'")
                pin = words[1]
                pins[pin] = "SIGNAL"
            elif keyword == "USE" and pin is not None:
                match = re.fullmatch(r"USE\s+(\w+)\s*;", line)
                if not match:
                    raise ParseError(f"{path} line {number}: cannot parse '{line}'")
                pins[pin] = match.group(1)
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif keyword == "LAYER" and in_obstruction:
                obstruction_layers.add(words[1])
            elif keyword in ("RECT", "POLYGON") and in_obstruction:
                obstruction_shapes += 1
    if macro != CELL:
        raise ParseError(f"{path}: no MACRO {CELL}")
    if size is None:
        raise ParseError(f"{path}: MACRO {CELL} has no SIZE")
    return {
        "size": size,
        "signals": {name for name, use in pins.items() if use not in ("POWER", "GROUND")},
        "supplies": sorted(name for name, use in pins.items() if use in ("POWER", "GROUND")),
        "obstruction_layers": obstruction_layers,
        "obstruction_shapes": obstruction_shapes,
    }


# NETLIST

def read_netlist_ports(path):
    with open(path) as file:
        text = file.read()
    header = re.search(r"\bmodule\s+" + CELL + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ParseError(f"{path}: no module {CELL}")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    if not text.rstrip().endswith("endmodule"):
        raise ParseError(f"{path}: does not end with endmodule")
    ports = set()
    declared = set()
    start = text.count("\n", 0, header.end()) + 1
    for number, raw in enumerate(text[header.end():].split("\n"), start):
        line = raw.strip()
        if not line:
            continue
        if not re.match(r"(input|output|inout)\b", line):
            break
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+(?:\s*,\s*[\w$]+)*)\s*;", line)
        if not match:
            raise ParseError(f"{path} line {number}: cannot parse '{line}'")
        for name in re.split(r"\s*,\s*", match.group(4)):
            declared.add(name)
            if match.group(2) is None:
                ports.add(name)
            else:
                ports.update(bits(name, int(match.group(2)), int(match.group(3))))
    if declared != set(listed):
        raise ParseError(f"{path}: the port list and the declarations of {CELL} differ")
    return ports


# LIBERTY

def liberty_statements(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), file.read(), flags=re.S)
    pending = ""
    first = 0
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        line = pending + line
        pending = ""
        if line:
            yield first, line


def read_liberty(path):
    root = {"name": "file", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    for number, line in liberty_statements(path):
        group = re.fullmatch(r"(\w+)\s*\(\s*(.*?)\s*\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.+?)\s*;?", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if group:
            args = [arg.strip().strip('"') for arg in group.group(2).split(",")] if group.group(2) else []
            node = {"name": group.group(1), "args": args, "attributes": {}, "groups": [], "line": number}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif line == "}":
            if len(stack) == 1:
                raise ParseError(f"{path} line {number}: unmatched closing brace")
            stack.pop()
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_attribute:
            stack[-1]["attributes"][complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            raise ParseError(f"{path} line {number}: cannot parse '{line}'")
    if len(stack) != 1:
        raise ParseError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = [group for group in root["groups"] if group["name"] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["name"] == "cell" and group["args"] == [CELL]]
    if len(cells) != 1:
        raise ParseError(f"{path}: no cell {CELL}")
    types = {}
    for group in library["groups"]:
        if group["name"] == "type":
            try:
                types[group["args"][0]] = (int(group["attributes"]["bit_from"]), int(group["attributes"]["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise ParseError(f"{path} line {group['line']}: type without bit_from and bit_to")
    ports = set()
    clocks = {}
    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            ports.add(group["args"][0])
            if group["attributes"].get("clock") == "true":
                clocks[group["args"][0]] = clock_tree_paths(path, group)
        elif group["name"] == "bus":
            name = group["args"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise ParseError(f"{path} line {group['line']}: bus {name} has no known bus_type")
            members = {member["args"][0] for member in group["groups"] if member["name"] == "pin"}
            expanded = set(bits(name, *types[bus_type]))
            if members != expanded:
                raise ParseError(f"{path} line {group['line']}: bus {name} lists {len(members)} bits, "
                                 f"its type {bus_type} has {len(expanded)}")
            ports.update(expanded)
    return {"ports": ports, "clocks": clocks}


def scalar_value(path, group, table):
    for child in group["groups"]:
        if child["name"] == table:
            match = re.fullmatch(r'"\s*(-?[\d.]+(?:[eE][-+]?\d+)?)\s*"', child["attributes"].get("values", ""))
            if not match:
                raise ParseError(f"{path} line {child['line']}: {table} is not one scalar value")
            return float(match.group(1))
    raise ParseError(f"{path} line {group['line']}: timing group has no {table}")


def clock_tree_paths(path, pin):
    found = {}
    for timing in pin["groups"]:
        if timing["name"] != "timing":
            continue
        kind = timing["attributes"].get("timing_type", "")
        sense = timing["attributes"].get("timing_sense", "")
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        if sense != "positive_unate":
            raise ParseError(f"{path} line {timing['line']}: {kind} is {sense}, and inverted sinks are not measured")
        side = kind.split("_")[0]
        found[f"{side}_rise"] = scalar_value(path, timing, "cell_rise")
        found[f"{side}_fall"] = scalar_value(path, timing, "cell_fall")
    return found


# OTHER VIEWS

def read_pin_table(path):
    with open(path) as file:
        lines = file.read().split("\n")
    if not lines[0].startswith(".. Generated by flow/pin_table.tcl"):
        raise ParseError(f"{path} line 1: not the table generated by flow/pin_table.tcl")
    ports = {}
    edge = None
    rules = 0
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip()
        heading = re.fullmatch(r"(West|East|North|South) edge", line)
        if heading:
            edge = heading.group(1).lower()
            rules = 0
            continue
        if edge is None:
            continue
        if re.fullmatch(r"=+(\s+=+)*", line):
            rules += 1
            continue
        if rules != 2 or not line:
            continue
        match = re.fullmatch(r"(\d+)\s+``([^`]+)``\s+(input|output|inout)\s+(M\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if not match:
            raise ParseError(f"{path} line {number}: cannot parse '{line}'")
        name = match.group(2)
        if name in ports:
            raise ParseError(f"{path} line {number}: {name} is listed twice")
        ports[name] = edge
        order = int(match.group(1))
        if order != sum(1 for value in ports.values() if value == edge):
            raise ParseError(f"{path} line {number}: order {order} is out of sequence on the {edge} edge")
    if not ports:
        raise ParseError(f"{path}: no edge table")
    return set(ports)


def read_spef_ports(path):
    names = {}
    ports = set()
    design = None
    section = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if line.startswith("*D_NET"):
                break
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line in ("*NAME_MAP", "*PORTS"):
                section = line
            elif line.startswith("*") and not re.match(r"\*\d+\s", line):
                section = None
            elif line and section == "*NAME_MAP":
                match = re.fullmatch(r"(\*\d+)\s+(\S+)", line)
                if not match:
                    raise ParseError(f"{path} line {number}: cannot parse '{line}'")
                names[match.group(1)] = match.group(2)
            elif line and section == "*PORTS":
                match = re.fullmatch(r"(\S+)\s+[IOB]\b.*", line)
                if not match:
                    raise ParseError(f"{path} line {number}: cannot parse '{line}'")
                ports.add(names.get(match.group(1), match.group(1)).replace("\\", ""))
    if design != CELL:
        raise ParseError(f"{path}: *DESIGN is {design}, not {CELL}")
    if not ports:
        raise ParseError(f"{path}: no *PORTS section")
    return ports


def read_die(path):
    with open(path) as file:
        text = file.read().strip()
    match = re.fullmatch(r"die\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", text)
    if not match:
        raise ParseError(f"{path}: cannot parse '{text}'")
    x_min, y_min, x_max, y_max = (float(value) for value in match.groups())
    return x_max - x_min, y_max - y_min


def read_latency(path):
    clocks = {}
    registers = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"registers\s+(\d+)\s+spares\s+(\d+)\s+unclocked\s+(\d+)", line)
            if match:
                registers = tuple(int(value) for value in match.groups())
                continue
            match = re.fullmatch(r"clock\s+(\S+)\s+sinks\s+(\d+)\s+rise_sinks\s+(\d+)\s+fall_sinks\s+(\d+)"
                                 r"\s+min_rise\s+(\S+)\s+min_fall\s+(\S+)\s+max_rise\s+(\S+)\s+max_fall\s+(\S+)", line)
            try:
                values = [float(value) for value in match.groups()[4:]]
            except (AttributeError, ValueError):
                raise ParseError(f"{path} line {number}: cannot parse '{line}'")
            clock = dict(zip(("min_rise", "min_fall", "max_rise", "max_fall"), values))
            clock.update(zip(("sinks", "rise_sinks", "fall_sinks"), (int(value) for value in match.groups()[1:4])))
            clocks[match.group(1)] = clock
    if registers is None:
        raise ParseError(f"{path}: no registers line")
    if not clocks:
        raise ParseError(f"{path}: no clock lines")
    return {"registers": registers, "clocks": clocks}


def read_sdc_clocks(path):
    clocks = set()
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if re.match(r"(source\b|.*\bat_mean_arrival\b|.*\bmean_clock_arrival\b)", line):
                raise ParseError(f"{path} line {number}: needs the sign-off command's procs ('{line}')")
            if line.startswith("create_clock"):
                match = re.search(r"\[get_ports \{?([\w\[\]]+)\}?\]\s*$", line)
                if not match:
                    raise ParseError(f"{path} line {number}: cannot parse '{line}'")
                clocks.add(match.group(1))
    if not clocks:
        raise ParseError(f"{path}: no create_clock")
    return clocks


# REPORT

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, message):
        print(f"{'PASS' if ok else 'FAIL'} handoff {name}: {message}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Supply pins of the LEF may appear in a view as well, and are named but not compared.
def compare_ports(report, name, ports, lef):
    supplies = sorted(ports & set(lef["supplies"]))
    ports = ports - set(lef["supplies"])
    reference = lef["signals"]
    missing = sorted(reference - ports)
    extra = sorted(ports - reference)
    if not missing and not extra:
        also = f", and the supply pins {', '.join(supplies)}" if supplies else ""
        report.item(True, name, f"{len(ports)} signal ports, the same as the LEF's{also}")
        return
    shown = ", ".join(missing[:4] + extra[:4])
    report.item(False, name, f"{len(missing)} of the LEF's pins missing, {len(extra)} not in the LEF ({shown})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", nargs="?", default=os.environ.get("CHECK_HANDOFF", "build/handoff"),
                        help="folder of the hand-off views")
    handoff = parser.parse_args().handoff
    report = Report()
    views = {}
    for key, name in view_files().items():
        path = os.path.join(handoff, name)
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            views[key] = path
        else:
            report.item(False, f"file {name}", f"missing or empty in {handoff}")
    if len(views) == len(view_files()):
        report.item(True, "files", f"all {len(views)} views in {handoff}")

    def load(key, reader):
        if key not in views:
            return None
        try:
            return reader(views[key])
        except (OSError, UnicodeDecodeError, ParseError) as problem:
            report.item(False, key, str(problem))
            return None

    # GDS and LEF
    if "gds" in views:
        with open(views["gds"], "rb") as file:
            record = file.read(4)
        report.item(record == b"\x00\x06\x00\x02", "gds", "opens with a GDSII header record"
                    if record == b"\x00\x06\x00\x02" else "does not open with a GDSII header record")
    lef = load("lef", read_lef)
    die = load("die", read_die)
    if lef:
        report.item(lef["obstruction_shapes"] > 0, "lef obstructions",
                    f"{lef['obstruction_shapes']} shapes on {', '.join(sorted(lef['obstruction_layers'])) or 'no layer'}")
    if lef and die:
        width, height = lef["size"]
        ok = abs(width - die[0]) <= SIZE_TOLERANCE_UM and abs(height - die[1]) <= SIZE_TOLERANCE_UM
        report.item(ok, "lef size", f"{width:g} x {height:g} um, die of the database {die[0]:g} x {die[1]:g} um")

    # Ports of every view against the LEF's signal pins
    if lef:
        ports = load("netlist", read_netlist_ports)
        if ports is not None:
            compare_ports(report, "netlist ports", ports, lef)
        ports = load("pins", read_pin_table)
        if ports is not None:
            compare_ports(report, "pin table ports", ports, lef)
        for corner in CORNERS:
            ports = load(f"spef {corner}", read_spef_ports)
            if ports is not None:
                compare_ports(report, f"spef {corner} ports", ports, lef)
    libraries = {}
    for corner in CORNERS:
        for mode in MODES:
            library = load(f"lib {corner}/{mode}", read_liberty)
            if library is None:
                continue
            libraries[(corner, mode)] = library
            if lef:
                compare_ports(report, f"lib {corner}/{mode} pins", library["ports"], lef)

    # Clock pins and their insertion delay
    sdc_clocks = {mode: load(f"sdc {mode}", read_sdc_clocks) for mode in MODES}
    for (corner, mode), library in libraries.items():
        clocks = library["clocks"]
        if sdc_clocks[mode] is not None:
            ok = set(clocks) == sdc_clocks[mode]
            report.item(ok, f"lib {corner}/{mode} clock pins",
                        f"{', '.join(sorted(clocks))} against the {mode} SDC's {', '.join(sorted(sdc_clocks[mode]))}")
        latency = load(f"latency {corner}/{mode}", read_latency)
        if latency is None:
            continue
        registers, spares, unclocked = latency["registers"]
        measured = latency["clocks"]
        # A register clock pin that no clock reaches, or that sees one edge only, is untimed on its
        # active edge, and the model then lacks its arcs. The spare flops, whose clock pins are tied
        # off, are counted apart by the view and checked by the spare checks.
        counted = sum(clock["sinks"] for clock in measured.values())
        one_edge = {name: clock["sinks"] - min(clock["rise_sinks"], clock["fall_sinks"])
                    for name, clock in measured.items()}
        ok = unclocked == 0 and counted == registers - spares and not any(one_edge.values())
        detail = "".join(f", {count} {name} sinks see one edge only" for name, count in one_edge.items() if count)
        report.item(ok, f"latency {corner}/{mode} sinks",
                    f"{counted} of {registers - spares} register clock pins on a clock, {unclocked} on none "
                    f"({spares} tied spare flops apart){detail}")
        for clock in sorted(set(clocks) | set(measured)):
            name = f"lib {corner}/{mode} {clock} insertion"
            if clock not in measured:
                report.item(False, name, "no measured insertion delay")
                continue
            values = clocks.get(clock, {})
            keys = ("min_rise", "min_fall", "max_rise", "max_fall")
            if not all(key in values for key in keys):
                report.item(False, name, "Liberty has no min and max clock tree path for rise and fall")
                continue
            worst = max(abs(values[key] - measured[clock][key]) for key in keys)
            report.item(worst <= LATENCY_TOLERANCE_PS, name,
                        "Liberty " + " ".join(f"{key} {values[key]:.1f}" for key in keys)
                        + " ps, measured " + " ".join(f"{measured[clock][key]:.1f}" for key in keys)
                        + f" over {measured[clock]['rise_sinks']}/{measured[clock]['fall_sinks']} sinks, off by {worst:.1f} ps (tolerance {LATENCY_TOLERANCE_PS:g})")

    print(f"handoff_views: {report.passed + report.failed} items, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
