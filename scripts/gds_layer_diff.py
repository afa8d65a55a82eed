# Usage: $PYTHON_EXE scripts/gds_layer_diff.py FIRST.gds SECOND.gds [--top CELL] [--threads N] [--tile-um UM]
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def default_layer_properties():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"gds_layer_diff: cannot read layer properties {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"gds_layer_diff: cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"gds_layer_diff: {path} has no cell {top_name}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops)
            raise SystemExit(f"gds_layer_diff: {path} has {len(tops)} top cells ({names}); name one with --top")
        top = tops[0]
    return layout, top


# Flat placements of every cell below the top, so that shapes are counted
# per cell definition rather than by walking the flattened layout.
def placements(layout, top):
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if times == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + times * instance.size()
    return count


def flat_counts(layout, top):
    counts = {}
    times_by_cell = placements(layout, top)
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = 0
        texts = 0
        for cell_index, times in times_by_cell.items():
            container = layout.cell(cell_index).shapes(layer_index)
            if container.is_empty():
                continue
            cell_texts = sum(1 for _ in container.each(db.Shapes.STexts))
            shapes += times * (container.size() - cell_texts)
            texts += times * cell_texts
        if shapes or texts:
            counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


# XOR AREA
# Each layer is compared tile by tile on the flattened shapes, so memory
# follows the tile and not the whole layer.
def xor_area_um2(first, second, key, threads, tile_um):
    processor = db.TilingProcessor()
    processor.dbu = min(first[0].dbu, second[0].dbu)
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    for name, (layout, top) in (("a", first), ("b", second)):
        layer_index = layout.find_layer(key[0], key[1])
        if layer_index is None:
            layer_index = layout.layer(key[0], key[1])
        processor.input(name, layout.begin_shapes(top, layer_index))
    total = AreaSum()
    processor.output("area", total)
    processor.queue("_output(area, _tile ? ((a ^ b) & _tile).area : (a ^ b).area)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return total.area * processor.dbu * processor.dbu


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer after flattening.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", help="top cell in both files (default: the only top cell of each)")
    parser.add_argument("--layer-properties", default=default_layer_properties(),
                        help="KLayout layer properties that name the layers (default: the kit's)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=250.0)
    arguments = parser.parse_args()

    names = read_layer_names(arguments.layer_properties)
    first = read_layout(arguments.first, arguments.top)
    second = read_layout(arguments.second, arguments.top)
    first_counts = flat_counts(*first)
    second_counts = flat_counts(*second)

    # TABLE
    rows = []
    changed = []
    for key in sorted(set(first_counts) | set(second_counts)):
        first_shapes, first_texts = first_counts.get(key, (0, 0))
        second_shapes, second_texts = second_counts.get(key, (0, 0))
        name = names.get(key, "-")
        if first_shapes == 0 and second_shapes == 0:
            area = 0.0
        else:
            area = xor_area_um2(first, second, key, arguments.threads, arguments.tile_um)
        state = "differs" if area > 0 else "same"
        if area > 0:
            changed.append(name if name != "-" else f"{key[0]}/{key[1]}")
        rows.append((f"{key[0]}/{key[1]}", name, str(first_shapes), str(second_shapes),
                     f"{first_texts}/{second_texts}", state, f"{area:.4f}"))

    header = ("layer", "name", "shapes first", "shapes second", "texts", "geometry", "XOR um2")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print(f"first:  {arguments.first} ({first[1].name})")
    print(f"second: {arguments.second} ({second[1].name})")
    for row in [header] + rows:
        print("  ".join(value.ljust(width) if column < 2 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print(f"masks changed: {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
