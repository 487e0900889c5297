#!/usr/bin/env python3
# ============================================================================
# idle_power.py  -  idle over full-load standard-cell power
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
from pathlib import Path

import cell_models
import check_common as common

CHECK = "idle-power"
PORT_COMMANDS = re.compile(r"^\s*(set_driving_cell|set_load|set_input_transition)\b.*$", re.M)


def kit_liberty(corner):
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO_*_211120.lib.gz", "INVBUF_*_220122.lib.gz", "OA_*_211120.lib.gz",
                      "SIMPLE_*_211120.lib.gz", "SEQ_*_220123.lib"):
            files.append(lib_dir / ("asap7sc7p5t_" + group.replace("*", f"{vt}_{corner}_nldm")))
    return [common.existing(path, "kit Liberty") for path in files]


def digest(paths, words):
    hashing = hashlib.sha256(" ".join(words).encode())
    for path in paths:
        hashing.update(Path(path).read_bytes())
    return hashing.hexdigest()


def build(options, design, netlists, folder, models):
    """Verilator build of the bench on the final netlists; rebuilt only when an input changes."""
    bench = design["bench"]
    sources = [models, *options.model, *netlists, *bench["files"]]
    for source in sources:
        common.existing(source, "simulation source")
    program = folder / "obj" / "Vbench"
    # Small functions and no optimisation keep the compiler fast on a netlist
    # of this size. The windows are a few thousand cycles long.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore", "-j", str(options.threads),
               "--output-split-cfuncs", "1000", "--output-split-ctrace", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--prefix", "Vbench", "-Mdir", str(folder / "obj"),
               str(common.SCRIPTS / "power_main.cpp"), *map(str, sources)]
    stamp = folder / "build.digest"
    wanted = digest([common.SCRIPTS / "power_main.cpp", *sources], command)
    if program.is_file() and stamp.is_file() and stamp.read_text() == wanted:
        print(f"{CHECK}: netlist simulation is up to date")
        return program
    print(f"{CHECK}: building the netlist simulation")
    stamp.unlink(missing_ok=True)
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not program.is_file():
        raise common.CannotRun(f"the netlist simulation does not build; see {folder / 'build.log'}")
    stamp.write_text(wanted)
    return program


def simulate(program, arguments, log):
    """Runs the bench; returns its FIGURE lines. The run must pass."""
    try:
        with open(log, "w") as stream:
            result = subprocess.run([str(program), *arguments], stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    except subprocess.TimeoutExpired:
        raise common.CannotRun(f"the bench run {' '.join(arguments)} takes over an hour; see {log}")
    # Verilator's own notice of $finish follows the bench's last line.
    lines = [line for line in Path(log).read_text().splitlines()
             if line.strip() and not re.match(r"- \S+: Verilog \$finish", line)]
    if result.returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise common.CannotRun(f"the bench run {' '.join(arguments)} fails on the netlists; see {log}")
    figures = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 3:
            figures[words[1]] = words[2]
    return figures


def window(program, run, name, period, folder):
    """SAIF of the run's window NAME_start_ns to NAME_end_ns, with the window in ns."""
    arguments = [*run.split(), f"+period_ns={period}"]
    figures = simulate(program, arguments, folder / f"{name}_window.log")
    try:
        start, end = float(figures[f"{name}_start_ns"]), float(figures[f"{name}_end_ns"])
    except (KeyError, ValueError):
        raise common.CannotRun(f"the run {run} prints no FIGURE {name}_start_ns and {name}_end_ns")
    if end - start < 10 * period:
        raise common.CannotRun(f"the {name} window, {start:g} to {end:g} ns, is shorter than ten cycles")
    saif = folder / f"{name}.saif"
    saif.unlink(missing_ok=True)
    simulate(program, [*arguments, f"+saif_file={saif}", f"+saif_from_ns={start}", f"+saif_to_ns={end}"],
             folder / f"{name}_trace.log")
    common.existing(saif, "activity file")
    return saif, start, end


SAIF_ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def sta_name(name):
    """The timer's form of a trace name, in which bus bits and escaped names both have bare brackets."""
    return name.replace("\\[", "[").replace("\\]", "]")


def net_activity(saif, scope, out):
    """Writes each traced net and pin under scope as NAME, toggles per second and duty; returns the count."""
    duration = unit = None
    stack, rows = [], []
    wanted = ["SAIFILE", *scope.split("/")]
    with open(saif) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", text)
                if not match or match.group(2) not in TIME_UNITS:
                    raise common.CannotRun(f"{saif} line {number}: unknown time scale")
                unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif text == "(SAIFILE":
                stack.append("SAIFILE")
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if not stack:
                    raise common.CannotRun(f"{saif} line {number}: unbalanced scope")
                stack.pop()
            elif stack and stack[-1] is None and stack[:len(wanted)] == wanted:
                match = SAIF_ENTRY.match(line)
                if not match or not duration or not unit:
                    raise common.CannotRun(f"{saif} line {number}: unparsed entry")
                path = [sta_name(part) for part in stack[len(wanted):-1]] + [sta_name(match.group(1))]
                toggles, high = int(match.group(4)), int(match.group(3))
                rows.append(f"{'/'.join(path)}\t{toggles / (duration * unit):.6g}\t{high / duration:.6g}")
    if stack:
        raise common.CannotRun(f"{saif} ends inside a scope")
    if not rows:
        raise common.CannotRun(f"{saif} has no net under {scope}")
    Path(out).write_text("\n".join(rows) + "\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser()
    common.flat_arguments(parser)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--workload-run", default="+test=workload")
    parser.add_argument("--idle-run", default="+test=idle")
    parser.add_argument("--scope", default="TOP/dtu_tb/dut", help="the design's scope in the trace")
    parser.add_argument("--saif", action="append", default=[], help="NAME=PATH, a window's trace from an earlier run")
    parser.add_argument("--annotated-pct", type=float, default=95.0)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    def body():
        design = json.loads(common.existing(options.design, "design file").read_text())
        plusargs = design.get("bench", {}).get("plusargs", [])
        for run in (options.workload_run, options.idle_run):
            if run not in plusargs:
                raise common.CannotRun(f"the bench has no run {run}")
        period = design["clocks"][0]["period_ns"]
        netlists = common.pairs(options.netlist, "netlist")

        # Netlist simulation
        folder = options.out / "sim"
        folder.mkdir(exist_ok=True)
        models = folder / "cells.sv"
        try:
            cell_models.write_models(kit_liberty(options.corner), [common.existing(path, "netlist")
                                     for path in netlists.values()], models)
        except ValueError as problem:
            raise common.CannotRun(f"cell models: {problem}")
        # A trace given for a window stands in for its simulation.
        given = common.pairs(options.saif, "trace")
        windows = {name: (common.existing(given[name], "activity file"), 0.0, 0.0) for name in given}
        if set(windows) != {"workload", "idle"}:
            program = build(options, design, list(netlists.values()), folder, models)
            for name, run in (("workload", options.workload_run), ("idle", options.idle_run)):
                if name not in windows:
                    windows[name] = window(program, run, name, period, folder)

        # Port drivers and loads of the SDC
        constraints = common.existing(options.sdc, "constraints").read_text()
        ports = [match.group(0) for match in PORT_COMMANDS.finditer(constraints)]
        if not ports:
            raise common.CannotRun(f"{options.sdc} sets no port driver or load")
        (options.out / "ports.sdc").write_text("\n".join(ports) + "\n")

        # Activity of each window, every trace read before the first session
        runs = {"workload": options.workload_run, "idle": options.idle_run}
        spans = {name: f"{start:g} to {end:g} ns of the run {runs[name]}" if end > start else f"the given trace {saif}"
                 for name, (saif, start, end) in windows.items()}
        for name, (saif, start, end) in windows.items():
            count = net_activity(saif, options.scope, options.out / f"{name}.activity")
            print(f"{CHECK}: {count} nets and pins traced in {saif}")

        # Power of each window
        power = {}
        for name, (saif, start, end) in windows.items():
            stem = options.out / name
            log = f"{stem}.log"
            env = common.flat_environment(options, options.corner, "func", stem)
            del env["CHECK_SDC"]
            env["CHECK_PORTS"] = str(options.out / "ports.sdc")
            env["CHECK_ACTIVITY"] = str(options.out / f"{name}.activity")
            print(f"{CHECK}: power of the {name} window, {spans[name]}")
            found = common.run_sta("idle_power.tcl", env, log, options.threads)
            common.check_partitions(options, log)
            common.check_annotation(found, log)
            pins = common.number(found, "pins", log)
            annotated = common.number(found, "annotated", log)
            share = 100 * annotated / pins if pins else 0
            if share < options.annotated_pct:
                raise common.CannotRun(f"the {name} trace gives the activity of {share:.1f}% of the standard-cell pins, "
                                       f"fewer than {options.annotated_pct:g}%; see {log}")
            groups = {}
            for line in open(log):
                words = line.split()
                if words[:2] == ["FLAT", "power"]:
                    if len(words) != 8:
                        raise common.CannotRun(f"unparsed line in {log}: {line.strip()}")
                    groups[(words[2], words[3])] = [float(word) for word in words[4:]]
            if not any(kind == "standard" for kind, _ in groups):
                raise common.CannotRun(f"no standard-cell power in {log}")
            power[name] = (groups, share)

        # Table
        levels = sorted({level for groups, _ in power.values() for kind, level in groups if kind == "standard"})
        header = f"{'group':<32} {'workload mW':>12} {'idle mW':>10} {'idle %':>7}"
        lines = [header]

        def total(name, kind, level=None):
            return 1e3 * sum(values[3] for (group_kind, group_level), values in power[name][0].items()
                             if group_kind == kind and level in (None, group_level))

        for level in levels:
            busy, idle = total("workload", "standard", level), total("idle", "standard", level)
            lines.append(f"{'standard ' + level:<32} {busy:>12.4f} {idle:>10.4f} {100 * idle / busy if busy else 0:>7.2f}")
        busy, idle = total("workload", "standard"), total("idle", "standard")
        lines.append(f"{'standard, all':<32} {busy:>12.4f} {idle:>10.4f} {100 * idle / busy if busy else 0:>7.2f}")
        for kind in sorted({kind for groups, _ in power.values() for kind, _ in groups} - {"standard"}):
            lines.append(f"{kind + ' (left out)':<32} {total('workload', kind):>12.4f} {total('idle', kind):>10.4f}")
        (options.out / "idle_power.txt").write_text("\n".join(lines) + "\n")
        for line in lines:
            print(f"{CHECK}: {line}")
        print(f"{CHECK}: corner {options.corner}, clk period {period} ns in both runs; workload window "
              f"{spans['workload']}, idle window {spans['idle']}; activity of {power['workload'][1]:.1f}% and {power['idle'][1]:.1f}% of the "
              "standard-cell pins from the netlist simulation. Standard cells are the kit's cells of every level; "
              "the memories and the sensor are left out")
        if busy <= 0:
            raise common.CannotRun("the workload window draws no standard-cell power")
        ratio = 100 * idle / busy
        return common.verdict(CHECK, ratio <= options.limit_pct,
                              f"idle {idle:.4f} mW over workload {busy:.4f} mW is {ratio:.2f}%, limit {options.limit_pct:g}%")

    common.run_check(CHECK, body)


if __name__ == "__main__":
    main()
