#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_layers.py
# No geometry above M7 in the final GDS
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ==============================================================================
# Layer map
# ==============================================================================


def read_layer_map(path):
    """GDS layer numbers of each layer name in the technology's DEF layer map.

    Entries read 'M8 : 80/0', 'M8.PIN : 80/251' and so on; every purpose of a
    name counts for it.
    """
    root = ElementTree.parse(path).getroot()
    numbers = {}
    for node in root.iter("layer-map"):
        for name, layer, _ in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", node.text or ""):
            numbers.setdefault(name.split(".")[0], set()).add(int(layer))
    return numbers


# ==============================================================================
# Checks
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="no geometry on the removed layers of the GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--absent", nargs="+", required=True, help="layers that must hold nothing")
    parser.add_argument("--present", nargs="+", required=True, help="layers that must hold shapes")
    parser.add_argument("--top", help="top cell, when the GDS holds several")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        numbers = read_layer_map(arguments.lyt)
    except (OSError, ElementTree.ParseError) as error:
        print(f"check_layers: cannot read the layer map: {error}", file=sys.stderr)
        return 2
    unknown = [name for name in arguments.absent + arguments.present if name not in numbers]
    if unknown:
        print(f"check_layers: {', '.join(unknown)} not in the layer map of {arguments.lyt}", file=sys.stderr)
        return 2

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"check_layers: cannot read {arguments.gds}: {error}", file=sys.stderr)
        return 2
    if arguments.top:
        top = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        print(f"check_layers: no single top cell in {arguments.gds}", file=sys.stderr)
        return 2

    # Shapes of the whole hierarchy on each GDS layer number, all datatypes
    by_number = {}
    for index in layout.layer_indexes():
        by_number.setdefault(layout.get_info(index).layer, []).append(index)

    lines = []
    failed = 0
    removed_shapes = 0
    for name in arguments.absent:
        count = 0
        examples = []
        for number in sorted(numbers[name]):
            for index in by_number.get(number, []):
                if top.bbox_per_layer(index).empty():
                    continue
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    count += 1
                    if len(examples) < 3:
                        box = shapes.shape().bbox().transformed(shapes.trans())
                        examples.append(f"{shapes.cell().name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
                    shapes.next()
        layers = "/".join(str(number) for number in sorted(numbers[name]))
        passed = count == 0
        detail = f"{count} shapes" + (f", such as {'; '.join(examples)}" if examples else "")
        lines.append(f"{'pass' if passed else 'FAIL'}  {name:4s} layer {layers:8s} {detail}")
        failed += 0 if passed else 1
        removed_shapes += count

    empty = []
    for name in arguments.present:
        indexes = [index for number in numbers[name] for index in by_number.get(number, [])]
        if all(top.bbox_per_layer(index).empty() for index in indexes):
            empty.append(name)
    lines.append(f"{'pass' if not empty else 'FAIL'}  kept layers {' '.join(arguments.present)}: "
                 + ("all hold shapes" if not empty else f"none on {', '.join(empty)}"))
    failed += 1 if empty else 0

    lines.append(f"FIGURE removed_layer_shapes {removed_shapes}")
    report = f"cell {top.name} of {arguments.gds}\n" + "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.report:
        open(arguments.report, "w", encoding="utf-8").write(report)
    if failed:
        print(f"check_layers: {failed} checks failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
