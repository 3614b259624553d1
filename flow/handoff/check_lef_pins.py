#!/usr/bin/env python3
import argparse
import collections
import decimal
import fractions
import hashlib
import json
import pathlib
import sys

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
UNIT_STATEMENTS = {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"}


class Unreadable(Exception):
    pass


def micron(text, where):
    try:
        return fractions.Fraction(decimal.Decimal(text))
    except (decimal.InvalidOperation, ValueError):
        raise Unreadable(f"{where}: '{text}' is not a coordinate") from None


def show(value):
    return f"{float(value):g}"


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), start=1):
            for token in line.partition("#")[0].split():
                self.items.append((token, number))
        self.position = 0

    def where(self):
        line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        return f"{self.path}:{line}"

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def next(self):
        if self.position >= len(self.items):
            raise Unreadable(f"{self.path}: ends inside a statement")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def expect(self, *words):
        for word in words:
            where = self.where()
            token = self.next()
            if token != word:
                raise Unreadable(f"{where}: '{word}' expected, '{token}' found")


def read_shape(kind, words, where):
    numbers = [micron(word, where) for word in words]
    if kind == "RECT":
        if len(numbers) != 4:
            raise Unreadable(f"{where}: RECT takes four coordinates, not {' '.join(words)}")
        x1, y1, x2, y2 = numbers
        return (kind, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if len(numbers) < 6 or len(numbers) % 2:
        raise Unreadable(f"{where}: POLYGON takes three or more points, not {' '.join(words)}")
    return (kind, *numbers)


def read_geometry(tokens, owner):
    """Shapes of a PORT or OBS up to its END, as (layer, kind, coordinates...)."""
    shapes = []
    layer = None
    while True:
        where = tokens.where()
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if len(words) != 1:
                raise Unreadable(f"{where}: LAYER {' '.join(words)} in {owner}, only a layer name is read")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            words = tokens.statement()
            if layer is None:
                raise Unreadable(f"{where}: {word} before any LAYER in {owner}")
            shapes.append((layer, *read_shape(word, words, where)))
        else:
            raise Unreadable(f"{where}: statement {word} in {owner} is not read")


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        where = tokens.where()
        word = tokens.next()
        if word == "END":
            closing = tokens.next()
            if closing != name:
                raise Unreadable(f"{where}: END {closing} closes pin {name}")
            if not pin["ports"]:
                raise Unreadable(f"{where}: pin {name} has no PORT")
            return pin
        if word in ("DIRECTION", "USE"):
            words = tokens.statement()
            if not words or pin[word.lower()] is not None:
                raise Unreadable(f"{where}: {word} of pin {name} is empty or given twice")
            pin[word.lower()] = " ".join(words)
        elif word == "PORT":
            pin["ports"].append(read_geometry(tokens, f"a PORT of pin {name}"))
        else:
            raise Unreadable(f"{where}: statement {word} in pin {name} is not read")


def read_macro(tokens, name):
    macro = {"macro": name, "origin": (0, 0), "size": None, "pins": {}}
    while True:
        where = tokens.where()
        word = tokens.next()
        if word == "END":
            closing = tokens.next()
            if closing != name:
                raise Unreadable(f"{where}: END {closing} closes macro {name}")
            if macro["size"] is None:
                raise Unreadable(f"{where}: macro {name} has no SIZE")
            return macro
        if word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"{where}: SIZE {' '.join(words)}")
            macro["size"] = (micron(words[0], where), micron(words[2], where))
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                raise Unreadable(f"{where}: ORIGIN {' '.join(words)}")
            macro["origin"] = (micron(words[0], where), micron(words[1], where))
        elif word in MACRO_STATEMENTS:
            tokens.statement()
        elif word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise Unreadable(f"{where}: pin {pin} stands twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            read_geometry(tokens, f"the OBS of {name}")
        else:
            raise Unreadable(f"{where}: statement {word} in macro {name} is not read")


def read_lef(path):
    path = pathlib.Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    tokens = Tokens(path, text)
    macros = []
    while (word := tokens.peek()) is not None:
        where = tokens.where()
        tokens.next()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while tokens.peek() != "END":
                unit_where = tokens.where()
                unit = tokens.next()
                if unit not in UNIT_STATEMENTS:
                    raise Unreadable(f"{unit_where}: statement {unit} in UNITS is not read")
                tokens.statement()
            tokens.expect("END", "UNITS")
        elif word == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        elif word == "END":
            tokens.expect("LIBRARY")
            if tokens.peek() is not None:
                raise Unreadable(f"{tokens.where()}: text after END LIBRARY")
        else:
            raise Unreadable(f"{where}: statement {word} is not read")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    macro = macros[0]
    macro["sha256"] = hashlib.sha256(text.encode()).hexdigest()
    return macro


def shape_json(shape):
    layer, kind, *numbers = shape
    return {"layer": layer, kind.lower(): [float(value) for value in numbers]}


def write_reference(lef, target, source):
    macro = read_lef(lef)
    lines = [
        "{",
        f' "generated": {json.dumps(f"by flow/handoff/check_lef_pins.py from {source}")},',
        f' "lef_sha256": "{macro["sha256"]}",',
        f' "macro": {json.dumps(macro["macro"])},',
        f' "origin": {json.dumps([float(value) for value in macro["origin"]])},',
        f' "size": {json.dumps([float(value) for value in macro["size"]])},',
        ' "pins": {',
    ]
    pins = []
    for name, pin in sorted(macro["pins"].items()):
        entry = {"direction": pin["direction"], "use": pin["use"],
                 "ports": [[shape_json(shape) for shape in port] for port in pin["ports"]]}
        pins.append(f"  {json.dumps(name)}: {json.dumps(entry)}")
    lines.append(",\n".join(pins))
    lines += [" }", "}"]
    pathlib.Path(target).write_text("\n".join(lines) + "\n")
    print(f"{len(macro['pins'])} pins of {macro['macro']} written to {target}")


def reference_shape(item, where):
    if not isinstance(item, dict) or len(item) != 2 or "layer" not in item:
        raise Unreadable(f"{where}: shape {item} is not a layer and one RECT or POLYGON")
    kind = next(key for key in item if key != "layer")
    if kind not in ("rect", "polygon") or not isinstance(item[kind], list):
        raise Unreadable(f"{where}: shape {item} is not a layer and one RECT or POLYGON")
    return (item["layer"], *read_shape(kind.upper(), [repr(float(value)) for value in item[kind]], where))


def read_reference(path):
    path = pathlib.Path(path)
    try:
        data = json.loads(path.read_text())
        macro = {"macro": data["macro"], "pins": {}}
        macro["origin"] = tuple(micron(repr(float(value)), path) for value in data["origin"])
        macro["size"] = tuple(micron(repr(float(value)), path) for value in data["size"])
        if len(macro["origin"]) != 2 or len(macro["size"]) != 2:
            raise Unreadable(f"{path}: origin and size take two numbers each")
        for name, pin in data["pins"].items():
            macro["pins"][name] = {"direction": pin["direction"], "use": pin["use"],
                                   "ports": [[reference_shape(item, f"{path}, pin {name}") for item in port]
                                             for port in pin["ports"]]}
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    except (json.JSONDecodeError, KeyError, TypeError, AttributeError, ValueError) as error:
        raise Unreadable(f"{path}: not a reference of pins ({type(error).__name__}: {error})") from None
    return macro


def describe(shape):
    layer, kind, *numbers = shape
    return f"{layer} {kind} {' '.join(show(value) for value in numbers)}"


def offset(before, after):
    if before[:2] != after[:2] or len(before) != len(after):
        return None
    steps = {(after[index] - before[index], after[index + 1] - before[index + 1]) for index in range(2, len(before), 2)}
    return steps.pop() if len(steps) == 1 else None


def compare_shapes(name, expected, found):
    if collections.Counter(expected) == collections.Counter(found):
        return []
    expected, found = sorted(expected), sorted(found)
    if len(expected) == len(found):
        steps = {offset(before, after) for before, after in zip(expected, found)}
        if len(steps) == 1 and None not in steps:
            dx, dy = steps.pop()
            return [f"pin {name}: moved by ({show(dx)}, {show(dy)}) um"]
        plain_expected = sorted(shape[1:] for shape in expected)
        plain_found = sorted(shape[1:] for shape in found)
        if plain_expected == plain_found:
            before = sorted({shape[0] for shape in expected})
            after = sorted({shape[0] for shape in found})
            return [f"pin {name}: layer {', '.join(before)} in the reference, {', '.join(after)} in the LEF"]

    missing = list((collections.Counter(expected) - collections.Counter(found)).elements())
    added = list((collections.Counter(found) - collections.Counter(expected)).elements())
    lines = []
    if len(missing) == len(added):
        for before, after in zip(sorted(missing), sorted(added)):
            lines.append(f"pin {name}: shape {describe(before)} changed to {describe(after)}")
        return lines
    lines += [f"pin {name}: shape {describe(shape)} is missing" for shape in sorted(missing)]
    lines += [f"pin {name}: shape {describe(shape)} is added" for shape in sorted(added)]
    return lines


def compare(reference, lef):
    lines = []
    if reference["macro"] != lef["macro"]:
        lines.append(f"macro: {reference['macro']} in the reference, {lef['macro']} in the LEF")
    for field in ("size", "origin"):
        if reference[field] != lef[field]:
            before = " by ".join(show(value) for value in reference[field])
            after = " by ".join(show(value) for value in lef[field])
            lines.append(f"{field}: {before} in the reference, {after} in the LEF")
    for name in sorted(reference["pins"].keys() | lef["pins"].keys()):
        if name not in lef["pins"]:
            lines.append(f"pin {name}: missing")
            continue
        if name not in reference["pins"]:
            lines.append(f"pin {name}: added")
            continue
        expected, found = reference["pins"][name], lef["pins"][name]
        for field in ("direction", "use"):
            if expected[field] != found[field]:
                lines.append(f"pin {name}: {field} {expected[field]} in the reference, {found[field]} in the LEF")
        if len(expected["ports"]) != len(found["ports"]):
            lines.append(f"pin {name}: {len(expected['ports'])} ports in the reference, {len(found['ports'])} in the LEF")
        lines += compare_shapes(name, [shape for port in expected["ports"] for shape in port],
                                [shape for port in found["ports"] for shape in port])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Size and pins of a LEF macro against a reference.")
    parser.add_argument("--write-reference", nargs=2, metavar=("LEF", "JSON"))
    parser.add_argument("--source", help="what the reference is taken from, for its generated field")
    parser.add_argument("--reference", metavar="JSON")
    parser.add_argument("lef", nargs="?")
    args = parser.parse_args()
    if bool(args.write_reference) == bool(args.reference) or bool(args.reference) != bool(args.lef):
        parser.error("give --write-reference LEF JSON, or --reference JSON LEF")

    try:
        if args.write_reference:
            lef, target = args.write_reference
            write_reference(lef, target, args.source or lef)
            return 0
        differences = compare(read_reference(args.reference), read_lef(args.lef))
    except Unreadable as error:
        print(f"check_lef_pins: {error}", file=sys.stderr)
        print("LEF PINS UNREADABLE")
        return 1

    for line in differences:
        print(line)
    if differences:
        print(f"LEF PINS DIFFER: {len(differences)}")
        return 1
    print("LEF PINS MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
