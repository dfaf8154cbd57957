import argparse
import re
import sys

import klayout.db as db

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_lef import LefError, read_lef  # noqa: E402


def layer_map(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for entry in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", text):
        name, layer, datatype = entry
        found[name] = (int(layer), int(datatype))
    if "M1" not in found or "M9" not in found:
        raise ValueError(f"{path}: no layer map with M1 to M9")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--die", required=True, help="die box in microns, as in DIE_AREA")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--top", default="coral_cc")
    args = parser.parse_args()

    failures = 0

    def result(passed, name, detail):
        nonlocal failures
        if not passed:
            failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name:<20} {detail}")

    try:
        die = [float(value) for value in args.die.split()]
        if len(die) != 4:
            raise ValueError
        names = layer_map(args.tech)
        macro = read_lef(args.lef).get(args.top)
        if macro is None:
            raise LefError(f"no MACRO {args.top} in {args.lef}")
        layout = db.Layout()
        layout.read(args.gds)
    except (ValueError, OSError, LefError, RuntimeError) as error:
        result(False, "gds_read", str(error))
        return 1

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [args.top], "top_cell", f"top cells: {' '.join(tops) or 'none'}")
    top = layout.cell(args.top)
    if top is None:
        return 1

    # outline
    unit = layout.dbu
    die_box = db.Box(round(die[0] / unit), round(die[1] / unit), round(die[2] / unit), round(die[3] / unit))
    bounds = top.bbox()
    result(die_box.contains(bounds.p1) and die_box.contains(bounds.p2), "outline",
           f"shapes within {bounds.left * unit:.3f} {bounds.bottom * unit:.3f} {bounds.right * unit:.3f} "
           f"{bounds.top * unit:.3f}, die {' '.join(f'{value:g}' for value in die)}")
    size = macro["size"]
    result(size is not None and abs(size[0] - die[2] + die[0]) < 0.0005 and abs(size[1] - die[3] + die[1]) < 0.0005,
           "lef_size", f"LEF SIZE {size[0]} BY {size[1]}" if size else "LEF has no SIZE")

    # Metal layers in use against the map. The cells' own layers (wells, fins, gates, implants) are not in the
    # routing map and are only counted.
    known = {value: name for name, value in names.items()}
    used = sorted({(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                   if not top.bbox_per_layer(index).empty()})
    metal_numbers = {names[f"M{index}"][0]: f"M{index}" for index in range(1, 10)}
    metals = sorted({known[value].split(".")[0] for value in used if value in known and known[value][0] == "M"})
    stray = [f"{layer}/{datatype}" for layer, datatype in used
             if layer in metal_numbers and (layer, datatype) not in known]
    others = [value for value in used if value not in known and value[0] not in metal_numbers]
    result(metals == [f"M{index}" for index in range(1, 10)] and not stray, "metal_layers",
           f"metals {' '.join(metals)}" + (f", metal datatypes not in the map: {' '.join(stray)}" if stray else "")
           + f"; {len(others)} layers of the cells' own layouts besides")

    # every LEF pin shape drawn on its layer in the GDS
    missing = []
    count = 0
    for name, pin in sorted(macro["pins"].items()):
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            count += 1
            box = db.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit))
            drawn = db.Region()
            for purpose in (layer, f"{layer}.PIN"):
                index = layout.find_layer(*names[purpose]) if purpose in names else None
                if index is not None:
                    drawn += db.Region(top.begin_shapes_rec_overlapping(index, box))
            if not (db.Region(box) - drawn).is_empty():
                missing.append(f"{name} {layer}")
    result(count and not missing, "pin_shapes",
           f"{count - len(missing)} of {count} LEF pin shapes drawn in the GDS on their layer or its pin purpose"
           + (f", missing: {' '.join(missing[:5])}" if missing else ""))

    # monitor keep-out on M1 to M4
    keepout = db.Box(die_box.right - round(15.0 / unit), die_box.top - round(15.0 / unit), die_box.right, die_box.top)
    inside = []
    for layer in ("M1", "M2", "M3", "M4"):
        index = layout.find_layer(*names[layer])
        if index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, keepout)) & db.Region(keepout)
        if not shapes.is_empty():
            inside.append(layer)
    result(not inside, "keepout", f"north-east 15 x 15 um, metal on: {' '.join(inside) or 'none'}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
