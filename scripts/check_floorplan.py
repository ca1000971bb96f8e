#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0
MAX_CHAIN_FLOPS = 500
MAX_CHANNEL_UM = 12.0
PAYLOAD_BITS = 128
LANES_PER_COLUMN = 8
PART_PIN_LAYERS = {"M3", "M5"}
TOP_PIN_SIDES = [
    (r"ret_", "north", {"M5", "M7"}),
    (r"warp_", "south", {"M5", "M7"}),
    (r"clk$", "north", {"M5", "M7"}),
    (r"(call_|reg_|rst_n$|test_mode$|scan_en$|scan_in|scan_out)", "west", {"M4", "M6"}),
]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unreadable(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}  # name -> [direction, use, [(x1, y1, x2, y2)]]

    def signal_pins(self, direction):
        return [p for p, (d, u, _) in self.pins.items() if d == direction and u not in ("POWER", "GROUND")]


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        macro = pin = None
        in_site = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and macro is None:
                in_site = words[1]
            elif key == "SIZE" and in_site:
                sites[in_site] = (float(words[1]), float(words[3]))
            elif key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
                in_site = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = macro.pins.setdefault(words[1], ["INPUT", "SIGNAL", []])
            elif key == "DIRECTION" and pin:
                pin[0] = words[1]
            elif key == "USE" and pin:
                pin[1] = words[1]
            elif key == "RECT" and pin:
                pin[2].append(tuple(float(v) for v in words[-4:]))
            elif key == "OBS":
                pin = None
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro.pins:
                    pin = None
                elif words[1] == macro.name:
                    macro = pin = None
    return macros, sites


def points(tokens, i):
    """Reads '( x y )' groups from tokens[i], returns them and the next index."""
    found = []
    while i < len(tokens) and tokens[i] == "(":
        found.append((tokens[i + 1], tokens[i + 2]))
        i += 4
    return found, i


def read_def(path):
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).split()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    i, section = 0, None
    while i < len(tokens):
        word = tokens[i]
        if word == "END" and i + 1 < len(tokens) and tokens[i + 1] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            section = None
            i += 2
        elif section is None and word == "UNITS":
            design["dbu"] = float(tokens[i + 3])
            i += 4
        elif section is None and word == "DIEAREA":
            corners, i = points(tokens, i + 1)
            xs = [float(x) for x, _ in corners]
            ys = [float(y) for _, y in corners]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif section is None and word == "ROW":
            design["rows"].append(tokens[i + 1:tokens.index(";", i)])
            i = tokens.index(";", i)
        elif section is None and word in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            section = word
            i = tokens.index(";", i) + 1
        elif section and word == "-":
            end = tokens.index(";", i)
            read_entry(design, section, tokens[i + 1:end])
            i = end + 1
        else:
            i += 1
    if "die" not in design or "dbu" not in design:
        raise Unreadable(f"{path} has no DIEAREA or UNITS")
    return design


def read_entry(design, section, entry):
    name = entry[0]
    if section == "COMPONENTS":
        component = {"master": entry[1], "placed": None, "halo": None}
        for k, word in enumerate(entry):
            if word in ("PLACED", "FIXED", "COVER"):
                component["placed"] = (float(entry[k + 2]), float(entry[k + 3]), entry[k + 5])
            elif word == "HALO":
                values = [v for v in entry[k + 1:k + 6] if v != "SOFT"][:4]
                component["halo"] = [float(v) for v in values]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": name, "use": "SIGNAL", "direction": "INPUT", "shapes": []}
        layer = box = None
        for k, word in enumerate(entry):
            if word == "NET":
                pin["net"] = entry[k + 1]
            elif word == "USE":
                pin["use"] = entry[k + 1]
            elif word == "DIRECTION":
                pin["direction"] = entry[k + 1]
            elif word == "LAYER":
                layer = entry[k + 1]
                corners, _ = points(entry, entry.index("(", k))
                box = [float(v) for corner in corners for v in corner]
            elif word in ("PLACED", "FIXED", "COVER") and layer:
                x, y, orient = float(entry[k + 2]), float(entry[k + 3]), entry[k + 5]
                pin["shapes"].append((layer, [v / design["dbu"] for v in place_box(box, x, y, orient)]))
        design["pins"][name] = pin
    elif section == "NETS":
        connections, k = [], 1
        while k < len(entry) and entry[k] == "(":
            connections.append((entry[k + 1], entry[k + 2]))
            k += 4
        design["nets"][name] = connections
    elif section == "BLOCKAGES" and name == "PLACEMENT":
        for k, word in enumerate(entry):
            if word == "RECT":
                corners, _ = points(entry, k + 1)
                design["blockages"].append([float(v) for corner in corners for v in corner])


def place_box(box, x, y, orient):
    """Pin shape relative to its placement point, turned by a DEF orientation."""
    x1, y1, x2, y2 = box
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
            "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orient]
    ax, ay = turn(x1, y1)
    bx, by = turn(x2, y2)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


class Level:
    def __init__(self, design, macros, sites):
        self.design, self.macros = design, macros
        self.dbu = design["dbu"]
        missing = {c["master"] for c in design["components"].values()} - set(macros)
        if missing:
            raise Unreadable(f"no LEF for {', '.join(sorted(missing)[:5])}")
        self.die = [v / self.dbu for v in design["die"]]
        self.boxes = {}
        for name, component in design["components"].items():
            if component["placed"] is None:
                raise Unreadable(f"component {name} is not placed")
            self.boxes[name] = self.box(name)
        self.blocks = sorted(n for n, c in design["components"].items() if macros[c["master"]].kind.startswith("BLOCK"))
        self.pin_net = {}
        self.net_driver = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.net_driver[net] = (component, pin)
                elif macros[design["components"][component]["master"]].pins.get(pin, ["INPUT"])[0] == "OUTPUT":
                    self.net_driver[net] = (component, pin)
        self.rows = []
        for row in design["rows"]:
            if row[1] not in sites:
                raise Unreadable(f"no LEF site {row[1]}")
            count_x, count_y = int(row[6]), int(row[8])
            step_x, step_y = (float(row[10]) / self.dbu, float(row[11]) / self.dbu) if len(row) > 11 else (0, 0)
            width = step_x * count_x if count_x > 1 else sites[row[1]][0]
            height = step_y * count_y if count_y > 1 else sites[row[1]][1]
            x, y = float(row[2]) / self.dbu, float(row[3]) / self.dbu
            self.rows.append((x, y, x + width, y + height))

    def master(self, name):
        return self.macros[self.design["components"][name]["master"]]

    def box(self, name):
        x, y, orient = self.design["components"][name]["placed"]
        master = self.master(name)
        width, height = (master.height, master.width) if orient in ("E", "W", "FE", "FW") else (master.width, master.height)
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)

    def pin_side(self, name):
        """Edge of a placed macro that its signal pins lie on, or None if they are spread."""
        master = self.master(name)
        orient = self.design["components"][name]["placed"][2]
        sides = set()
        for direction, use, rects in master.pins.values():
            if use in ("POWER", "GROUND"):
                continue
            for x1, y1, x2, y2 in rects:
                edge = min((x1, "west"), (master.width - x2, "east"), (y1, "south"), (master.height - y2, "north"))[1]
                sides.add(edge)
        if len(sides) != 1:
            return None
        side = sides.pop()
        flip = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"north": "south", "south": "north"},
                "S": {"west": "east", "east": "west", "north": "south", "south": "north"}}
        if orient not in flip:
            return None
        return flip[orient].get(side, side)


def edge_of(box, die, tolerance=0.001):
    x1, y1, x2, y2 = box
    for edge, touches in (("north", y2 >= die[3] - tolerance), ("south", y1 <= die[1] + tolerance),
                          ("west", x1 <= die[0] + tolerance), ("east", x2 >= die[2] - tolerance)):
        if touches:
            return edge
    return None


def um(value):
    return f"{value:.3f}"


def check_utilization(level, growth=None):
    if not level.rows:
        return False, "no rows, so no core"
    core = (min(r[0] for r in level.rows), min(r[1] for r in level.rows), max(r[2] for r in level.rows), max(r[3] for r in level.rows))
    cells = macros = 0.0
    for name in level.design["components"]:
        master = level.master(name)
        if name in level.blocks:
            macros += master.width * master.height
        elif "SPACER" not in master.kind:
            cells += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = f"target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}"
    percent = 100 * (cells + macros) / core_area
    if growth is None:
        ok = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
        return ok, f"{percent:.1f}% of the core (cells, taps and macros), {target}"
    # before the clock tree and repair, the core must leave room for the growth that the flow sizes it for
    low = UTILIZATION_PCT / growth - UTILIZATION_TOLERANCE_PCT
    ok = low <= percent <= UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    return ok, f"{percent:.1f}% of the core at placement, between {low:.1f} and {UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT:.0f} for the flow's growth of {growth:g} ({target} when routed)"


def area_growth(flow_files):
    for path in flow_files:
        with open(path) as handle:
            match = re.search(r"^\s*set\s+area_growth\s+([0-9.]+)", handle.read(), re.M)
        if match:
            return float(match.group(1))
    raise Unreadable("no area_growth setting in the flow files")


def check_macro_pairs(level):
    macros = level.blocks
    if not macros:
        return False, "no macros found"
    faults, gaps = [], []
    for name in macros:
        orient = level.design["components"][name]["placed"][2]
        side = level.pin_side(name)
        if orient not in ("N", "FN") or side not in ("east", "west"):
            faults.append(f"{name} is {orient} with pins {side or 'on several sides'}")
            continue
        x1, y1, x2, y2 = level.boxes[name]
        facing = []
        for other in macros:
            ox1, oy1, ox2, oy2 = level.boxes[other]
            if other != name and min(y2, oy2) > max(y1, oy1) and (ox1 >= x2 if side == "east" else ox2 <= x1):
                facing.append((ox1 - x2 if side == "east" else x1 - ox2, other))
        if not facing:
            faults.append(f"{name} faces no macro")
            continue
        gap, partner = min(facing)
        partner_side = "west" if side == "east" else "east"
        if level.pin_side(partner) != partner_side or {orient, level.design["components"][partner]["placed"][2]} != {"N", "FN"}:
            faults.append(f"{name} faces {partner}, which is not its mirrored twin")
        gaps.append(gap)
    if faults:
        return False, "; ".join(faults[:4])
    return True, f"{len(macros)} macros R0/MY, pin sides facing shared channels of {um(min(gaps))} to {um(max(gaps))} um"


def check_keepouts(level):
    """Every macro has a halo, a placement blockage along it, or rows that stop short of it."""
    bare = []
    for name in level.blocks:
        x1, y1, x2, y2 = level.boxes[name]
        halo = level.design["components"][name]["halo"]
        blocked = any(bx1 < x2 + 1 and bx2 > x1 - 1 and by1 < y2 + 1 and by2 > y1 - 1 and
                      not (bx1 >= x1 and bx2 <= x2 and by1 >= y1 and by2 <= y2)
                      for bx1, by1, bx2, by2 in ([v / level.dbu for v in b] for b in level.design["blockages"]))
        clear = min((max(rx1 - x2, x1 - rx2, ry1 - y2, y1 - ry2) for rx1, ry1, rx2, ry2 in level.rows), default=1)
        if not (halo and min(halo) > 0) and not blocked and clear <= 0.001:
            bare.append(name)
    if bare:
        return False, f"no halo, blockage or row gap around {', '.join(bare[:5])}"
    return True, f"{len(level.blocks)} macros kept clear by halos, blockages or row gaps"


def check_part_pins(level):
    wrong = []
    count = 0
    for name, pin in level.design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        for layer, box in pin["shapes"] or [(None, None)]:
            if layer not in PART_PIN_LAYERS or box is None or edge_of(box, level.die) != "north":
                wrong.append(f"{name} ({layer}, {edge_of(box, level.die) if box else 'unplaced'})")
                break
    if wrong:
        return False, f"{len(wrong)} of {count} signal pins off the north edge or M3/M5: {', '.join(wrong[:4])}"
    return True, f"{count} signal pins on the north edge, on M3 and M5"


def spine(level):
    """Band between the two rows of partitions, over the columns."""
    middle = (level.die[1] + level.die[3]) / 2
    south = [level.boxes[n] for n in level.blocks if level.boxes[n][1] < middle]
    north = [level.boxes[n] for n in level.blocks if level.boxes[n][1] >= middle]
    if not south or not north:
        raise Unreadable("partitions are not in two rows")
    x1 = min(b[0] for b in south + north)
    x2 = max(b[2] for b in south + north)
    return (x1, max(b[3] for b in south), x2, min(b[1] for b in north)), south, north


def check_top_pins(level):
    wrong = []
    columns = sorted({(level.boxes[n][0], level.boxes[n][2]) for n in level.blocks})
    east_block = max(b[2] for b in (level.boxes[n] for n in level.blocks))
    count = 0
    for name, pin in level.design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        rule = next((r for r in TOP_PIN_SIDES if re.match(r[0], name)), None)
        if rule is None or not pin["shapes"]:
            wrong.append(f"{name} has no side")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, level.die)
        centre = (box[0] + box[2]) / 2
        if edge != rule[1] or layer not in rule[2]:
            wrong.append(f"{name} on {edge} {layer}")
        elif name == "clk" and centre < east_block:
            wrong.append("clk west of the north-east margin")
        elif name.startswith("warp_data["):
            bit = int(name[10:-1])
            column = bit // PAYLOAD_BITS // LANES_PER_COLUMN
            left, right = columns[column] if column < len(columns) else (0, 0)
            half = (left, (left + right) / 2) if bit % PAYLOAD_BITS < PAYLOAD_BITS // 2 else ((left + right) / 2, right)
            if not half[0] <= centre <= half[1]:
                wrong.append(f"{name} outside its column half")
    if wrong:
        return False, f"{len(wrong)} of {count} pins misplaced: {', '.join(wrong[:4])}"
    return True, f"{count} pins: return bus north, restored warp south by column and bit half, control west, clk north-east"


def check_top_floorplan(level):
    box, south, north = spine(level)
    faults = []
    for name in level.blocks:
        side = level.pin_side(name)
        wanted = "north" if level.boxes[name] in south else "south"
        if side != wanted:
            faults.append(f"{name} pins face {side}")
    outside = [n for n, b in level.boxes.items() if n not in level.blocks and
               not (b[0] >= box[0] - 0.001 and b[2] <= box[2] + 0.001 and b[1] >= box[1] - 0.001 and b[3] <= box[3] + 0.001)]
    if outside:
        faults.append(f"{len(outside)} cells outside the spine, such as {outside[0]}")
    rows = [r for r in level.rows if not (r[1] >= box[1] - 0.001 and r[3] <= box[3] + 0.001 and r[0] >= box[0] - 0.001 and r[2] <= box[2] + 0.001)]
    if rows:
        faults.append(f"{len(rows)} rows in channels or margins")
    if faults:
        return False, "; ".join(faults[:4])
    return True, f"partitions face the spine ({um(box[3] - box[1])} um), top cells and rows only in it"


def check_channels(level):
    _, south, north = spine(level)
    widths = []
    for row in (south, north):
        row = sorted(row)
        widths.append(("west margin", row[0][0] - level.die[0]))
        widths.append(("east margin", level.die[2] - row[-1][2]))
        widths += [("channel", b[0] - a[2]) for a, b in zip(row, row[1:])]
    widths.append(("south margin", min(b[1] for b in south) - level.die[1]))
    widths.append(("north margin", level.die[3] - max(b[3] for b in north)))
    over = [f"{kind} {um(w)} um" for kind, w in widths if not 0 < w <= MAX_CHANNEL_UM + 0.0005]
    channels = [w for kind, w in widths if kind == "channel"]
    margins = [w for kind, w in widths if kind != "channel"]
    text = f"channels {um(min(channels))} to {um(max(channels))} um, margins {um(min(margins))} to {um(max(margins))} um"
    if over:
        return False, f"{text}; over {MAX_CHANNEL_UM:.0f} um or closed: {', '.join(over[:4])}"
    return True, f"{text}, at most {MAX_CHANNEL_UM:.0f} um"


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"layer {name} in the flow settings")
    return int(match.group(1))


def check_routing_layers(flow_files, limit):
    texts = [(path, open(path).read().replace("\\\n", " ")) for path in flow_files]
    values = {}
    for _, text in texts:
        values.update(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M))
    highest = []
    for path, text in texts:
        for command in re.findall(r"^\s*set_routing_layers\b.*$", text, re.M):
            command = re.sub(r"\$\{?(\w+)\}?", lambda m: values.get(m.group(1), m.group(0)), command)
            for option, low, high in re.findall(r"-(signal|clock)\s+(\S+)-(\S+)", command):
                highest.append((layer_number(high), f"{os.path.relpath(path, ROOT)} -{option} {low}-{high}"))
    if not highest:
        raise Unreadable("no set_routing_layers in " + ", ".join(os.path.relpath(p, ROOT) for p in flow_files))
    top, where = max(highest)
    if top > layer_number(limit):
        return False, f"{where} goes above {limit}"
    return True, f"routing up to M{top}, limit {limit}"


def check_chains(level):
    ports = sorted((p for p in level.design["pins"] if re.match(r"scan_in(\[\d+\])?$", p)),
                   key=lambda p: int(re.sub(r"\D", "", p) or 0))
    if not ports:
        raise Unreadable("no scan_in ports")
    faults, lengths, chained_flops, partition_chains = [], [], [], 0
    for port in ports:
        net = level.design["pins"][port]["net"]
        flops, domains, seen = 0, set(), set()
        while True:
            hops = scan_hops(level, net, 0)
            if len(hops) != 1:
                faults.append(f"{port} {'forks' if hops else 'ends without a scan output'} after {flops} flops")
                break
            kind, name = hops[0]
            if kind == "block":
                partition_chains += 1
                break
            if kind == "port":
                if flops == 0:
                    faults.append(f"{port} carries no flops")
                break
            if name in seen:
                faults.append(f"{port} loops at {name}")
                break
            seen.add(name)
            flops += 1
            domains.add(clock_root(level, name))
            outputs = level.master(name).signal_pins("OUTPUT")
            net = next((level.pin_net[(name, p)] for p in outputs if (name, p) in level.pin_net), None)
            if net is None:
                faults.append(f"{port} stops at {name}")
                break
        lengths.append(flops)
        chained_flops.append(seen)
        if flops > MAX_CHAIN_FLOPS:
            faults.append(f"{port} holds {flops} flops")
        if len(domains) > 1:
            faults.append(f"{port} mixes clocks {', '.join(sorted(domains))}")
    chained = set().union(*chained_flops) if chained_flops else set()
    scan_flops = [n for n in level.design["components"] if {"SI", "SE"} <= set(level.master(n).pins)]
    left = len(scan_flops) - len(chained)
    if left:
        faults.append(f"{left} scan flops on no chain")
    text = f"{len(ports)} chains, {len(chained)} flops, longest {max(lengths)}"
    if partition_chains:
        text += f", {partition_chains} run on into partitions"
    if faults:
        return False, f"{text}; {'; '.join(faults[:4])}"
    return True, f"{text}, at most {MAX_CHAIN_FLOPS} flops and one clock each"


def scan_hops(level, net, depth):
    """Next scan input, block pin or scan output reached from a net, through buffers and inverters."""
    hops = []
    for component, pin in level.design["nets"].get(net, []):
        if component == "PIN":
            if pin.startswith("scan_out"):
                hops.append(("port", pin))
            continue
        master = level.master(component)
        inputs = master.signal_pins("INPUT")
        outputs = master.signal_pins("OUTPUT")
        if master.kind.startswith("BLOCK"):
            if pin.startswith("scan_in"):
                hops.append(("block", component))
        elif "SI" in master.pins and "SE" in master.pins:
            if pin == "SI":
                hops.append(("flop", component))
        elif len(inputs) == 1 and len(outputs) == 1 and pin == inputs[0] and depth < 64:
            following = level.pin_net.get((component, outputs[0]))
            if following:
                hops += scan_hops(level, following, depth + 1)
    return hops


def clock_root(level, flop):
    """Port or pin at the head of a flop's clock, through buffers, inverters and clock gates."""
    component = flop
    pin = next((p for p, (d, use, _) in level.master(flop).pins.items() if use == "CLOCK"), "CLK")
    for _ in range(64):
        net = level.pin_net.get((component, pin))
        driver = level.net_driver.get(net)
        if driver is None:
            return f"{component}/{pin} undriven"
        component, out = driver
        if component == "PIN":
            return out
        master = level.master(component)
        inputs = master.signal_pins("INPUT")
        if "CLK" in master.pins and out != "CLK" and "SI" not in master.pins:
            pin = "CLK"
        elif len(inputs) == 1:
            pin = inputs[0]
        else:
            return f"{component}/{out}"
    return f"{flop} clock too deep"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["wrb_part", "wrb_top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", action="append")
    parser.add_argument("--limits")
    parser.add_argument("--placed", action="store_true", help="a placement before the clock tree and repair")
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        level = Level(read_def(args.def_file), macros, sites)
        limits_path = args.limits or os.path.join(ROOT, "signoff", f"{args.level}.limits.toml")
        with open(limits_path, "rb") as limits_file:
            top_layer = tomllib.load(limits_file)["routing"]["top_layer"]
        flow_files = args.flow or [p for p in [os.path.join(ROOT, "flow", "common", "settings.tcl")] +
                                   sorted(glob.glob(os.path.join(ROOT, "flow", args.level, "*.tcl"))) if os.path.exists(p)]
    except (OSError, KeyError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL read: {error}")
        return 2

    if args.level == "wrb_part":
        growth = area_growth(flow_files) if args.placed else None
        checks = [("utilization", lambda: check_utilization(level, growth)),
                  ("macro orientation", lambda: check_macro_pairs(level)),
                  ("keep-outs", lambda: check_keepouts(level)),
                  ("pin sides", lambda: check_part_pins(level))]
    else:
        checks = [("floorplan", lambda: check_top_floorplan(level)),
                  ("keep-outs", lambda: check_keepouts(level)),
                  ("channels", lambda: check_channels(level)),
                  ("pin sides", lambda: check_top_pins(level))]
    checks += [("routing layers", lambda: check_routing_layers(flow_files, top_layer)),
               ("scan chains", lambda: check_chains(level))]

    failed = 0
    for name, check in checks:
        try:
            ok, text = check()
        except (OSError, KeyError, ValueError, IndexError, Unreadable) as error:
            ok, text = False, f"cannot read: {error}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed += not ok
    print(f"{args.level}: {failed} of {len(checks)} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
