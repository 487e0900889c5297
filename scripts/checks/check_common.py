# ============================================================================
# check_common.py  -  inputs, tool runs and verdicts of the checks
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


class CannotRun(Exception):
    pass


def verdict(check, passed, text):
    print(f"{check}: {text}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def run_check(check, body):
    """Runs body(); a check that cannot run fails."""
    try:
        code = body()
    except CannotRun as problem:
        print(f"{check}: cannot run: {problem}: FAIL")
        code = 1
    sys.exit(code)


def table(check, path, lines):
    """Writes a table and prints it under the check's name."""
    Path(path).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"{check}: {line}")


def existing(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def pairs(entries, what):
    """{key: value} from KEY=VALUE words."""
    found = {}
    for entry in entries or []:
        if "=" not in entry:
            raise CannotRun(f"{what} '{entry}' is not KEY=VALUE")
        key, value = entry.split("=", 1)
        found[key] = value
    return found


def at_corner(pattern, corner):
    return pattern.replace("{corner}", corner).replace("{corner_lower}", corner.lower())


def flat_arguments(parser):
    parser.add_argument("--top", default="dtu_top")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--spef", action="append", required=True, help="LEVEL=PATH, {corner} is replaced")
    parser.add_argument("--macro-lib", action="append", default=[], help="PATH, {corner_lower} is replaced")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--memory", action="append", required=True, help="memory cell with a typical view only")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)


def flat_environment(options, corner, mode, out):
    """Environment of one sta session on the flat hierarchy at one corner."""
    netlists = pairs(options.netlist, "netlist")
    spefs = pairs(options.spef, "parasitics")
    if options.top not in netlists or options.top not in spefs:
        raise CannotRun(f"the top {options.top} needs a netlist and parasitics")
    env = dict(os.environ)
    for name in [key for key in env if key.startswith("CHECK_SPEF_")]:
        del env[name]
    # Partitions first, so that the top links against their modules.
    ordered = [level for level in netlists if level != options.top] + [options.top]
    env["CHECK_NETLISTS"] = " ".join(str(existing(netlists[level], f"netlist of {level}")) for level in ordered)
    for level, pattern in spefs.items():
        path = str(existing(at_corner(pattern, corner), f"{corner} parasitics of {level}"))
        env["CHECK_SPEF_TOP" if level == options.top else f"CHECK_SPEF_{level}"] = path
    env["CHECK_MACRO_LIBS"] = " ".join(str(existing(at_corner(lib, corner), "Liberty")) for lib in options.macro_lib)
    env["CHECK_CORNER"] = corner
    env["CHECK_TOP"] = options.top
    env["CHECK_SDC"] = str(existing(options.sdc, "constraints"))
    env["CHECK_MEMORIES"] = " ".join(options.memory)
    env["CHECK_THREADS"] = str(options.threads)
    env["CHECK_SCRIPTS"] = str(SCRIPTS)
    env["CHECK_OUT"] = str(out)
    env["DTU_MODE"] = mode

    # A session's log can stand in for another check's session only on the
    # same inputs, scripts and mode.
    inputs = [*env["CHECK_NETLISTS"].split(), *env["CHECK_MACRO_LIBS"].split(), env["CHECK_SDC"],
              *(env[name] for name in sorted(env) if name.startswith("CHECK_SPEF_")), *sorted(SCRIPTS.glob("*.tcl"))]
    hashing = hashlib.sha256(f"{mode} {corner} {options.top} {env['CHECK_MEMORIES']}".encode())
    for path in inputs:
        status = Path(path).stat()
        hashing.update(f"{Path(path).resolve()} {status.st_size} {status.st_mtime_ns}".encode())
    env["CHECK_DIGEST"] = hashing.hexdigest()[:16]
    return env


def run_sta(script, env, log, threads, prefix="FLAT"):
    """Runs one sta session; returns its lines that start with prefix as {key: [words]}."""
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPTS / script)],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=3 * 3600)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"sta takes over three hours; see {log}")
    text = Path(log).read_text()
    if result.returncode != 0 or re.search(r"^Error|^\[ERROR", text, re.M):
        last = [line for line in text.splitlines() if line.strip()][-3:]
        raise CannotRun(f"sta failed (exit {result.returncode}); see {log}: {' | '.join(last)}")
    # A SPEF of another layout names nets that the netlist lacks.
    if lost := re.search(r"\.spef line \d+, .* not found.*", text):
        raise CannotRun(f"the parasitics do not fit the netlists ({lost.group(0)}); see {log}")
    return flat_lines(text, script, log, prefix)


def flat_lines(text, script, log, prefix="FLAT"):
    found = {}
    for line in text.splitlines():
        if line.startswith(f"{prefix} "):
            words = line.split()
            found[words[1]] = words[2:]
    if "stopped" in found:
        check_annotation(found, log)
    if "done" not in found:
        raise CannotRun(f"sta stopped before the end of {script}; see {log}")
    return found


def number(found, key, log):
    try:
        value = float(found[key][0])
    except (KeyError, IndexError, ValueError):
        raise CannotRun(f"no figure {key} in {log}")
    if abs(value) > 1e6:
        raise CannotRun(f"{key} is {value:g}, so nothing was timed; see {log}")
    return value


def check_partitions(options, log):
    """Every partition level is instantiated in the top and read with its own parasitics."""
    masters = set()
    for line in Path(log).read_text().splitlines():
        words = line.split()
        if words[:2] == ["FLAT", "partition"] and len(words) == 4:
            masters.add(words[3])
    wanted = set(pairs(options.spef, "parasitics")) - {options.top}
    if missing := sorted(wanted - masters):
        raise CannotRun(f"the top instantiates no {', '.join(missing)}; see {log}")


def check_annotation(found, log):
    unannotated = number(found, "unannotated", log)
    partial = number(found, "partially_unannotated", log)
    if unannotated != 0 or partial < 0:
        raise CannotRun(f"{unannotated:.0f} drivers with loads have no parasitics; see {log[:-len('.log')]}.annotation")
    if partial != 0:
        raise CannotRun(f"{partial:.0f} drivers with loads are partly annotated; see {log[:-len('.log')]}.annotation")
    return unannotated, partial
