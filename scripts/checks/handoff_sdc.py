#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py  -  memory derates and gated clocks of the top's SDC
# ============================================================================

import argparse
import fnmatch
import os
import re
from pathlib import Path

import check_common as common

CHECK = "handoff-sdc"
DERATE = re.compile(r"set_timing_derate\s+(?P<options>[^\[]*?)\s*"
                    r"\[get_lib_cells\s+(?:-quiet\s+)?\{?(?P<pattern>[^\s{}\[\]]+)\}?\]\s*")
DERATE_FLAGS = {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check", "-rise", "-fall", "-clock", "-data"}
UNMATCHED = re.compile(r"^(Warning( \d+)?: |\[WARNING STA-\d+\] ).*(not found|matched no|matches no)", re.M)
# The least derate a memory takes, early and late
WANTED = {"early": 0.90, "late": 1.10}


def memory_derates(sdc, memories):
    """{(memory, side): factor} from the cell derates on lib cells, the last line of each winning as in the timer."""
    found = {}
    for number, line in enumerate(common.existing(sdc, "constraints").read_text().splitlines(), 1):
        if not line.startswith("set_timing_derate") or "get_lib_cells" not in line:
            continue
        match = DERATE.fullmatch(line.strip())
        if not match:
            raise common.CannotRun(f"unreadable derate at {sdc} line {number}: '{line}'")
        words = match["options"].split()
        flags = {word for word in words if word.startswith("-")}
        values = [word for word in words if not word.startswith("-")]
        try:
            factor = float(values[0])
        except (IndexError, ValueError):
            raise common.CannotRun(f"unreadable derate at {sdc} line {number}: '{line}'")
        if len(values) != 1 or flags - DERATE_FLAGS or len(flags & {"-early", "-late"}) != 1:
            raise common.CannotRun(f"unreadable derate at {sdc} line {number}: '{line}'")
        # A derate of one edge or path type leaves the memory's other arcs at 5%.
        if "-cell_delay" not in flags or flags & {"-rise", "-fall", "-clock", "-data"}:
            continue
        side = "early" if "-early" in flags else "late"
        cell = match["pattern"].rsplit("/", 1)[-1]
        for memory in memories:
            if fnmatch.fnmatchcase(memory, cell):
                found[memory, side] = factor
    return found


def gate_rows(log):
    """(gate, pins behind it, pins without a clock) for each root gate of one session."""
    rows = []
    for line in Path(log).read_text().splitlines():
        words = line.split()
        if words[:2] != ["HANDOFF", "root_gate"]:
            continue
        try:
            gate, pins, unclocked = words[2], int(words[3]), int(words[4])
        except (IndexError, ValueError):
            raise common.CannotRun(f"unreadable root gate line '{line}' in {log}")
        if len(words) != 5:
            raise common.CannotRun(f"unreadable root gate line '{line}' in {log}")
        if pins == 0:
            raise common.CannotRun(f"the root gate {gate} clocks no pin; see {log}")
        rows.append((gate, pins, unclocked))
    if not rows:
        raise common.CannotRun(f"the netlist has no root gate; see {log}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dtu_top")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--macro-lib", action="append", required=True, help="partition and sensor views")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=PATH")
    parser.add_argument("--memory", action="append", required=True, help="memory cell with a typical view only")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    def body():
        files = common.pairs(options.sdc, "constraints")
        derates = []
        gates = []
        for mode, sdc in files.items():
            # Memory derates
            found = memory_derates(sdc, options.memory)
            for memory in options.memory:
                for side, wanted in WANTED.items():
                    factor = found.get((memory, side))
                    margin = None if factor is None else (wanted - factor if side == "early" else factor - wanted)
                    derates.append((mode, memory, side, factor, margin is not None and margin >= -1e-6))

            # Clocks behind the root gates
            stem = options.out / mode
            log = f"{stem}.log"
            env = dict(os.environ)
            env.update(CHECK_SCRIPTS=str(common.SCRIPTS), CHECK_THREADS=str(options.threads), CHECK_TOP=options.top,
                       CHECK_CORNER=options.corner, CHECK_OUT=str(stem),
                       CHECK_NETLIST=str(common.existing(options.netlist, "netlist")),
                       CHECK_SDC=str(common.existing(sdc, "constraints")),
                       CHECK_MACRO_LIBS=" ".join(str(common.existing(common.at_corner(lib, options.corner), "Liberty"))
                                                 for lib in options.macro_lib))
            print(f"{CHECK}: reading the {mode} constraints on {options.netlist} at {options.corner}")
            common.run_sta("handoff_clocks.tcl", env, log, options.threads, prefix="HANDOFF")
            text = Path(log).read_text()
            if box := re.search(r"module (\S+) not found", text):
                raise common.CannotRun(f"no view of {box.group(1)} was read; see {log}")
            if lost := UNMATCHED.search(text):
                raise common.CannotRun(f"the {mode} constraints name what the netlist lacks ({lost.group(0)}); "
                                       f"see {log}")
            gates.extend((mode, *row) for row in gate_rows(log))

        # Tables
        lines = [f"{'mode':<7} {'memory':<16} {'side':<6} {'derate':>7}  {'wanted':>7}"] + [
            f"{mode:<7} {memory:<16} {side:<6} {'none' if factor is None else f'{factor:.4f}':>7}  {WANTED[side]:>7.4f}"
            for mode, memory, side, factor, _ in derates]
        lines += [""] + [f"{'mode':<7} {'pins':>6} {'unclocked':>9}  root gate"] + [
            f"{mode:<7} {pins:>6} {unclocked:>9}  {gate}" for mode, gate, pins, unclocked in gates]
        common.table(CHECK, options.out / "handoff_sdc.txt", lines)

        missing = sum(not enough for *_, enough in derates)
        pins = sum(row[2] for row in gates)
        unclocked = sum(row[3] for row in gates)
        return common.verdict(CHECK, missing == 0 and unclocked == 0,
                              f"memory derates missing {missing} of {len(derates)}; registers behind the root gates "
                              f"without a clock {unclocked} of {pins} ({len(gates)} gates in {len(files)} modes), "
                              f"limit 0 each (tables in {options.out})")

    common.run_check(CHECK, body)


if __name__ == "__main__":
    main()
