#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py  -  expected chain lengths of a level
# ============================================================================

import argparse
import re
import sys

CHAIN_RE = re.compile(r'^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+flops')

# Scan port bits of the top by owner, each with the owner's chain number.
TOP_OWNERS = [('dtu_setup', bit) for bit in range(4)] + \
             [('dtu_slice', bit % 4) for bit in range(4, 20)] + \
             [('dtu_top', bit) for bit in range(20, 24)]


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = CHAIN_RE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--reports', required=True, help='folder holding <level>/reports')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    def report(level):
        return read_report(f'{arguments.reports}/{level}/reports/scan_chains.txt')

    if arguments.level == 'dtu_top':
        reports = {level: report(level) for level in ('dtu_setup', 'dtu_slice', 'dtu_top')}
        lengths = [reports[owner].get(chain, 0) for owner, chain in TOP_OWNERS]
    else:
        own = report(arguments.level)
        lengths = [own.get(chain, 0) for chain in range(4)]

    missing = [bit for bit, length in enumerate(lengths) if length == 0]
    if missing:
        print(f'scan_lengths: no length for scan bits {missing}', file=sys.stderr)
        return 1
    with open(arguments.out, 'w') as handle:
        handle.write(''.join(f'{length:08x}\n' for length in lengths))
    print(f'scan_lengths: {arguments.level} {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops')
    return 0


if __name__ == '__main__':
    sys.exit(main())
