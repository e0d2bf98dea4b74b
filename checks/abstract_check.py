#!/usr/bin/env python3
# Abstract comparison of the top

import argparse
import hashlib
import os
import re
import sys
import tomllib
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|\S+')
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"}
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
MACRO_SKIPPED = {"EEQ", "LEQ", "SOURCE", "FIXEDMASK", "PROPERTY"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
SUPPLY_USES = {"POWER", "GROUND"}


def say(text):
    print(f"abstract: {text}", flush=True)


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []

    def effective_use(self):
        return self.use or "SIGNAL"

    def shapes(self):
        return [shape for port in self.ports for shape in port]


class Macro:
    def __init__(self, name):
        self.name = name
        self.outline = {}
        self.pins = {}


# Reading LEF

class Stream:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                self.items.append((token, line_number))
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def error(self, text):
        raise LefError(f"{self.path} line {self.line()}: {text}")

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.error("the file ends inside a statement")
        token = self.items[self.index][0]
        if expected is not None and token != expected:
            self.error(f"expected {expected}, found {token}")
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            if token.endswith(";") and not token.startswith('"'):
                if token[:-1]:
                    words.append(token[:-1])
                return words
            words.append(token)

    def skip_block(self, name):
        while not (self.take() == "END" and self.peek() == name):
            pass
        self.take(name)


def number(stream, token):
    try:
        return Decimal(token)
    except InvalidOperation:
        stream.error(f"{token} is not a number")


def read_rect(stream, words, layer):
    if layer is None:
        stream.error("RECT before any LAYER")
    if len(words) != 5 or words[1] in ("MASK", "ITERATE"):
        stream.error(f"unparsed statement {' '.join(words)}")
    x1, y1, x2, y2 = (number(stream, word) for word in words[1:])
    return (layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def read_port(stream, pin):
    stream.take("PORT")
    shapes = []
    layer = None
    while stream.peek() != "END":
        words = stream.statement()
        if not words:
            stream.error(f"empty statement in a port of pin {pin.name}")
        if words[0] == "LAYER":
            if len(words) != 2:
                stream.error(f"unparsed statement {' '.join(words)} in pin {pin.name}")
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append(read_rect(stream, words, layer))
        elif words[0] == "CLASS":
            continue
        else:
            stream.error(f"unparsed statement {words[0]} in a port of pin {pin.name}")
    stream.take("END")
    return shapes


def read_pin(stream):
    stream.take("PIN")
    pin = Pin(stream.take())
    while True:
        keyword = stream.peek()
        if keyword == "END":
            stream.take()
            stream.take(pin.name)
            return pin
        if keyword == "PORT":
            pin.ports.append(read_port(stream, pin))
            continue
        words = stream.statement()
        if keyword == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif keyword == "USE":
            pin.use = " ".join(words[1:])
        elif keyword.startswith("ANTENNA") or keyword in PIN_SKIPPED:
            continue
        else:
            stream.error(f"unparsed statement {keyword} in pin {pin.name}")


def read_macro(stream):
    stream.take("MACRO")
    macro = Macro(stream.take())
    while True:
        keyword = stream.peek()
        if keyword == "END":
            stream.take()
            stream.take(macro.name)
            return macro
        if keyword == "PIN":
            pin = read_pin(stream)
            if pin.name in macro.pins:
                stream.error(f"pin {pin.name} is given twice")
            macro.pins[pin.name] = pin
            continue
        if keyword == "OBS":
            stream.take()
            while stream.peek() != "END":
                stream.statement()
            stream.take("END")
            continue
        words = stream.statement()
        if keyword == "SIZE" and (len(words) != 4 or words[2] != "BY" or isinstance(numbers(" ".join(words[1:])), str)):
            stream.error(f"unparsed statement {' '.join(words)}")
        if keyword in OUTLINE:
            value = " ".join(words[1:])
            if keyword == "SITE":
                value = "; ".join(filter(None, [macro.outline.get("SITE"), value]))
            elif keyword in macro.outline:
                stream.error(f"{keyword} is given twice in macro {macro.name}")
            macro.outline[keyword] = value
        elif keyword not in MACRO_SKIPPED:
            stream.error(f"unparsed statement {keyword} in macro {macro.name}")


def read_lef(path, name):
    with open(path) as handle:
        text = handle.read()
    stream = Stream(path, text)
    macros = {}
    while stream.peek() is not None:
        keyword = stream.peek()
        if keyword in HEADER:
            stream.statement()
        elif keyword == "UNITS":
            stream.take()
            while stream.peek() != "END":
                stream.statement()
            stream.take("END")
            stream.take("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            stream.take()
            stream.skip_block("PROPERTYDEFINITIONS")
        elif keyword == "MACRO":
            macro = read_macro(stream)
            macros[macro.name] = macro
        elif keyword == "END":
            stream.take()
            stream.take("LIBRARY")
            break
        else:
            stream.error(f"unparsed statement {keyword}")
    if name not in macros:
        raise LefError(f"{path}: no macro {name} (found {', '.join(macros) or 'none'})")
    macro = macros[name]
    if not macro.pins:
        raise LefError(f"{path}: macro {name} has no pins")
    for pin in macro.pins.values():
        if not pin.shapes():
            raise LefError(f"{path}: pin {pin.name} has no shapes")
    return macro


# Geometry

def text_of(value):
    return format(value.normalize(), "f")


def rect_text(rect):
    return "(" + " ".join(text_of(value) for value in rect) + ")"


def shape_text(shape):
    return f"{shape[0]} {rect_text(shape[1])}"


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def on_rect(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def uncovered_point(rect, pieces):
    # Split the rectangle on every piece's edges and test each cell's centre
    if rect[0] == rect[2] or rect[1] == rect[3]:
        return None if any(contains(piece, rect) for piece in pieces) else (rect[0], rect[1])
    inside = [piece for piece in pieces
              if piece[0] < rect[2] and rect[0] < piece[2] and piece[1] < rect[3] and rect[1] < piece[3]]
    xs = sorted({rect[0], rect[2], *(piece[i] for piece in inside for i in (0, 2) if rect[0] < piece[i] < rect[2])})
    ys = sorted({rect[1], rect[3], *(piece[i] for piece in inside for i in (1, 3) if rect[1] < piece[i] < rect[3])})
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            x = (x_low + x_high) / 2
            y = (y_low + y_high) / 2
            if not any(on_rect(piece, x, y) for piece in inside):
                return (x, y)
    return None


# Comparisons

def compare_outline(reference, grade, problems, rows):
    if reference.name != grade.name:
        problems.append(f"macro name differs: reference {reference.name}, grade {grade.name}")
    if "SIZE" not in reference.outline:
        problems.append(f"the reference gives no SIZE for {reference.name}")
    for keyword in OUTLINE:
        ours = reference.outline.get(keyword)
        theirs = grade.outline.get(keyword)
        if keyword in ("ORIGIN", "SIZE"):
            same = numbers(ours or "0 0") == numbers(theirs or "0 0")
        else:
            same = ours == theirs
        shown = [value or ("0 0 (default)" if keyword == "ORIGIN" else "none") for value in (ours, theirs)]
        rows.append(f"  {keyword:9} {shown[0]:28} {shown[1]:28} {'same' if same else 'DIFFERS'}")
        if not same:
            problems.append(f"outline {keyword} differs: reference {shown[0]}, grade {shown[1]}")


def numbers(text):
    try:
        return [Decimal(word) for word in text.split() if word != "BY"]
    except InvalidOperation:
        return text


def port_key(port):
    return tuple(sorted(port))


def compare_signal_pins(reference, grade, problems):
    ours = {name: pin for name, pin in reference.pins.items() if pin.effective_use() not in SUPPLY_USES}
    theirs = {name: pin for name, pin in grade.pins.items() if pin.effective_use() not in SUPPLY_USES}
    if not ours:
        problems.append("the reference has no signal pins")
    identical = 0
    shapes = 0
    for name, pin in ours.items():
        other = theirs.get(name)
        if other is None:
            problems.append(f"signal pin {name} is missing from the grade")
            continue
        faults = len(problems)
        if pin.direction != other.direction:
            problems.append(f"signal pin {name} direction differs: reference {pin.direction}, grade {other.direction}")
        if pin.effective_use() != other.effective_use():
            problems.append(f"signal pin {name} use differs: reference {pin.effective_use()}, "
                            f"grade {other.effective_use()}")
        if sorted(map(port_key, pin.ports)) != sorted(map(port_key, other.ports)):
            missing = [shape for shape in pin.shapes() if shape not in other.shapes()]
            extra = [shape for shape in other.shapes() if shape not in pin.shapes()]
            detail = "; ".join(filter(None, [
                "reference " + ", ".join(map(shape_text, missing)) if missing else "",
                "grade " + ", ".join(map(shape_text, extra)) if extra else "",
                "ports grouped differently" if not missing and not extra else ""]))
            problems.append(f"signal pin {name} shapes differ: {detail}")
        if len(problems) == faults:
            identical += 1
            shapes += len(pin.shapes())
    for name in theirs:
        if name not in ours:
            problems.append(f"signal pin {name} is not in the reference"
                            + (" (a supply pin there)" if name in reference.pins else ""))
    return len(ours), len(theirs), identical, shapes


def supply_shapes(macro):
    table = {}
    for pin in macro.pins.values():
        if pin.effective_use() in SUPPLY_USES:
            for layer, rect in pin.shapes():
                table.setdefault((pin.name, layer), []).append(rect)
    return table


def compare_supply_pins(reference, grade, union, problems, rows):
    ours = {name: pin for name, pin in reference.pins.items() if pin.effective_use() in SUPPLY_USES}
    theirs = {name: pin for name, pin in grade.pins.items() if pin.effective_use() in SUPPLY_USES}
    if not ours:
        problems.append("the reference has no supply pins")
    for name, pin in ours.items():
        other = theirs.get(name)
        if other is None:
            problems.append(f"supply pin {name} is missing from the grade")
        elif (pin.direction, pin.use) != (other.direction, other.use):
            problems.append(f"supply pin {name} differs: reference {pin.direction} {pin.use}, "
                            f"grade {other.direction} {other.use}")
    for name in theirs:
        if name not in ours:
            problems.append(f"supply pin {name} is not in the reference")

    # Cover each shape of the reference with the grade's shapes of its net and layer
    reference_shapes = supply_shapes(reference)
    grade_shapes = supply_shapes(grade)
    totals = [0, 0, 0]
    for key in sorted(reference_shapes):
        net, layer = key
        pieces = grade_shapes.get(key, [])
        single = merged = 0
        for rect in reference_shapes[key]:
            if any(contains(piece, rect) for piece in pieces):
                single += 1
                continue
            if not union:
                problems.append(f"supply {net} {layer} {rect_text(rect)} of the reference is not covered by "
                                f"a single {net} {layer} shape of the grade")
                continue
            point = uncovered_point(rect, pieces)
            if point is None:
                merged += 1
                continue
            problems.append(f"supply {net} {layer} {rect_text(rect)} of the reference is not covered by "
                            f"{net} {layer} of the grade (open at {text_of(point[0])} {text_of(point[1])})")
        same = sum(1 for piece in pieces if piece in reference_shapes[key])
        count = len(reference_shapes[key])
        rows.append(f"  {net:4} {layer:10} {count:9} {single + merged:8} {single:10} {merged:6} "
                    f"{len(pieces):8} {same:10}")
        totals[0] += count
        totals[1] += single
        totals[2] += merged
    for key in sorted(set(grade_shapes) - set(reference_shapes)):
        rows.append(f"  {key[0]:4} {key[1]:10} {0:9} {0:8} {0:10} {0:6} {len(grade_shapes[key]):8} {0:10}")

    # Keep the grade's supply shapes clear of the other net and of signal pins
    clashes = 0
    for (net, layer), rects in sorted(grade_shapes.items()):
        for (other, other_layer), other_rects in sorted(grade_shapes.items()):
            if other <= net or other_layer != layer:
                continue
            for rect in rects:
                for other_rect in other_rects:
                    if touches(rect, other_rect):
                        clashes += 1
                        problems.append(f"supply {net} {layer} {rect_text(rect)} of the grade touches "
                                        f"{other} {rect_text(other_rect)}")
        for pin in grade.pins.values():
            if pin.effective_use() in SUPPLY_USES:
                continue
            for pin_layer, pin_rect in pin.shapes():
                for rect in rects:
                    if pin_layer == layer and touches(rect, pin_rect):
                        clashes += 1
                        problems.append(f"supply {net} {layer} {rect_text(rect)} of the grade touches "
                                        f"signal pin {pin.name} {rect_text(pin_rect)}")
    return totals, clashes


def read_taps(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    sources = table.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{path} has no [power] sources")
    taps = []
    for net, points in sources.items():
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise ValueError(f"{path}: source {point!r} of {net} is not [layer, x, y]")
            taps.append((net, point[0], Decimal(repr(point[1])), Decimal(repr(point[2]))))
    return taps


def find_tap(macro, shapes, tap, reach):
    net, layer, x, y = tap
    rects = shapes.get((net, layer), [])
    for rect in rects:
        if on_rect(rect, x, y):
            return "on " + rect_text(rect), None

    # Taps inside the die on a spur that the abstract does not show are held
    # to the pin box straight out at the nearest edge
    if reach > 0 and "SIZE" in macro.outline:
        width, height = numbers(macro.outline["SIZE"])
        distance, edge_x, edge_y, side = min(
            (x, Decimal(0), y, "west"), (width - x, width, y, "east"),
            (y, x, Decimal(0), "south"), (height - y, x, height, "north"))
        if 0 <= distance <= reach:
            for rect in rects:
                if on_rect(rect, edge_x, edge_y):
                    return f"{text_of(distance)} um inside the {side} edge pin {rect_text(rect)}", None
    return "off", f"is off every {net} {layer} shape"


def compare_taps(reference, grade, taps, reach, problems, rows):
    passed = 0
    for label, macro in (("reference", reference), ("grade", grade)):
        origin = macro.outline.get("ORIGIN", "0 0")
        if numbers(origin) != numbers("0 0"):
            problems.append(f"the {label} has ORIGIN {origin}, and the taps are in layout coordinates")
            return 0
    reference_shapes = supply_shapes(reference)
    grade_shapes = supply_shapes(grade)
    for tap in taps:
        net, layer, x, y = tap
        where = []
        fault = False
        for label, macro, shapes in (("reference", reference, reference_shapes), ("grade", grade, grade_shapes)):
            text, failure = find_tap(macro, shapes, tap, reach)
            where.append(text)
            if failure:
                fault = True
                problems.append(f"tap {net} {layer} {text_of(x)} {text_of(y)} {failure} of the {label}")
        passed += not fault
        rows.append(f"  {net:4} {layer:10} {text_of(x):>8} {text_of(y):>8}  reference {where[0]}")
        rows.append(f"  {'':4} {'':10} {'':>8} {'':>8}  grade     {where[1]}")
    return passed


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def finish(report, lines, problems, verdict):
    lines.append("")
    if problems:
        lines.append("Problems")
        lines.extend("  " + problem for problem in problems)
        lines.append("")
    lines.append(verdict)
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for problem in problems[:20]:
        say(problem)
    if len(problems) > 20:
        say(f"{len(problems) - 20} more problems in {report}")
    print(verdict, flush=True)
    return 1 if verdict.startswith("abstract: FAIL") else 0


def cannot_run(report, text):
    return finish(report, ["Abstract comparison"], [], f"abstract: FAIL {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--macro", default="riomar_eps")
    parser.add_argument("--tap-reach", type=Decimal, default=Decimal(0))
    parser.add_argument("--containment", choices=("single", "union"), default="union")
    arguments = parser.parse_args()

    # Read the abstracts and the taps
    macros = {}
    for label in ("reference", "grade"):
        path = getattr(arguments, label)
        say(f"reading the {label} {path}")
        try:
            macros[label] = read_lef(path, arguments.macro)
        except OSError as error:
            return cannot_run(arguments.report, f"cannot read the {label} {path} ({error.strerror})")
        except LefError as error:
            return cannot_run(arguments.report, f"cannot parse the {label}: {error}")
    say(f"reading the supply taps of {arguments.taps}")
    try:
        taps = read_taps(arguments.taps)
    except OSError as error:
        return cannot_run(arguments.report, f"cannot read the taps {arguments.taps} ({error.strerror})")
    except (tomllib.TOMLDecodeError, ValueError) as error:
        return cannot_run(arguments.report, f"cannot read the taps: {error}")
    reference, grade = macros["reference"], macros["grade"]
    problems = []
    lines = [f"Abstract comparison of {arguments.macro}", "",
             f"reference {arguments.reference} (sha256 {digest(arguments.reference)})",
             f"grade     {arguments.grade} (sha256 {digest(arguments.grade)})",
             f"taps      {arguments.taps}, [power] sources",
             f"supply shapes are covered by {'the union of the' if arguments.containment == 'union' else 'one of the'} "
             f"grade's shapes of the same net and layer",
             f"taps within {text_of(arguments.tap_reach)} um of the die edge may lie on the edge pin beyond them", ""]

    say("comparing the outline")
    lines += ["Outline", f"  {'statement':9} {'reference':28} {'grade':28} result"]
    compare_outline(reference, grade, problems, lines)

    say("comparing the signal pins")
    ours, theirs, identical, shapes = compare_signal_pins(reference, grade, problems)
    lines += ["", "Signal pins",
              f"  reference {ours}, grade {theirs}, identical {identical} with {shapes} shapes"]

    say("comparing the supply pins")
    rows = [f"  {'net':4} {'layer':10} {'reference':>9} {'covered':>8} {'one shape':>10} {'union':>6} "
            f"{'grade':>8} {'identical':>10}"]
    (supply_count, single, merged), clashes = compare_supply_pins(
        reference, grade, arguments.containment == "union", problems, rows)
    lines += ["", "Supply shapes", *rows,
              f"  grade supply shapes touching another net or a signal pin: {clashes}"]

    say(f"placing {len(taps)} supply taps")
    rows = []
    on_rails = compare_taps(reference, grade, taps, arguments.tap_reach, problems, rows)
    lines += ["", "Supply taps", *rows]

    # Give the verdict
    if not taps:
        problems.append(f"{arguments.taps} lists no taps")
    summary = (f"{identical} of {ours} signal pins with {shapes} shapes identical, "
               f"{single + merged} of {supply_count} supply shapes covered ({merged} by the union), "
               f"{on_rails} of {len(taps)} taps on their rails")
    if problems:
        extra = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
        verdict = f"abstract: FAIL {problems[0]}{extra}; {summary}"
    else:
        verdict = f"abstract: PASS outline and {summary}"
    return finish(arguments.report, lines, problems, verdict)


if __name__ == "__main__":
    sys.exit(main())
