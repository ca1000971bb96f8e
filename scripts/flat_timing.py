#!/usr/bin/env python3
"""Flat timing of the top and its partitions with extracted parasitics, against the clock and hold targets."""

import argparse
import glob
import os
import re
import shlex
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

# sessions: corner, mode; setup is judged at the slow corner, hold at both
SESSIONS = [("SS", "func"), ("SS", "shift"), ("TT", "func"), ("FF", "func"), ("FF", "shift")]
TARGET_CORNER = "SS"
CORE_CLOCK = "clk"
MAX_INSERTION_PS = 590.0
MAX_SKEW_PS = 100.0
PART_PREFIX = re.compile(r"^(u_part\d+)/")


class Unreadable(Exception):
    pass


def corner_path(pattern, corner):
    return pattern.replace("{corner}", corner)


def liberty_files(directory, corner, macro_lib):
    cells = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{corner}_*.lib")))
    if not cells:
        raise Unreadable(f"no {corner} Liberty in {directory}")
    # the first file sets the units, and the register file has a typical view only
    return cells + [os.path.join(directory, macro_lib)]


def session_inputs(args, corner, mode):
    inputs = {
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_PART_NETLIST": args.part_netlist,
        "FLAT_TOP_SPEF": corner_path(args.top_spef, corner),
        "FLAT_PART_SPEF": corner_path(args.part_spef, corner),
        "FLAT_SDC": corner_path(args.sdc, mode).replace("{mode}", mode),
    }
    libraries = liberty_files(args.liberty_dir, corner, args.macro_lib)
    missing = [path for path in list(inputs.values()) + libraries + args.lef if not os.path.isfile(path)]
    if missing:
        raise Unreadable(f"missing {', '.join(missing)}")
    inputs["FLAT_LIBERTY"] = " ".join(libraries)
    return inputs


def run_session(args, corner, mode, inputs):
    raw = os.path.join(args.out, f"{corner}_{mode}.raw")
    log = os.path.join(args.out, f"{corner}_{mode}.log")
    if os.path.exists(raw):
        os.remove(raw)
    environment = dict(os.environ, FLAT_LEF=" ".join(args.lef), FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=raw,
                       FLAT_TOP=args.top, FLAT_PART_CELL=args.part_cell, FLAT_MACRO_CELL=args.macro_cell, **inputs)
    command = shlex.split(args.timer) + [SCRIPT]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    return raw, log, result.returncode


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


class Session:
    def __init__(self, corner, mode, path):
        self.corner, self.mode = corner, mode
        self.instances = []
        self.annotation = {}
        self.unannotated_pins = []
        self.slack = {}
        self.flops = {}  # clock -> {group: [(pin, early, late)]}
        self.macros = {}  # group -> [(pin, early, late)]
        self.part_clocks = {}  # instance -> [(pin, early, late)]
        self.ports = []  # (instance, port, direction, loads, slack)
        self.references = {}  # clock -> (registers, untimed, mean, pin, arrival)
        self.clock_nodes = {}  # top clock buffer -> (early, late) at its output
        self.clock_drivers = {}  # top clock buffer -> the cell that drives it
        self.read(path)

    def read(self, path):
        ended = False
        with open(path) as handle:
            for number_, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                kind = words[0]
                try:
                    if kind == "instances":
                        self.instances = words[2:]
                    elif kind == "annotation":
                        self.annotation[words[1]] = int(words[2])
                    elif kind in ("unannotated_pin", "partial_pin"):
                        self.unannotated_pins.append(words[1])
                    elif kind == "slack":
                        self.slack[words[1]] = (number(words[2]), number(words[3]))
                    elif kind == "flop":
                        self.flops.setdefault(words[1], {}).setdefault(group(words[2]), []).append(
                            (words[2], number(words[3]), number(words[4])))
                    elif kind == "macro":
                        self.macros.setdefault(group(words[1]), []).append((words[1], number(words[2]), number(words[3])))
                    elif kind == "partclk":
                        self.part_clocks.setdefault(words[1], []).append((words[2], number(words[3]), number(words[4])))
                    elif kind == "port":
                        self.ports.append((words[1], words[2], words[3], int(words[4]), number(words[5])))
                    elif kind == "reference":
                        self.references[words[1]] = (int(words[2]), int(words[3]), float(words[4]), words[5],
                                                     float(words[6]))
                    elif kind == "clocknode":
                        self.clock_nodes[words[1]] = (number(words[2]), number(words[3]))
                        self.clock_drivers[words[1]] = words[4]
                    elif kind == "end":
                        ended = True
                except (IndexError, ValueError):
                    raise Unreadable(f"{path} line {number_}: {line.strip()[:80]}")
        if not ended:
            raise Unreadable(f"{path} stops before its end")
        for section, empty in (("partition instances", not self.instances),
                               ("parasitic annotation", set(self.annotation) != {"unannotated", "open", "partial"}),
                               ("setup and hold slack", set(self.slack) != {"setup", "hold"}),
                               (f"{CORE_CLOCK} flops", CORE_CLOCK not in self.flops),
                               ("macro clock pins", not self.macros),
                               ("partition clock pins", set(self.part_clocks) != set(self.instances)),
                               ("partition ports", not self.ports),
                               (f"{CORE_CLOCK} port budget reference", CORE_CLOCK not in self.references)):
            if empty:
                raise Unreadable(f"{path} has no {section}")
        if None in self.slack["setup"] + self.slack["hold"]:
            raise Unreadable(f"{path} has no finite worst slack")


def group(pin):
    match = PART_PREFIX.match(pin)
    return match.group(1) if match else "top"


def middle(early, late):
    return (early + late) / 2


def spread(pins):
    """min, mean and max of the midway arrival, the latest late arrival, and pins without an arrival."""
    timed = [(middle(e, l), l) for _, e, l in pins if e is not None and l is not None]
    missing = len(pins) - len(timed)
    if not timed:
        return None, missing
    values = [t for t, _ in timed]
    return (min(values), statistics.fmean(values), max(values), max(l for _, l in timed)), missing


def instance_order(name):
    match = re.search(r"(\d+)$", name)
    return (name == "top", int(match.group(1)) if match else 0, name)


def clock_rows(session):
    """Table rows (kind, group, count, min, mean, max, late max, untimed, mean past the partition clock pin)."""
    pin_arrival = {}
    rows = []
    for instance in sorted(session.part_clocks, key=instance_order):
        pins = session.part_clocks[instance]
        row = figures_of(pins)
        pin_arrival[instance] = row[0]
        rows.append(("partition clk pin", instance, len(pins)) + row + (None,))
    sinks = [("macro rclk, wclk", name, pins) for name, pins in session.macros.items()]
    sinks += [(f"{clock} flops", name, pins) for clock, groups in session.flops.items() for name, pins in groups.items()]
    for kind, name, pins in sorted(sinks, key=lambda sink: (sink[0], instance_order(sink[1]))):
        row = figures_of(pins)
        inside = None
        if pin_arrival.get(name) is not None and row[1] is not None:
            inside = row[1] - pin_arrival[name]
        rows.append((kind, name, len(pins)) + row + (inside,))
    return rows


def figures_of(pins):
    values, missing = spread(pins)
    return (values or (None, None, None, None)) + (missing,)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def judge(sessions):
    """Findings as (ok, key, text), and the report's sections."""
    findings, sections = [], []
    for session in sessions:
        name = f"{session.corner} {session.mode}"
        setup_wns, setup_tns = session.slack["setup"]
        hold_wns, hold_tns = session.slack["hold"]
        if session.corner == TARGET_CORNER:
            findings.append((setup_wns >= 0, "flat_setup", f"{name}: WNS {setup_wns:.1f} ps, TNS {setup_tns:.1f} ps"))
        findings.append((hold_wns >= 0, "flat_hold", f"{name}: WNS {hold_wns:.1f} ps, TNS {hold_tns:.1f} ps"))
        counts = session.annotation
        findings.append((counts["unannotated"] == 0 and counts["partial"] == 0, "flat_parasitics",
                         f"{name}: {counts['unannotated']} unannotated and {counts['partial']} partly annotated "
                         f"drivers of loaded nets"))

        rows = clock_rows(session)
        untimed = sum(row[7] for row in rows)
        core = [p for pins in session.flops[CORE_CLOCK].values() for p in pins]
        core += [p for pins in session.macros.values() for p in pins]
        core_values, core_missing = spread(core)
        if core_values is None:
            raise Unreadable(f"{name}: no {CORE_CLOCK} arrival at any flop or macro clock pin")
        all_sinks = core + [p for clock, groups in session.flops.items() if clock != CORE_CLOCK
                            for pins in groups.values() for p in pins]
        worst_insertion = max(middle(e, l) for _, e, l in all_sinks if e is not None and l is not None)
        skew = core_values[2] - core_values[0]
        if session.corner == TARGET_CORNER:
            findings.append((worst_insertion <= MAX_INSERTION_PS and untimed == 0, "flat_insertion",
                             f"{name}: {worst_insertion:.1f} ps at the latest flop or macro clock pin, limit "
                             f"{MAX_INSERTION_PS:g} ps, {untimed} clock pins without an arrival"))
            findings.append((skew <= MAX_SKEW_PS and core_missing == 0, "flat_skew",
                             f"{name}: {skew:.1f} ps over {len(core)} {CORE_CLOCK} flop and macro clock pins "
                             f"({core_values[0]:.1f} to {core_values[2]:.1f} ps), limit {MAX_SKEW_PS:g} ps"))

        worst_port = {}
        untimed_ports = []
        for instance, port, direction, loads, slack in session.ports:
            if slack is None:
                untimed_ports.append(f"{instance}/{port}")
                continue
            if port not in worst_port or slack < worst_port[port][0]:
                worst_port[port] = (slack, instance, direction)
        if not worst_port:
            raise Unreadable(f"{name}: no partition port has a hold slack")
        misses = sorted((slack, port, instance) for port, (slack, instance, _) in worst_port.items() if slack < 0)
        worst = min(worst_port.items(), key=lambda item: item[1][0])
        findings.append((not misses, "flat_port_hold",
                         f"{name}: {len(misses)} of {len(worst_port)} partition ports miss hold, worst "
                         f"{worst[1][0]:.1f} ps at {worst[1][1]}/{worst[0]}"))
        sections.append((session, rows, worst_port, misses, untimed_ports, skew, worst_insertion))
    return findings, sections


def placements(path):
    """Locations in um of the top's clock buffers, from the COMPONENTS section of a DEF."""
    units, places = None, {}
    component = re.compile(r"^\s*-\s+(clock_\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = component.match(line)
            if match:
                places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if units is None or not places:
        raise Unreadable(f"{path} has no units or no clock buffers")
    return places


def clock_budget(session, places):
    """Rows (part of the clock path, figure) of the clock budget, measured on the session's arrivals."""
    nodes = {name: middle(*arrival) for name, arrival in session.clock_nodes.items() if None not in arrival}
    taps = {int(name[len("clock_tap"):]): nodes[name] for name in nodes if re.fullmatch(r"clock_tap\d+", name)}
    needed = ["clock_entry", "clock_trunk0"]
    if any(name not in nodes for name in needed) or not taps:
        raise Unreadable(f"{session.corner} {session.mode}: no arrival at the clock entry, trunk or taps")
    for name in nodes:
        if name not in places and not name.startswith("clock_delay"):
            raise Unreadable(f"clock buffer {name} is not in the DEF")

    def distance(first, second):
        (x1, y1), (x2, y2) = places[first], places[second]
        return abs(x1 - x2) + abs(y1 - y2)

    # trunk from the buffer at the spine's east end to the buffer that drives each tap
    rates = []
    for tap in taps:
        chain = [session.clock_drivers.get(f"clock_tap{tap}", "none")]
        while chain[-1] != "clock_trunk0":
            if chain[-1] not in nodes or len(chain) > 50:
                raise Unreadable(f"clock_tap{tap}: no chain of clock buffers back to clock_trunk0")
            chain.append(session.clock_drivers.get(chain[-1], "none"))
        length = sum(distance(a, b) for a, b in zip(chain, chain[1:]))
        if length <= 0:
            raise Unreadable(f"clock_tap{tap}: trunk of no length")
        rates.append(100.0 * (nodes[chain[0]] - nodes[chain[-1]]) / length)

    part_pins = {instance: figures_of(pins)[1] for instance, pins in session.part_clocks.items()}
    tap_to_pin = []
    inside = []
    for instance, pin in part_pins.items():
        index = int(re.search(r"(\d+)$", instance).group(1))
        if index // 2 not in taps or pin is None:
            raise Unreadable(f"{instance}: no tap or clock pin arrival")
        tap_to_pin.append(pin - taps[index // 2])
        flops = figures_of(session.flops[CORE_CLOCK].get(instance, []))[1]
        if flops is None:
            raise Unreadable(f"{instance}: no flop arrival")
        inside.append(flops - pin)
    top = figures_of(session.flops[CORE_CLOCK].get("top", []))
    if top[1] is None:
        raise Unreadable("no arrival at the top's registers")
    core = [p for pins in session.flops[CORE_CLOCK].values() for p in pins]
    core += [p for pins in session.macros.values() for p in pins]
    latest = max(middle(e, l) for _, e, l in core if e is not None and l is not None)
    return [
        ("clock pin to the first buffer's output", f"{nodes['clock_entry']:.1f}"),
        ("trunk, per 100 um (east end to the buffers before the taps)", f"{min(rates):.1f} to {max(rates):.1f}"),
        ("clock pin to the tap outputs", f"{min(taps.values()):.1f} to {max(taps.values()):.1f}"),
        ("tap output to the partition clock pins", f"{min(tap_to_pin):.1f} to {max(tap_to_pin):.1f}"),
        ("inside the partition, clock pin to its mean flop", f"{min(inside):.1f} to {max(inside):.1f}"),
        ("tap output to the top's registers, mean and latest",
         f"{top[1] - statistics.fmean(taps.values()):.1f}, {top[2] - min(taps.values()):.1f}"),
        ("latest flop or macro clock pin", f"{latest:.1f}"),
    ]


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def write_report(path, sessions, findings, sections, budget):
    lines = ["Flat timing", "", f"Partition instances: {' '.join(sessions[0].instances)}.",
             "Clock arrival is midway between the early and the late arrival of the rising edge, in ps. "
             "The late column is the latest late arrival, and inside is the mean arrival less the arrival at the "
             "partition's clock pin.", ""]
    for session, rows, worst_port, misses, untimed_ports, skew, worst_insertion in sections:
        title = f"{session.corner} {session.mode}"
        lines += [title, "=" * len(title), ""]
        lines.append(f"Setup WNS {session.slack['setup'][0]:.1f} ps, TNS {session.slack['setup'][1]:.1f} ps. "
                     f"Hold WNS {session.slack['hold'][0]:.1f} ps, TNS {session.slack['hold'][1]:.1f} ps.")
        lines.append(f"Skew over {CORE_CLOCK} flops and macro clock pins {skew:.1f} ps. "
                     f"Latest clock pin {worst_insertion:.1f} ps.")
        for clock, (registers, untimed, mean, pin, arrival) in sorted(session.references.items()):
            lines.append(f"Top port budgets on {clock} refer to {pin} at {arrival:.1f} ps, nearest the mean "
                         f"{mean:.1f} ps of the top's {registers} registers ({untimed} without an arrival).")
        counts = session.annotation
        lines.append(f"Parasitics: {counts['unannotated']} unannotated and {counts['partial']} partly annotated drivers "
                     f"of loaded nets, and {counts['open']} drivers without loads.")
        if session.unannotated_pins:
            lines.append(f"Drivers without full parasitics: {', '.join(session.unannotated_pins[:8])}.")
        lines += ["", f"{'sinks':<20} {'where':<10} {'pins':>6} {'min':>8} {'mean':>8} {'max':>8} {'late':>8} "
                  f"{'untimed':>8} {'inside':>8}"]
        for kind, where, count, low, mean, high, late, missing, inside in rows:
            lines.append(f"{kind:<20} {where:<10} {count:>6} {ps(low):>8} {ps(mean):>8} {ps(high):>8} {ps(late):>8} "
                         f"{missing:>8} {ps(inside):>8}")
        buses = {}
        for port, (slack, instance, direction) in worst_port.items():
            key = (bus_name(port), direction)
            if key not in buses or slack < buses[key][0]:
                buses[key] = (slack, f"{instance}/{port}")
        lines += ["", "Worst hold slack at the partition ports, over every instance and bit (ps):", "",
                  f"{'port':<12} {'dir':<7} {'slack':>8}  where"]
        for (bus, direction), (slack, where) in sorted(buses.items()):
            lines.append(f"{bus:<12} {direction:<7} {slack:>8.1f}  {where}")
        lines += ["", f"Ports that miss hold: {len(misses)}."]
        lines += [f"  {port} {slack:.1f} ps at {instance}" for slack, port, instance in misses]
        if untimed_ports:
            lines += ["", f"Ports without a timed path: {len(untimed_ports)}, such as {', '.join(untimed_ports[:6])}."]
        lines.append("")
    if budget:
        title = f"Clock budget, {TARGET_CORNER} func"
        lines += [title, "=" * len(title), "", f"{'part of the clock path':<52} {'ps':>14}"]
        lines += [f"{part:<52} {figure:>14}" for part, figure in budget]
        lines.append("")
    lines += ["Findings", "========", ""]
    lines += [f"{'PASS' if ok else 'MISS'} {key}: {text}" for ok, key, text in findings]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def summarize(findings):
    keys = []
    for _, key, _ in findings:
        if key not in keys:
            keys.append(key)
    lines = []
    for key in keys:
        mine = [(ok, text) for ok, k, text in findings if k == key]
        missed = [text for ok, text in mine if not ok]
        if missed:
            lines.append(f"MISS {key}: {'; '.join(missed)}")
        else:
            lines.append(f"PASS {key}: {'; '.join(text for _, text in mine)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="wrb_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner} for SS or FF")
    parser.add_argument("--part-spef", required=True, help="path with {corner} for SS or FF")
    parser.add_argument("--sdc", required=True, help="path with {mode} for func or shift")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macro-lib", default="fakeregfile_64x64.lib")
    parser.add_argument("--part-cell", default="wrb_part")
    parser.add_argument("--macro-cell", default="fakeregfile_64x64")
    parser.add_argument("--timer", default="sta -no_splash -threads 1 -exit",
                        help="command that runs the Tcl script, the open timer or the router")
    parser.add_argument("--lef", action="append", default=[], help="physical views, which the router needs to link")
    parser.add_argument("--top-def", help="the top's DEF, for the clock budget's trunk lengths")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="sessions side by side")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' raw files again without running them")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        inputs = {session: session_inputs(args, *session) for session in SESSIONS}
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    if not args.reuse:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            runs = list(pool.map(lambda s: run_session(args, *s, inputs[s]), SESSIONS))
        failed = [(log, code) for raw, log, code in runs if code or not os.path.exists(raw)]
        if failed:
            for log, code in failed:
                print(f"ERROR session exited {code}, see {log}")
                with open(log) as handle:
                    errors = [l.strip() for l in handle if re.match(r"(FLAT_ERROR|Error)", l)]
                for line in errors[:3]:
                    print(f"  {line}")
            return 2

    try:
        sessions = [Session(corner, mode, os.path.join(args.out, f"{corner}_{mode}.raw")) for corner, mode in SESSIONS]
        findings, sections = judge(sessions)
        budget = None
        if args.top_def:
            target = next(s for s in sessions if s.corner == TARGET_CORNER and s.mode == "func")
            budget = clock_budget(target, placements(args.top_def))
    except (OSError, Unreadable) as error:
        print(f"ERROR {error}")
        return 2

    report = os.path.join(args.out, "flat_timing.rpt")
    write_report(report, sessions, findings, sections, budget)
    summary = summarize(findings)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    missed = sum(1 for line in summary if line.startswith("MISS"))
    print(f"flat timing: {missed} of {len(summary)} figures missed, report {report}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
