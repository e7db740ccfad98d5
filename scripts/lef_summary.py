"""Outline, pins and obstruction layers of a block LEF, and their compare with a reference."""

import argparse
import hashlib
import sys
from decimal import Decimal, InvalidOperation

# Pin statements left out of the summary. The antenna figures follow the
# routing and are checked against the layout by the hand-off itself.
PIN_SKIPPED = ("ANTENNA", "PROPERTY")


class LefError(Exception):
    pass


def number(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise LefError(f"'{token}' is not a number")
    return format(value.normalize(), "f")


def tokens_of(path):
    try:
        with open(path) as source:
            lines = source.readlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    tokens = []
    for line_number, line in enumerate(lines, 1):
        for token in line.split("#", 1)[0].split():
            tokens.append((token, line_number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("ends early")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        """Tokens up to the next semicolon."""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            if token.endswith(";"):
                words.append(token[:-1])
                return words
            words.append(token)

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.next() == name:
                return

    def expect_end(self, name):
        found = self.next()
        if found != name:
            self.fail(f"END {found}, expected END {name}")


def read_geometry(reader, shapes, layers):
    """PORT or OBS body up to its END: each rectangle or polygon with its layer."""
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return
        words = reader.statement()
        if keyword == "LAYER":
            layer = words[0]
            if layers is not None and layer not in layers:
                layers.append(layer)
        elif shapes is None and keyword in ("RECT", "POLYGON", "PATH", "WIDTH", "VIA"):
            continue
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{keyword} before any LAYER")
            if words[:1] == ["MASK"]:
                reader.fail(f"{keyword} with a MASK is not summarized")
            if keyword == "RECT" and len(words) != 4 or keyword == "POLYGON" and (len(words) < 6 or len(words) % 2):
                reader.fail(f"{keyword} with {len(words)} numbers")
            kind = "" if keyword == "RECT" else "polygon "
            shapes.append(f"{layer} {kind}" + " ".join(number(word) for word in words))
        else:
            reader.fail(f"{keyword} in a PORT or OBS is not summarized")


def read_pin(reader, name):
    pin = {"direction": "-", "use": "-", "shapes": []}
    port = 0
    while True:
        keyword = reader.next()
        if keyword == "END":
            reader.expect_end(name)
            return pin
        if keyword == "PORT":
            port += 1
            shapes = []
            read_geometry(reader, shapes, None)
            pin["shapes"].extend(f"port {port} {shape}" for shape in shapes)
            continue
        words = reader.statement()
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = " ".join(words)
        elif not keyword.startswith(PIN_SKIPPED):
            reader.fail(f"{keyword} in PIN {name} is not summarized")


def read_macro(reader, name):
    summary = {"macro": name, "fields": {}, "obstructions": [], "pins": {}}
    while True:
        keyword = reader.next()
        if keyword == "END":
            reader.expect_end(name)
            return summary
        if keyword == "PIN":
            pin = reader.next()
            if pin in summary["pins"]:
                reader.fail(f"PIN {pin} twice")
            summary["pins"][pin] = read_pin(reader, pin)
            continue
        if keyword == "OBS":
            read_geometry(reader, None, summary["obstructions"])
            continue
        words = reader.statement()
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                reader.fail("SIZE is not 'SIZE width BY height'")
            summary["fields"]["size"] = f"{number(words[0])} {number(words[2])}"
        elif keyword == "ORIGIN":
            summary["fields"]["origin"] = " ".join(number(word) for word in words)
        elif keyword == "FOREIGN":
            summary["fields"]["foreign"] = " ".join(words[:1] + [number(word) for word in words[1:3]] + words[3:])
        elif keyword in ("CLASS", "SYMMETRY", "SITE"):
            summary["fields"][keyword.lower()] = " ".join(words)
        elif keyword != "PROPERTY":
            reader.fail(f"{keyword} in MACRO {name} is not summarized")


def read_lef(path, macro):
    reader = Reader(path)
    found = None
    while reader.position < len(reader.tokens):
        keyword = reader.next()
        if keyword == "MACRO":
            name = reader.next()
            if name == macro and found:
                reader.fail(f"MACRO {macro} twice")
            summary = read_macro(reader, name)
            if name == macro:
                found = summary
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_to_end(keyword)
        elif keyword == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END outside a MACRO")
            break
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        else:
            reader.fail(f"{keyword} is not summarized")
    if found is None:
        raise LefError(f"{path} has no MACRO {macro}")
    if not found["fields"].get("size") or not found["pins"]:
        raise LefError(f"MACRO {macro} in {path} has no SIZE or no pins")
    return found


# Summary file, one field a line
def summary_lines(summary):
    lines = [f"macro {summary['macro']}"]
    lines += [f"{key} {value}" for key, value in summary["fields"].items()]
    lines.append("obstruction " + " ".join(summary["obstructions"]))
    for name, pin in summary["pins"].items():
        lines += [f"pin {name}", f"direction {name} {pin['direction']}", f"use {name} {pin['use']}"]
        lines += [f"shape {name} {shape}" for shape in pin["shapes"]]
    return lines


def read_summary(path):
    summary = {"macro": None, "fields": {}, "obstructions": [], "pins": {}}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    for line_number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key == "macro":
            summary["macro"] = value
        elif key == "obstruction":
            summary["obstructions"] = value.split()
        elif key == "pin":
            summary["pins"][value] = {"direction": None, "use": None, "shapes": []}
        elif key in ("direction", "use", "shape"):
            name, _, field = value.partition(" ")
            if name not in summary["pins"] or not field:
                raise LefError(f"{path} line {line_number}: {key} of an unlisted pin or without a value")
            if key == "shape":
                summary["pins"][name]["shapes"].append(field)
            else:
                summary["pins"][name][key] = field
        elif key in ("class", "foreign", "origin", "size", "symmetry", "site") and value:
            summary["fields"][key] = value
        else:
            raise LefError(f"{path} line {line_number}: '{line}' does not parse")
    if summary["macro"] is None or "size" not in summary["fields"] or not summary["pins"]:
        raise LefError(f"{path} has no macro, size or pins")
    return summary


def compare(summary, reference):
    differences = []

    def differ(where, value, expected):
        if value != expected:
            differences.append(f"{where}: {value or '(none)'}, reference {expected or '(none)'}")

    differ("macro", summary["macro"], reference["macro"])
    for key in sorted(set(summary["fields"]) | set(reference["fields"])):
        differ(key, summary["fields"].get(key), reference["fields"].get(key))
    differ("obstruction layers", " ".join(summary["obstructions"]), " ".join(reference["obstructions"]))

    for name in reference["pins"]:
        if name not in summary["pins"]:
            differences.append(f"pin {name}: missing")
    for name, pin in summary["pins"].items():
        expected = reference["pins"].get(name)
        if expected is None:
            differences.append(f"pin {name}: not in the reference")
            continue
        differ(f"pin {name} direction", pin["direction"], expected["direction"])
        differ(f"pin {name} use", pin["use"], expected["use"])
        shapes, expected_shapes = pin["shapes"], expected["shapes"]
        if len(shapes) != len(expected_shapes):
            differences.append(f"pin {name} shapes: {len(shapes)}, reference {len(expected_shapes)}")
        for index, (shape, expected_shape) in enumerate(zip(shapes, expected_shapes), 1):
            differ(f"pin {name} shape {index}", shape, expected_shape)
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="demod")
    parser.add_argument("--out", help="write the summary here")
    parser.add_argument("--command", help="the command that writes the summary, for its header")
    parser.add_argument("--reference", help="compare with this summary")
    arguments = parser.parse_args()
    if bool(arguments.out) == bool(arguments.reference):
        parser.error("give exactly one of --out and --reference")

    try:
        summary = read_lef(arguments.lef, arguments.macro)
        if arguments.out:
            with open(arguments.lef, "rb") as source:
                digest = hashlib.sha256(source.read()).hexdigest()
            header = [f"# Written by scripts/lef_summary.py: {arguments.command or ' '.join(sys.argv)}",
                      f"# from {arguments.lef}, sha256 {digest}"]
            with open(arguments.out, "w") as out:
                out.write("\n".join(header + summary_lines(summary)) + "\n")
            print(f"lef summary: {arguments.out} from {arguments.lef}")
            return 0
        reference = read_summary(arguments.reference)
    except LefError as error:
        print(f"lef compare: FAIL, {error}")
        return 1

    differences = compare(summary, reference)
    for difference in differences:
        print(f"lef compare: FAIL {difference}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"lef compare: FAIL, {arguments.lef} against {arguments.reference}: {count}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in summary["pins"].values())
    print(f"lef compare: {arguments.lef} matches {arguments.reference}: size {summary['fields']['size']}, "
          f"{len(summary['pins'])} pins with {shapes} shapes, obstructions on {len(summary['obstructions'])} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
