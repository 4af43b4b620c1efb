#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells in Liberty files, one expression per output."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")
SIGNAL = re.compile(r"^(!?)\s*([A-Za-z_]\w*)$")


class Unsupported(Exception):
    pass


def read_cells(path):
    """Pins, directions, functions and state groups of each cell, from a line-formatted Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            opened = GROUP.match(line)
            if opened:
                kind, name = opened.groups()
                stack.append((kind, name.strip()))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name.strip(), {"pins": {}, "state": []})
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][name.strip()] = {}
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        cell["state"].append({"kind": kind, "variables": [part.strip() for part in name.split(",")]})
            elif "{" in line:
                stack.append(("", ""))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and len(stack) == 3:
                    group_kind, group_name = stack[-1]
                    key, value = attribute.groups()
                    if group_kind == "pin":
                        cell["pins"][group_name][key] = value.strip()
                    elif cell["state"] and group_kind == cell["state"][-1]["kind"]:
                        cell["state"][-1][key] = value.strip()
            for _ in range(line.count("}")):
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def verilog_expression(text):
    """Liberty function in Verilog, fully bracketed. Liberty binds ^ before * before +."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Unsupported(f"function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in "(!01" or re.match(r"[A-Za-z_]", token))

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = either()
            if take() != ")":
                raise Unsupported(f"function '{text}'")
            value = f"({inner})"
        elif token == "!":
            value = f"(~{primary()})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise Unsupported(f"function '{text}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if index != len(tokens):
        raise Unsupported(f"function '{text}'")
    return result


def edge_of(text):
    match = SIGNAL.match(text.strip())
    if not match:
        raise Unsupported(f"clock or set/reset '{text}'")
    inverted, name = match.groups()
    return ("negedge" if inverted else "posedge"), name


def model(name, cell):
    pins = cell["pins"]
    ports = list(pins)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, attributes in pins.items():
        direction = attributes.get("direction")
        if direction not in ("input", "output"):
            raise Unsupported(f"pin {pin} with direction {direction}")
        lines.append(f"  {direction} {pin};")

    for state in cell["state"]:
        if state["kind"] not in ("ff", "latch") or len(state["variables"]) != 2:
            raise Unsupported(f"{state['kind']} group")
        variable, complement = state["variables"]
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {complement} = ~{variable};")
        if state["kind"] == "ff":
            edge, clock = edge_of(state["clocked_on"])
            next_state = verilog_expression(state["next_state"])
            events = [f"{edge} {clock}"]
            branches = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in state:
                    level, signal = edge_of(state[key])
                    events.append(f"{level} {signal}")
                    branches.append((f"{'!' if level == 'negedge' else ''}{signal}", value))
            if state.get("clear_preset_var1") == "H":
                branches.reverse()
            lines.append(f"  always @({' or '.join(events)}) begin")
            for number, (condition, value) in enumerate(branches):
                lines.append(f"    {'if' if number == 0 else 'else if'} ({condition}) {variable} <= {value};")
            lines.append(f"    {'else ' if branches else ''}{variable} <= {next_state};")
            lines.append("  end")
        else:
            if "clear" in state or "preset" in state:
                raise Unsupported("latch with clear or preset")
            enable = verilog_expression(state["enable"])
            data = verilog_expression(state["data_in"])
            lines.append(f"  always @(*) if ({enable}) {variable} = {data};")

    for pin, attributes in pins.items():
        if attributes.get("direction") != "output":
            continue
        if "function" not in attributes:
            raise Unsupported(f"output {pin} without a function")
        lines.append(f"  assign {pin} = {verilog_expression(attributes['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("libraries", nargs="+", help="Liberty files, plain or gzip")
    options = parser.parse_args()

    written = {}
    skipped = {}
    for path in options.libraries:
        try:
            cells = read_cells(path)
        except OSError as error:
            print(f"liberty_models: cannot read {path}: {error}")
            return 1
        if not cells:
            print(f"liberty_models: no cells in {path}")
            return 1
        for name, cell in cells.items():
            if name in written:
                continue
            try:
                written[name] = model(name, cell)
            except (Unsupported, KeyError) as error:
                skipped[name] = str(error)
    with open(options.output, "w") as handle:
        handle.write("".join(written[name] for name in sorted(written)))
    print(f"liberty_models: {len(written)} cells modelled, {len(skipped)} left out ({' '.join(sorted(skipped))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
