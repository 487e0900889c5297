#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  -  flat setup and hold per mode and corner
# ============================================================================

import argparse
from pathlib import Path

import check_common as common

CHECK = "flat-timing"


def boundary_rows(log):
    """The worst setup and hold path into and out of each partition of one session."""
    instances = []
    rows = []
    for line in Path(log).read_text().splitlines():
        words = line.split()
        if words[:2] == ["FLAT", "partition"] and len(words) == 4:
            instances.append(words[2])
        elif words[:2] == ["FLAT", "boundary"]:
            if len(words) == 6 and words[5] == "none":
                raise common.CannotRun(f"no timed {words[4]} path through the {words[3]} pins of {words[2]}; "
                                       f"see {log}")
            try:
                rows.append((words[2], words[3], words[4], float(words[5]), words[6], words[7]))
            except (IndexError, ValueError):
                raise common.CannotRun(f"unreadable boundary line '{line}' in {log}")
            if len(words) != 8:
                raise common.CannotRun(f"unreadable boundary line '{line}' in {log}")
    wanted = {(instance, direction, check) for instance in instances
              for direction in ("input", "output") for check in ("setup", "hold")}
    if missing := sorted(wanted - {row[:3] for row in rows}):
        raise common.CannotRun(f"no boundary figure for {' '.join(missing[0])} (and {len(missing) - 1} more) "
                               f"in {log}")
    return rows


def memory_arcs(log, memories):
    """(memory, side, Liberty ps, timed ps, derate %, from pin, to pin) for each memory, late and early."""
    rows = {}
    for line in Path(log).read_text().splitlines():
        words = line.split()
        if words[:2] != ["FLAT", "memory_arc"]:
            continue
        if len(words) == 5 and words[4] == "none":
            raise common.CannotRun(f"no timed {words[3]} path through the outputs of {words[2]}; see {log}")
        try:
            memory, side, liberty, timed, start, end = words[2], words[3], float(words[4]), float(words[5]), *words[6:]
        except (IndexError, ValueError):
            raise common.CannotRun(f"unreadable memory arc line '{line}' in {log}")
        if side not in ("late", "early") or liberty <= 0:
            raise common.CannotRun(f"unreadable memory arc line '{line}' in {log}")
        derate = 100 * (timed / liberty - 1 if side == "late" else 1 - timed / liberty)
        rows[memory, side] = (memory, side, liberty, timed, derate, start, end)
    wanted = [(memory, side) for memory in memories for side in ("late", "early")]
    if missing := [f"{memory} {side}" for memory, side in wanted if (memory, side) not in rows]:
        raise common.CannotRun(f"no memory arc for {', '.join(missing)} in {log}")
    return [rows[key] for key in wanted]


def main():
    parser = argparse.ArgumentParser()
    common.flat_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--limit-ns", type=float, default=0.0)
    parser.add_argument("--memory-derate-pct", type=float, default=10.0, help="least derate of a memory arc")
    parser.add_argument("--sensor", default="u_sensor", help="sensor whose arrivals the func sessions list")
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    def body():
        rows = []
        crossings = []
        arcs = []
        for mode in options.modes:
            for corner in options.corners:
                stem = options.out / f"{mode}_{corner}"
                log = f"{stem}.log"
                env = common.flat_environment(options, corner, mode, stem)
                env["CHECK_SENSOR"] = options.sensor
                print(f"{CHECK}: timing mode {mode} at {corner}")
                found = common.run_sta("flat_timing.tcl", env, log, options.threads)
                common.check_partitions(options, log)
                common.check_annotation(found, log)
                rows.append((mode, corner, *(common.number(found, key, log) for key in
                             ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "slew_violations"))))
                crossings.extend((mode, corner, *row) for row in boundary_rows(log))
                arcs.extend((mode, corner, *row) for row in memory_arcs(log, options.memory))

        # Table
        header = (f"{'mode':<7} {'corner':<7} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
                  f"{'slew pins':>10}")
        lines = [header] + [f"{mode:<7} {corner:<7} {sw:>10.4f} {st:>12.4f} {hw:>10.4f} {ht:>12.4f} {sv:>10.0f}"
                            for mode, corner, sw, st, hw, ht, sv in rows]
        common.table(CHECK, options.out / "timing.txt", lines)

        # Worst paths across each partition boundary
        header = (f"{'mode':<7} {'corner':<7} {'instance':<9} {'pins':<7} {'check':<6} {'slack':>8}  "
                  "startpoint -> endpoint")
        lines = [header] + [f"{mode:<7} {corner:<7} {instance:<9} {direction:<7} {check:<6} {slack:>8.4f}  "
                            f"{start} -> {end}"
                            for mode, corner, instance, direction, check, slack, start, end in crossings]
        common.table(CHECK, options.out / "boundary.txt", lines)

        # Memory arcs against their Liberty view
        header = (f"{'mode':<7} {'corner':<7} {'memory':<16} {'side':<6} {'Liberty':>9} {'timed':>9} {'derate':>7}  "
                  "from -> to")
        lines = [header] + [f"{mode:<7} {corner:<7} {memory:<16} {side:<6} {liberty:>9.4f} {timed:>9.4f} "
                            f"{derate:>6.2f}%  {start} -> {end}"
                            for mode, corner, memory, side, liberty, timed, derate, start, end in arcs]
        common.table(CHECK, options.out / "memory_arcs.txt", lines)

        print(f"{CHECK}: every loaded driver has parasitics, and the nets at partition pins join the top's "
              "and the partition's networks")
        worst_setup = min(row[2] for row in rows)
        worst_hold = min(row[4] for row in rows)
        slew_pins = max(row[6] for row in rows)
        least_derate = min(row[6] for row in arcs)
        # Rounding in the report's fourth digit
        derated = least_derate >= options.memory_derate_pct - 0.01
        passed = worst_setup >= options.limit_ns and worst_hold >= options.limit_ns and slew_pins == 0 and derated
        return common.verdict(CHECK, passed, f"worst setup slack {worst_setup:.4f} ns, worst hold slack "
                              f"{worst_hold:.4f} ns, limit >= {options.limit_ns:g} ns; at most {slew_pins:.0f} pins "
                              f"over their cell's slew limit, limit 0; least memory derate {least_derate:.1f}%, "
                              f"limit >= {options.memory_derate_pct:g}% (tables in {options.out})")

    common.run_check(CHECK, body)


if __name__ == "__main__":
    main()
