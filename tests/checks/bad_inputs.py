#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py  -  broken copies of check inputs
# ============================================================================

import argparse
import csv
import re
from pathlib import Path


def truncate(options):
    """Keeps the first part of a file, up to the last line that starts with options.clean_end."""
    lines = Path(options.source).read_text().splitlines(keepends=True)
    kept = lines[:int(len(lines) * options.fraction)]
    if options.clean_end:
        ends = [index for index, line in enumerate(kept) if line.startswith(options.clean_end)]
        kept = kept[:ends[-1] + 1] if ends else []
    Path(options.out).write_text("".join(kept))


def slvt(options):
    text = Path(options.source).read_text()
    Path(options.out).write_text(re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text))


def droop(options):
    with open(options.source, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames
        rows = list(reader)
    for row in rows:
        if row["Instance"].replace("\\", "") == options.instance:
            row["Voltage"] = f"{options.volts:.6f}"
    with open(options.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)


def offset(options):
    with open(options.source, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames
        rows = list(reader)
    for row in rows:
        row["Voltage"] = f"{float(row['Voltage']) + options.volts:.6f}"
    with open(options.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)


def without(options):
    with open(options.source, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames
        rows = [row for row in reader if row["Instance"].replace("\\", "") != options.instance]
    with open(options.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)


def drop(options):
    """Leaves out every line that matches a pattern; a pattern that matches no line stops the copy."""
    lines = Path(options.source).read_text().splitlines(keepends=True)
    for pattern in options.pattern:
        if not any(re.search(pattern, line) for line in lines):
            raise SystemExit(f"bad_inputs: no line of {options.source} matches '{pattern}'")
    kept = [line for line in lines if not any(re.search(pattern, line) for pattern in options.pattern)]
    Path(options.out).write_text("".join(kept))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("truncate", help="keep the first part of a file")
    command.add_argument("--fraction", type=float, default=0.5)
    command.add_argument("--clean-end", help="cut after the last line that starts with this text")
    command = commands.add_parser("slvt", help="every logic cell of a netlist as its SLVT twin")
    command = commands.add_parser("droop", help="one instance's rows of a voltage file at another voltage")
    command.add_argument("--instance", default="u_sensor")
    command.add_argument("--volts", type=float, required=True)
    command = commands.add_parser("offset", help="every row of a voltage file moved by a fixed voltage")
    command.add_argument("--volts", type=float, required=True)
    command = commands.add_parser("without", help="a voltage file without one instance's rows")
    command.add_argument("--instance", default="u_sensor")
    command = commands.add_parser("drop", help="a file without the lines that match a pattern")
    command.add_argument("--pattern", action="append", required=True, help="regular expression")
    for command in commands.choices.values():
        command.add_argument("source")
        command.add_argument("out")
    options = parser.parse_args()
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    {"truncate": truncate, "slvt": slvt, "droop": droop, "offset": offset, "without": without,
     "drop": drop}[options.command](options)


if __name__ == "__main__":
    main()
