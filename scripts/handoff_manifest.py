#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  -  size, digest and contents of every hand-off file
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

CORNERS = {
    "SS": "SS (0.63 V, 100 C)",
    "TT": "TT (0.70 V, 25 C)",
    "FF": "FF (0.77 V, 0 C)",
}
PARTITIONS = ("dtu_setup", "dtu_slice")
SENSOR = "thermal_droop_sensor"


def corner_of(name):
    match = re.search(r"_(SS|TT|FF|ss|tt|ff)\.lib$", name)
    if not match:
        raise ValueError("no corner in the name")
    return CORNERS[match.group(1).upper()]


def mode_of(name, level):
    match = re.search(r"_(func|shift)\.sdc$", name)
    if not match:
        raise ValueError("no mode in the name")
    if match.group(1) == "shift":
        return "scan shift mode (5.0 ns, test_mode 1)"
    clocks = "clk 0.909 ns, hclk 2.0 ns" if level == "dtu_top" else "clk 0.909 ns"
    return f"functional mode ({clocks})"


def contents(level, kind, name):
    if level == SENSOR:
        if kind == "lef" and name == f"{SENSOR}.lef":
            return "LEF abstract, 12 x 10 um, signal pins on M4, supply on M5, M1 to M4 obstructed"
        if kind == "lib":
            return f"Liberty at {corner_of(name)}, no clock arcs"
        if kind == "model" and name == f"{SENSOR}.sv":
            return "behavioural model for simulation, not for synthesis"
        if kind == "model" and name == "dtu_tb_pkg.sv":
            return "bench package that the behavioural model imports"
    elif level == "dtu_top" or level in PARTITIONS:
        if kind == "gds" and name == f"{level}.gds":
            if level == "dtu_top":
                return "routed layout with both partitions merged, SRAM and sensor cells empty"
            return "routed layout, SRAM cells empty"
        if kind == "netlist" and name == f"{level}.v":
            return "routed gate netlist without physical-only cells or supply pins"
        if kind == "spef" and name == f"{level}.spef":
            return "parasitics of the routed layout, the kit's one RC corner, for SS, TT and FF"
        if kind == "sdc":
            section = "8.2" if level == "dtu_top" else "8.1"
            return f"{mode_of(name, level)}, port budgets of the Specification, section {section}"
        if level in PARTITIONS and kind == "lef" and name == f"{level}.lef":
            layers = "M6 and M4" if level == "dtu_setup" else "M6"
            return f"LEF abstract from the routed layout, signal pins on {layers}, supply on M6, M1 to M6 obstructed"
        if level in PARTITIONS and kind == "lib":
            return f"Liberty at {corner_of(name)} on extracted parasitics, clk with its clock-tree path"
    raise ValueError("not a hand-off view")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", default="manifest.tsv")
    parser.add_argument("expected", nargs="+", help="paths under the folder")
    args = parser.parse_args()
    if not args.commit:
        parser.error("no commit given")

    # Expected against present
    present = set()
    for root, _, files in os.walk(args.folder):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), args.folder)
            if path != args.out:
                present.add(path)
    expected = set(args.expected)
    faults = [f"missing: {path}" for path in sorted(expected - present)]
    faults += [f"not expected: {path}" for path in sorted(present - expected)]

    # Contents by level and kind
    rows = []
    for path in sorted(expected & present):
        parts = path.split(os.sep)
        if len(parts) != 3:
            faults.append(f"not under <level>/<kind>/: {path}")
            continue
        try:
            text = contents(*parts)
        except ValueError as error:
            faults.append(f"{error}: {path}")
            continue
        full = os.path.join(args.folder, path)
        rows.append((path, os.path.getsize(full), sha256(full), text))

    if faults:
        for fault in faults:
            print(f"handoff manifest: {fault}", file=sys.stderr)
        print(f"handoff manifest: FAIL, {len(faults)} faults", file=sys.stderr)
        return 1

    with open(os.path.join(args.folder, args.out), "w") as out:
        out.write("# Lakebed-DTU hand-off views\n")
        out.write(f"# collected at commit {args.commit} from {args.source}\n")
        out.write("# The kit's extraction rules hold one RC corner, so each level has one SPEF,\n")
        out.write("# and it stands for SS, TT and FF alike.\n")
        out.write("path\tbytes\tsha256\tcontents\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print(f"handoff manifest: {len(rows)} files in {os.path.join(args.folder, args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
