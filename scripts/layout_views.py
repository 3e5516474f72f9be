"""Readers of the LEF and DEF parts that the hand-off checks compare. Coordinates come back in
database units of the DEF (LEF microns times the DEF's units)."""
import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


class ParseError(Exception):
    pass


def tokens(path):
    with open(path) as lines:
        for line in lines:
            for token in line.split("#", 1)[0].split():
                yield token


def oriented(rect, orient, x, y):
    """A rectangle given about a pin's or an instance's origin, turned and moved into place."""
    turn = ORIENTATIONS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


class Stream:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.ahead = []

    def next(self):
        if self.ahead:
            return self.ahead.pop()
        try:
            return next(self.items)
        except StopIteration:
            return None

    def push(self, token):
        self.ahead.append(token)

    def statement(self):
        """Tokens up to the closing semicolon, which is left off."""
        words = []
        while True:
            token = self.next()
            if token is None:
                raise ParseError(f"{self.path}: file ends inside a statement {' '.join(words[:8])}")
            if token == ";":
                return words
            if token.endswith(";"):
                words.append(token[:-1])
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.next()
            if token is None:
                raise ParseError(f"{self.path}: no END {name}")
            if token.upper() == "END":
                following = self.next()
                if following == name:
                    return
                self.push(following)


class Lef:
    """Layers, vias and macros of LEF files. With strict set, a statement in a macro that is not
    understood is an error, since a shape that is read past would hide a fault."""

    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.problems = []

    def micron(self, text):
        return round(float(text) * self.dbu)

    def read(self, path, strict=False):
        stream = Stream(path)
        while True:
            token = stream.next()
            if token is None:
                return self
            keyword = token.upper()
            if keyword == "LAYER":
                self.read_layer(stream, stream.next())
            elif keyword == "VIA":
                name = stream.next()
                following = stream.next()
                if following.upper() not in ("DEFAULT", "GENERATE"):
                    stream.push(following)
                self.read_via(stream, name)
            elif keyword == "MACRO":
                self.read_macro(stream, stream.next(), path, strict)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                stream.skip_block(stream.next())
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                stream.skip_block(keyword)
            elif keyword == "END":
                stream.next()
            else:
                stream.push(token)
                stream.statement()

    def read_layer(self, stream, name):
        layer = {"type": None, "width": None}
        while True:
            token = stream.next()
            if token is None:
                raise ParseError(f"{stream.path}: no END {name}")
            if token.upper() == "END":
                following = stream.next()
                if following == name:
                    break
                stream.push(following)
                continue
            stream.push(token)
            words = stream.statement()
            if words[0].upper() == "TYPE":
                layer["type"] = words[1].upper()
            elif words[0].upper() == "WIDTH" and len(words) == 2 and layer["width"] is None:
                layer["width"] = self.micron(words[1])
        self.layers[name] = layer

    def read_via(self, stream, name):
        shapes = {}
        layer = None
        while True:
            token = stream.next()
            if token is None:
                raise ParseError(f"{stream.path}: no END {name}")
            if token.upper() == "END":
                following = stream.next()
                if following == name:
                    break
                stream.push(following)
                continue
            stream.push(token)
            words = stream.statement()
            if words[0].upper() == "LAYER":
                layer = words[1]
            elif words[0].upper() == "RECT" and layer:
                numbers = [w for w in words[1:] if w.upper() != "MASK"][-4:]
                shapes.setdefault(layer, []).append(tuple(self.micron(n) for n in numbers))
        self.vias[name] = shapes

    def read_shapes(self, stream, strict, where):
        """LAYER and RECT statements up to END; other shapes are bounding boxes, or errors when strict."""
        shapes = []
        layer = None
        while True:
            token = stream.next()
            if token is None:
                raise ParseError(f"{stream.path}: {where} has no END")
            if token.upper() == "END":
                return shapes
            stream.push(token)
            words = stream.statement()
            keyword = words[0].upper()
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = words[1:]
                if numbers and numbers[0].upper() == "MASK":
                    numbers = numbers[2:]
                if len(numbers) != 4:
                    raise ParseError(f"{stream.path}: {where}: RECT {' '.join(numbers)}")
                shapes.append((layer, tuple(self.micron(n) for n in numbers)))
            elif keyword == "POLYGON" and not strict:
                points = [self.micron(n) for n in words[1:] if n.upper() != "MASK"]
                xs, ys = points[0::2], points[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS") and not strict:
                continue
            elif strict:
                self.problems.append(f"{where}: statement not understood: {' '.join(words)}")

    def read_macro(self, stream, name, path, strict):
        macro = {"class": None, "size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obs": []}
        known = ("SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE")
        while True:
            token = stream.next()
            if token is None:
                raise ParseError(f"{path}: no END {name}")
            keyword = token.upper()
            if keyword == "END":
                following = stream.next()
                if following == name:
                    break
                raise ParseError(f"{path}: macro {name}: END {following}")
            if keyword == "PIN":
                pin_name = stream.next()
                macro["pins"][pin_name] = self.read_pin(stream, pin_name, f"macro {name} pin {pin_name}", strict)
                continue
            if keyword == "OBS":
                macro["obs"].extend(self.read_shapes(stream, strict, f"macro {name} OBS"))
                continue
            stream.push(token)
            words = stream.statement()
            if keyword == "CLASS":
                macro["class"] = " ".join(words[1:]).upper()
            elif keyword == "SIZE" and len(words) == 4 and words[2].upper() == "BY":
                macro["size"] = (self.micron(words[1]), self.micron(words[3]))
            elif keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (self.micron(words[1]), self.micron(words[2]))
            elif keyword == "FOREIGN":
                point = tuple(self.micron(n) for n in words[2:4]) if len(words) >= 4 else (0, 0)
                macro["foreign"] = (words[1], point)
            elif strict and keyword not in known:
                self.problems.append(f"macro {name}: statement not understood: {' '.join(words)}")
        self.macros[name] = macro

    def read_pin(self, stream, name, where, strict):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            token = stream.next()
            if token is None:
                raise ParseError(f"{stream.path}: {where} has no END")
            keyword = token.upper()
            if keyword == "END":
                following = stream.next()
                if following == name:
                    return pin
                raise ParseError(f"{stream.path}: {where}: END {following}")
            if keyword == "PORT":
                pin["shapes"].extend(self.read_shapes(stream, strict, where))
                continue
            stream.push(token)
            words = stream.statement()
            if keyword == "DIRECTION":
                pin["direction"] = words[1].upper()
            elif keyword == "USE":
                pin["use"] = words[1].upper()
            elif strict and not (keyword.startswith("ANTENNA") or keyword in ("SHAPE", "TAPERRULE", "NETEXPR",
                                                                              "SUPPLYSENSITIVITY",
                                                                              "GROUNDSENSITIVITY")):
                self.problems.append(f"{where}: statement not understood: {' '.join(words)}")


class Def:
    """Die, pins, component placements and the extent of the wiring on each layer of a DEF file."""

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.design = None
        self.dbu = None
        self.die = None
        self.die_corners = 0
        self.pins = {}
        self.components = []
        self.vias = {}
        self.rules = {}
        self.extent = {}
        self.read()

    def grow(self, layer, rect):
        box = self.extent.get(layer)
        if box is None:
            self.extent[layer] = list(rect)
        else:
            box[0] = min(box[0], rect[0])
            box[1] = min(box[1], rect[1])
            box[2] = max(box[2], rect[2])
            box[3] = max(box[3], rect[3])

    def read(self):
        stream = Stream(self.path)
        section = None
        while True:
            token = stream.next()
            if token is None:
                break
            if token == "END":
                stream.next()
                section = None
                continue
            if section is None:
                stream.push(token)
                words = stream.statement()
                keyword = words[0]
                if keyword == "DESIGN":
                    self.design = words[1]
                elif keyword == "UNITS":
                    self.dbu = int(words[3])
                elif keyword == "DIEAREA":
                    points = [int(w) for w in words[1:] if w not in "()"]
                    xs, ys = points[0::2], points[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                    self.die_corners = len(xs)
                elif keyword in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = keyword
                elif keyword in ("BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES",
                                 "SCANCHAINS", "PINPROPERTIES", "SLOTS"):
                    section = "skip"
                continue
            stream.push(token)
            words = stream.statement()
            if section == "skip" or not words or words[0] != "-":
                continue
            getattr(self, "read_" + section.lower())(words)
        if self.die is None or self.dbu is None:
            raise ParseError(f"{self.path}: no DIEAREA or UNITS")

    def read_vias(self, words):
        name = words[1]
        options = {}
        shapes = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    numbers = [int(w) for w in words[index + 3:index + 11] if w not in "()"]
                    shapes.setdefault(layer, []).append(tuple(numbers[:4]))
                    index += 3
                else:
                    values = []
                    index += 2
                    while index < len(words) and words[index] != "+":
                        values.append(words[index])
                        index += 1
                    options[key] = values
                    continue
            index += 1
        if "VIARULE" in options:
            cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
            space_x, space_y = (int(v) for v in options["CUTSPACING"])
            rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
            bottom, cut, top = options["LAYERS"]
            offset = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            shapes[bottom] = [(-width // 2 - bottom_x + offset[0], -height // 2 - bottom_y + offset[1],
                               width // 2 + bottom_x + offset[0], height // 2 + bottom_y + offset[1])]
            shapes[cut] = [(-width // 2, -height // 2, width // 2, height // 2)]
            shapes[top] = [(-width // 2 - top_x + offset[2], -height // 2 - top_y + offset[3],
                            width // 2 + top_x + offset[2], height // 2 + top_y + offset[3])]
        self.vias[name] = shapes

    def read_nondefaultrules(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[words[1]] = widths

    def read_components(self, words):
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                self.components.append((name, master, x, y, orient))
                return

    def read_pins(self, words):
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": [], "problems": []}
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "PORT":
                if shapes:
                    ports.append((shapes, None))
                shapes = []
            elif key == "LAYER":
                layer = words[index + 2]
                cursor = index + 3
                while words[cursor] != "(":
                    cursor += 1
                numbers = [int(words[cursor + 1]), int(words[cursor + 2]), int(words[cursor + 5]), int(words[cursor + 6])]
                shapes.append((layer, tuple(numbers)))
            elif key in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                ports.append((shapes, place))
                shapes = []
            elif key in ("POLYGON", "VIA"):
                pin["problems"].append(f"+ {key} is not read")
            index += 2
        if shapes:
            ports.append((shapes, None))
        for port_shapes, place in ports:
            if place is None:
                pin["problems"].append("a port is not placed")
                continue
            x, y, orient = place
            for layer, rect in port_shapes:
                pin["shapes"].append((layer, oriented(rect, orient, x, y)))
        self.pins[name] = pin

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]
        return None

    def read_specialnets(self, words):
        self.read_wiring(words, special=True)

    def read_nets(self, words):
        self.read_wiring(words, special=False)

    def read_wiring(self, words, special):
        rule = {}
        for index, word in enumerate(words):
            if word == "NONDEFAULTRULE" and words[index - 1] == "+":
                rule = self.rules.get(words[index + 1], {})
        index = 0
        count = len(words)
        while index < count:
            word = words[index]
            if word == "+" and index + 1 < count and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_path(words, index + 2, special, rule)
                continue
            if word == "NEW":
                index = self.read_path(words, index + 1, special, rule)
                continue
            if word == "+" and special and index + 1 < count and words[index + 1] in ("RECT", "POLYGON"):
                layer = words[index + 2]
                numbers = []
                cursor = index + 3
                while cursor < count and words[cursor] not in ("+", "NEW"):
                    if words[cursor].lstrip("-").isdigit():
                        numbers.append(int(words[cursor]))
                    cursor += 1
                xs, ys = numbers[0::2], numbers[1::2]
                self.grow(layer, (min(xs), min(ys), max(xs), max(ys)))
                index = cursor
                continue
            if word == "+" and special and index + 1 < count and words[index + 1] == "VIA":
                raise ParseError(f"{self.path}: + VIA in special net {words[1]} is not read")
            index += 1

    def read_path(self, words, index, special, rule):
        layer = words[index]
        index += 1
        half = None
        if special:
            half = int(words[index]) / 2
            index += 1
        else:
            width = rule.get(layer) or self.lef.layers.get(layer, {}).get("width")
            if width is None:
                raise ParseError(f"{self.path}: no width for layer {layer}")
            half = width / 2
        last = None
        count = len(words)
        while index < count:
            word = words[index]
            if word == "NEW" or (word == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK")):
                break
            if word == "+":
                index += 3
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                # regular wires reach half their width past each point, special wires end flush
                if len(values) > 2:
                    along = int(values[2])
                else:
                    along = 0 if special else half
                point = (x, y)
                if last is not None:
                    grow_x = along if last[1] == y else half
                    grow_y = along if last[0] == x else half
                    self.grow(layer, (min(last[0], x) - grow_x, min(last[1], y) - grow_y,
                                      max(last[0], x) + grow_x, max(last[1], y) + grow_y))
                elif not special:
                    self.grow(layer, (x - half, y - half, x + half, y + half))
                last = point
                index = close + 1
                continue
            if word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:close])
                self.grow(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index = close + 1
                continue
            if word in ("TAPER", "TAPERRULE"):
                index += 1 if word == "TAPER" else 2
                continue
            if word in ("VIRTUAL", "MASK"):
                if word == "VIRTUAL":
                    close = words.index(")", index)
                    last = (int(words[index + 2]), int(words[index + 3]))
                    index = close + 1
                else:
                    index += 2
                continue
            if re.fullmatch(r"[NSEW]|F[NSEW]", word):
                index += 1
                continue
            shapes = self.via_shapes(word)
            if shapes is None:
                raise ParseError(f"{self.path}: via {word} is defined neither in the DEF nor in the LEFs")
            for via_layer, rects in shapes.items():
                for rect in rects:
                    self.grow(via_layer, (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]))
            index += 1
        return index
