#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py  -  broken netlist and RTL copies for the sim checks
# ============================================================================

import argparse
import pathlib
import re
import shutil
import sys

INSTANCE_RE = re.compile(r'^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);', re.M | re.S)
PIN_RE = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
FOLLOWED = ('BUF', 'HB', 'INV')


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(text):
    """Instances with their pins, and the input pins that load each net."""
    instances = {}
    loads = {}
    for match in INSTANCE_RE.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        pins = {pin: net for pin, net in PIN_RE.findall(body)}
        instances[name] = {'master': master, 'pins': pins, 'span': match.span()}
        for pin, net in pins.items():
            if pin not in ('Y', 'QN', 'Q', 'GCLK'):
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def trace_chain(bit, instances, loads):
    """Scan flops of one chain in shift order, through buffers and inverters."""
    order = []
    net = f'scan_in[{bit}]'
    while len(order) <= len(instances):
        frontier = [net]
        found = []
        for _depth in range(8):
            following = []
            for current in frontier:
                for name, pin in loads.get(current, []):
                    master = instances[name]['master']
                    if master.startswith('SDFH') and pin == 'SI':
                        found.append(name)
                    elif master.startswith(FOLLOWED) and pin == 'A':
                        following.append(instances[name]['pins']['Y'])
            if found or not following:
                break
            frontier = following
        if not found:
            return order
        if len(found) > 1:
            raise SystemExit(f'bad_inputs: chain {bit} forks after {len(order)} flops')
        order.append(found[0])
        net = instances[found[0]]['pins']['QN']
    raise SystemExit(f'bad_inputs: chain {bit} has a loop')


def set_scan_input(text, instance, net):
    """Text with the SI connection of one instance changed."""
    start, end = instance['span']
    body = text[start:end]
    changed, count = re.subn(r'\.SI\(\s*[^()]*?\s*\)', f'.SI({net})', body)
    if count != 1:
        raise SystemExit('bad_inputs: scan input not found once')
    return text[:start] + changed + text[end:]


def scan(arguments):
    text = pathlib.Path(arguments.netlist).read_text()
    instances, loads = read_netlist(text)

    cut_chain = trace_chain(arguments.cut_chain, instances, loads)
    swap_chain = trace_chain(arguments.swap_chain, instances, loads)
    first, second = arguments.swap_at
    if arguments.cut_at >= len(cut_chain) or second >= len(swap_chain) or first >= second:
        raise SystemExit('bad_inputs: chain positions out of range')

    # Later edits must not move the spans of earlier ones, so they are made
    # from the end of the file backwards.
    edits = [
        (instances[cut_chain[arguments.cut_at]], ''),
        (instances[swap_chain[first]], instances[swap_chain[second]]['pins']['SI']),
        (instances[swap_chain[second]], instances[swap_chain[first]]['pins']['SI']),
    ]
    for instance, net in sorted(edits, key=lambda edit: edit[0]['span'][0], reverse=True):
        text = set_scan_input(text, instance, net)
    pathlib.Path(arguments.out).write_text(text)

    print(f'bad_inputs: chain {arguments.cut_chain} ({len(cut_chain)} flops) cut at flop {arguments.cut_at}, '
          f'chain {arguments.swap_chain} ({len(swap_chain)} flops) flops {first} and {second} swapped, '
          f'leaving {len(swap_chain) - (second - first)}')
    return 0


# ============================================================================
# RTL
# ============================================================================
def reset(arguments):
    source = pathlib.Path(arguments.rtl)
    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    path = out / arguments.file
    lines = path.read_text().splitlines(keepends=True)
    pattern = re.compile(rf'^\s*{re.escape(arguments.register)}\s*<=\s*[^;]*;\s*$')
    in_reset = False
    removed = []
    for number, line in enumerate(lines):
        if re.search(rf'if\s*\(\s*!\s*{re.escape(arguments.reset)}\s*\)', line):
            in_reset = True
        elif re.match(r'^\s*end\b', line):
            in_reset = False
        elif in_reset and pattern.match(line):
            removed.append(number)
    if len(removed) != 1:
        raise SystemExit(f'bad_inputs: {len(removed)} reset assignments of {arguments.register} '
                         f'in {arguments.file}, expected 1')
    print(f'bad_inputs: removed "{lines[removed[0]].strip()}" from {arguments.file} line {removed[0] + 1}')
    del lines[removed[0]]
    path.write_text(''.join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    scan_parser = commands.add_parser('scan')
    scan_parser.add_argument('--netlist', required=True)
    scan_parser.add_argument('--out', required=True)
    scan_parser.add_argument('--cut-chain', type=int, default=1)
    scan_parser.add_argument('--cut-at', type=int, default=100)
    scan_parser.add_argument('--swap-chain', type=int, default=2)
    scan_parser.add_argument('--swap-at', type=int, nargs=2, default=[200, 300])

    reset_parser = commands.add_parser('reset')
    reset_parser.add_argument('--rtl', required=True)
    reset_parser.add_argument('--out', required=True)
    reset_parser.add_argument('--file', required=True)
    reset_parser.add_argument('--register', required=True)
    reset_parser.add_argument('--reset', default='hresetn')

    arguments = parser.parse_args()
    return scan(arguments) if arguments.command == 'scan' else reset(arguments)


if __name__ == '__main__':
    sys.exit(main())
