#!/usr/bin/env python3
# Layers whose shapes differ between two GDS files

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the layers whose flattened shapes differ between two layouts.")
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tiles", type=int, default=4, help="tiles per side for the comparison")
    parser.add_argument("--lyp", help="KLayout layer properties, for the layers' names")
    return parser.parse_args()


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds diff: {path} has no cell {top}")
    return layout, cell


def layer_names(path):
    names = {}
    if path:
        text = open(path).read()
        for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@1</source>", text):
            names[(int(layer), int(datatype))] = " ".join(name.split()[3:]) or name
    return names


def main():
    args = parse_arguments()
    names = layer_names(args.lyp)
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)
    if before.dbu != after.dbu:
        sys.exit("gds diff: the two layouts use different units")

    # Compare each layer that either file holds, flattened, in tiles
    layers = {}
    for layout, key in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[key] = index
    box = before_top.bbox() + after_top.bbox()
    step_x = (box.width() + args.tiles - 1) // args.tiles
    step_y = (box.height() + args.tiles - 1) // args.tiles
    changed = []
    for (layer, datatype), (first, second) in sorted(layers.items()):
        area = 0
        for i in range(args.tiles):
            for j in range(args.tiles):
                tile = db.Box(box.left + i * step_x, box.bottom + j * step_y,
                              box.left + (i + 1) * step_x, box.bottom + (j + 1) * step_y)
                old = db.Region(before_top.begin_shapes_rec_touching(first, tile)) if first is not None else db.Region()
                new = db.Region(after_top.begin_shapes_rec_touching(second, tile)) if second is not None else db.Region()
                old = old & db.Region(tile)
                new = new & db.Region(tile)
                area += (old ^ new).area()
        status = "differs" if area > 0 else "same"
        label = f"{layer}/{datatype}"
        if (layer, datatype) in names:
            label = f"{names[(layer, datatype)]} ({layer}/{datatype})"
        if area > 0:
            changed.append(label)
        print(f"gds diff: layer {label} {status}, {area * before.dbu * before.dbu:.3f} um2 of difference",
              flush=True)
    print(f"gds diff: {len(changed)} of {len(layers)} layers differ: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
