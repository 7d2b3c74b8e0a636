#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import bisect
import re
import sys
import tomllib
from pathlib import Path

DESIGN = "mistley_tme"
CORNERS = ("slow", "fast")
VIEW_FILES = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}_slow.lib", f"{DESIGN}_fast.lib", f"{DESIGN}.v",
              f"{DESIGN}.spef", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc",
              "reports/clock_arrival_slow.txt", "reports/clock_arrival_fast.txt"]

SUPPLIES = ("VDD", "VSS")

# The views are written in the functional mode, which holds scan_en at 0, so it has no arc there
HELD_IN_FUNC = ["scan_en"]


class ViewError(Exception):
    pass


failures = []


def report(ok, name, detail):
    print(f"check_views: {'ok   ' if ok else 'FAIL '} {name}: {detail}")
    if not ok:
        failures.append(name)


def bus_bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def base_name(port):
    return port.split("[", 1)[0]


# Netlist ports

def read_ports(path):
    ports = {}
    started = False
    for line in path.open():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
        if not match:
            if started and re.match(r"\s*(wire|\w+\s+[\w\\$.\[\]]+\s*\()", line):
                break
            continue
        started = True
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
            continue
        if int(lsb) != 0:
            raise ViewError(f"{path.name}: bus {name} does not start at bit 0")
        for bit in bus_bits(name, int(msb) + 1):
            ports[bit] = direction
    if not ports:
        raise ViewError(f"{path.name}: no port declarations of module {DESIGN}")
    return ports


# LEF

def read_lef(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    blocks = []
    for number, raw in enumerate(path.open(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "SYMMETRY", "SITE", "SHAPE"):
            continue
        if keyword == "UNITS":
            blocks.append("UNITS")
        elif keyword == "MACRO":
            macro = {"name": words[1], "size": None, "class": None}
            blocks.append("MACRO")
        elif keyword == "CLASS" and macro is not None:
            macro["class"] = words[1]
        elif keyword == "ORIGIN" and macro is not None:
            if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                raise ViewError(f"{path.name} line {number}: origin is not 0 0")
        elif keyword == "SIZE" and macro is not None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            blocks.append("PIN")
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
            blocks.append("PORT")
        elif keyword == "OBS":
            blocks.append("OBS")
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_port and pin is not None:
                pin["shapes"].append((layer, box))
        elif keyword == "END":
            if not blocks:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise ViewError(f"{path.name} line {number}: END without a block")
            block = blocks.pop()
            if block == "PORT":
                in_port = False
            elif block == "PIN":
                pin = None
        else:
            raise ViewError(f"{path.name} line {number}: unparsed line '{raw.strip()}'")
    if macro is None or macro["size"] is None:
        raise ViewError(f"{path.name}: no MACRO with a SIZE")
    return macro, pins


def expected_pin_order():
    """North from west to east and west from north to south, as the floorplan's pin script lists them"""
    north = []
    for prefix, width in (("win_row", 256), ("win_req", 48), ("ctu", 128), ("fld", 64), ("hop", 64)):
        north += bus_bits(f"{prefix}_data", width) + [f"{prefix}_valid", f"{prefix}_ready"]
    west = bus_bits("s_axi_awaddr", 12) + ["s_axi_awvalid", "s_axi_awready"]
    west += bus_bits("s_axi_wdata", 32) + bus_bits("s_axi_wstrb", 4) + ["s_axi_wvalid", "s_axi_wready"]
    west += bus_bits("s_axi_bresp", 2) + ["s_axi_bvalid", "s_axi_bready"]
    west += bus_bits("s_axi_araddr", 12) + ["s_axi_arvalid", "s_axi_arready"]
    west += bus_bits("s_axi_rdata", 32) + bus_bits("s_axi_rresp", 2) + ["s_axi_rvalid", "s_axi_rready"]
    west += ["clk", "axi_clk", "rst_n", "axi_rst_n"]
    west += ["scan_en"] + bus_bits("scan_in", 8) + bus_bits("scan_out", 8)
    return north, west


def check_lef(path, ports):
    macro, pins = read_lef(path)
    width, height = macro["size"]
    report(macro["name"] == DESIGN and macro["class"] == "BLOCK", "lef_macro",
           f"{macro['name']} CLASS {macro['class']}, {width} x {height} um")

    # Supply pins
    for name, use in zip(SUPPLIES, ("POWER", "GROUND")):
        pin = pins.pop(name, None)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        report(pin is not None and pin["use"] == use and layers == ["M7"], f"lef_supply_{name}",
               f"{len(pin['shapes']) if pin else 0} shapes on {' '.join(layers) or 'no layer'}")

    # Every port is a pin of the same direction
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name].upper())
    report(not missing and not extra and not wrong, "lef_ports",
           f"{len(pins)} signal pins for {len(ports)} ports, {len(missing)} missing {missing[:4]}, "
           f"{len(extra)} not ports {extra[:4]}, {len(wrong)} of another direction {wrong[:4]}")

    # Each pin is one shape on the die
    shapes = {}
    bad = []
    for name, pin in pins.items():
        if len(pin["shapes"]) != 1:
            bad.append(f"{name} ({len(pin['shapes'])} shapes)")
            continue
        layer, (x_min, y_min, x_max, y_max) = pin["shapes"][0]
        if x_min < 0 or y_min < 0 or x_max > width or y_max > height:
            bad.append(f"{name} (outside the die)")
        shapes[name] = pin["shapes"][0]
    report(not bad, "lef_pins_in_die", f"{len(shapes)} pins with one shape inside {width} x {height} um, "
           f"{len(bad)} not {bad[:4]}")

    # Edge, order and layer of each pin, as the floorplan assigns them
    north, west = expected_pin_order()
    listed = set(north) | set(west)
    report(listed == set(ports) and len(north) + len(west) == len(listed), "lef_pin_plan",
           f"{len(north)} north and {len(west)} west pins planned for {len(ports)} ports, "
           f"{len(set(ports) - listed)} unplanned {sorted(set(ports) - listed)[:4]}")

    # The pin script alternates layers from the west end of the north edge and the south end of the west edge
    edges = (("north", north, ("M5", "M7"), lambda box: box[3] == height, lambda box: (box[0] + box[2]) / 2),
             ("west", west[::-1], ("M4", "M6"), lambda box: box[0] == 0, lambda box: (box[1] + box[3]) / 2))
    for edge, order, layers, on_edge, along in edges:
        misplaced = []
        previous = None
        for index, name in enumerate(order):
            if name not in shapes:
                misplaced.append(f"{name} (missing)")
                continue
            layer, box = shapes[name]
            if not on_edge(box):
                misplaced.append(f"{name} (not on the {edge} edge)")
            if layer != layers[index % 2]:
                misplaced.append(f"{name} ({layer}, planned {layers[index % 2]})")
            if previous is not None and along(box) <= previous:
                misplaced.append(f"{name} (out of order)")
            previous = along(box)
        report(not misplaced, f"lef_{edge}_pins",
               f"{len(order)} pins on {' and '.join(layers)}, {len(misplaced)} misplaced {misplaced[:4]}")


# Liberty

class Group:
    def __init__(self, kind, names, parent=None):
        self.kind = kind
        self.names = names
        self.parent = parent
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    root = Group("file", [])
    current = root
    group_line = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{$")
    simple_line = re.compile(r"(\w+)\s*:\s*(.+?)\s*;?$")
    complex_line = re.compile(r"(\w+)\s*\((.*)\)\s*;$")
    for number, raw in enumerate(path.open(), 1):
        line = raw.strip()
        if not line:
            continue
        if line == "}":
            if current.parent is None:
                raise ViewError(f"{path.name} line {number}: unmatched }}")
            current = current.parent
        elif match := group_line.match(line):
            names = [name.strip().strip('"') for name in match[2].split(",") if name.strip()]
            group = Group(match[1], names, current)
            current.groups.append(group)
            current = group
        elif match := complex_line.match(line):
            current.attributes[match[1]] = match[2]
        elif match := simple_line.match(line):
            current.attributes[match[1]] = match[2].strip('"')
        else:
            raise ViewError(f"{path.name} line {number}: unparsed line '{line}'")
    if current is not root:
        raise ViewError(f"{path.name}: a group is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path.name}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


def table_at(table, load):
    """A delay table at one load, interpolated along total_output_net_capacitance"""
    values = numbers(table.attributes.get("values", ""))
    if table.names == ["scalar"]:
        if len(values) != 1:
            raise ViewError(f"scalar table {table.kind} with {len(values)} values")
        return values[0]
    index = numbers(table.attributes.get("index_1", ""))
    if "index_2" in table.attributes or len(index) != len(values) or len(index) < 2:
        raise ViewError(f"table {table.kind}({table.names[0]}) is not one-dimensional in load")
    if not index[0] <= load <= index[-1]:
        raise ViewError(f"load {load} fF lies outside the table {index[0]} to {index[-1]}")
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    share = (load - index[right - 1]) / (index[right] - index[right - 1])
    return values[right - 1] + share * (values[right] - values[right - 1])


def liberty_pins(library):
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].names != [DESIGN]:
        raise ViewError(f"the library holds {[cell.names for cell in cells]}, not one cell {DESIGN}")
    found = {}
    for pin in cells[0].children("pin"):
        found[pin.names[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            found[pin.names[0]] = pin
    return cells[0], found


def arcs_of(pin, load):
    """{(clock, kind): (worst late figure, best early figure)} of a port, in the library's time unit"""
    arcs = {}
    for timing in pin.children("timing"):
        kind = timing.attributes.get("timing_type")
        clock = timing.attributes.get("related_pin", "")
        tables = {group.kind: group for group in timing.groups}
        if kind in ("setup_rising", "hold_rising"):
            values = [max(numbers(tables[name].attributes["values"])) for name in ("rise_constraint", "fall_constraint")
                      if name in tables]
        elif kind == "rising_edge":
            values = [table_at(tables[name], load) for name in ("cell_rise", "cell_fall") if name in tables]
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [table_at(tables[name], load) for name in ("cell_rise", "cell_fall") if name in tables]
            clock = pin.names[0]
        else:
            raise ViewError(f"pin {pin.names[0]}: timing_type {kind} is not read by this check")
        if not values:
            raise ViewError(f"pin {pin.names[0]}: {kind} arc without values")
        arcs[(clock, kind)] = (max(values), min(values))
    return arcs


# Port budgets of the sign-off configuration

def read_config(path, root):
    entries = {"ports": [], "clocks": [], "allow": []}
    data = tomllib.loads(path.read_text())
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, values in read_config(root / include, root).items():
            entries[key] += values
    timing = data.get("timing", {})
    entries["ports"] += timing.get("port", [])
    entries["clocks"] += timing.get("clock", [])
    entries["allow"] += data.get("allow", [])
    return entries


def glob(name, pattern):
    """Sign-off's name patterns: * and ? are wildcards, and brackets are part of a bit's name"""
    text = "".join(".*" if letter == "*" else "." if letter == "?" else re.escape(letter) for letter in pattern)
    return re.fullmatch(text, name) is not None


def matches(entry, name, mode="func"):
    patterns = entry.get("name", [])
    patterns = [patterns] if isinstance(patterns, str) else patterns
    if "modes" in entry and mode not in entry["modes"]:
        return False
    return any(glob(name, pattern) or glob(base_name(name), pattern) for pattern in patterns)


def port_budget(entries, port, key):
    """[least, most] outside delay in ns; named entries only tighten the first one"""
    found = [entry[key] for entry in entries if key in entry and matches(entry, port)]
    if not found:
        return None
    return [min(bound[0] for bound in found), max(bound[1] for bound in found)]


def clock_setting(entries, clock, key):
    for entry in entries:
        if key in entry and matches(entry, clock):
            return entry[key]
    raise ViewError(f"no [[timing.clock]] {key} for {clock} in the functional mode")


def check_liberty(views, ports, config):
    scale = {"1ps": 1e-3, "1ns": 1.0}
    load_ff = next((entry["load_ff"] for entry in config["ports"] if "load_ff" in entry), None)
    if load_ff is None:
        raise ViewError("the configuration gives no load_ff")
    untimed_ok = [{"name": HELD_IN_FUNC}] + [{"name": entry.get("names", [])} for entry in config["allow"]
                                             if entry.get("what") in ("constant_output", "unread_input")]
    delays = {}
    libraries = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        library = read_liberty(path)
        libraries[corner] = library
        unit = library.attributes.get("time_unit")
        load_unit = library.attributes.get("capacitive_load_unit", "").replace(" ", "")
        if unit not in scale or load_unit != "1,fF":
            raise ViewError(f"{path.name}: time unit {unit} or load unit {load_unit} is not read by this check")
        to_ns = scale[unit]
        cell, pins = liberty_pins(library)

        # Supply pins
        # write_timing_model lists the supplies as plain inputs, which carry no timing.
        supplies = [name for name in SUPPLIES if name in pins and not pins[name].children("timing")]
        for name in supplies:
            del pins[name]
        print(f"check_views:        {corner} supplies listed as inputs without timing: {' '.join(supplies) or 'none'}")

        # Ports of the netlist and the view
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        wrong = sorted(name for name in set(ports) & set(pins)
                       if pins[name].attributes.get("direction") != ports[name])
        report(not missing and not extra and not wrong, f"lib_ports/{corner}",
               f"{len(pins)} pins for {len(ports)} ports, {len(missing)} missing {missing[:4]}, "
               f"{len(extra)} not ports {extra[:4]}, {len(wrong)} of another direction {wrong[:4]}")

        # Mean clock arrival at the registers, measured with the view
        arrival = {}
        for line in (views / "reports" / f"clock_arrival_{corner}.txt").read_text().splitlines():
            match = re.fullmatch(r"(\w+) (-?[0-9.]+)", line.strip())
            if not match:
                raise ViewError(f"clock_arrival_{corner}.txt: unparsed line '{line}'")
            arrival[match[1]] = float(match[2]) * 1e-3

        # Port timing against the budgets
        misses = []
        untimed = []
        worst = {}
        checked = 0
        delays[corner] = {}
        for name in sorted(set(ports) & set(pins)):
            arcs = arcs_of(pins[name], load_ff)
            if pins[name].attributes.get("clock") == "true":
                kinds = {kind for _, kind in arcs}
                if kinds != {"min_clock_tree_path", "max_clock_tree_path"}:
                    misses.append(f"{name} (clock without its tree latency)")
                delays[corner][(name, "tree")] = arcs[(name, "max_clock_tree_path")][0] * to_ns
                continue
            if not arcs:
                if not any(matches(entry, name) for entry in untimed_ok):
                    untimed.append(name)
                continue
            direction = ports[name]
            budget = port_budget(config["ports"], name, "input_ns" if direction == "input" else "output_ns")
            if budget is None:
                misses.append(f"{name} (no budget)")
                continue
            least, most = budget
            needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            for clock in sorted({clock for clock, _ in arcs}):
                kinds = {kind for arc_clock, kind in arcs if arc_clock == clock}
                if kinds != needed:
                    misses.append(f"{name} ({clock}: arcs {sorted(kinds)})")
                    continue
                if clock not in arrival:
                    raise ViewError(f"clock_arrival_{corner}.txt has no mean arrival of {clock}")
                period = clock_setting(config["clocks"], clock, "period_ns")
                hold_margin, setup_margin = clock_setting(config["clocks"], clock, "uncertainty_ns")
                mean = arrival[clock]
                if direction == "input":
                    setup = arcs[(clock, "setup_rising")][0] * to_ns
                    hold = arcs[(clock, "hold_rising")][0] * to_ns
                    slacks = {"setup": period - (mean + most + setup + setup_margin),
                              "hold": mean + least - (hold + hold_margin)}
                else:
                    late, early = arcs[(clock, "rising_edge")]
                    late, early = late * to_ns, early * to_ns
                    delays[corner][(name, clock)] = late
                    slacks = {"setup": period + mean - (late + most + setup_margin),
                              "hold": early - (mean - least + hold_margin)}
                for check, slack in slacks.items():
                    key = f"{direction}_{check}"
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, name)
                    if slack < 0:
                        misses.append(f"{name} ({check} {slack * 1e3:.1f} ps)")
                checked += 1
        report(not misses, f"lib_budgets/{corner}",
               f"{checked} port arcs, {len(misses)} misses {misses[:4]}")
        for key in sorted(worst):
            slack, name = worst[key]
            print(f"check_views:        {corner} {key.replace('_', ' ')}: {slack * 1e3:.1f} ps left at {name}")
        report(not untimed, f"lib_untimed/{corner}",
               f"{len(untimed)} ports without an arc that are neither held, constant nor unread {untimed[:4]}")
        print(f"check_views:        {corner} mean clock arrival "
              + ", ".join(f"{clock} {time * 1e3:.1f} ps" for clock, time in arrival.items())
              + f", {library.attributes.get('nom_voltage')} V, {library.attributes.get('nom_temperature')} C")

    # The fast view holds its own, faster clock-to-output delays and latencies
    slow, fast = delays["slow"], delays["fast"]
    common = sorted(set(slow) & set(fast))
    slower = [key[0] for key in common if fast[key] >= slow[key]]
    ratios = [fast[key] / slow[key] for key in common if slow[key] > 0]
    voltages = [float(libraries[corner].attributes.get("nom_voltage", "nan")) for corner in CORNERS]
    report(common and len(common) == len(slow) == len(fast) and not slower and voltages[1] > voltages[0],
           "lib_fast_corner",
           f"{len(common)} clock-to-output delays and latencies, fast over slow {min(ratios, default=0):.2f} to "
           f"{max(ratios, default=0):.2f}, {len(slower)} not faster {slower[:4]}, "
           f"{voltages[0]} V slow and {voltages[1]} V fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("--config", type=Path, default=Path("signoff/mistley_tme.toml"))
    parser.add_argument("--root", type=Path, default=Path("."))
    args = parser.parse_args()
    print(f"check_views: {args.views} against {args.config}")

    try:
        # View files
        missing = [name for name in VIEW_FILES if not (args.views / name).is_file()
                   or (args.views / name).stat().st_size == 0]
        report(not missing, "files", f"{len(VIEW_FILES) - len(missing)} of {len(VIEW_FILES)} present {missing}")
        if missing:
            print("check_views: FAIL (views are missing)")
            return 1

        ports = read_ports(args.views / f"{DESIGN}.v")
        print(f"check_views: {len(ports)} ports in {DESIGN}.v")

        print(f"check_views: LEF pins against the floorplan")
        check_lef(args.views / f"{DESIGN}.lef", ports)

        print(f"check_views: Liberty port timing against the port budgets")
        check_liberty(args.views, ports, read_config(args.root / args.config, args.root))
    except (ViewError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report(False, "read", f"{type(error).__name__}: {error}")

    if failures:
        print(f"check_views: FAIL ({len(failures)}: {' '.join(failures)})")
        return 1
    print("check_views: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
