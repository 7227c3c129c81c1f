#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter, defaultdict

NET_KINDS = ["clock", "macro", "scan", "register", "repair", "other"]
CELL_KINDS = ["register", "clock", "repair", "physical", "other"]

# Repair names the buffers and inverters that it inserts by these patterns; matched on the last part of a name,
# since cells inside kept modules carry the module's path in front.
REPAIR_NAMES = re.compile(r"^(rebuffer|remap|load_slew|max_cap|wire|hold|antbuf)\d+$")
BUFFER_MASTER = re.compile(r"__(clk)?(buf|inv|bufinv|bufbuf|dlygate|dlymetal|dlybuf|clkdlybuf)\w*_\d+$")
REGISTER_MASTER = re.compile(r"__s?e?df\w*_\d+$")
CLOCK_GATE_MASTER = re.compile(r"__s?dlclkp_\d+$")
PHYSICAL_MASTER = re.compile(r"__(tapvpwrvgnd|diode|fill|decap)\w*_\d+$")
SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en)(\[\d+\])?$")
SCAN_PINS = {"SCD", "SCE"}


class LoadError(Exception):
    pass


def fail(message):
    raise LoadError(message)


def number(token, where):
    try:
        return int(token)
    except ValueError:
        fail(f"{where}: '{token}' is not an integer")


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    macros = {}
    layers = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        layer = None
        pin = None
        in_spacing_table = False
        with handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if macro is None and layer is None:
                    if key == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    elif key == "LAYER" and len(words) == 2:
                        layer = {"name": words[1], "direction": None, "width": None, "spacing": None}
                    continue
                if layer is not None:
                    if in_spacing_table:
                        if key == "WIDTH" and len(words) >= 3 and layer["spacing"] is None:
                            layer["spacing"] = float(words[2])
                        in_spacing_table = not line.rstrip().endswith(";")
                    elif key == "END" and len(words) == 2 and words[1] == layer["name"]:
                        layers[layer["name"]] = layer
                        layer = None
                    elif key == "DIRECTION":
                        layer["direction"] = words[1]
                    elif key == "WIDTH" and layer["width"] is None:
                        layer["width"] = float(words[1])
                    elif key == "SPACINGTABLE":
                        in_spacing_table = True
                    elif key == "SPACING" and layer["spacing"] is None:
                        layer["spacing"] = float(words[1])
                    continue
                if pin is not None:
                    if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                        macro["pins"][pin["name"]] = pin
                        pin = None
                    elif key == "DIRECTION" and pin["direction"] is None:
                        pin["direction"] = words[1]
                    continue
                if key == "END" and len(words) == 2 and words[1] == macro["name"]:
                    if macro["size"] is None:
                        fail(f"{path}: macro {macro['name']} has no SIZE")
                    macros[macro["name"]] = macro
                    macro = None
                elif key == "CLASS":
                    macro["class"] = words[1]
                elif key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None}
        if macro is not None or layer is not None or pin is not None:
            fail(f"{path}: ends inside a MACRO, LAYER or PIN")
    return macros, layers


# DEF
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) "
                       r"(N|S|E|W|FN|FS|FE|FW) ;$")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (N|S|FN|FS) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
TRACKS = re.compile(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;$")
BLOCKAGE = re.compile(r"^- (?:LAYER (\S+)|PLACEMENT)(?: \+ \w+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
SPECIAL_WIRE = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\w+))? \( (-?\d+) (-?\d+) \) "
                          r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))( ;)?$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN) ")


def skip_section(lines, index, name, count, path):
    statements = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line == f"END {name}":
            if statements != count:
                fail(f"{path}: {name} declares {count} statements and holds {statements}")
            return index
        if line.startswith("- "):
            statements += 1
        elif not (line.startswith("+ ") or line.startswith("( ") or line == ";" or line.startswith("END ")
                  or name == "PROPERTYDEFINITIONS"):
            fail(f"{path}:{index}: unparsed line in {name}: {line[:80]}")
    fail(f"{path}: {name} has no END")


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    design = {"rows": [], "tracks": defaultdict(list), "components": {}, "blockages": [], "straps": [],
              "stacks": [], "nets": {}, "units": None, "die": None, "gcells": defaultdict(list)}
    index = 0
    ended = False
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if ended:
            fail(f"{path}:{index}: text after END DESIGN")
        words = line.split()
        section = words[0]
        if section == "END" and words[1:] == ["DESIGN"]:
            ended = True
        elif section == "UNITS":
            design["units"] = number(words[3], f"{path}:{index}")
        elif section == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = values
        elif section == "ROW":
            match = ROW.match(line)
            if not match:
                fail(f"{path}:{index}: unparsed ROW: {line[:80]}")
            x, y, count, step = (int(match.group(3)), int(match.group(4)), int(match.group(6)),
                                 int(match.group(8)))
            design["rows"].append((x, y, x + count * step))
        elif section == "TRACKS":
            match = TRACKS.match(line)
            if not match:
                fail(f"{path}:{index}: unparsed TRACKS: {line[:80]}")
            design["tracks"][(match.group(5), match.group(1))].append(
                (int(match.group(2)), int(match.group(3)), int(match.group(4))))
        elif section == "GCELLGRID":
            match = re.match(r"^GCELLGRID (X|Y) (-?\d+) DO (\d+) STEP (\d+) ;$", line)
            if not match:
                fail(f"{path}:{index}: unparsed GCELLGRID: {line[:80]}")
            design["gcells"][match.group(1)].append((int(match.group(2)), int(match.group(3)), int(match.group(4))))
        elif HEADER.match(line):
            continue
        elif section in ("VIAS", "NONDEFAULTRULES", "PINS", "PROPERTYDEFINITIONS"):
            count = number(words[1].rstrip(";"), f"{path}:{index}") if len(words) > 1 else 0
            index = skip_section(lines, index, section, count, path)
        elif section == "COMPONENTS":
            index = read_components(lines, index, number(words[1], f"{path}:{index}"), path, design)
        elif section == "BLOCKAGES":
            index = read_blockages(lines, index, number(words[1], f"{path}:{index}"), path, design)
        elif section == "SPECIALNETS":
            index = read_special(lines, index, number(words[1], f"{path}:{index}"), path, design)
        elif section == "NETS":
            index = read_nets(lines, index, number(words[1], f"{path}:{index}"), path, design)
        else:
            fail(f"{path}:{index}: unparsed line: {line[:80]}")
    if not ended:
        fail(f"{path}: no END DESIGN, the file is cut short")
    for key, statement in (("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            fail(f"{path}: no {statement} statement")
    if not design["components"] or not design["nets"] or not design["rows"]:
        fail(f"{path}: no COMPONENTS, NETS or ROW statements")
    return design


def read_components(lines, index, count, path, design):
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line == "END COMPONENTS":
            if len(design["components"]) != count:
                fail(f"{path}: COMPONENTS declares {count} and holds {len(design['components'])}")
            return index
        match = COMPONENT.match(line)
        if not match:
            fail(f"{path}:{index}: unparsed component: {line[:100]}")
        design["components"][unescape(match.group(1))] = (match.group(2), int(match.group(4)), int(match.group(5)),
                                                match.group(6))
    fail(f"{path}: COMPONENTS has no END")


def read_blockages(lines, index, count, path, design):
    seen = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line == "END BLOCKAGES":
            if seen != count:
                fail(f"{path}: BLOCKAGES declares {count} and holds {seen}")
            return index
        match = BLOCKAGE.match(line)
        if not match:
            fail(f"{path}:{index}: unparsed blockage: {line[:100]}")
        seen += 1
        if match.group(1):
            design["blockages"].append((match.group(1),) + tuple(int(match.group(i)) for i in range(2, 6)))
    fail(f"{path}: BLOCKAGES has no END")


def read_special(lines, index, count, path, design):
    seen = 0
    net = None
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line == "END SPECIALNETS":
            if seen != count or net is not None:
                fail(f"{path}: SPECIALNETS declares {count} nets, holds {seen}, or ends inside one")
            return index
        if line.startswith("- "):
            if net is not None:
                fail(f"{path}:{index}: special net starts before the last one ended")
            net = line.split()[1]
            seen += 1
            rest = line[len("- " + net):].strip()
            if not re.match(r"^(\+ USE \w+)?\s*;?$", CONNECTION.sub("", rest).strip()):
                fail(f"{path}:{index}: unparsed special net line: {line[:100]}")
            if rest.endswith(";"):
                net = None
            continue
        if net is None:
            fail(f"{path}:{index}: line outside a special net: {line[:100]}")
        if line.startswith("("):
            if not re.match(r"^(\+ USE \w+)?\s*;?$", CONNECTION.sub("", line).strip()):
                fail(f"{path}:{index}: unparsed special net line: {line[:100]}")
        elif line.startswith("+ ROUTED") or line.startswith("NEW"):
            match = SPECIAL_WIRE.match(line)
            if not match:
                fail(f"{path}:{index}: unparsed special wire: {line[:100]}")
            layer, width = match.group(1), int(match.group(2))
            x0, y0 = int(match.group(4)), int(match.group(5))
            if match.group(8) is None:
                x1 = x0 if match.group(6) == "*" else int(match.group(6))
                y1 = y0 if match.group(7) == "*" else int(match.group(7))
                if x0 == x1:
                    design["straps"].append((net, layer, width, x0, min(y0, y1), max(y0, y1)))
                elif y0 == y1:
                    design["stacks"].append((net, layer, width, min(x0, x1), max(x0, x1), y0))
        elif re.match(r"^\+ (USE|SOURCE|FIXEDBUMP|WEIGHT) \w+( ;)?$", line) or line == ";":
            pass
        else:
            fail(f"{path}:{index}: unparsed special net line: {line[:100]}")
        if line.endswith(";"):
            net = None
    fail(f"{path}: SPECIALNETS has no END")


def read_nets(lines, index, count, path, design):
    statement = []
    start = index
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line == "END NETS":
            if statement:
                fail(f"{path}:{start}: net statement without its closing semicolon")
            if len(design["nets"]) != count:
                fail(f"{path}: NETS declares {count} and holds {len(design['nets'])}")
            return index
        if not statement:
            start = index
            if not line.startswith("- "):
                fail(f"{path}:{index}: unparsed line in NETS: {line[:100]}")
        statement.append(line)
        if not line.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        name = text.split()[1]
        body = text[len("- " + name):]
        pins = [(unescape(instance), unescape(pin)) for instance, pin in CONNECTION.findall(body)]
        rest = CONNECTION.sub("", body)
        use = "SIGNAL"
        for option in re.findall(r"\+ (\w+)(?: (\S+))?", rest):
            if option[0] == "USE":
                use = option[1]
            elif option[0] not in ("NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                fail(f"{path}:{start}: net {name} has '+ {option[0]}', which is not read (routed wires?)")
        leftover = re.sub(r"\+ \w+(?: \S+)?", "", rest).strip()
        if leftover != ";":
            fail(f"{path}:{start}: unparsed text in net {name}: {leftover[:80]}")
        design["nets"][unescape(name)] = (use, pins)
    fail(f"{path}: NETS has no END")


# GUIDES
def read_guides(path, layers, nets):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read guides {path}: {error.strerror}")
    guides = defaultdict(list)
    seen = set()
    name = None
    inside = False
    line_number = 0
    with handle:
        for line in handle:
            line_number += 1
            text = line.strip()
            if not inside:
                if name is None:
                    if not text or text in ("(", ")") or len(text.split()) != 1:
                        fail(f"{path}:{line_number}: expected a net name, read '{text[:80]}'")
                    name = unescape(text)
                    if name in seen:
                        fail(f"{path}:{line_number}: net {name} has a second record")
                    if name not in nets:
                        fail(f"{path}:{line_number}: net {name} is not in the DEF")
                    seen.add(name)
                elif text == "(":
                    inside = True
                else:
                    fail(f"{path}:{line_number}: expected '(' after net {name}, read '{text[:80]}'")
                continue
            if text == ")":
                name = None
                inside = False
                continue
            words = text.split()
            if len(words) != 5 or words[4] not in layers:
                fail(f"{path}:{line_number}: unparsed guide of net {name}: '{text[:80]}'")
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                fail(f"{path}:{line_number}: unparsed guide of net {name}: '{text[:80]}'")
            if x1 <= x0 or y1 <= y0:
                fail(f"{path}:{line_number}: empty guide rectangle of net {name}")
            guides[words[4]].append((x0, y0, x1, y1, name))
    if name is not None:
        fail(f"{path}: ends inside the record of net {name}, the file is cut short")
    if not seen:
        fail(f"{path}: no guides")
    return guides, len(seen)


# FLOORPLAN
def placed_box(component, macros, units):
    master, x, y, orientation = component
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def find_channels(design, macros):
    units = design["units"]
    blocks = []
    for name, component in design["components"].items():
        if macros[component[0]]["class"] == "BLOCK":
            blocks.append((name,) + placed_box(component, macros, units))
    if not blocks:
        fail("no macro (LEF class BLOCK) in the DEF")
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    middle = (min(row[1] for row in design["rows"]) + max(row[1] for row in design["rows"])) / 2

    # Tiers are rows of macros whose heights overlap, south to north.
    rows_of_macros = []
    for block in sorted(blocks, key=lambda b: b[2]):
        if rows_of_macros and block[2] < max(b[4] for b in rows_of_macros[-1]):
            rows_of_macros[-1].append(block)
        else:
            rows_of_macros.append([block])
    names = ["lower", "upper"] if len(rows_of_macros) == 2 else [f"row {i}" for i in range(len(rows_of_macros))]
    tiers = []
    for tier_name, members in zip(names, rows_of_macros):
        if len(members) < 2:
            fail(f"{tier_name} tier: {len(members)} macros found, a channel needs two columns")
        y0 = min(b[2] for b in members)
        y1 = max(b[4] for b in members)
        edges = [(core_x0, core_x0, "core edge")]
        for block in sorted(members, key=lambda b: b[1]):
            if block[1] < edges[-1][1]:
                fail(f"{tier_name} tier: macro {block[0]} overlaps its western neighbour")
            edges.append((block[1], block[3], block[0]))
        edges.append((core_x1, core_x1, "core edge"))
        channels = []
        for west, east in zip(edges, edges[1:]):
            x0, x1 = west[1], east[0]
            if x1 <= x0:
                continue
            # Narrower than two halos, a gap is a macro's keep-out, not a channel.
            if x1 - x0 < 12.0:
                continue
            channels.append({"x0": x0, "x1": x1, "west": west[2], "east": east[2]})
        if not channels:
            fail(f"{tier_name} tier: no channel between its macros")
        tiers.append({"name": tier_name, "y0": y0, "y1": y1, "channels": channels,
                      "band_above": (y0 + y1) / 2 < middle})
    return tiers, blocks


def track_positions(design, layer, x0, x1):
    entries = design["tracks"].get((layer, "X"))
    if not entries:
        fail(f"no vertical TRACKS for {layer} in the DEF")
    positions = []
    for start, count, step in entries:
        first = max(0, -(-(x0 - start) // step))
        last = min(count - 1, (x1 - start) // step)
        positions.extend(start + i * step for i in range(first, last + 1))
    return sorted(set(positions))


def gcell_edges(design):
    edges = sorted({start + i * step for start, count, step in design["gcells"].get("Y", []) for i in range(count)})
    if len(edges) < 2:
        fail("no GCELLGRID Y in the DEF")
    return edges


# Cuts lie on gcell edges, so that a guide crosses one only where its route runs through: the edge nearest the
# tier's mid-height, and the mouth, the last edge inside the tier on the band's side.
def tier_cuts(tier, edges):
    inside = [edge for edge in edges if tier["y0"] < edge < tier["y1"]]
    if not inside:
        fail(f"{tier['name']} tier: no gcell edge inside it")
    middle = min(inside, key=lambda edge: abs(edge - (tier["y0"] + tier["y1"]) / 2))
    mouth = inside[-1] if tier["band_above"] else inside[0]
    return [("middle", middle), ("mouth", mouth)]


# NET KINDS
def net_kinds(design, macros, register_instances):
    components = design["components"]
    driver_of = {}
    loads_of = {}
    for name, (use, pins) in design["nets"].items():
        drivers = []
        loads = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                fail(f"net {name} names instance {instance}, which is not in COMPONENTS")
            lef_pin = macros[master[0]]["pins"].get(pin)
            if lef_pin is None:
                fail(f"net {name}: master {master[0]} has no pin {pin}")
            (drivers if lef_pin["direction"] == "OUTPUT" else loads).append((instance, pin, master[0]))
        driver_of[name] = drivers
        loads_of[name] = loads

    output_nets = defaultdict(list)
    for name, drivers in driver_of.items():
        for instance, pin, master in drivers:
            output_nets[instance].append(name)

    # Scan nets: the scan ports' nets, and nets whose every load is a scan pin or a buffer that feeds scan nets
    # alone, found backwards until nothing changes.
    scan = set()
    for name, (use, pins) in design["nets"].items():
        if any(instance == "PIN" and SCAN_PORTS.match(pin) for instance, pin in pins):
            scan.add(name)
    changed = True
    while changed:
        changed = False
        for name, loads in loads_of.items():
            if name in scan or not loads:
                continue
            if all(pin in SCAN_PINS or (BUFFER_MASTER.search(master) and output_nets.get(instance)
                                        and all(out in scan for out in output_nets[instance]))
                   for instance, pin, master in loads):
                scan.add(name)
                changed = True
    # The scan enable tree below its port, through buffers.
    pending = [name for name in scan if any(instance == "PIN" and pin == "scan_en"
                                            for instance, pin in design["nets"][name][1])]
    while pending:
        name = pending.pop()
        for instance, pin, master in loads_of[name]:
            if BUFFER_MASTER.search(master):
                for out in output_nets.get(instance, []):
                    if out not in scan:
                        scan.add(out)
                        pending.append(out)

    kinds = {}
    for name, (use, pins) in design["nets"].items():
        instances = [i for i, p, m in driver_of[name] + loads_of[name]]
        masters = [m for i, p, m in driver_of[name] + loads_of[name]]
        if use == "CLOCK":
            kind = "clock"
        elif use in ("POWER", "GROUND", "TIEOFF"):
            kind = None
        elif any(macros[m]["class"] == "BLOCK" for m in masters):
            kind = "macro"
        elif name in scan:
            kind = "scan"
        elif any(i in register_instances for i in instances):
            kind = "register"
        elif any(BUFFER_MASTER.search(m) and REPAIR_NAMES.match(i.rsplit("/", 1)[-1])
                 for i, p, m in driver_of[name]):
            kind = "repair"
        else:
            kind = "other"
        kinds[name] = kind
    return kinds


def cell_kind(name, master, clock_drivers):
    if PHYSICAL_MASTER.search(master) or name.startswith("PHY_EDGE_ROW") or name.startswith("TAP_"):
        return "physical"
    if CLOCK_GATE_MASTER.search(master) or name in clock_drivers:
        return "clock"
    if REGISTER_MASTER.search(master):
        return "register"
    if BUFFER_MASTER.search(master) and REPAIR_NAMES.match(name.rsplit("/", 1)[-1]):
        return "repair"
    return "other"


# TRACKS AT A CUT
def channel_tracks(design, layers, names, channel, tier, cut, units):
    x0, x1 = channel["x0"], channel["x1"]
    tracks = {}
    for layer in names:
        positions = track_positions(design, layer, x0, x1)
        half = round(layers[layer]["width"] * units / 2)
        spacing = round(layers[layer]["spacing"] * units)
        blockages = [b for b in design["blockages"] if b[0] == layer and b[1] < x1 and b[3] > x0
                     and b[2] <= cut <= b[4]]
        reserved = {p for p in positions for b in blockages if b[1] <= p <= b[3]}
        straps = [s for s in design["straps"] if s[1] == layer and x0 <= s[3] <= x1 and s[4] <= cut <= s[5]]
        strap_tracks = {p for p in positions for s in straps if abs(p - s[3]) < s[2] / 2 + spacing + half}
        stacks = [s for s in design["stacks"] if s[1] == layer and s[3] < x1 and s[4] > x0
                  and tier["y0"] <= s[5] <= tier["y1"]]
        stack_tracks = {p for p in positions for s in stacks if s[3] - spacing - half < p < s[4] + spacing + half}
        tracks[layer] = {"all": len(positions), "reserved": len(reserved), "straps": straps,
                         "strap": len(strap_tracks - reserved), "stack": len(stack_tracks - reserved - strap_tracks)}
    return tracks


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=["met2", "met4"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    started = time.time()

    macros, layers = read_lef(args.lef)
    for layer in args.layers:
        if layer not in layers or layers[layer]["direction"] != "VERTICAL":
            fail(f"{layer} is no vertical routing layer of the LEF")
        if layers[layer]["width"] is None or layers[layer]["spacing"] is None:
            fail(f"{layer} has no width or spacing in the LEF")
    design = read_def(args.def_file)
    units = design["units"]
    for name, component in design["components"].items():
        if component[0] not in macros:
            fail(f"component {name} has master {component[0]}, which no LEF holds")
    tiers, blocks = find_channels(design, macros)
    edges = gcell_edges(design)

    # Cells in the channels
    clock_drivers = set()
    for name, (use, pins) in design["nets"].items():
        if use != "CLOCK":
            continue
        for instance, pin in pins:
            if instance != "PIN" and macros[design["components"][instance][0]]["pins"][pin]["direction"] == "OUTPUT":
                clock_drivers.add(instance)
    region_cells = defaultdict(list)
    register_instances = set()
    for name, component in design["components"].items():
        master = component[0]
        if macros[master]["class"] == "BLOCK":
            continue
        x0, y0, x1, y1 = placed_box(component, macros, units)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        for tier_index, tier in enumerate(tiers):
            if not tier["y0"] <= cy < tier["y1"]:
                continue
            for channel_index, channel in enumerate(tier["channels"]):
                if channel["x0"] <= cx < channel["x1"]:
                    region_cells[(tier_index, channel_index)].append((name, cell_kind(name, master, clock_drivers),
                                                                      y0, y1))
                    if REGISTER_MASTER.search(master):
                        register_instances.add(name)
    kinds = net_kinds(design, macros, register_instances)
    guides, guide_count = read_guides(args.guide, layers, design["nets"])

    pin_count = Counter()
    for name, (use, pins) in design["nets"].items():
        if kinds[name] is not None:
            for instance, pin in pins:
                pin_count[instance] += 1
    repair_patterns = Counter()
    for name, component in design["components"].items():
        match = REPAIR_NAMES.match(name.rsplit("/", 1)[-1])
        if match and BUFFER_MASTER.search(component[0]):
            repair_patterns[match.group(1)] += 1

    # Nets across each cut
    rows = []
    for tier_index, tier in enumerate(tiers):
        for cut_name, cut in tier_cuts(tier, edges):
            at_cut = [guide for layer in args.layers for guide in guides.get(layer, []) if guide[1] < cut < guide[3]]
            for channel_index, channel in enumerate(tier["channels"]):
                crossing = {}
                for gx0, gy0, gx1, gy1, net in at_cut:
                    if gx0 < channel["x1"] and gx1 > channel["x0"]:
                        crossing[net] = kinds[net]
                supplies = [net for net, kind in crossing.items() if kind is None]
                if supplies:
                    fail(f"supply nets with guides cross a cut: {supplies[:3]}")
                tracks = channel_tracks(design, layers, args.layers, channel, tier, cut, units)
                raw = sum(t["all"] - t["reserved"] - t["strap"] for t in tracks.values())
                if raw <= 0:
                    fail(f"{tier['name']} tier channel {channel_index}: no vertical track left")
                rows.append({"tier": tier, "tier_index": tier_index, "cut_name": cut_name, "cut": cut,
                             "index": channel_index, "channel": channel, "kinds": Counter(crossing.values()),
                             "nets": len(crossing), "tracks": tracks, "raw": raw})

    micron = float(units)
    out = []
    out.append("channel load at global route")
    out.append(f"def    {args.def_file}")
    out.append(f"guide  {args.guide} ({guide_count} nets)")
    out.append(f"macros {len(blocks)}, vertical layers {' '.join(args.layers)}")
    out.append("")
    out.append("A net counts once in a channel when one of its guides on a vertical layer crosses the cut inside the")
    out.append("gap between the macro edges, halos included. Each tier has two cuts on gcell edges: the one nearest")
    out.append("its mid-height, and the mouth, the last gcell edge inside the tier on the band's side. Kinds, in")
    out.append("this order of precedence: clock (USE CLOCK), macro (a pin on an SRAM), scan (scan ports, nets that")
    out.append("load only SCD or SCE pins, the scan enable tree), register (a pin on a register placed in a")
    out.append("channel), repair (driven by a buffer or inverter that repair named " + ", ".join(
        f"{key}N" for key in sorted(repair_patterns)) + "), other.")
    out.append("Raw tracks are the vertical tracks in the gap less the reserved tracks (routing blockages) and the")
    out.append("tracks that a supply strap takes, where a minimum-width wire would break the strap's spacing.")
    out.append("Fill is nets over raw tracks, by kind and in total.")
    out.append("")
    out.append("repair buffers and inverters in the design: " + ", ".join(
        f"{key} {value}" for key, value in sorted(repair_patterns.items())))
    for tier_index, tier in enumerate(tiers):
        for cut_name in ("middle", "mouth"):
            selected = [row for row in rows if row["tier_index"] == tier_index and row["cut_name"] == cut_name]
            out.append("")
            out.append(f"{tier['name']} tier, macros {tier['y0'] / micron:.2f} to {tier['y1'] / micron:.2f} um, "
                       f"{cut_name} cut at y = {selected[0]['cut'] / micron:.2f} um")
            header = f"{'ch':>2} {'x from':>8} {'x to':>8} {'width':>6}"
            for layer in args.layers:
                header += f" {layer:>5}"
            header += f" {'rsvd':>4} {'strap':>5} {'raw':>4} {'nets':>4} {'fill':>6}"
            for key in NET_KINDS:
                header += f" {key:>13}"
            out.append(header)
            for row in selected:
                channel = row["channel"]
                line = (f"{row['index']:>2} {channel['x0'] / micron:8.2f} {channel['x1'] / micron:8.2f} "
                        f"{(channel['x1'] - channel['x0']) / micron:6.2f}")
                for layer in args.layers:
                    line += f" {row['tracks'][layer]['all']:5d}"
                line += (f" {sum(t['reserved'] for t in row['tracks'].values()):4d}"
                         f" {sum(t['strap'] for t in row['tracks'].values()):5d} {row['raw']:4d} {row['nets']:4d}"
                         f" {100 * row['nets'] / row['raw']:5.1f}%")
                for key in NET_KINDS:
                    count = row["kinds"].get(key, 0)
                    line += f" {count:4d} {100 * count / row['raw']:5.1f}%"
                out.append(line)
            totals = Counter()
            for row in selected:
                totals.update(row["kinds"])
            out.append(f"   all channels: {sum(row['nets'] for row in selected)} nets on "
                       f"{sum(row['raw'] for row in selected)} raw tracks; " + ", ".join(
                           f"{key} {totals.get(key, 0)}" for key in NET_KINDS))

    out.append("")
    out.append("Supply straps in each channel at its middle cut (net, x, width), and the tracks of the lower layers")
    out.append("under their via stacks, which no vertical wire can pass.")
    for row in rows:
        if row["cut_name"] != "middle":
            continue
        straps = [s for t in row["tracks"].values() for s in t["straps"]]
        text = ", ".join(f"{s[0]} {s[3] / micron:.2f} {s[2] / micron:.2f}" for s in sorted(straps, key=lambda s: s[3]))
        stack = sum(t["stack"] for t in row["tracks"].values())
        out.append(f"  {row['tier']['name']:5} {row['index']}: {len(straps)} straps ({text or 'none'}), "
                   f"{stack} tracks under via stacks")

    out.append("")
    out.append("Standard cells placed in each channel by kind, and the tracks at the middle cut that pin access may")
    out.append("take, estimated as one for each signal pin of the cells within half a gcell of the cut. Usable tracks")
    out.append("are the raw tracks less those under via stacks and that estimate.")
    header = f"{'tier':5} {'ch':>2}"
    for key in CELL_KINDS:
        header += f" {key:>9}"
    header += f" {'pins':>5} {'usable':>6} {'fill':>6}"
    out.append(header)
    for row in rows:
        if row["cut_name"] != "middle":
            continue
        cells = region_cells[(row["tier_index"], row["index"])]
        counts = Counter(kind for name, kind, y0, y1 in cells)
        step = min(high - low for low, high in zip(edges, edges[1:]))
        pins = sum(pin_count[name] for name, kind, y0, y1 in cells
                   if kind != "physical" and y0 < row["cut"] + step / 2 and y1 > row["cut"] - step / 2)
        usable = row["raw"] - sum(t["stack"] for t in row["tracks"].values()) - pins
        line = f"{row['tier']['name']:5} {row['index']:>2}"
        for key in CELL_KINDS:
            line += f" {counts.get(key, 0):9d}"
        fill = f"{100 * row['nets'] / usable:5.1f}%" if usable > 0 else "  full"
        out.append(line + f" {pins:5d} {usable:6d} {fill:>6}")

    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(out) + "\n")
    except OSError as error:
        fail(f"cannot write {args.report}: {error.strerror}")

    for tier_index, tier in enumerate(tiers):
        for index, channel in enumerate(tier["channels"]):
            middle, mouth = [row for row in rows if row["tier_index"] == tier_index and row["index"] == index]
            print(f"channel load: {tier['name']} {index}, x {channel['x0'] / micron:.1f} to"
                  f" {channel['x1'] / micron:.1f} um,"
                  f" {middle['raw']} tracks: middle {middle['nets']} nets {100 * middle['nets'] / middle['raw']:.1f}%,"
                  f" mouth {mouth['nets']} nets {100 * mouth['nets'] / mouth['raw']:.1f}%"
                  f" (repair {mouth['kinds'].get('repair', 0)}, register {mouth['kinds'].get('register', 0)},"
                  f" macro {mouth['kinds'].get('macro', 0)})")
    print(f"channel load: {len(rows) // 2} channels and tiers, report {args.report}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except LoadError as error:
        print(f"CHANNEL LOAD FAIL: {error}", file=sys.stderr)
        sys.exit(1)
