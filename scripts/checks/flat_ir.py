#!/usr/bin/env python3
# ============================================================================
# flat_ir.py  -  static drop of the whole hierarchy per rail
# ============================================================================

import argparse
from pathlib import Path

import check_common as common
import sensor_ir

CHECK = "flat-ir"


def drops(rows, rail, supply):
    """{instance: worst drop over its rows} on one rail."""
    if rail == "VDD":
        return {instance: supply - min(volts for _, volts in pins) for instance, pins in rows.items()}
    return {instance: max(volts for _, volts in pins) for instance, pins in rows.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd-file", action="append", required=True, help="LEVEL=PATH, voltage file of VDD")
    parser.add_argument("--vss-file", action="append", required=True, help="LEVEL=PATH, voltage file of VSS")
    parser.add_argument("--top", default="dtu_top")
    parser.add_argument("--partition", action="append", required=True, help="INSTANCE=LEVEL of a partition in the top")
    parser.add_argument("--sensor", default="u_sensor")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for its supply")
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    def body():
        supply = sensor_ir.nominal_volts(options.liberty)
        partitions = common.pairs(options.partition, "partition")
        files = {"VDD": common.pairs(options.vdd_file, "VDD file"), "VSS": common.pairs(options.vss_file, "VSS file")}
        levels = {options.top, *partitions.values()}
        for rail, paths in files.items():
            if missing := sorted(levels - set(paths)):
                raise common.CannotRun(f"no {rail} voltage file for {', '.join(missing)}")

        # Drops per rail
        judged = []
        sensor = {}
        for rail, paths in files.items():
            rows = {level: sensor_ir.voltage_rows(paths[level]) for level in levels}
            for instance in [*partitions, options.sensor]:
                sensor_ir.instance_voltages(rows[options.top], paths[options.top], instance)
            at_pins = drops(rows[options.top], rail, supply)
            inside = {level: drops(rows[level], rail, supply) for level in partitions.values()}

            # The partitions and the sensor have rows in the top's file too,
            # one per instance in the sign-off runs, and stay out of the top's
            # own cells.
            cells = {instance: drop for instance, drop in at_pins.items() if instance not in [*partitions, options.sensor]}
            if not cells:
                raise common.CannotRun(f"{paths[options.top]} has no row of the top's own cells")
            worst_cell = max(cells, key=cells.get)
            judged.append((rail, "top", options.top, cells[worst_cell], 0.0, worst_cell))
            for instance, level in sorted(partitions.items()):
                worst_inside = max(inside[level], key=inside[level].get)
                judged.append((rail, instance, level, at_pins[instance], inside[level][worst_inside], worst_inside))
            sensor[rail] = at_pins[options.sensor]

        # Report
        lines = [f"{'rail':<4} {'instance':<9} {'level':<10} {'top mV':>7} {'own mV':>7} {'drop mV':>8} {'drop %':>7}  worst row"]
        for rail, instance, level, top_drop, own_drop, where in judged:
            total = top_drop + own_drop
            own = "-" if instance == "top" else f"{1e3 * own_drop:.3f}"
            lines.append(f"{rail:<4} {instance:<9} {level:<10} {1e3 * top_drop:>7.3f} {own:>7} "
                         f"{1e3 * total:>8.3f} {100 * total / supply:>7.3f}  {where}")
        for rail, drop in sensor.items():
            lines.append(f"{rail:<4} {options.sensor:<9} {'macro':<10} {1e3 * drop:>7.3f} {'-':>7} "
                         f"{1e3 * drop:>8.3f} {100 * drop / supply:>7.3f}  -")
        (options.out / "flat_ir.txt").write_text("\n".join(lines) + "\n")
        for line in lines:
            print(f"{CHECK}: {line}")
        print(f"{CHECK}: supply {supply:g} V from {options.liberty}. The top rows are the worst of the top's own "
              f"cells, and a partition's drop is the top's at its supply pins plus the worst inside it. "
              f"The sensor's rows are judged by sensor-ir.")

        total, rail, instance, level = max((top_drop + own_drop, rail, instance, level)
                                           for rail, instance, level, top_drop, own_drop, _ in judged)
        worst = 100 * total / supply
        where = level if instance == "top" else f"{instance} ({level})"
        return common.verdict(CHECK, worst <= options.limit_pct,
                              f"worst drop {worst:.3f}% of {supply:g} V on {rail} at {where}, limit {options.limit_pct:g}%")

    common.run_check(CHECK, body)


if __name__ == "__main__":
    main()
