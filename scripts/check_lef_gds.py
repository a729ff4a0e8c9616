import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from fractions import Fraction
from pathlib import Path


class Unreadable(Exception):
    pass


def fail(message):
    print(f"check_lef_gds: FAIL: {message}")
    sys.exit(2)


# LAYER MAP
# The GDS is written by KLayout's DEF reader with the lefdef options of the
# platform's technology file, so its layer map is the one that placed the pins
# and labels.
def read_layer_map(tech):
    root = ElementTree.parse(tech).getroot()
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None or lefdef.findtext("layer-map") is None:
        raise Unreadable(f"{tech}: no lefdef layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", lefdef.findtext("layer-map")):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise Unreadable(f"{tech}: empty lefdef layer map")
    return layers


# LEF
def lef_tokens(path):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for token in re.findall(r'"[^"]*"|[^\s;#]+|;|#.*', line):
            if token.startswith("#"):
                break
            yield number, token


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = list(lef_tokens(path))
        self.position = 0

    def error(self, message, number=None):
        if number is None:
            number = self.tokens[min(self.position, len(self.tokens) - 1)][0] if self.tokens else 0
        raise Unreadable(f"{self.path}:{number}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        number, token = self.tokens[self.position]
        self.position += 1
        return number, token

    def statement(self, first):
        words = [first]
        while True:
            _, token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        number, token = self.next()
        if token != name:
            self.error(f"END {token} where END {name} was expected", number)

    def number(self, text, number):
        try:
            return Fraction(text)
        except ValueError:
            self.error(f"'{text}' is not a number", number)

    def read(self):
        library = {"units": None, "macros": {}}
        while self.position < len(self.tokens):
            number, keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement(keyword)
            elif keyword == "UNITS":
                library["units"] = self.read_units()
            elif keyword == "MACRO":
                _, name = self.next()
                if name in library["macros"]:
                    self.error(f"macro {name} defined twice", number)
                library["macros"][name] = self.read_macro(name)
            elif keyword == "END":
                _, name = self.next()
                if name != "LIBRARY":
                    self.error(f"END {name} outside a block", number)
            else:
                self.error(f"statement {keyword} is not read by this check", number)
        return library

    def read_units(self):
        units = None
        while True:
            number, keyword = self.next()
            if keyword == "END":
                self.expect_end("UNITS")
                return units
            words = self.statement(keyword)
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                units = int(self.number(words[2], number))
            elif keyword not in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                self.error(f"unit statement {' '.join(words)} is not read by this check", number)

    def read_macro(self, name):
        macro = {"name": name, "origin": None, "size": None, "foreign": None, "pins": {}}
        while True:
            number, keyword = self.next()
            if keyword == "END":
                self.expect_end(name)
                return macro
            if keyword == "PIN":
                _, pin = self.next()
                if pin in macro["pins"]:
                    self.error(f"pin {pin} defined twice", number)
                macro["pins"][pin] = self.read_pin(pin)
            elif keyword == "OBS":
                self.skip_obstruction()
            else:
                words = self.statement(keyword)
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (self.number(words[1], number), self.number(words[3], number))
                elif keyword == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (self.number(words[1], number), self.number(words[2], number))
                elif keyword == "FOREIGN" and len(words) in (2, 4, 5):
                    offset = [self.number(word, number) for word in words[2:4]]
                    macro["foreign"] = (words[1], offset, words[4:])
                elif keyword in ("CLASS", "SYMMETRY", "SITE"):
                    pass
                else:
                    self.error(f"macro statement {' '.join(words)} is not read by this check", number)

    def read_pin(self, pin):
        shapes = []
        use = "SIGNAL"
        while True:
            number, keyword = self.next()
            if keyword == "END":
                self.expect_end(pin)
                return {"use": use, "shapes": shapes}
            if keyword == "PORT":
                shapes.extend(self.read_port(pin))
                continue
            words = self.statement(keyword)
            if keyword == "USE" and len(words) == 2:
                use = words[1]
            elif keyword in ("DIRECTION", "SHAPE") or keyword.startswith("ANTENNA"):
                pass
            else:
                self.error(f"pin {pin}: statement {' '.join(words)} is not read by this check", number)

    def read_port(self, pin):
        shapes = []
        layer = None
        while True:
            number, keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement(keyword)
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                left, bottom, right, top = (self.number(word, number) for word in words[1:])
                shapes.append((layer, (min(left, right), min(bottom, top), max(left, right), max(bottom, top)), number))
            else:
                self.error(f"pin {pin}: port statement {' '.join(words)} is not read by this check", number)

    def skip_obstruction(self):
        while True:
            _, keyword = self.next()
            if keyword == "END":
                return
            self.statement(keyword)


# GDS
def read_gds(path, cell_name, layers):
    import klayout.db as db

    # KLayout reads any layout format it recognises, a LEF included.
    with open(path, "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            raise Unreadable(f"{path}: no GDSII header record")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top_names = [cell.name for cell in layout.top_cells()]
    if cell_name not in top_names:
        raise Unreadable(f"{path}: no top cell {cell_name} (top cells: {' '.join(top_names) or 'none'})")
    cell = layout.cell(cell_name)

    def shapes_on(name):
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(cell.shapes(index).each())

    gds = {"dbu": layout.dbu, "bbox": cell.bbox(), "outline": {}, "pins": {}, "labels": [], "other": []}
    for name in ("DIEAREA", "BOUNDARY"):
        if name in layers:
            gds["outline"][name] = [shape.polygon for shape in shapes_on(name)]

    for name in layers:
        if name.endswith(".PIN"):
            metal = name[:-4]
            for shape in shapes_on(name):
                if shape.is_text():
                    gds["other"].append(f"text '{shape.text.string}' on pin layer {name} {layers[name][0]}/{layers[name][1]}")
                    continue
                polygon = shape.polygon
                box = polygon.bbox()
                if not polygon.is_box():
                    gds["other"].append(f"non-rectangular pin shape on {name} at {box}")
                    continue
                gds["pins"].setdefault(metal, []).append({"box": (box.left, box.bottom, box.right, box.top), "owner": None})
        elif name.endswith(".LABEL"):
            metal = name[:-6]
            for shape in shapes_on(name):
                if shape.is_text():
                    gds["labels"].append({"layer": metal, "text": shape.text.string, "point": (shape.text.x, shape.text.y), "owner": None})
                else:
                    gds["other"].append(f"non-text shape on label layer {name} at {shape.bbox()}")
    return gds


# COMPARISON
def compare(library, gds, layers, lef_path, gds_path):
    mismatches = []
    units = library["units"]
    if units is None:
        raise Unreadable(f"{lef_path}: no UNITS DATABASE MICRONS")
    macro = next(iter(library["macros"].values()))
    if macro["size"] is None:
        raise Unreadable(f"{lef_path}: macro {macro['name']} has no SIZE")

    # Tolerance
    # The LEF gives coordinates in steps of 1/units um (0.001 um, 4 GDS units
    # here). An edge can differ from its rounded LEF figure by half a step at
    # most, while a real move is at least one step.
    per_micron = Fraction(1) / Fraction(repr(gds["dbu"]))
    tolerance = per_micron / (2 * units)

    def scaled(values):
        return tuple(value * per_micron for value in values)

    def same(first, second):
        return all(abs(a - b) <= tolerance for a, b in zip(first, second))

    def microns(values):
        return " ".join(f"{float(value / per_micron):g}" for value in values)

    # Outline
    if macro["foreign"] is None:
        raise Unreadable(f"{lef_path}: macro {macro['name']} has no FOREIGN")
    # A FOREIGN offset or orientation would move the GDS against the LEF frame.
    # Neither is written by write_abstract_lef, so both are refused rather than
    # applied.
    foreign_name, foreign_offset, foreign_orientation = macro["foreign"]
    if foreign_name != macro["name"]:
        mismatches.append(f"FOREIGN names {foreign_name}, macro is {macro['name']}")
    if any(foreign_offset) or foreign_orientation:
        raise Unreadable(f"{lef_path}: FOREIGN {foreign_name}: only an offset of 0 0 without orientation is read")
    origin = macro["origin"] or (Fraction(0), Fraction(0))
    width, height = macro["size"]
    footprint = scaled((-origin[0], -origin[1], width - origin[0], height - origin[1]))

    dies = gds["outline"].get("DIEAREA", [])
    if len(dies) != 1 or not dies[0].is_box():
        raise Unreadable(f"{gds_path}: {len(dies)} shapes on DIEAREA {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]}, one rectangle expected")
    die = dies[0].bbox()
    die = (die.left, die.bottom, die.right, die.top)
    if not same(footprint, die):
        mismatches.append(f"outline: LEF SIZE {float(width):g} BY {float(height):g} ORIGIN {float(origin[0]):g} {float(origin[1]):g} "
                          f"gives ({microns(footprint)}), GDS DIEAREA is ({microns(die)}) um")
    for boundary in gds["outline"].get("BOUNDARY", []):
        box = boundary.bbox()
        box = (box.left, box.bottom, box.right, box.top)
        if not boundary.is_box() or not same(box, die):
            mismatches.append(f"outline: GDS BOUNDARY shape ({microns(box)}) differs from DIEAREA ({microns(die)}) um")
    bbox = gds["bbox"]
    if bbox.left < die[0] or bbox.bottom < die[1] or bbox.right > die[2] or bbox.top > die[3]:
        mismatches.append(f"outline: GDS top cell extends to ({microns((bbox.left, bbox.bottom, bbox.right, bbox.top))}), "
                          f"outside DIEAREA ({microns(die)}) um")

    # Pins
    labels_by_text = {}
    for label in gds["labels"]:
        labels_by_text.setdefault(label["text"], []).append(label)
    rectangles = 0
    largest = Fraction(0)
    for pin, record in macro["pins"].items():
        matched = []
        for layer, rect, number in record["shapes"]:
            rectangles += 1
            if f"{layer}.PIN" not in layers or f"{layer}.LABEL" not in layers:
                raise Unreadable(f"{lef_path}:{number}: pin {pin} layer {layer} has no pin or label layer in the layer map")
            target = scaled(rect)
            candidates = [shape for shape in gds["pins"].get(layer, []) if shape["owner"] is None and same(target, shape["box"])]
            if not candidates:
                mismatches.append(f"pin {pin}: LEF {layer} RECT {microns(target)} has no GDS pin shape on "
                                  f"{layers[layer + '.PIN'][0]}/{layers[layer + '.PIN'][1]}")
                continue
            shape = candidates[0]
            shape["owner"] = pin
            largest = max(largest, *(abs(a - b) for a, b in zip(target, shape["box"])))
            matched.append((layer, shape))

        labels = labels_by_text.get(pin, [])
        if not labels:
            mismatches.append(f"pin {pin}: no GDS label {pin}")
        for label in labels:
            label["owner"] = pin
            x, y = label["point"]
            inside = any(label["layer"] == layer and shape["box"][0] <= x <= shape["box"][2] and shape["box"][1] <= y <= shape["box"][3]
                         for layer, shape in matched)
            if not inside:
                mismatches.append(f"pin {pin}: GDS label on {label['layer']} at {microns((x, y))} is inside none of the pin's shapes")

    for layer, shapes in sorted(gds["pins"].items()):
        for shape in shapes:
            if shape["owner"] is None:
                mismatches.append(f"GDS pin shape on {layer} at {microns(shape['box'])} has no LEF RECT")
    for label in gds["labels"]:
        if label["owner"] is None:
            mismatches.append(f"GDS label {label['text']} on {label['layer']} at {microns(label['point'])} has no LEF pin")
    for other in gds["other"]:
        mismatches.append(f"GDS {other}")

    signals = sum(1 for record in macro["pins"].values() if record["use"] not in ("POWER", "GROUND"))
    supplies = [pin for pin, record in macro["pins"].items() if record["use"] in ("POWER", "GROUND")]
    summary = {
        "macro": macro["name"],
        "size": f"{float(width):g} x {float(height):g} um",
        "origin": f"ORIGIN {float(origin[0]):g} {float(origin[1]):g}" + ("" if macro["origin"] else " by default"),
        "signals": signals,
        "supplies": supplies,
        "rectangles": rectangles,
        "gds_shapes": sum(len(shapes) for shapes in gds["pins"].values()),
        "labels": len(gds["labels"]),
        "tolerance": f"{float(tolerance):g} GDS units ({float(tolerance / per_micron):g} um)",
        "largest": f"{float(largest):g}",
        "die_layer": f"DIEAREA {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]}",
    }
    return mismatches, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology file of the platform")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.gds, arguments.tech):
        if not path.is_file():
            fail(f"missing file {path}")
    try:
        layers = read_layer_map(arguments.tech)
        if "DIEAREA" not in layers:
            raise Unreadable(f"{arguments.tech}: no DIEAREA layer in the lefdef layer map")
        library = LefReader(arguments.lef).read()
        if len(library["macros"]) != 1:
            raise Unreadable(f"{arguments.lef}: {len(library['macros'])} macros, one expected")
        gds = read_gds(arguments.gds, next(iter(library["macros"])), layers)
        mismatches, summary = compare(library, gds, layers, arguments.lef, arguments.gds)
    except (Unreadable, ElementTree.ParseError, OSError) as error:
        fail(str(error))

    if mismatches:
        print(f"check_lef_gds: FAIL: {len(mismatches)} mismatches ({arguments.lef} against {arguments.gds})")
        for mismatch in mismatches:
            print(f"  {mismatch}")
        sys.exit(1)
    supplies = " and ".join(summary["supplies"]) or "no supply pins"
    print(f"check_lef_gds: PASS: {arguments.gds.parent}: {summary['macro']} {summary['size']} at {summary['origin']} "
          f"equals {summary['die_layer']}, {summary['signals']} signal pins and {supplies} have "
          f"{summary['rectangles']} RECTs equal to {summary['gds_shapes']} GDS pin shapes, "
          f"{summary['labels']} labels inside, largest difference {summary['largest']} of {summary['tolerance']}")


if __name__ == "__main__":
    main()
