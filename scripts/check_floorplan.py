#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque

# PLAN
LEVELS = {
    "pmod_lane": {
        "utilization": 0.58,
        "min_layer": "M2",
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "lane_clk"},
        "north": [r"lane_clk", r"lane_rst_n", r"slice_code\[\d+\]", r"slice_obs\[\d+\]"],
        "west": [],
    },
    "pmod": {
        "utilization": 0.52,
        "min_layer": "M2",
        "max_layer": "M7",
        "supply_layer": None,
        "chains": {20: "core_clk", 21: "core_clk", 22: "pclk"},
        "north": [r"lane_clk\d", r"lane_rst_n\d", r"slice\d_code\[\d+\]", r"slice\d_obs\[\d+\]"],
        "west": [r"pclk", r"presetn", r"apb_\w+(\[\d+\])?"],
    },
}
SETTINGS = {
    "pmod_lane": {"LANE_UTILIZATION": 0.58, "LANE_MIN_LAYER": "M2", "LANE_MAX_LAYER": "M6"},
    "pmod": {"TOP_UTILIZATION": 0.52, "TOP_MIN_LAYER": "M2", "TOP_MAX_LAYER": "M7"},
}
EDGE_LAYER = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SRAM_ORIENTATION = {"u_lin": "FN", "u_am": "N", "u_capture": "N"}
UTILIZATION_TOLERANCE = 0.01
HALO = 2.0
LANE_CHANNEL = 2.0
MAX_CHANNEL = 12.0
LANE_NORTH_STRIP = 2.7
POSITION_TOLERANCE = 0.1
CHAIN_HEADER = ["chain", "clock", "position", "instance"]
CHAIN_BALANCE = 0.01
SYNCHRONIZER_FIRST = "stage1"


def layer_index(name):
    return int(name[1:])


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# Setup repair resizes scan flops and swaps their threshold voltage, so any
# SDFH master counts as a scan flop.
def is_scan_flop(master):
    return master.startswith("SDFH")


def is_plain_flop(master):
    return master.startswith(("DFF", "ASYNC_DFF"))


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body)
            if size and block:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        }

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section("BLOCKAGES")):
        blockages.append([float(v) / units for v in match.groups()])

    # Connections end where the net's options or routing begin.
    nets = {}
    terminals = {}
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        members = [(instance.replace("\\", ""), pin.replace("\\", ""))
                   for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name] = members
        for member in members:
            terminals[member] = name

    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "nets": nets, "terminals": terminals}


# Lines starting with # are comments, as in the generated test lists.
def read_chains(path):
    with open(path) as listing:
        lines = [(number, line) for number, line in enumerate(listing.read().splitlines(), start=1) if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != CHAIN_HEADER:
        raise ValueError(f"{path}: the header is not {' '.join(CHAIN_HEADER)}, tab separated")
    chains = {}
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[1] or not fields[3]:
            raise ValueError(f"{path} line {number}: cannot parse {line!r}")
        chain, clock, position, instance = fields
        chains.setdefault(int(chain), []).append((int(position), clock, instance.replace("\\", "")))
    return chains


def read_makefile_settings(path):
    settings = {}
    with open(path) as makefile:
        for line in makefile:
            match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_report(path):
    values = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 2:
                values[fields[0]] = fields[1:]
    return values


# CHECKS
class Checks:
    def __init__(self):
        self.count = 0
        self.failures = []

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)


def pin_edge(at, die):
    x, y = at
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# A keep-out counts as covered when every point of a 9 by 9 sample lies in
# some blockage.
def covered(rect, blockages):
    x0, y0, x1, y1 = rect
    steps = 8
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = x0 + (x1 - x0) * (i + 0.5) / (steps + 1)
            y = y0 + (y1 - y0) * (j + 0.5) / (steps + 1)
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def overlaps(rect, blockages):
    x0, y0, x1, y1 = rect
    return any(b[0] < x1 - 0.01 and b[2] > x0 + 0.01 and b[1] < y1 - 0.01 and b[3] > y0 + 0.01 for b in blockages)


def check_settings(level, settings, checks):
    for name, planned in SETTINGS[level].items():
        value = settings.get(name)
        if isinstance(planned, float):
            checks.expect(value is not None and abs(float(value) - planned) < 1e-6,
                          f"setting {name} is {value}, the plan has {planned}")
        else:
            checks.expect(value == planned, f"setting {name} is {value}, the plan has {planned}")


def check_pins(level, layout, checks):
    plan = LEVELS[level]
    die = layout["die"]
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if plan["supply_layer"]:
                checks.expect(pin["layer"] == plan["supply_layer"],
                              f"supply pin {name} on {pin['layer']}, not {plan['supply_layer']}")
            continue
        if pin["at"] is None:
            checks.expect(False, f"pin {name} is not placed")
            continue
        side = "south"
        if any(re.fullmatch(pattern, name) for pattern in plan["north"]):
            side = "north"
        elif any(re.fullmatch(pattern, name) for pattern in plan["west"]):
            side = "west"
        edge = pin_edge(pin["at"], die)
        checks.expect(edge == side, f"pin {name} on the {edge} edge, the plan puts it {side}")
        checks.expect(pin["layer"] == EDGE_LAYER[side], f"pin {name} on {pin['layer']}, not {EDGE_LAYER[side]}")
        if pin["layer"]:
            checks.expect(layer_index(plan["min_layer"]) <= layer_index(pin["layer"]) <= layer_index(plan["max_layer"]),
                          f"pin {name} on {pin['layer']}, outside {plan['min_layer']} to {plan['max_layer']}")


def check_macros(level, layout, sizes, checks):
    die = layout["die"]
    macros = {name: value for name, value in layout["components"].items() if value[0] in sizes}
    for name, (master, x, y, orient) in macros.items():
        checks.expect(orient in ALLOWED_ORIENTATIONS, f"macro {name} turned to DEF {orient}, only R0 or MY allowed")
    if level != "pmod":
        return

    lanes = sorted((value[1], name) for name, value in macros.items() if value[0] == "pmod_lane")
    checks.expect([name for _, name in lanes] == [f"u_lane{k}" for k in range(4)], "lanes are not in order 0 to 3 from the west")
    for index, (x, name) in enumerate(lanes):
        master, _, y, _ = macros[name]
        width, height = sizes[master]
        checks.expect(abs(die[3] - (y + height) - LANE_NORTH_STRIP) < POSITION_TOLERANCE,
                      f"{name} north edge {die[3] - y - height:.2f} um below the die edge, the plan has {LANE_NORTH_STRIP}")
        if index > 0:
            gap = x - (lanes[index - 1][0] + width)
            checks.expect(gap <= MAX_CHANNEL, f"channel west of {name} is {gap:.2f} um, over {MAX_CHANNEL}")
            checks.expect(abs(gap - LANE_CHANNEL) < POSITION_TOLERANCE, f"channel west of {name} is {gap:.2f} um, the plan has {LANE_CHANNEL}")
            checks.expect(covered((x - gap, y, x, y + height), layout["blockages"]), f"channel west of {name} is not kept plain")

    lane_bottom = min(macros[name][2] for _, name in lanes) if lanes else die[3]
    for name, (master, x, y, orient) in macros.items():
        if master == "pmod_lane":
            continue
        width, height = sizes[master]
        kind = next((key for key in SRAM_ORIENTATION if f".{key}." in f".{name}." or name.startswith(key)), None)
        planned = ALLOWED_ORIENTATIONS.get(SRAM_ORIENTATION.get(kind))
        checks.expect(kind is not None and orient == SRAM_ORIENTATION[kind],
                      f"SRAM {name} is DEF {orient}, the plan has {planned}")
        checks.expect(y + height <= lane_bottom, f"SRAM {name} reaches into the lane row")
        pins_west = orient == "N"
        strip = (x - HALO, y, x, y + height) if pins_west else (x + width, y, x + width + HALO, y + height)
        checks.expect(not overlaps(strip, layout["blockages"]), f"SRAM {name} has a blockage over its pin-edge strip")
        back = (x + width, y, x + width + HALO, y + height) if pins_west else (x - HALO, y, x, y + height)
        for side, rect in (("back", back), ("south", (x, y - HALO, x + width, y)), ("north", (x, y + height, x + width, y + height + HALO))):
            checks.expect(covered(rect, layout["blockages"]), f"SRAM {name} has no {HALO} um keep-out on its {side} edge")


def check_scan(layout, checks):
    plain = sorted(name for name, value in layout["components"].items() if is_plain_flop(value[0]))
    checks.expect(not plain, f"{counted(len(plain), 'flop')} without scan, e.g. {plain[:3]}")


# Nets reached from a net through buffers and inverters, each with the
# buffers and inverters passed on the shortest way there.
def reach(layout, net):
    reached = {net: (0, 0)}
    queue = deque([net])
    while queue:
        current = queue.popleft()
        buffers, inverters = reached[current]
        for instance, pin in layout["nets"].get(current, []):
            master = layout["components"].get(instance, ("",))[0]
            if pin != "A" or not master.startswith(("BUF", "HB", "INV")):
                continue
            output = layout["terminals"].get((instance, "Y"))
            if output is None or output in reached:
                continue
            inverter = master.startswith("INV")
            reached[output] = (buffers + (not inverter), inverters + inverter)
            queue.append(output)
    return reached


# The port that drives a clock pin, traced back through buffers, inverters
# and clock gates, and the number of inverters passed on the way
def clock_port(layout, instance, cache):
    net = layout["terminals"].get((instance, "CLK"))
    visited = []
    port, inversions = None, 0
    while net is not None and net not in visited:
        if net in cache:
            port, inversions = cache[net]
            break
        visited.append(net)
        members = layout["nets"].get(net, [])
        ports = [pin for name, pin in members if name == "PIN"]
        if ports:
            port = ports[0]
            break
        driver = next(((name, pin) for name, pin in members if pin in ("Y", "GCLK")), None)
        if driver is None:
            break
        net = layout["terminals"].get((driver[0], "CLK" if driver[1] == "GCLK" else "A"))
    for net in reversed(visited):
        driver = next((name for name, pin in layout["nets"].get(net, []) if pin == "Y"), None)
        if driver is not None and layout["components"].get(driver, ("",))[0].startswith("INV"):
            inversions += 1
        cache[net] = (port, inversions)
    return port, inversions % 2 == 1


def terminal_name(terminal):
    return terminal[1] if terminal[0] == "PIN" else " ".join(terminal)


def link_problem(reached, target, need_buffer):
    if target is None or target not in reached:
        return "no connection"
    buffers, inverters = reached[target]
    if inverters:
        return f"passes {counted(inverters, 'inverter')}"
    if need_buffer and not buffers:
        return "no port buffer"
    return None


def check_chains(level, layout, chains, checks):
    plan = LEVELS[level]["chains"]
    components = layout["components"]
    terminals = layout["terminals"]
    flops = {name for name, value in components.items() if is_scan_flop(value[0])}

    # MEMBERSHIP
    checks.expect(sorted(chains) == sorted(plan), f"chains {sorted(chains)}, the plan has {sorted(plan)}")
    listed = {}
    for chain, entries in chains.items():
        for _, _, instance in entries:
            listed[instance] = listed.get(instance, 0) + 1
    unchained = sorted(flops - set(listed))
    checks.expect(not unchained, f"{counted(len(unchained), 'scan flop')} in no chain, e.g. {unchained[:3]}")
    repeated = sorted(name for name, count in listed.items() if count > 1)
    checks.expect(not repeated, f"{counted(len(repeated), 'instance')} listed more than once, e.g. {repeated[:3]}")
    absent = sorted(name for name in listed if name not in components)
    checks.expect(not absent, f"{counted(len(absent), 'listed instance')} not in the DEF, e.g. {absent[:3]}")
    others = sorted(f"{name} ({components[name][0]})" for name in listed if name in components and name not in flops)
    checks.expect(not others, f"{counted(len(others), 'listed instance')} not a scan flop, e.g. {others[:3]}")

    # ORDER AND CLOCKS
    cache = {}
    repair_buffers = 0
    for chain, entries in sorted(chains.items()):
        entries = sorted(entries)
        names = [instance for _, _, instance in entries]
        positions = [position for position, _, _ in entries]
        checks.expect(positions == list(range(len(entries))),
                      f"chain {chain} positions are not 0 to {len(entries) - 1} without gaps")
        clocks = sorted({clock for _, clock, _ in entries})
        planned = f"the plan has {plan[chain]}" if chain in plan else "a chain the plan does not have"
        checks.expect(clocks == [plan.get(chain)], f"chain {chain} is listed on {', '.join(clocks)}, {planned}")
        strays = []
        late_falling = []
        rising_seen = None
        for _, clock, name in entries:
            port, falling = clock_port(layout, name, cache) if name in components else (clock, False)
            if port != clock:
                strays.append(f"{name} listed on {clock}, clocked from {port or 'no port'}")
            if falling and rising_seen:
                late_falling.append(f"{name} after {rising_seen}")
            if not falling:
                rising_seen = rising_seen or name
        checks.expect(not strays, f"chain {chain} has {counted(len(strays), 'flop')} on another clock, e.g. {strays[:3]}")
        # A falling-edge flop behind a rising-edge one takes the bit shifted
        # in on the same cycle, so the falling-edge flops lead the chain.
        checks.expect(not late_falling,
                      f"chain {chain} has {counted(len(late_falling), 'falling-edge flop')} behind a rising-edge flop, e.g. {late_falling[:3]}")
        checks.expect(SYNCHRONIZER_FIRST not in names[-1], f"chain {chain} ends on the synchronizer stage {names[-1]}")

        # LINKS
        # Each scan port has a port buffer of its own, so one buffer on a port
        # link is not a repair buffer. Links of an instance missing from the
        # DEF are left out, since it is reported above.
        links = [(("PIN", f"scan_in[{chain}]"), (names[0], "SI"))]
        links += [((previous, "QN"), (name, "SI")) for previous, name in zip(names, names[1:])]
        links.append(((names[-1], "QN"), ("PIN", f"scan_out[{chain}]")))
        broken = []
        for start, end in links:
            if not all(instance == "PIN" or instance in components for instance, _ in (start, end)):
                continue
            port_link = "PIN" in (start[0], end[0])
            reached = reach(layout, terminals.get(start))
            target = terminals.get(end)
            problem = link_problem(reached, target, need_buffer=port_link)
            if problem:
                broken.append(f"{terminal_name(start)} to {terminal_name(end)}: {problem}")
            else:
                repair_buffers += reached[target][0] - port_link
        checks.expect(not broken, f"chain {chain} has {counted(len(broken), 'broken link')}, e.g. {broken[:3]}")

    # BALANCE
    # A total that does not divide evenly leaves chains one flop apart, which
    # always passes.
    domains = {}
    for chain, entries in chains.items():
        domains.setdefault(plan.get(chain), []).append(len(entries))
    for clock, counts in sorted(domains.items(), key=str):
        spread = max(counts) - min(counts)
        checks.expect(spread <= max(1, CHAIN_BALANCE * max(counts)),
                      f"chains on {clock} hold {min(counts)} to {max(counts)} flops, over {CHAIN_BALANCE:.0%} apart")
    return repair_buffers


def check_utilization(level, report, checks):
    value = report.get("utilization")
    planned = LEVELS[level]["utilization"]
    checks.expect(value is not None and abs(float(value[0]) - planned) <= UTILIZATION_TOLERANCE,
                  f"utilization {value[0] if value else 'missing'}, the plan has {planned}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the flow's settings to the floorplan and scan plan.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="DEF written by the flow")
    parser.add_argument("--utilization", required=True, help="the floorplan's utilization report")
    parser.add_argument("--settings", default="Makefile", help="the flow's settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF of every macro in the level")
    parser.add_argument("--chains", help="scan chain list written by the flow")
    args = parser.parse_args()

    for path in [args.def_file, args.utilization, args.settings] + args.lef + ([args.chains] if args.chains else []):
        if not os.path.isfile(path):
            print(f"check_floorplan: cannot read {path}")
            return 1
    chains = None
    if args.chains:
        try:
            chains = read_chains(args.chains)
        except ValueError as error:
            print(f"check_floorplan: {error}")
            return 1

    checks = Checks()
    layout = read_def(args.def_file)
    check_settings(args.level, read_makefile_settings(args.settings), checks)
    check_utilization(args.level, read_report(args.utilization), checks)
    check_pins(args.level, layout, checks)
    check_macros(args.level, layout, read_lef_sizes(args.lef), checks)
    check_scan(layout, checks)
    if chains is not None:
        repair_buffers = check_chains(args.level, layout, chains, checks)

    for failure in checks.failures:
        print(f"FAIL {failure}")
    if chains is None:
        print("note: no chain list given, so only the scan flops are checked")
    else:
        flops = sum(len(entries) for entries in chains.values())
        print(f"scan: {counted(len(chains), 'chain')}, {counted(flops, 'flop')}, {counted(repair_buffers, 'repair buffer')} in the links")
    print(f"check_floorplan {args.level}: {checks.count - len(checks.failures)} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
