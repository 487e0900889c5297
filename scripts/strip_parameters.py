#!/usr/bin/env python3
# ============================================================================
# strip_parameters.py  -  drop parameter lists from black box instances
# ============================================================================
"""Yosys writes the default parameters of a black box on each instance, and
the OpenROAD reader refuses them. The partitions are instantiated without an
override, so dropping the list leaves the netlist unchanged."""

import re
import sys

netlist, cells = sys.argv[1], sys.argv[2:]
opening = re.compile(r"^(\s*)(%s) #\($" % "|".join(map(re.escape, cells)))
closing = re.compile(r"^\s*\) (\S+) \($")

lines = open(netlist).read().split("\n")
result = []
index = 0
while index < len(lines):
    match = opening.match(lines[index])
    if not match:
        result.append(lines[index])
        index += 1
        continue
    end = index + 1
    while not closing.match(lines[end]):
        end += 1
    instance = closing.match(lines[end]).group(1)
    result.append("%s%s %s (" % (match.group(1), match.group(2), instance))
    index = end + 1

open(netlist, "w").write("\n".join(result))
