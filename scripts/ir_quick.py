#!/usr/bin/env python3
"""Static drop of the top's supply nets in a few minutes, fed at the sign-off configuration's supply points with
each partition at the configuration's power, to judge a grid before a sign-off run."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

# sheet resistance (ohm per square) of each metal and resistance (ohm) of each cut, as the sign-off analysis takes them
LAYER_OHMS = ("M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 "
              "V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401")
REPORT = re.compile(r"Worstcase IR drop: (\S+) V\s+Percentage drop\s*: (\S+) %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--part-lib", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the analysis engine")
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--spice", action="store_true", help="also write each net's resistor list for ir_path.py")
    args = parser.parse_args()

    with open(args.config, "rb") as file:
        power = tomllib.load(file).get("power", {})
    part_mw = power.get("macro_mw", {}).get("wrb_part")
    sources = power.get("sources", {})
    if part_mw is None or any(net not in sources for net in args.nets):
        sys.exit(f"ir_quick: {args.config} has no partition power or no supply points for {args.nets}")

    failed = False
    for net in args.nets:
        out = os.path.join(args.out, net)
        os.makedirs(out, exist_ok=True)
        feeds = os.path.join(out, "feeds.txt")
        with open(feeds, "w") as file:
            for layer, x, y in sources[net]:
                if layer != "M9":
                    sys.exit(f"ir_quick: supply point on {layer}, expected M9")
                file.write(f"{x} {y}\n")
        environment = dict(os.environ, BUILD_DIR=out, OUT_DIR=out, NET=net, DATABASE=args.def_file,
                           PART_LEF=args.part_lef, PART_LIB=args.part_lib, PART_MW=str(part_mw), FEEDS=feeds,
                           SPICE="1" if args.spice else "0", LAYER_OHMS=LAYER_OHMS)
        log = os.path.join(out, "analysis.log")
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(args.timer) + ["scripts/ir_quick.tcl"], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            text = handle.read()
        match = REPORT.search(text)
        if result.returncode != 0 or match is None:
            print(f"FAIL {net}: the analysis did not finish, see {log}")
            failed = True
            continue
        print(f"{net}: worst drop {float(match.group(1)) * 1000:.2f} mV, {float(match.group(2)):.2f}% "
              f"({len(sources[net])} supply points, partitions at {part_mw} mW)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
