#!/usr/bin/env python3
"""Turn a SAIF of net activity into one of cell pin activity, for the power analysis.

The simulator writes the nets of each module scope and nothing inside the
cells, while the timer annotates activity on cell pins found by name. Each
cell pin of the netlist gets the activity of the net it is connected to, in
the cell's own INSTANCE. Scopes of hierarchical instances (the slices) are
kept and filled the same way from their module's cells. Only brackets are
escaped in the names written, because the timer matches its own names against
the SAIF's with the escapes removed and keeps dots and dollars as they are.
"""

import re
import sys

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
SPECIAL = re.compile(r"([][])")


def plain(name):
    """A name without Verilog or SAIF escapes."""
    if name.startswith("\\"):
        return name[1:].rstrip()
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    return SPECIAL.sub(r"\\\1", name)


def parse_saif(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    position = 0

    def expression():
        nonlocal position
        if tokens[position] != "(":
            token = tokens[position]
            position += 1
            return token
        position += 1
        items = []
        while tokens[position] != ")":
            items.append(expression())
        position += 1
        return items

    return expression()


def read_netlist(paths):
    """{module: [(cell, instance, {port: net})]} from the layout's Verilog."""
    modules = {}
    module = None
    statement = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("module "):
                    module = text.split()[1].split("(")[0]
                    modules[module] = []
                    statement = []
                    continue
                if module is None or not text:
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                joined = " ".join(statement)
                statement = []
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\);$", joined)
                if not match or match.group(1) in ("input", "output", "wire", "assign", "inout"):
                    continue
                ports = {}
                for port, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)|[^()]*)\)", match.group(3)):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [bit.strip() for bit in re.findall(r"\\\S+\s|[^,{}]+", net) if bit.strip()]
                        for index, bit in enumerate(bits):
                            ports[f"{port}[{len(bits) - 1 - index}]"] = plain(bit)
                    elif net:
                        ports[port] = plain(net)
                modules[module].append((match.group(1), plain(match.group(2)), ports))
    return modules


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: saif_pins.py SAIF OUTPUT SCOPE NETLIST...")
    source, output, scope, netlists = sys.argv[1], sys.argv[2], sys.argv[3].split("/"), sys.argv[4:]
    modules = read_netlist(netlists)
    top = [name for name in modules if not any(name == cell for cells in modules.values() for cell, _, _ in cells)]
    if len(top) != 1:
        sys.exit(f"saif_pins.py: {len(top)} top modules in the netlists")

    tree = parse_saif(source)
    header = [item for item in tree[1:] if not (isinstance(item, list) and item and item[0] == "INSTANCE")]
    node = tree
    for name in scope:
        children = [item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"]]
        found = [item for item in children if plain(item[1]) == name]
        if not found:
            sys.exit(f"saif_pins.py: no scope {'/'.join(scope)} in {source}")
        node = found[0]

    counts = {"pins": 0, "missing": 0}

    def nets_of(instance_node):
        nets = {}
        for item in instance_node:
            if isinstance(item, list) and item[:1] == ["NET"]:
                for entry in item[1:]:
                    nets[plain(entry[0])] = entry[1:]
        return nets

    def write_scope(handle, module, instance_node, depth):
        nets = nets_of(instance_node)
        handle.write(f"{'  ' * depth}(NET\n")
        for net, values in nets.items():
            text = " ".join("(" + " ".join(value) + ")" for value in values)
            handle.write(f"{'  ' * depth}({saif_name(net)} {text})\n")
        handle.write(f"{'  ' * depth})\n")
        scopes = {plain(item[1]): item for item in instance_node if isinstance(item, list) and item[:1] == ["INSTANCE"]}
        for cell, name, ports in modules[module]:
            if cell in modules:
                if name not in scopes:
                    sys.exit(f"saif_pins.py: no scope for the {cell} instance {name}")
                handle.write(f"{'  ' * depth}(INSTANCE {saif_name(name)}\n")
                write_scope(handle, cell, scopes[name], depth + 1)
                handle.write(f"{'  ' * depth})\n")
                continue
            entries = []
            for port, net in sorted(ports.items()):
                counts["pins"] += 1
                if net not in nets:
                    counts["missing"] += 1
                    continue
                values = " ".join("(" + " ".join(value) + ")" for value in nets[net])
                entries.append(f"({saif_name(port)} {values})")
            if entries:
                handle.write(f"{'  ' * depth}(INSTANCE {saif_name(name)}\n{'  ' * depth}(NET\n")
                handle.write("".join(f"{'  ' * depth}{entry}\n" for entry in entries))
                handle.write(f"{'  ' * depth}))\n")

    with open(output, "w") as handle:
        handle.write("(SAIFILE\n")
        for item in header:
            if isinstance(item, list):
                handle.write("(" + " ".join(part if isinstance(part, str) else "(" + " ".join(part) + ")"
                                            for part in item) + ")\n")
        for depth, name in enumerate(scope):
            handle.write(f"{'  ' * depth}(INSTANCE {saif_name(name)}\n")
        write_scope(handle, top[0], node, len(scope))
        for depth in reversed(range(len(scope))):
            handle.write(f"{'  ' * depth})\n")
        handle.write(")\n")
    print(f"{output}: {counts['pins']} cell pins, {counts['missing']} without a net in the SAIF")
    if counts["missing"] > 0.05 * counts["pins"]:
        sys.exit("saif_pins.py: more than 5% of the cell pins have no activity")


if __name__ == "__main__":
    main()
