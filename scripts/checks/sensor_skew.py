#!/usr/bin/env python3
# ============================================================================
# sensor_skew.py  -  skew of the sensor's code and req arrivals
# ============================================================================

import argparse
import json
from pathlib import Path

import check_common as common

CHECK = "sensor-skew"


def arrivals(report, sensor):
    """{endpoint: (sensor pin, data arrival ns, capture clock latency ns)} from a JSON path report."""
    text = common.existing(report, "path report").read_text()
    try:
        checks = json.loads(text[text.index("{"):])["checks"]
    except (ValueError, KeyError):
        raise common.CannotRun(f"{report} is no JSON path report")
    found = {}
    for check in checks:
        try:
            endpoint = check["endpoint"]
            sources = [point["pin"] for point in check["source_path"]
                       if point["pin"].startswith(f"{sensor}/") and point["pin"] != f"{sensor}/ack"]
            clock = check["target_clock_path"]
            latency = clock[-1]["arrival"] - clock[0]["arrival"]
            arrival = check["data_arrival_time"]
            register = clock[-1]["instance"]
        except (KeyError, IndexError, TypeError):
            raise common.CannotRun(f"{report}: the path to {check.get('endpoint', '?')} lacks a field")
        if len(sources) != 1:
            raise common.CannotRun(f"{report}: the path to {endpoint} passes {len(sources)} sensor outputs")
        if not register or not endpoint.startswith(register + "/"):
            raise common.CannotRun(f"{sources[0]} ends at {endpoint}, which is no register input")
        found[endpoint] = (sources[0], 1e9 * arrival, 1e9 * latency)
    return found


def main():
    parser = argparse.ArgumentParser()
    common.flat_arguments(parser)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--sensor", default="u_sensor")
    parser.add_argument("--pins", type=int, default=11, help="code and req pins of the sensor")
    parser.add_argument("--limit-ps", type=float, default=200.0)
    parser.add_argument("--reuse", type=Path, help="folder of flat timing sessions on the same inputs")
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    def body():
        rows, table = [], []
        for corner in options.corners:
            stem = options.out / f"{options.mode}_{corner}"
            log = f"{stem}.log"
            env = common.flat_environment(options, corner, options.mode, stem)
            env["CHECK_SENSOR"] = options.sensor
            earlier = options.reuse / f"{options.mode}_{corner}.log" if options.reuse else None
            if earlier and earlier.is_file() and f"FLAT inputs {env['CHECK_DIGEST']}\n" in earlier.read_text():
                print(f"{CHECK}: arrivals at {corner} from {earlier}")
                log = str(earlier)
                found = common.flat_lines(earlier.read_text(), "flat_timing.tcl", log)
            else:
                print(f"{CHECK}: arrivals at {corner}")
                found = common.run_sta("sensor_skew.tcl", env, log, options.threads)
            common.check_partitions(options, log)
            common.check_annotation(found, log)
            pins = common.number(found, "sensor_pins", log)
            if pins != options.pins:
                raise common.CannotRun(f"{options.sensor} has {pins:.0f} code and req pins, not {options.pins}")

            # Endpoints
            endpoints = arrivals(Path(log).with_suffix(".sensor_paths.json"), options.sensor)
            reached = {source for source, _, _ in endpoints.values()}
            if len(reached) != options.pins:
                raise common.CannotRun(f"only {len(reached)} of {options.pins} sensor pins reach a register at {corner}")
            for endpoint, (source, arrival, latency) in sorted(endpoints.items(), key=lambda item: item[1][1]):
                table.append(f"{corner:<7} {source:<22} {arrival:>9.4f} {latency:>9.4f}  {endpoint}")
            times = [arrival for _, arrival, _ in endpoints.values()]
            relative = [arrival - latency for _, arrival, latency in endpoints.values()]
            skew = 1e3 * (max(times) - min(times))
            relative_skew = 1e3 * (max(relative) - min(relative))
            rows.append((corner, len(endpoints), min(times), max(times), skew, relative_skew))

        header = f"{'corner':<7} {'source':<22} {'arrival':>9} {'clock':>9}  endpoint"
        (options.out / "arrivals.txt").write_text("\n".join([header] + table) + "\n")
        print(f"{CHECK}: {'corner':<7} {'flops':>5} {'first ns':>9} {'last ns':>9} {'skew ps':>8} {'less clock ps':>14}")
        for corner, count, first, last, skew, relative_skew in rows:
            print(f"{CHECK}: {corner:<7} {count:>5} {first:>9.4f} {last:>9.4f} {skew:>8.1f} {relative_skew:>14.1f}")
        print(f"{CHECK}: arrivals are the latest data arrivals at the capture and synchronizer flops' inputs. "
              "The launch from the ack register is common to all of them, and the capture clock latency is not "
              "counted in the judged skew (column 'less clock' subtracts it)")
        worst = max(row[4] for row in rows)
        return common.verdict(CHECK, worst <= options.limit_ps,
                              f"worst skew {worst:.1f} ps over {', '.join(options.corners)}, limit {options.limit_ps:g} ps")

    common.run_check(CHECK, body)


if __name__ == "__main__":
    main()
