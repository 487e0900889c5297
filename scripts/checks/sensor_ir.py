#!/usr/bin/env python3
# ============================================================================
# sensor_ir.py  -  static drop at the sensor's supply pins
# ============================================================================

import argparse
import csv
import gzip
import math
import re
from pathlib import Path

import check_common as common

CHECK = "sensor-ir"
COLUMNS = {"Instance", "Terminal", "Voltage"}


def nominal_volts(liberty):
    path = common.existing(liberty, "Liberty")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", stream.read())
    if not match:
        raise common.CannotRun(f"{liberty} states no nom_voltage")
    return float(match.group(1))


def voltage_rows(path):
    """{instance: [(terminal, volts)]} of every row in a voltage file of analyze_power_grid."""
    with open(common.existing(path, "voltage file"), newline="") as stream:
        reader = csv.reader(stream)
        names = [name.strip() for name in next(reader, [])]
        if not COLUMNS <= set(names):
            raise common.CannotRun(f"{path} has no columns {', '.join(sorted(COLUMNS))}")
        instance, terminal, voltage = (names.index(name) for name in ("Instance", "Terminal", "Voltage"))
        found = {}
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row[voltage]) if len(row) == len(names) and row[instance].strip() else math.nan
            except ValueError:
                volts = math.nan
            if not math.isfinite(volts):
                raise common.CannotRun(f"{path} line {number} cannot be read: {','.join(row)[:80]}")
            found.setdefault(row[instance].strip().replace("\\", ""), []).append((row[terminal].strip(), volts))
    if not found:
        raise common.CannotRun(f"{path} has no rows")
    return found


def instance_voltages(rows, path, instance):
    if instance not in rows:
        raise common.CannotRun(f"{path} has no row for {instance}")
    return rows[instance]


def pin_voltages(path, instance):
    return instance_voltages(voltage_rows(path), path, instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-file", required=True, help="voltage file of the power net")
    parser.add_argument("--ground-file", required=True, help="voltage file of the ground net")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for its supply")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    def body():
        supply = nominal_volts(options.liberty)
        power = pin_voltages(options.power_file, options.instance)
        ground = pin_voltages(options.ground_file, options.instance)
        power_drop = max(supply - volts for _, volts in power)
        ground_rise = max(volts for _, volts in ground)
        rows = [("power", options.power_file, min(volts for _, volts in power), power_drop),
                ("ground", options.ground_file, max(volts for _, volts in ground), ground_rise)]
        header = f"{'rail':<7} {'pins':>5} {'volts':>9} {'drop mV':>8} {'drop %':>7}"
        lines = [header]
        for (rail, path, volts, drop), pins in zip(rows, (power, ground)):
            lines.append(f"{rail:<7} {len(pins):>5} {volts:>9.5f} {1e3 * drop:>8.3f} {100 * drop / supply:>7.3f}")
        (options.out / "sensor_ir.txt").write_text("\n".join(lines) + "\n")
        for line in lines:
            print(f"{CHECK}: {line}")
        worst = 100 * max(power_drop, ground_rise) / supply
        print(f"{CHECK}: supply {supply:g} V from {options.liberty}; the sensor sees "
              f"{1e3 * (power_drop + ground_rise):.3f} mV less between its pins")
        return common.verdict(CHECK, worst <= options.limit_pct,
                              f"worst rail drop at {options.instance} {worst:.3f}% of {supply:g} V, limit {options.limit_pct:g}%")

    common.run_check(CHECK, body)


if __name__ == "__main__":
    main()
