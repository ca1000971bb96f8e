#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its size, checksum, source, commit and command, and the views
that were not written with their reason. Fails when a file has no row, a row has no file, or a file is empty."""

import argparse
import csv
import hashlib
import os
import sys

COLUMNS = ["file", "bytes", "sha1", "source", "commit", "command", "note"]


def checksum(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_rows(folder):
    rows = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".row"):
            continue
        with open(os.path.join(folder, name)) as handle:
            fields = handle.read().rstrip("\n").split("\t")
        if len(fields) != 5:
            raise ValueError(f"{name} has {len(fields)} fields, not 5")
        rows[fields[0]] = fields[1:]
    return rows


def read_absent(path):
    absent = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                names, reason = line.split(":", 1)
                absent.append((names.strip(), reason.strip()))
    return absent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--rows", required=True, help="folder of the rows that the make rules write")
    parser.add_argument("--absent", required=True, help="file of 'names: reason' lines")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = read_rows(args.rows)
        absent = read_absent(args.absent)
    except (OSError, ValueError) as error:
        print(f"manifest: {error}")
        return 2

    output = os.path.basename(args.out)
    files = sorted(name for name in os.listdir(args.folder)
                   if os.path.isfile(os.path.join(args.folder, name)) and name != output)
    faults = [f"{name} has no row" for name in files if name not in rows]
    faults += [f"{name} has a row and no file" for name in rows if name not in files]
    faults += [f"{name} is empty" for name in files if os.path.getsize(os.path.join(args.folder, name)) == 0]
    stale = sorted({row[1] for row in rows.values()} - {args.commit})
    if faults:
        for fault in faults:
            print(f"manifest: {fault}")
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for name in files:
            path = os.path.join(args.folder, name)
            source, commit, command, note = rows[name]
            writer.writerow([name, os.path.getsize(path), checksum(path), source, commit, command, note])
        for names, reason in absent:
            writer.writerow([names, "", "", "", args.commit, "not written", reason])
    if stale:
        print(f"manifest: some files were written at another commit ({', '.join(stale)})")
    print(f"manifest: {len(files)} files, {len(absent)} views not written, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
