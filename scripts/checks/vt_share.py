#!/usr/bin/env python3
# ============================================================================
# vt_share.py  -  SLVT share of standard cells per level
# ============================================================================

import argparse
import re
from pathlib import Path

import check_common as common

CHECK = "vt-share"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"input", "output", "inout", "wire", "assign", "tri", "supply0", "supply1"}


def kit_cells(lefs):
    """{cell: True when it has signal pins} from the kit's cell LEFs."""
    cells = {}
    for lef in lefs:
        text = common.existing(lef, "cell LEF").read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            uses = re.findall(r"^\s*USE (\w+)\s*;", body, re.M)
            pins = re.findall(r"^\s*PIN (\S+)", body, re.M)
            cells[name] = len(pins) > uses.count("POWER") + uses.count("GROUND")
    if not cells:
        raise common.CannotRun("the cell LEFs name no cell")
    return cells


def instances(netlist):
    """[(cell, instance)] of the netlist's only module; any other statement stops the count."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", common.existing(netlist, "netlist").read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise common.CannotRun(f"{netlist} holds {len(modules)} modules, not one")
    name, body = modules[0]
    statements = body.split(";")[1:]
    found = []
    for statement in statements:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.fullmatch(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((.*)\)\s*",
                             statement, re.S)
        if not match:
            raise common.CannotRun(f"{netlist}: unparsed statement '{' '.join(words)[:80]}'")
        found.append((match.group(1), match.group(2)))
    return name, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--limit-pct", type=float, default=32.0)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    def body():
        cells = kit_cells(options.lef)
        rows, worst = [], 0.0
        for level, netlist in common.pairs(options.netlist, "netlist").items():
            module, found = instances(netlist)
            if module != level:
                raise common.CannotRun(f"{netlist} holds module {module}, not {level}")
            counts = {flavour: 0 for flavour in FLAVOURS.values()}
            physical = others = 0
            for cell, _ in found:
                flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
                if flavour and cell not in cells:
                    raise common.CannotRun(f"{netlist}: {cell} is in no cell LEF")
                if not flavour:
                    others += 1
                elif not cells[cell]:
                    physical += 1
                else:
                    counts[FLAVOURS[flavour.group(1)]] += 1
            total = sum(counts.values())
            if not total:
                raise common.CannotRun(f"{netlist} has no standard cell")
            share = 100.0 * counts["SLVT"] / total
            worst = max(worst, share)
            rows.append((level, total, counts["LVT"], counts["RVT"], counts["SLVT"], share, physical, others))

        header = f"{'level':<10} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7} {'physical':>9} {'other':>6}"
        lines = [header] + [f"{level:<10} {total:>8} {lvt:>8} {rvt:>8} {slvt:>8} {share:>7.2f} {physical:>9} {others:>6}"
                            for level, total, lvt, rvt, slvt, share, physical, others in rows]
        (options.out / "vt_share.txt").write_text("\n".join(lines) + "\n")
        for line in lines:
            print(f"{CHECK}: {line}")
        print(f"{CHECK}: cells are the kit's logic cells of each level's own netlist. Physical-only cells "
              "(tap, decap, fill) are not counted, nor are macros and partitions (column other).")
        failing = [row[0] for row in rows if row[5] > options.limit_pct]
        return common.verdict(CHECK, not failing, f"highest SLVT share {worst:.2f}%"
                              + (f" ({', '.join(failing)})" if failing else "") + f", limit {options.limit_pct:g}%")

    common.run_check(CHECK, body)


if __name__ == "__main__":
    main()
