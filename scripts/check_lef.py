import argparse
import sys


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                if word != ";" and word.endswith(";"):
                    yield number, word[:-1]
                    yield number, ";"
                else:
                    yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        try:
            self.line, word = next(self.stream)
        except StopIteration:
            raise LefError(f"{self.path}: file ends early after line {self.line}")
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            raise LefError(f"{self.path} line {self.line}: expected {wanted}, found {word}")

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"{self.path} line {self.line}: {word} is not a number")


def read_shapes(reader, shapes, origin):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = [word] + reader.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise LefError(f"{reader.path} line {reader.line}: RECT not understood")
            x0, y0, x1, y1 = (reader.number(value) for value in values)
            shapes.append((layer, min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                           max(x0, x1) + origin[0], max(y0, y1) + origin[1]))
        elif words[0] in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
            pass
        else:
            raise LefError(f"{reader.path} line {reader.line}: shape {words[0]} is not handled")


def read_macro(reader, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.expect(name)
            return macro
        if word == "PIN":
            pin_name = reader.next()
            pin = {"use": "SIGNAL", "shapes": []}
            while True:
                word = reader.next()
                if word == "END":
                    reader.expect(pin_name)
                    break
                if word == "PORT":
                    read_shapes(reader, pin["shapes"], macro["origin"])
                    continue
                words = [word] + reader.statement()
                if words[0] == "USE":
                    pin["use"] = words[1]
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            read_shapes(reader, macro["obs"], macro["origin"])
        else:
            words = [word] + reader.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{reader.path} line {reader.line}: SIZE not understood")
                macro["size"] = (reader.number(words[1]), reader.number(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (reader.number(words[1]), reader.number(words[2]))


def read_lef(path):
    reader = Reader(path)
    macros = {}
    ended = False
    for line, word in reader.stream:
        reader.line = line
        if ended:
            raise LefError(f"{path} line {line}: text after END LIBRARY")
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while reader.next() != "END":
                pass
            reader.expect(word)
        elif word == "END":
            reader.expect("LIBRARY")
            ended = True
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            reader.statement()
        else:
            raise LefError(f"{path} line {line}: {word} is not handled at library level")
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file may be cut short")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def read_components(path, masters):
    units = None
    placed = {}
    with open(path) as stream:
        inside = False
        text = []
        for line in stream:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            text.extend(words)
        else:
            raise LefError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise LefError(f"{path}: no UNITS DISTANCE MICRONS")
    statement = []
    for word in text:
        if word != ";":
            statement.append(word)
            continue
        if len(statement) < 3 or statement[0] != "-":
            raise LefError(f"{path}: component statement not understood: {' '.join(statement[:6])}")
        name, master = statement[1], statement[2]
        if master in masters:
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                    x, y = float(statement[index + 2]) / units, float(statement[index + 3]) / units
                    place = (x, y, statement[index + 5])
            placed[name] = (master, place)
        statement = []
    return placed


def footprint(size, place):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def covered(box, rectangles):
    x0, y0, x1, y1 = box
    inside = [r for r in rectangles if r[0] < x1 and x0 < r[2] and r[1] < y1 and y0 < r[3]]
    edges = sorted({x0, x1} | {r[0] for r in inside if x0 < r[0] < x1} | {r[2] for r in inside if x0 < r[2] < x1})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in inside if r[0] <= left and r[2] >= right)
        reach = y0
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < y1:
            return False
    return True


def lane_order():
    bits = lambda name, first, count: [f"{name}[{bit}]" for bit in range(first, first + count)]
    control = (["req_valid", "req_ready", "req_cfg"] + bits("req_id", 0, 6) + bits("req_handle", 0, 20)
               + ["rsp_valid", "rsp_cfg", "rsp_err"] + bits("rsp_id", 0, 6) + ["core_clk", "core_rst_n"])
    order = []
    for lane in range(32):
        if lane == 16:
            order += control
        order += [f"req_mask[{lane}]"] + bits("req_offset", 16 * lane, 16) + bits("rsp_data", 32 * lane, 32)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--die", required=True, help="die box in microns, as in DIE_AREA")
    parser.add_argument("--def", dest="def_file", help="placed design for the macro positions")
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--macro", default="coral_cc")
    parser.add_argument("--reference", help="abstract of an earlier release whose pins must stay as they are")
    args = parser.parse_args()

    failures = 0

    def result(passed, name, detail):
        nonlocal failures
        if not passed:
            failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name:<20} {detail}")

    try:
        die = [float(value) for value in args.die.split()]
        if len(die) != 4 or die[0] != 0 or die[1] != 0:
            raise ValueError
    except ValueError:
        result(False, "die", f"die '{args.die}' is not four numbers from the origin")
        return 1
    width, height = die[2], die[3]
    snap = 0.0005

    try:
        macros = read_lef(args.lef)
    except (LefError, OSError) as error:
        result(False, "lef_read", str(error))
        return 1
    block = macros.get(args.macro)
    if block is None:
        result(False, "macro", f"no MACRO {args.macro} in {args.lef}")
        return 1
    size = block["size"]
    result(size is not None and abs(size[0] - width) < snap and abs(size[1] - height) < snap, "macro_size",
           f"MACRO {args.macro} SIZE {size[0]} BY {size[1]}, die {width} x {height}" if size
           else f"MACRO {args.macro} has no SIZE")

    # signal pins on the edges
    signals = {name: pin for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {"west": [], "south": [], "east": [], "north": []}
    off_edge = []
    for name, pin in signals.items():
        shapes = pin["shapes"]
        inside = shapes and all(s[1] >= -snap and s[2] >= -snap and s[3] <= width + snap and s[4] <= height + snap
                                for s in shapes)
        touching = None
        for layer, x0, y0, x1, y1 in shapes:
            if abs(x0) < snap:
                touching = ("west", (y0 + y1) / 2)
            elif abs(y0) < snap:
                touching = ("south", (x0 + x1) / 2)
            elif abs(x1 - width) < snap:
                touching = ("east", (y0 + y1) / 2)
            elif abs(y1 - height) < snap:
                touching = ("north", (x0 + x1) / 2)
            if touching:
                break
        if not inside or touching is None:
            off_edge.append(name)
        else:
            edges[touching[0]].append((touching[1], name))
    result(signals and not off_edge, "pins_on_edge",
           f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the die edge"
           + (f", off the edge: {' '.join(sorted(off_edge)[:5])}" if off_edge else ""))
    others = [name for edge in ("north", "east") for _, name in edges[edge]]
    result(not others, "north_east_pins",
           f"{len(others)} pins on the north and east edges" + "".join(" " + name for name in others[:5]))

    # west-edge order
    expected = lane_order()
    found = [name for _, name in sorted(edges["west"])]
    heights = sorted(round(centre / snap) for centre, _ in edges["west"])
    shared = sum(1 for lower, upper in zip(heights, heights[1:]) if lower == upper)
    if shared:
        result(False, "west_order", f"{shared} west pins at the height of another")
    elif found == expected:
        result(True, "west_order", f"{len(found)} west pins in lane order, lane 0 at the south")
    else:
        first = next((index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                     min(len(found), len(expected)))
        result(False, "west_order",
               f"{len(found)} west pins against {len(expected)}, first difference at position {first} "
               f"(found {found[first] if first < len(found) else 'nothing'}, "
               f"expected {expected[first] if first < len(expected) else 'nothing'})")

    # supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = block["pins"].get(name)
        if pin is None:
            result(False, f"supply_{name}", "pin missing")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        result(pin["use"] == use and layers == ["M9"], f"supply_{name}",
               f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers) or 'no layer'}")

    obstructions = {}
    for layer, *box in block["obs"]:
        obstructions.setdefault(layer, []).append(box)

    # Whole-block obstruction. The block routes signals on M1 to M7 and its grid on M8 and M9, so the abstract must
    # keep the chip's router off every one of those layers over the whole outline, but for the monitor's keep-out
    # on M1 to M4.
    keepout = (width - 15.0, height - 15.0, width, height)
    rest = [(0.0, 0.0, width, height - 15.0), (0.0, height - 15.0, width - 15.0, height)]
    open_layers = []
    for index in range(1, 10):
        layer = f"M{index}"
        boxes = rest if index <= 4 else [(0.0, 0.0, width, height)]
        if not all(covered(box, obstructions.get(layer, [])) for box in boxes):
            open_layers.append(layer)
    result(not open_layers, "block_obstruction",
           f"whole block on M5 to M9 and all but the keep-out on M1 to M4, uncovered on: {' '.join(open_layers) or 'none'}")

    # macro obstructions
    if not args.def_file or not args.macro_lef:
        result(False, "macro_obstruction", "no placed design or macro LEF given")
    else:
        try:
            masters = {}
            for path in args.macro_lef:
                masters.update(read_lef(path))
            placed = read_components(args.def_file, masters)
        except (LefError, OSError, ValueError, IndexError) as error:
            result(False, "macro_obstruction", f"macros not read: {error}")
            placed = None
        if placed is not None:
            open_layers = []
            for name, (master, place) in sorted(placed.items()):
                if place is None:
                    open_layers.append(f"{name} unplaced")
                    continue
                box = footprint(masters[master]["size"], place)
                layers = {shape[0] for pin in masters[master]["pins"].values() for shape in pin["shapes"]}
                layers |= {shape[0] for shape in masters[master]["obs"]}
                for layer in sorted(layers):
                    if not covered(box, obstructions.get(layer, [])):
                        open_layers.append(f"{name} {layer}")
            result(placed and not open_layers, "macro_obstruction",
                   f"{len(placed)} macros, uncovered: {' '.join(open_layers[:6]) or 'none'}")

    # monitor keep-out, open to the chip on M1 to M4: no obstruction and no pin shape reaching into it
    closed = []
    for layer in ("M1", "M2", "M3", "M4"):
        shapes = obstructions.get(layer, []) + [shape[1:] for pin in block["pins"].values() for shape in pin["shapes"]
                                                 if shape[0] == layer]
        if any(r[0] < keepout[2] - snap and keepout[0] + snap < r[2] and r[1] < keepout[3] - snap
               and keepout[1] + snap < r[3] for r in shapes):
            closed.append(layer)
    result(not closed, "keepout_open",
           f"north-east 15 x 15 um open on M1 to M4, obstructed on: {' '.join(closed) or 'none'}")

    # pins against an earlier release: every pin with the same shapes, and the same order on every edge
    if args.reference:
        try:
            reference = read_lef(args.reference).get(args.macro)
        except (LefError, OSError) as error:
            reference = None
            detail = str(error)
        else:
            detail = f"no MACRO {args.macro} in {args.reference}"
        if reference is None:
            result(False, "same_pins", f"reference not read: {detail}")
            result(False, "same_order", f"reference not read: {detail}")
        else:
            def rounded(pin):
                return sorted((shape[0], *(round(value / snap) for value in shape[1:])) for shape in pin["shapes"])

            names = set(block["pins"]) | set(reference["pins"])
            differ = sorted(name for name in names if name not in block["pins"] or name not in reference["pins"]
                            or rounded(block["pins"][name]) != rounded(reference["pins"][name])
                            or block["pins"][name]["use"] != reference["pins"][name]["use"])
            result(not differ, "same_pins",
                   f"{len(block['pins'])} pins against {len(reference['pins'])} in the reference, "
                   f"{len(differ)} differ" + "".join(" " + name for name in differ[:5]))

            def order(macro):
                sides = {}
                for name, pin in macro["pins"].items():
                    for layer, x0, y0, x1, y1 in pin["shapes"]:
                        for side, on_edge, centre in (("west", abs(x0) < snap, y0 + y1),
                                                      ("south", abs(y0) < snap, x0 + x1),
                                                      ("east", abs(x1 - width) < snap, y0 + y1),
                                                      ("north", abs(y1 - height) < snap, x0 + x1)):
                            if on_edge:
                                sides.setdefault(side, []).append((round(centre / snap), name))
                return {side: [name for _, name in sorted(set(pins))] for side, pins in sides.items()}

            found, wanted = order(block), order(reference)
            moved = [side for side in sorted(set(found) | set(wanted)) if found.get(side) != wanted.get(side)]
            result(not moved, "same_order",
                   ", ".join(f"{side} {len(wanted.get(side, []))}" for side in sorted(wanted))
                   + f" pins in the reference order, differing on: {' '.join(moved) or 'none'}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
