"""Compare a block's abstract, M8 and M9 supply wiring and feed points with those of the block it must replace."""
import argparse
import re
import sys
import tomllib
from collections import Counter
from decimal import Decimal, InvalidOperation

STRAP_LAYERS = {"M8", "M9"}
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 5
WORD = re.compile(r'"[^"]*"|[^\s;]+|;')
DEF_SECTIONS = {"COMPONENTS", "PINS", "NETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


def value(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return word


def coordinate(word, where):
    number = value(word)
    if not isinstance(number, Decimal):
        raise ParseError(f"{where}: {word} is not a number")
    return number


class Words:
    def __init__(self, path):
        self.path = path
        self.stream = open(path)
        self.buffer = []
        self.index = 0
        self.line = 0
        self.pushed = []

    def next(self, optional=False):
        if self.pushed:
            return self.pushed.pop()
        while self.index >= len(self.buffer):
            text = self.stream.readline()
            if not text:
                if optional:
                    return None
                raise ParseError(f"{self.path}: ends inside a statement or section, at line {self.line}")
            self.line += 1
            if "#" in text and '"' not in text:
                text = text.split("#", 1)[0]
            self.buffer = WORD.findall(text)
            self.index = 0
        word = self.buffer[self.index]
        self.index += 1
        return word

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.stream.close()

    def push(self, word):
        self.pushed.append(word)

    def statement(self, first):
        words = [first]
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_section(self, section):
        # large DEF sections are passed over line by line
        self.buffer, self.index = [], 0
        for text in self.stream:
            self.line += 1
            words = text.split()
            if words[:2] == ["END", section]:
                return
        raise ParseError(f"{self.path}: no END {section}")

    def where(self):
        return f"{self.path} line {self.line}"


# abstract LEF

def skip_block(words, name):
    previous = None
    while True:
        word = words.next()
        if previous == "END" and word == name:
            return
        previous = word


def read_lef(path):
    macros = {}
    ended = False
    with Words(path) as words:
        while (word := words.next(optional=True)) is not None:
            if word == "MACRO":
                name = words.next()
                if name in macros:
                    raise ParseError(f"{words.where()}: MACRO {name} twice")
                macros[name] = read_macro(words, name)
            elif word == "END":
                if words.next() != "LIBRARY":
                    raise ParseError(f"{words.where()}: END outside a block")
                ended = True
                break
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                skip_block(words, word)
            elif word == "SITE":
                skip_block(words, words.next())
            else:
                words.statement(word)
    if not ended:
        raise ParseError(f"{path}: no END LIBRARY, so the file may be cut short")
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return macros


def read_macro(words, name):
    statements = Counter()
    pins = {}
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                raise ParseError(f"{words.where()}: MACRO {name} not closed by END {name}")
            break
        if word == "PIN":
            pin = words.next()
            if pin in pins:
                raise ParseError(f"{words.where()}: PIN {pin} twice in {name}")
            pins[pin] = read_pin(words, pin)
        elif word in ("OBS", "DENSITY"):
            while (inner := words.next()) != "END":
                words.statement(inner)
        else:
            statements[tuple(value(part) for part in words.statement(word))] += 1
    if not any(statement[0] == "SIZE" for statement in statements):
        raise ParseError(f"{words.path}: MACRO {name} has no SIZE")
    return {"statements": statements, "pins": pins}


def read_pin(words, name):
    attributes = Counter()
    ports = Counter()
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                raise ParseError(f"{words.where()}: PIN {name} not closed by END {name}")
            break
        if word == "PORT":
            ports[read_port(words, name)] += 1
        else:
            attributes[tuple(value(part) for part in words.statement(word))] += 1
    if not ports:
        raise ParseError(f"{words.where()}: PIN {name} has no PORT")
    use = next((statement[1] for statement in attributes if statement[0] == "USE"), "SIGNAL")
    return {"attributes": attributes, "ports": ports, "use": use}


def read_port(words, pin):
    layer = None
    width = None
    shapes = Counter()
    classes = Counter()
    while (word := words.next()) != "END":
        statement = words.statement(word)
        where = f"{words.where()}, PIN {pin}"
        keyword, rest = statement[0], statement[1:]
        if keyword == "LAYER":
            layer = " ".join(rest)
            continue
        if keyword == "CLASS":
            classes[" ".join(rest)] += 1
            continue
        if keyword == "WIDTH":
            width = coordinate(rest[0], where)
            continue
        mask = ""
        if rest[:1] == ["MASK"]:
            mask, rest = rest[1], rest[2:]
        if "ITERATE" in rest:
            raise ParseError(f"{where}: ITERATE is not read by this check")
        if keyword != "VIA" and layer is None:
            raise ParseError(f"{where}: {keyword} before any LAYER")
        numbers = [coordinate(part, where) for part in (rest if keyword != "VIA" else rest[:2])]
        points = tuple(zip(numbers[0::2], numbers[1::2]))
        if keyword == "RECT" and len(numbers) == 4:
            (x1, y1), (x2, y2) = points
            shape = ("RECT", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif keyword == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
            shape = ("POLYGON", layer, mask) + points
        elif keyword == "PATH" and len(numbers) >= 2 and len(numbers) % 2 == 0 and width is not None:
            shape = ("PATH", layer, mask, width) + points
        elif keyword == "VIA" and len(rest) == 3:
            shape = ("VIA", rest[2], mask) + points
        else:
            raise ParseError(f"{where}: PORT statement not understood: {' '.join(statement)}")
        shapes[shape] += 1
    if not shapes:
        raise ParseError(f"{words.where()}: a PORT of PIN {pin} has no shape")
    return frozenset(classes.items()), frozenset(shapes.items())


# DEF: units, die, vias and the special nets' wiring on M8 and M9

def read_via_lef(path):
    vias = {}
    routing = set()
    layer = via = None
    with open(path) as stream:
        for text in stream:
            words = text.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if via:
                if words[0] == "LAYER":
                    vias[via].add(words[1])
                elif words[:2] == ["END", via]:
                    via = None
            elif layer:
                if words[:2] == ["TYPE", "ROUTING"]:
                    routing.add(layer)
                elif words[:2] == ["END", layer]:
                    layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
    if not vias or not routing:
        raise ParseError(f"{path}: no VIA or routing LAYER definitions")
    return {name: (frozenset(layers), frozenset(layers & routing)) for name, layers in vias.items()}, routing


def read_def_vias(words, routing):
    vias = {}
    while True:
        word = words.next()
        if word == "END":
            if words.next() != "VIAS":
                raise ParseError(f"{words.where()}: END inside VIAS")
            return vias
        statement = words.statement(word)
        if statement[0] != "-" or len(statement) < 2:
            raise ParseError(f"{words.where()}: via definition not understood")
        name, body = statement[1], statement[2:]
        layers, metals = set(), set()
        for index, part in enumerate(body):
            if part == "LAYERS" and index + 3 < len(body):
                bottom, cut, top = body[index + 1:index + 4]
                layers |= {bottom, cut, top}
                metals |= {bottom, top}
            elif part in ("RECT", "POLYGON") and index + 1 < len(body):
                layers.add(body[index + 1])
                if body[index + 1] in routing:
                    metals.add(body[index + 1])
        if not layers:
            raise ParseError(f"{words.where()}: via {name} names no layers")
        vias[name] = (frozenset(layers), frozenset(metals), tuple(value(part) for part in body))


class Wiring:
    def __init__(self, words, vias, units):
        self.words = words
        self.vias = vias
        self.units = units
        self.used_vias = set()

    def micron(self, word):
        return coordinate(word, self.words.where()) / self.units

    def via_layers(self, name):
        if name not in self.vias:
            raise ParseError(f"{self.words.where()}: via {name} is defined neither in the DEF nor in the via LEF")
        return self.vias[name]

    def point(self, previous):
        # ( x y [extension] ), where * repeats the previous coordinate
        x, y = self.words.next(), self.words.next()
        if "*" in (x, y) and previous is None:
            raise ParseError(f"{self.words.where()}: * in a first point")
        x = previous[0] if x == "*" else self.micron(x)
        y = previous[1] if y == "*" else self.micron(y)
        word = self.words.next()
        extension = ""
        if word != ")":
            extension = self.micron(word)
            if self.words.next() != ")":
                raise ParseError(f"{self.words.where()}: point not closed")
        return (x, y), extension

    def via(self, net, name, at, mask, elements):
        layers, metals = self.via_layers(name)
        words = self.words
        extra = []
        word = words.next()
        if word in ORIENTS:
            extra.append(word)
            word = words.next()
        if word == "DO":
            extra += [words.next(), words.next(), words.next(), words.next(), words.next(), words.next()]
        else:
            words.push(word)
        if layers & STRAP_LAYERS:
            self.used_vias.add(name)
            elements.append((net, "via", name, mask, at[0], at[1], " ".join(extra)))

    def routed(self, net, elements):
        words = self.words
        word = words.next()
        while True:
            layer = word
            width = self.micron(words.next())
            options = {"SHAPE": "", "STYLE": "", "MASK": ""}
            while (word := words.next()) == "+":
                option = words.next()
                if option not in options:
                    words.push(option)
                    words.push("+")
                    break
                options[option] = words.next()
            else:
                words.push(word)
            previous = None
            mask = ""
            after_via = None
            while True:
                word = words.next()
                if word == "(":
                    point, extension = self.point(previous[0] if previous else None)
                    if after_via:
                        # the wire goes on in the via's other metal
                        metals = self.via_layers(after_via)[1] - {layer}
                        if len(metals) != 1:
                            raise ParseError(f"{words.where()}: cannot tell the layer after via {after_via}")
                        layer = next(iter(metals))
                        after_via = None
                    if previous and layer in STRAP_LAYERS:
                        ends = sorted([previous, (point, extension)], key=lambda end: (end[0], str(end[1])))
                        (start, start_extension), (end, end_extension) = ends
                        elements.append((net, "wire", layer, width, options["SHAPE"], options["STYLE"],
                                         mask or options["MASK"], *start, start_extension, *end, end_extension))
                    previous = (point, extension)
                    mask = ""
                elif word == "MASK":
                    mask = words.next()
                elif word == "VIRTUAL":
                    if words.next() != "(":
                        raise ParseError(f"{words.where()}: VIRTUAL without a point")
                    previous = self.point(previous[0] if previous else None)
                elif word == "RECT":
                    if words.next() != "(" or previous is None:
                        raise ParseError(f"{words.where()}: RECT without a point before it")
                    offsets = [self.micron(words.next()) for _ in range(4)]
                    if words.next() != ")":
                        raise ParseError(f"{words.where()}: RECT not closed")
                    if layer in STRAP_LAYERS:
                        x, y = previous[0]
                        elements.append((net, "rect", layer, mask, x + offsets[0], y + offsets[1],
                                         x + offsets[2], y + offsets[3]))
                    mask = ""
                elif word == "NEW":
                    word = words.next()
                    break
                elif word in ("+", ";"):
                    words.push(word)
                    return
                else:
                    if previous is None:
                        raise ParseError(f"{words.where()}: via {word} before any point")
                    self.via(net, word, previous[0], mask, elements)
                    after_via = word
                    mask = ""

    def shape(self, net, keyword, elements):
        # + RECT, + POLYGON or + VIA on the net itself
        words = self.words
        name = words.next()
        mask = orient = ""
        word = words.next()
        if word == "+":
            following = words.next()
            if following == "MASK":
                mask = words.next()
                word = words.next()
            else:
                words.push(following)
        points = []
        while word not in ("+", ";"):
            if word == "(":
                points.append(self.point(points[-1] if points else None)[0])
            elif word in ORIENTS:
                orient = word
            else:
                raise ParseError(f"{words.where()}: {word} in + {keyword} of {net}")
            word = words.next()
        words.push(word)
        if not points:
            raise ParseError(f"{words.where()}: + {keyword} of {net} without points")
        self.add_shape(net, keyword, name, mask, orient, points, elements)

    def add_shape(self, net, keyword, name, mask, orient, points, elements):
        if keyword == "VIA":
            if self.via_layers(name)[0] & STRAP_LAYERS:
                self.used_vias.add(name)
                elements.extend((net, "via", name, mask, x, y, orient) for x, y in points)
        elif name in STRAP_LAYERS:
            if keyword == "RECT":
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            elements.append((net, keyword.lower(), name, mask) + tuple(part for point in points for part in point))


def read_special_nets(words, vias, units):
    wiring = Wiring(words, vias, units)
    nets = {}
    while True:
        word = words.next()
        if word == "END":
            if words.next() != "SPECIALNETS":
                raise ParseError(f"{words.where()}: END inside SPECIALNETS")
            return nets, wiring.used_vias
        if word != "-":
            raise ParseError(f"{words.where()}: special net starts with {word}")
        net = words.next()
        if net in nets:
            raise ParseError(f"{words.where()}: special net {net} twice")
        elements = []
        use = ""
        word = words.next()
        while word == "(":
            while words.next() != ")":
                pass
            word = words.next()
        while word != ";":
            if word != "+":
                raise ParseError(f"{words.where()}: {word} in special net {net}")
            keyword = words.next()
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    words.next()
                wiring.routed(net, elements)
            elif keyword in ("RECT", "POLYGON", "VIA"):
                wiring.shape(net, keyword, elements)
            elif keyword == "USE":
                use = words.next()
            else:
                while (skipped := words.next()) not in ("+", ";"):
                    pass
                words.push(skipped)
            word = words.next()
        nets[net] = {"use": use, "elements": Counter(elements)}


def read_def(path, lef_vias, routing):
    design = units = die = special = None
    vias = dict(lef_vias)
    used = set()
    definitions = {}
    with Words(path) as words:
        while special is None:
            word = words.next(optional=True)
            if word is None or word == "END":
                break
            statement = words.statement(word)
            head = statement[0]
            if head == "DESIGN":
                design = statement[1]
            elif head == "UNITS":
                units = coordinate(statement[-1], words.where())
            elif head == "DIEAREA":
                if units is None:
                    raise ParseError(f"{words.where()}: DIEAREA before UNITS")
                numbers = [coordinate(part, words.where()) / units for part in statement[1:] if part not in "()"]
                die = tuple(zip(numbers[0::2], numbers[1::2]))
            elif head == "VIAS":
                for name, (layers, metals, body) in read_def_vias(words, routing).items():
                    vias[name] = (layers, metals)
                    definitions[name] = body
            elif head == "SPECIALNETS":
                if units is None:
                    raise ParseError(f"{words.where()}: SPECIALNETS before UNITS")
                special, used = read_special_nets(words, vias, units)
            elif head in DEF_SECTIONS:
                words.skip_section(head)
    if special is None:
        raise ParseError(f"{path}: no SPECIALNETS section")
    if die is None or len(die) < 2:
        raise ParseError(f"{path}: no DIEAREA")
    # vias from the via LEF are compared by name, those of the DEF by their definition
    used_definitions = {name: definitions.get(name, ("from the via LEF",)) for name in used}
    return {"design": design, "units": units, "die": die, "nets": special, "vias": used_definitions}


# feed points

def read_sources(path):
    with open(path, "rb") as stream:
        document = tomllib.load(stream, parse_float=Decimal)
    table = document.get("power", document)
    sources = table.get("sources") if isinstance(table, dict) else None
    if not isinstance(sources, dict) or not sources:
        raise ParseError(f"{path}: no sources table")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise ParseError(f"{path}: sources.{net} is not a list of points")
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(part, (int, Decimal)) for part in entry[1:])):
                raise ParseError(f"{path}: sources.{net} has a point that is not [layer, x, y]: {entry}")
        points[net] = Counter((entry[0], Decimal(entry[1]), Decimal(entry[2])) for entry in entries)
    return points


# comparison and report

class Report:
    def __init__(self, level, labels):
        self.level = level
        self.labels = labels
        self.items = 0
        self.failed = 0

    def item(self, name, passed, summary, details=()):
        self.items += 1
        self.failed += not passed
        print(f"{'pass' if passed else 'FAIL'} {self.level} {name}: {summary}")
        for line in details:
            print(f"    {line}")

    def unreadable(self, name, errors):
        self.item(name, False, "cannot be compared", errors)

    def differences(self, reference, candidate, show=str):
        lines = []
        for label, only in ((self.labels[0], reference - candidate), (self.labels[1], candidate - reference)):
            entries = sorted(show(entry) for entry in only.elements())
            lines += [f"only in {label}: {entry}" for entry in entries[:SHOWN]]
            if len(entries) > SHOWN:
                lines.append(f"only in {label}: {len(entries) - SHOWN} more")
        return lines


def text(parts):
    return " ".join(str(part) for part in parts if part != "")


def show_shape(shape):
    kind, rest = shape[0], shape[1:]
    if kind == "VIA":
        name, mask, point = rest
        return text(["VIA", name, "at"] + list(point) + (["MASK", mask] if mask else []))
    layer, mask = rest[0], rest[1]
    numbers = []
    for part in rest[2:]:
        numbers += list(part) if isinstance(part, tuple) else [part]
    return text([kind, layer] + (["MASK", mask] if mask else []) + numbers)


def pin_shapes(pin):
    shapes = Counter()
    for (classes, port_shapes), count in pin["ports"].items():
        for shape, times in port_shapes:
            shapes[shape] += times * count
    return shapes


def compare_lef(report, reference, candidate):
    common = sorted(set(reference) & set(candidate))
    only = [f"MACRO {name} only in {report.labels[0] if name in reference else report.labels[1]}"
            for name in sorted(set(reference) ^ set(candidate))]
    report.item("LEF macro names", not only, f"{', '.join(common) or 'none'} on both sides", only)
    for name in common:
        prefix = "LEF" if name == report.level else f"LEF {name}"
        old, new = reference[name], candidate[name]
        lines = report.differences(old["statements"], new["statements"], text)
        summary = "; ".join(sorted(text(statement) for statement in old["statements"]))
        report.item(f"{prefix} macro", not lines, summary + (", equal" if not lines else ", differs"), lines)
        for group, supply in (("signal pins", False), ("supply pins", True)):
            old_pins = {pin: data for pin, data in old["pins"].items() if (data["use"] in SUPPLY_USES) == supply}
            new_pins = {pin: data for pin, data in new["pins"].items() if (data["use"] in SUPPLY_USES) == supply}
            compare_pins(report, f"{prefix} {group}", old_pins, new_pins)


def compare_pins(report, name, old_pins, new_pins):
    lines = []
    missing = sorted(set(old_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(old_pins))
    lines += [f"pin {pin} only in {report.labels[0]}" for pin in missing[:SHOWN]]
    lines += [f"pin {pin} only in {report.labels[1]}" for pin in extra[:SHOWN]]
    differing = 0
    for pin in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[pin], new_pins[pin]
        if old["attributes"] == new["attributes"] and old["ports"] == new["ports"]:
            continue
        differing += 1
        if differing > SHOWN:
            continue
        if old["attributes"] != new["attributes"]:
            lines += [f"pin {pin}: {line}" for line in report.differences(old["attributes"], new["attributes"], text)]
        shape_lines = report.differences(pin_shapes(old), pin_shapes(new), show_shape)
        lines += [f"pin {pin}: {line}" for line in shape_lines]
        if old["ports"] != new["ports"] and not shape_lines:
            lines.append(f"pin {pin}: the same shapes in {len(old['ports'])} and {len(new['ports'])} ports")
    ports = sum(sum(pin["ports"].values()) for pin in old_pins.values())
    shapes = sum(sum(pin_shapes(pin).values()) for pin in old_pins.values())
    counts = f"{len(old_pins)} pins, {ports} ports, {shapes} shapes"
    if not old_pins and not new_pins:
        report.item(name, False, "no pins on either side")
    elif missing or extra or differing:
        report.item(name, False, f"{differing} of {len(old_pins)} pins differ, {len(missing)} only in "
                    f"{report.labels[0]}, {len(extra)} only in {report.labels[1]} ({counts} in {report.labels[0]})",
                    lines)
    else:
        report.item(name, True, f"{counts}, equal")


def show_element(element):
    net, kind = element[:2]
    if kind == "wire":
        layer, width, shape, style, mask, x1, y1, extension1, x2, y2, extension2 = element[2:]
        return text([net, layer, "width", width, shape, style and f"STYLE {style}", mask and f"MASK {mask}",
                     "(", x1, y1, extension1, ")", "(", x2, y2, extension2, ")"])
    if kind == "via":
        name, mask, x, y, extra = element[2:]
        return text([net, "via", name, mask and f"MASK {mask}", "at (", x, y, ")", extra])
    layer, mask, *numbers = element[2:]
    return text([net, kind.upper(), layer, mask and f"MASK {mask}"] + numbers)


def compare_def(report, reference, candidate):
    same = reference["die"] == candidate["die"] and reference["design"] == candidate["design"]
    die = " ".join(f"( {x} {y} )" for x, y in reference["die"])
    lines = [] if same else [f"{label}: DESIGN {data['design']} DIEAREA "
                             + " ".join(f"( {x} {y} )" for x, y in data["die"])
                             for label, data in zip(report.labels, (reference, candidate))]
    report.item("DEF DIEAREA", same, f"DESIGN {reference['design']}, {die} um" + ("" if same else ", differs"), lines)

    nets = sorted(set(reference["nets"]) | set(candidate["nets"]))
    lines = []
    counts = []
    failed = False
    for net in nets:
        old = reference["nets"].get(net)
        new = candidate["nets"].get(net)
        if old is None or new is None:
            failed = True
            lines.append(f"special net {net} only in {report.labels[0] if new is None else report.labels[1]}")
            continue
        kinds = Counter()
        for element, count in old["elements"].items():
            kinds[element[2] if element[1] != "via" else "via"] += count
        if old["elements"]:
            counts.append(f"{net} " + ", ".join(f"{kinds[kind]} {kind} wires" if kind != "via" else
                                                 f"{kinds[kind]} vias" for kind in sorted(kinds)))
        if old["use"] != new["use"]:
            failed = True
            lines.append(f"special net {net}: USE {old['use']} and {new['use']}")
        if old["elements"] != new["elements"]:
            failed = True
            lines += report.differences(old["elements"], new["elements"], show_element)
    if not counts:
        report.item("DEF M8 and M9 special wiring", False, f"no M8 or M9 wiring in {report.labels[0]}", lines)
    else:
        report.item("DEF M8 and M9 special wiring", not failed, "; ".join(counts) + (", differs" if failed else ", equal"),
                    lines)

    old, new = reference["vias"], candidate["vias"]
    lines = []
    for name in sorted(set(old) | set(new)):
        if old.get(name) != new.get(name):
            lines.append(f"via {name}: {report.labels[0]} {text(old.get(name, ['not used']))}, "
                         f"{report.labels[1]} {text(new.get(name, ['not used']))}")
    report.item("DEF vias of the M8 and M9 wiring", not lines,
                f"{len(old)} vias ({', '.join(sorted(old))})" + (", equal" if not lines else ", differ"), lines[:SHOWN])


def compare_sources(report, reference, candidate):
    lines = []
    for net in sorted(set(reference) | set(candidate)):
        if net not in reference or net not in candidate:
            lines.append(f"net {net} only in {report.labels[0] if net in reference else report.labels[1]}")
            continue
        lines += [f"{net}: {line}" for line in
                  report.differences(reference[net], candidate[net], lambda point: text(point))]
    counts = ", ".join(f"{sum(points.values())} {net}" for net, points in sorted(reference.items()))
    report.item("feed points", not lines, f"{counts} points" + (", equal" if not lines else ", differ"), lines)


def load(reader, path, *extra):
    try:
        return reader(path, *extra), None
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    except ParseError as error:
        return None, str(error)
    except tomllib.TOMLDecodeError as error:
        return None, f"{path}: {error}"


def pair(report, name, reader, paths, *extra):
    loaded = [load(reader, path, *extra) for path in paths]
    errors = [error for _, error in loaded if error]
    if errors:
        report.unreadable(name, errors)
        return None
    return [data for data, _ in loaded]


parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--labels", nargs=2, default=["reference", "candidate"], metavar=("REFERENCE", "CANDIDATE"))
parser.add_argument("--lef", nargs=2, required=True, metavar=("REFERENCE", "CANDIDATE"))
parser.add_argument("--def", nargs=2, dest="defs", metavar=("REFERENCE", "CANDIDATE"))
parser.add_argument("--via-lef", help="technology LEF with the fixed vias that a DEF may use")
parser.add_argument("--sources", nargs=2, metavar=("REFERENCE", "CANDIDATE"))
args = parser.parse_args()

report = Report(args.level, args.labels)

macros = pair(report, "LEF", read_lef, args.lef)
if macros:
    compare_lef(report, *macros)

if args.defs:
    lef_vias, routing = {}, set()
    if args.via_lef:
        loaded, error = load(read_via_lef, args.via_lef)
        if error:
            report.unreadable("DEF", [error])
        else:
            lef_vias, routing = loaded
    if not args.via_lef or lef_vias:
        layouts = pair(report, "DEF", read_def, args.defs, lef_vias, routing)
        if layouts:
            compare_def(report, *layouts)

if args.sources:
    sources = pair(report, "feed points", read_sources, args.sources)
    if sources:
        compare_sources(report, *sources)

print(f"drop-in check of {args.level} against {args.labels[0]}: {report.failed} of {report.items} items failed")
sys.exit(1 if report.failed else 0)
