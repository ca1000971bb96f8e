#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shlex
import signal
import subprocess
import sys
import time


def run(command, log, limit):
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.time() - start
    with open(log) as output:
        verdicts = [line.strip() for line in output if line.startswith("BENCH ")]
    if code is None:
        return "HUNG", f"stopped after {limit} s", seconds
    if code != 0:
        return "FAIL", f"simulator exit {code}", seconds
    if not verdicts:
        return "FAIL", "no verdict", seconds
    if verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        failures = [line for line in verdicts if line != "BENCH PASS"]
        return "FAIL", failures[0][:160], seconds
    return "PASS", "", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--package", required=True, help="replaces the source of the same name")
    parser.add_argument("--files", required=True, help="file list that the simulator command reads")
    parser.add_argument("--sim", required=True, help="simulator command, before the plusargs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("extra", nargs="*", help="models and bench packages, before the bench")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    bench = design["bench"]
    package = os.path.basename(args.package)
    sources = [args.package if os.path.basename(name) == package else name for name in design["files"]]
    if args.package not in sources:
        sys.exit(f"bench: {package} is not a source of {args.design}")
    for name in args.extra + bench["files"]:
        if name not in sources:
            sources.append(name)
    os.makedirs(args.out, exist_ok=True)
    with open(args.files, "w") as file:
        file.write("".join(os.path.abspath(name) + "\n" for name in sources))

    # a hung run counts as failed once it takes three times the bench's own budget
    limit = 3 * bench.get("seconds", 60)
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for plusargs in bench["plusargs"]:
            words = shlex.split(plusargs)
            name = "_".join(word.lstrip("+").split("=", 1)[1] for word in words if "=" in word)
            command = shlex.split(args.sim) + words
            runs[plusargs] = pool.submit(run, command, os.path.join(args.out, name + ".log"), limit)

    failed = 0
    for plusargs, future in runs.items():
        verdict, reason, seconds = future.result()
        failed += verdict != "PASS"
        print(f"{verdict:5} {seconds:6.1f} s  {plusargs:28} {reason}")
    print(f"bench in {args.out}: {len(runs) - failed} of {len(runs)} runs pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
