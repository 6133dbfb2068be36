#!/usr/bin/env python3
"""Write zero-delay simulation models of the kit's cells from their Liberty views.

Registers and latches update with nonblocking assignments, so a flop that samples
a latch on the edge that opens the latch takes its old value, as the cells do.
"""

import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')
TABLES = re.compile(r'\b(?:values|index_\d)\s*\((?:[^()"]|"[^"]*")*\)\s*;')
COMMENTS = re.compile(r"/\*.*?\*/", re.S)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = COMMENTS.sub("", text)
    return TABLES.sub("", text.replace("\\\n", " "))


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(tokens, at):
    """Parse the statements of one group body from tokens[at] to its closing brace."""
    body = {"attrs": {}, "groups": []}
    while at < len(tokens) and tokens[at] != "}":
        name = tokens[at]
        if name in ("\n", ";"):
            at += 1
        elif tokens[at + 1] == ":":
            # a simple attribute ends at its semicolon or, where that is left out, at the line's end
            end = at + 2
            while tokens[end] not in (";", "\n", "}"):
                end += 1
            body["attrs"][name] = " ".join(unquote(t) for t in tokens[at + 2:end])
            at = end if tokens[end] == "}" else end + 1
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at + 2)
            args = [unquote(t) for t in tokens[at + 2:close] if t not in (",", "\n")]
            if tokens[close + 1] == "{":
                group, at = parse(tokens, close + 2)
                group.update(kind=name, args=args)
                body["groups"].append(group)
                at += 1
            else:
                at = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            at += 1
    return body, at


def cells(path):
    tokens = TOKEN.findall(read(path))
    start = tokens.index("{") + 1
    library, _ = parse(tokens, start)
    return [group for group in library["groups"] if group["kind"] == "cell"]


# Liberty Boolean functions to Verilog
def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = "~" + primary()
        elif token == "(":
            result = "(" + either() + ")"
            take()
        elif token in ("0", "1"):
            result = "1'b" + token
        else:
            result = token
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = result + " ^ " + primary()
        return result

    def both():
        result = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = result + " & " + exclusive()
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = result + " | " + both()
        return result

    result = either()
    if position[0] != len(tokens):
        raise ValueError("unparsed function: " + text)
    return result


CLEAR_PRESET = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def register(group, lines):
    """Model one ff or latch group; its two state variables are regs."""
    state, inverse = group["args"][:2]
    attrs = group["attrs"]
    lines.append(f"  reg {state}, {inverse};")
    if group["kind"] == "ff":
        lines.append(f"  wire {state}_clock = {expression(attrs['clocked_on'])};")
        data = expression(attrs["next_state"])
    else:
        lines.append(f"  wire {state}_enable = {expression(attrs['enable'])};")
        data = expression(attrs["data_in"])
    lines.append(f"  wire {state}_next = {data};")
    clear = attrs.get("clear")
    preset = attrs.get("preset")
    events = [f"posedge {state}_clock"] if group["kind"] == "ff" else []
    if clear:
        lines.append(f"  wire {state}_clear = {expression(clear)};")
        events.append(f"posedge {state}_clear")
    if preset:
        lines.append(f"  wire {state}_preset = {expression(preset)};")
        events.append(f"posedge {state}_preset")
    branches = []
    if clear and preset:
        first = CLEAR_PRESET[attrs.get("clear_preset_var1", "X")]
        second = CLEAR_PRESET[attrs.get("clear_preset_var2", "X")]
        branches.append((f"{state}_clear && {state}_preset", first, second))
    if clear:
        branches.append((f"{state}_clear", "1'b0", "1'b1"))
    if preset:
        branches.append((f"{state}_preset", "1'b1", "1'b0"))
    if group["kind"] == "ff":
        lines.append(f"  always @({' or '.join(events)})")
        final = None
    else:
        lines.append("  always @*")
        final = f"{state}_enable"
    keyword = "if"
    for condition, value, other in branches:
        lines.append(f"    {keyword} ({condition}) begin {state} <= {value}; {inverse} <= {other}; end")
        keyword = "else if"
    update = f"begin {state} <= {state}_next; {inverse} <= ~{state}_next; end"
    if final:
        lines.append(f"    {keyword} ({final}) {update}")
    elif branches:
        lines.append(f"    else {update}")
    else:
        lines.append(f"    {update}")


def model(cell):
    name = cell["args"][0]
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    ports = [pin for pin in pins if pin["attrs"].get("direction") in ("input", "output")]
    if not any(pin["attrs"]["direction"] == "output" for pin in ports):
        raise ValueError(f"{name}: no output pin")
    lines = [f"module {name} ({', '.join(pin['args'][0] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin['attrs']['direction']} {pin['args'][0]};")

    gating = cell["attrs"].get("clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate style {gating} has no model")
        role = {key: pin["args"][0] for pin in pins for key in pin["attrs"] if key.startswith("clock_gate_")}
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (!{role['clock_gate_clock_pin']}) IQ <= {enable};")
    for group in cell["groups"]:
        if group["kind"] in ("ff", "latch"):
            register(group, lines)
    for pin in ports:
        if pin["attrs"]["direction"] != "output":
            continue
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if not function:
            raise ValueError(f"{name}: output {pin['args'][0]} has no function")
        lines.append(f"  assign {pin['args'][0]} = {expression(function)};")
    lines.append("endmodule")
    return name, "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_models.py OUTPUT LIBERTY...")
    output, sources = sys.argv[1], sys.argv[2:]
    models = {}
    for source in sources:
        for cell in cells(source):
            try:
                name, text = model(cell)
            except (KeyError, ValueError) as error:
                sys.exit(f"liberty_models.py: {source}: {error}")
            if models.setdefault(name, text) != text:
                sys.exit(f"liberty_models.py: {name} differs between two views")
    if not models:
        sys.exit("liberty_models.py: no cells in " + " ".join(sources))
    with open(output, "w") as handle:
        handle.write("// Generated by scripts/liberty_models.py from the kit's Liberty views\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for text in models.values():
            handle.write(text + "\n\n")
    print(f"{output}: {len(models)} cells from {len(sources)} views")


if __name__ == "__main__":
    main()
