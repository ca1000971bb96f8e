#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_chains(report):
    chains = {}
    with open(report) as file:
        for line in file:
            if line.strip():
                chain, name = line.split(None, 1)
                chains.setdefault(int(chain), []).append(re.sub(r"\\(.)", r"\1", name.strip()))
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan: chains in {report} are not numbered from 0: {sorted(chains)}")
    return [chains[index] for index in range(len(chains))]


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def read_ports(text, top):
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"scan: module {top} not found in the netlist")
    declarations = re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", text[match.end():], re.M)
    return [(direction, (width or "").strip(), name) for direction, width, name in declarations]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage: chain and flop a line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, required=True, help="most flops in a chain")
    parser.add_argument("--files", required=True, help="file list that the simulator command reads")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("models", nargs="+", help="cell and macro models, then the testbench last")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    chains = read_chains(args.chains)
    lengths = [len(chain) for chain in chains]
    failed = [f"chain {index} holds {length} flops" for index, length in enumerate(lengths) if length > args.limit]
    if failed:
        sys.exit("scan: " + ", ".join(failed) + f", above the limit of {args.limit}")

    with open(args.netlist) as file:
        text = file.read()
    ports = read_ports(text, args.top)
    instances = {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}
    missing = [name for chain in chains for name in chain if name not in instances]
    if missing:
        sys.exit(f"scan: {len(missing)} flops of the report are not in the netlist, such as {missing[0]}")
    if len(ports) < 4 or not all(name in {port[2] for port in ports} for name in ("clk", "scan_en", "scan_in", "scan_out")):
        sys.exit("scan: the netlist lacks clk, scan_en, scan_in or scan_out")

    # chain sizes, ports, instance and flop sampling for the testbench
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "",
    ]
    lines += [f"logic {width} {name};".replace("  ", " ") for direction, width, name in ports]
    lines += ["", f"{args.top} dut (.*);", "", "logic held [CHAINS][MAX_LENGTH];", "",
              "task automatic sample_flops();"]
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            lines.append(f"  held[{index}][{position}] = dut.{verilog_name(name)}.QN;")
    lines.append("endtask")
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(args.files, "w") as file:
        file.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for name in args.models[:-1] + [args.netlist, args.models[-1]]:
            file.write(os.path.abspath(name) + "\n")

    log = os.path.join(args.out, "scan_sim.log")
    with open(log, "w") as output:
        try:
            code = subprocess.run(shlex.split(args.sim), stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.seconds).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as output:
        result = [line.rstrip() for line in output if line.startswith(("SCAN ", "chain "))]
    for index, line in enumerate(result):
        flop = re.match(r"SCAN FAIL chain (\d+) flop (\d+) ", line)
        if flop:
            result[index] += f" ({chains[int(flop.group(1))][int(flop.group(2))]})"
    print("\n".join(result))
    passed = code == 0 and any(line.startswith("SCAN PASS") for line in result) \
        and not any(line.startswith("SCAN FAIL") for line in result)
    if not passed:
        sys.exit(f"scan: FAIL (simulator exit {code}), see {log}")
    print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift as stitched")


if __name__ == "__main__":
    main()
