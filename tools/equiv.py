#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_outputs(text, top, ports):
    # the ports become plain wires, so that their drivers stay and nothing else changes
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    body = text[match.end():]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text[:match.start()] + header + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its working folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    stages = os.path.realpath(args.stages)
    libs = [os.path.realpath(lib) for lib in args.lib]
    if not os.path.isfile(os.path.join(stages, "ladder.txt")):
        sys.exit(f"equiv: no synthesis stages in {stages}")
    if not args.clock:
        sys.exit("equiv: no clock given")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # reference from the sources
    reference = os.path.join(inputs, f"{args.top}_ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads),
               "-o", reference, "--findings", os.path.join(work, "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    subprocess.run(command + [os.path.realpath(source) for source in args.sources], check=True)

    # netlist copy without the removed outputs
    with open(args.netlist) as source:
        text = source.read()
    candidate = os.path.join(inputs, f"{args.top}.v")
    with open(candidate, "w") as copy:
        copy.write(drop_outputs(text, args.top, args.remove_port))

    boxes = reference + ".boxes"
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        f"  - {quoted([os.path.relpath(reference, work), os.path.relpath(boxes, work)])}",
        f"  - {quoted([os.path.relpath(candidate, work), os.path.relpath(boxes, work)])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if constants:
        job.append(f"constants: {{{constants}}}")
    job += [
        f"hints: {quoted([stages])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    # only exit 0 is a proof: 1 is a difference, 2 no answer, the rest a refusal
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode != 0:
        print(f"equiv: FAIL, eqcheck exit {result.returncode}, see {work}/eqcheck.log", file=sys.stderr)
        sys.exit(1)
    print(f"equiv: PASS, {args.netlist} equals the sources of {args.top}")


if __name__ == "__main__":
    main()
