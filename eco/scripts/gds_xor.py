"""XOR of two GDS files of one design, layer by layer: which masks an ECO changed.

Usage: gds_xor.py BASE.gds CHANGED.gds TOPCELL

Prints one line a layer and datatype with the area and polygon count of each file and of their
XOR, named from the kit's layer properties where they name it. A report, not a check: it exits
non-zero only when a file can't be read or lacks the top cell.
"""

import os
import re
import sys

import klayout.db as kdb


def layer_names():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    path = os.path.join(platform, "KLayout", "asap7.lyp")
    names = {}
    if os.path.exists(path):
        text = open(path).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
            match = re.match(r"(\d+)/(\d+)", source)
            if match:
                words = name.split()
                names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:]) or name
    return names


def load(path, top):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"{path} has no cell {top}")
    return layout, cell


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_path, changed_path, top = sys.argv[1:]
    base, base_top = load(base_path, top)
    changed, changed_top = load(changed_path, top)
    names = layer_names()
    keys = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = kdb.DeepShapeStore()
    dbu = base.dbu
    print(f"XOR of {os.path.basename(base_path)} and {os.path.basename(changed_path)}, cell {top}")
    print(f"{'layer':>9}  {'name':<18} {'base um2':>12} {'changed um2':>12} {'xor um2':>10} {'xor polygons':>12}")
    changed_layers = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout, cell in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(cell.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * dbu * dbu
        if count:
            changed_layers += 1
        print(f"{layer:>5}/{datatype:<3}  {names.get((layer, datatype), ''):<18} "
              f"{regions[0].area() * dbu * dbu:>12.3f} {regions[1].area() * dbu * dbu:>12.3f} "
              f"{area:>10.4f} {count:>12}")
    print(f"{changed_layers} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()
