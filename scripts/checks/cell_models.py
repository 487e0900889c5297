#!/usr/bin/env python3
# ============================================================================
# cell_models.py  -  zero-delay SystemVerilog models from Liberty
# ============================================================================
"""Writes a model for every kit cell that the given netlists instantiate."""

import argparse
import gzip
import re
import sys
from pathlib import Path


def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


BRACE = re.compile(r"[{}]")


def groups(text, kind, names=None):
    """(name, body) of every group of the given kind in text, outside the groups found before it."""
    found, position = [], 0
    header = re.compile(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{")
    while match := header.search(text, position):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        name = match.group(1).strip()
        if names is None or name in names:
            found.append((name, text[match.end():brace.start()]))
        position = brace.end()
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


# Liberty operators: ! and ' negate, * and & and, + and | or, ^ xor.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z_0-9]*)|([01])|(\S))")


def expression(function, names):
    out = []
    for name, constant, symbol in TOKEN.findall(function):
        if name:
            if name not in names:
                raise ValueError(f"unknown name {name} in '{function}'")
            out.append(name)
        elif constant:
            out.append(f"1'b{constant}")
        elif symbol in "!":
            out.append("~")
        elif symbol in "*&":
            out.append("&")
        elif symbol in "+|":
            out.append("|")
        elif symbol in "^()":
            out.append(symbol)
        elif symbol == "'":
            raise ValueError(f"postfix negation in '{function}'")
        else:
            raise ValueError(f"unknown symbol {symbol} in '{function}'")
    return " ".join(out)


def model(name, body):
    pins = {pin: pin_body for pin, pin_body in groups(body, "pin")}
    directions = {pin: attribute(pin_body, "direction") for pin, pin_body in pins.items()}
    inputs = sorted(pin for pin, direction in directions.items() if direction == "input")
    outputs = sorted(pin for pin, direction in directions.items() if direction == "output")
    if not outputs:
        raise ValueError("no output pin")
    lines = [f"module {name} ("]
    lines.append(",\n".join([f"  input  logic {pin}" for pin in inputs] + [f"  output logic {pin}" for pin in outputs]))
    lines.append(");")
    state = set()

    # Storage
    # A clock gate's state table is the latch that is open while CLK is low.
    if "clock_gating_integrated_cell" in body:
        enables = [pin for pin in inputs if pin != "CLK"]
        lines.append("  logic IQ;")
        lines.append(f"  always_latch if (!CLK) IQ = {' | '.join(enables)};")
        state.add("IQ")
        for pin in outputs:
            lines.append(f"  assign {pin} = CLK & IQ;")
        lines.append("endmodule")
        return "\n".join(lines)
    for names, ff_body in groups(body, "ff"):
        variable, inverse = [part.strip() for part in names.split(",")]
        known = set(inputs)
        clock = expression(attribute(ff_body, "clocked_on"), known)
        following = expression(attribute(ff_body, "next_state"), known)
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        edge = "negedge" if clock.startswith("~") else "posedge"
        clock_pin = clock.lstrip("~ ")
        if not re.fullmatch(r"[A-Za-z_0-9]+", clock_pin):
            raise ValueError(f"clock '{clock}'")
        lines.append(f"  logic {variable};")
        if clear or preset:
            both = attribute(ff_body, "clear_preset_var1") or "L"
            clear_term = expression(clear, known) if clear else "1'b0"
            preset_term = expression(preset, known) if preset else "1'b0"
            lines.append(f"  wire clear_active = {clear_term};")
            lines.append(f"  wire preset_active = {preset_term};")
            lines.append(f"  always @({edge} {clock_pin} or posedge clear_active or posedge preset_active) begin")
            lines.append(f"    if (clear_active & preset_active) {variable} <= 1'b{1 if both == 'H' else 0};")
            lines.append(f"    else if (clear_active) {variable} <= 1'b0;")
            lines.append(f"    else if (preset_active) {variable} <= 1'b1;")
            lines.append(f"    else {variable} <= {following};")
            lines.append("  end")
        else:
            lines.append(f"  always_ff @({edge} {clock_pin}) {variable} <= {following};")
        lines.append(f"  wire {inverse} = ~{variable};")
        state |= {variable, inverse}
    for names, latch_body in groups(body, "latch"):
        variable, inverse = [part.strip() for part in names.split(",")]
        known = set(inputs)
        enable = expression(attribute(latch_body, "enable"), known)
        data = expression(attribute(latch_body, "data_in"), known)
        lines.append(f"  logic {variable};")
        lines.append(f"  always_latch if ({enable}) {variable} = {data};")
        lines.append(f"  wire {inverse} = ~{variable};")
        state |= {variable, inverse}
    if "statetable" in body:
        raise ValueError("state table outside a clock gate")

    # Outputs
    for pin in outputs:
        function = attribute(pins[pin], "function")
        if function is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, set(inputs) | state)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(liberty, netlists, out):
    """Writes the models of every kit cell in the netlists; returns how many."""
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", Path(netlist).read_text(), re.M))
    bodies = {}
    for path in liberty:
        for name, body in groups(liberty_text(Path(path)), "cell", used):
            bodies[name] = body
    if missing := sorted(used - bodies.keys()):
        raise ValueError(f"no Liberty for {', '.join(missing[:5])}")
    models = ["// Generated by cell_models.py from the kit's Liberty; zero delay."]
    for name in sorted(used):
        try:
            models.append(model(name, bodies[name]))
        except ValueError as problem:
            raise ValueError(f"{name}: {problem}")
    Path(out).write_text("\n\n".join(models) + "\n")
    return len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", type=Path, required=True)
    parser.add_argument("--netlist", nargs="+", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    try:
        count = write_models(options.liberty, options.netlist, options.out)
    except ValueError as problem:
        sys.exit(f"cell_models: {problem}")
    print(f"cell_models: {count} cells modelled")


if __name__ == "__main__":
    main()
