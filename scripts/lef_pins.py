#!/usr/bin/env python3
"""Compares the pins and outline of a candidate LEF abstract with those of a reference abstract."""

import argparse
import math
import re
import sys

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")
PIN_KEYWORDS = ("TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE",
                "MUSTJOIN", "PROPERTY")
MACRO_KEYWORDS = ("CLASS", "FIXEDMASK", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY")
TOKEN = re.compile(r'"[^"]*"|\S+')


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            # a '#' opens a comment unless it stands inside a quoted string
            quoted = False
            for index, char in enumerate(line):
                if char == '"':
                    quoted = not quoted
                elif char == "#" and not quoted:
                    line = line[:index]
                    break
            self.items.extend((token, number) for token in TOKEN.findall(line))
        self.position = 0
        self.last_line = 0

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def line(self):
        return self.last_line

    def take(self, context):
        if self.position >= len(self.items):
            raise LefError(f"file ends inside {context}")
        token, self.last_line = self.items[self.position]
        self.position += 1
        return token

    def statement(self, context):
        words = []
        while True:
            token = self.take(context)
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name, context):
        while True:
            token = self.take(context)
            if token == "END" and self.peek() == name:
                self.take(context)
                return


def number(word, tokens, context):
    try:
        value = float(word)
    except ValueError:
        raise LefError(f"line {tokens.line()}: '{word}' is not a number in {context}") from None
    if not math.isfinite(value):
        raise LefError(f"line {tokens.line()}: '{word}' is not a finite number in {context}")
    return value



def read_port(tokens, pin):
    context = f"a PORT of pin {pin['name']}"
    layer = None
    while True:
        keyword = tokens.take(context)
        if keyword == "END":
            return
        words = tokens.statement(context)
        if keyword == "LAYER":
            if not words:
                raise LefError(f"line {tokens.line()}: LAYER without a name in {context}")
            layer = words[0]
        elif keyword == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4:
                raise LefError(f"line {tokens.line()}: RECT with {len(words)} values in {context}")
            if layer is None:
                raise LefError(f"line {tokens.line()}: RECT before any LAYER in {context}")
            x0, y0, x1, y1 = (number(word, tokens, context) for word in words)
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("POLYGON", "PATH", "VIA"):
            pin["unsupported"].add(keyword)
        elif keyword not in ("CLASS", "WIDTH"):
            raise LefError(f"line {tokens.line()}: unexpected {keyword} in {context}")


def read_pin(tokens, macro):
    name = tokens.take("a PIN statement")
    context = f"pin {name}"
    if name == ";" or tokens.peek() == ";":
        raise LefError(f"line {tokens.line()}: PIN without a body")
    pin = {"name": name, "direction": None, "use": None, "shapes": [], "unsupported": set()}
    while True:
        keyword = tokens.take(context)
        if keyword == "END":
            closing = tokens.take(context)
            if closing != name:
                raise LefError(f"line {tokens.line()}: pin {name} closed by END {closing}")
            break
        if keyword == "PORT":
            read_port(tokens, pin)
            continue
        if keyword not in PIN_KEYWORDS and not keyword.startswith("ANTENNA"):
            raise LefError(f"line {tokens.line()}: unexpected {keyword} in {context}")
        words = tokens.statement(context)
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif keyword == "USE":
            pin["use"] = " ".join(words)
    if name in macro["pins"]:
        raise LefError(f"pin {name} is given twice in macro {macro['name']}")
    macro["pins"][name] = pin


def read_macro(tokens):
    name = tokens.take("a MACRO statement")
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}}
    context = f"macro {name}"
    while True:
        keyword = tokens.take(context)
        if keyword == "END":
            closing = tokens.take(context)
            if closing != name:
                raise LefError(f"line {tokens.line()}: macro {name} closed by END {closing}")
            return macro
        if keyword == "PIN":
            read_pin(tokens, macro)
            continue
        if keyword in ("OBS", "DENSITY"):
            while tokens.take(f"the {keyword} of {context}") != "END":
                tokens.statement(f"the {keyword} of {context}")
            continue
        if keyword not in MACRO_KEYWORDS:
            raise LefError(f"line {tokens.line()}: unexpected {keyword} in {context}")
        words = tokens.statement(context)
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {tokens.line()}: SIZE is not 'SIZE width BY height' in {context}")
            macro["size"] = (number(words[0], tokens, context), number(words[2], tokens, context))
        elif keyword == "ORIGIN":
            if len(words) != 2:
                raise LefError(f"line {tokens.line()}: ORIGIN is not 'ORIGIN x y' in {context}")
            macro["origin"] = (number(words[0], tokens, context), number(words[1], tokens, context))


def read_lef(path):
    try:
        text = open(path, encoding="ascii").read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"not read: {error}") from None
    tokens = Tokens(text)
    macros = []
    while tokens.peek() is not None:
        keyword = tokens.take("the library")
        if keyword == "MACRO":
            macros.append(read_macro(tokens))
        elif keyword == "END":
            if tokens.take("the library") != "LIBRARY":
                raise LefError(f"line {tokens.line()}: END outside any block")
            break
        elif keyword == "BEGINEXT":
            while tokens.take("an extension") != "ENDEXT":
                pass
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(keyword, keyword)
        elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            block = tokens.take(keyword)
            tokens.skip_block(block, f"{keyword} {block}")
        elif re.fullmatch(r"[A-Z]+", keyword):
            tokens.statement(keyword)
        else:
            raise LefError(f"line {tokens.line()}: unexpected '{keyword}' at library level")
    if not macros:
        raise LefError("no MACRO")
    return macros


def pick_macro(path, name):
    macros = read_lef(path)
    if name:
        chosen = [macro for macro in macros if macro["name"] == name]
        if not chosen:
            raise LefError(f"no MACRO {name}")
    elif len(macros) > 1:
        raise LefError(f"{len(macros)} macros, so --macro must name one")
    else:
        chosen = macros
    macro = chosen[0]
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    width, height = macro["size"]
    if width <= 0 or height <= 0:
        raise LefError(f"macro {macro['name']} has SIZE {width} BY {height}")
    if not macro["pins"]:
        raise LefError(f"macro {macro['name']} has no pins")

    # shapes move by ORIGIN so that the outline starts at 0 0
    dx, dy = macro["origin"]
    for pin in macro["pins"].values():
        pin["shapes"] = [(layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in pin["shapes"]]
    return macro


def classify(macro, tolerance):
    width, height = macro["size"]
    for pin in macro["pins"].values():
        pin["edge"] = None
        pin["straps"] = set()
        pin["problem"] = None
        if pin["unsupported"]:
            pin["problem"] = "has " + " and ".join(sorted(pin["unsupported"])) + " shapes, which are not compared"
            continue
        if not pin["shapes"]:
            pin["problem"] = "has no shape"
            continue

        # supply straps run across the die, so their length and count follow the outline and only
        # their layer, direction and width are compared
        if pin["use"] in SUPPLY_USES:
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                if abs(y0) <= tolerance and abs(y1 - height) <= tolerance:
                    pin["straps"].add((layer, "vertical", round(x1 - x0, 4)))
                elif abs(x0) <= tolerance and abs(x1 - width) <= tolerance:
                    pin["straps"].add((layer, "horizontal", round(y1 - y0, 4)))
            if pin["straps"]:
                continue

        touched = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if abs(x0) <= tolerance:
                touched.add("west")
            if abs(x1 - width) <= tolerance:
                touched.add("east")
            if abs(y0) <= tolerance:
                touched.add("south")
            if abs(y1 - height) <= tolerance:
                touched.add("north")
        if not touched:
            pin["problem"] = "touches no edge"
            continue
        if len(touched) > 1:
            pin["problem"] = "touches the " + " and ".join(sorted(touched)) + " edges"
            continue
        pin["edge"] = touched.pop()
        if pin["edge"] in ("west", "east"):
            low = min(shape[2] for shape in pin["shapes"])
            high = max(shape[4] for shape in pin["shapes"])
        else:
            low = min(shape[1] for shape in pin["shapes"])
            high = max(shape[3] for shape in pin["shapes"])
        pin["along"] = (low + high) / 2


def shape_sizes(pin):
    return sorted((layer, round(x1 - x0, 4), round(y1 - y0, 4)) for layer, x0, y0, x1, y1 in pin["shapes"])


def describe_sizes(pin):
    return ", ".join(f"{layer} {width:g} by {height:g} um" for layer, width, height in shape_sizes(pin))


def describe_straps(straps):
    return ", ".join(f"{layer} {direction} {size:g} um" for layer, direction, size in sorted(straps))


def edge_order(macro, edge, names):
    pins = [pin for pin in macro["pins"].values() if pin["edge"] == edge and pin["name"] in names]
    return [pin["name"] for pin in sorted(pins, key=lambda pin: (pin["along"], pin["name"]))]


def compare(reference, candidate, args):
    failures = []
    fail = failures.append

    if reference["name"] != candidate["name"]:
        fail(f"macro is {candidate['name']} in the candidate, {reference['name']} in the reference")

    for label, macro in (("reference", reference), ("candidate", candidate)):
        for pin in sorted(macro["pins"].values(), key=lambda pin: pin["name"]):
            if pin["problem"]:
                fail(f"{pin['name']} {pin['problem']} in the {label}")

    reference_names = set(reference["pins"])
    candidate_names = set(candidate["pins"])
    for name in sorted(reference_names - candidate_names):
        fail(f"{name} missing from the candidate")
    for name in sorted(candidate_names - reference_names):
        fail(f"{name} is not in the reference")

    common = sorted(reference_names & candidate_names)
    for name in common:
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                fail(f"{name} {field.upper()} {new[field]} in the candidate, {old[field]} in the reference")
        if old["problem"] or new["problem"]:
            continue
        if old["straps"] or new["straps"]:
            if old["straps"] != new["straps"]:
                fail(f"{name} straps {describe_straps(new['straps']) or 'none'} in the candidate, "
                     f"{describe_straps(old['straps']) or 'none'} in the reference")
            continue
        if old["edge"] != new["edge"]:
            fail(f"{name} on the {new['edge']} edge in the candidate, {old['edge']} in the reference")
        old_layers = sorted({shape[0] for shape in old["shapes"]})
        new_layers = sorted({shape[0] for shape in new["shapes"]})
        if old_layers != new_layers:
            fail(f"{name} on {' '.join(new_layers)} in the candidate, {' '.join(old_layers)} in the reference")
        elif shape_sizes(old) != shape_sizes(new):
            fail(f"{name} shape {describe_sizes(new)} in the candidate, {describe_sizes(old)} in the reference")

    # order along each edge, among the pins that both abstracts put on it
    counts = {}
    for edge in EDGES:
        names = {name for name in common
                 if reference["pins"][name]["edge"] == edge and candidate["pins"][name]["edge"] == edge}
        counts[edge] = sum(1 for pin in reference["pins"].values() if pin["edge"] == edge)
        old_order = edge_order(reference, edge, names)
        new_rank = {name: index for index, name in enumerate(edge_order(candidate, edge, names))}
        for first, second in zip(old_order, old_order[1:]):
            if new_rank[first] > new_rank[second]:
                fail(f"{edge} edge order: {first} comes before {second} in the reference, after it in the candidate")

    width, height = candidate["size"]
    area = width * height
    if area > args.max_area + 1e-6:
        fail(f"outline {width:g} by {height:g} um is {area:.1f} um2, over {args.max_area:g} um2")
    aspect = max(width, height) / min(width, height)
    if args.aspect and not args.aspect[0] <= aspect <= args.aspect[1]:
        fail(f"outline aspect {aspect:.3f} is outside {args.aspect[0]:g} to {args.aspect[1]:g}")
    return failures, counts, area, aspect


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="released LEF whose pins must hold")
    parser.add_argument("--candidate", required=True, help="new LEF to judge")
    parser.add_argument("--max-area", type=float, required=True, help="largest outline area in um2")
    parser.add_argument("--aspect", type=float, nargs=2, metavar=("MIN", "MAX"),
                        help="range of the outline's long side over its short side")
    parser.add_argument("--macro", help="macro to compare where a LEF holds more than one")
    parser.add_argument("--tolerance", type=float, default=0.002,
                        help="um within which a shape counts as touching an edge (default 0.002)")
    args = parser.parse_args()

    macros = {}
    for label, path in (("reference", args.reference), ("candidate", args.candidate)):
        try:
            macros[label] = pick_macro(path, args.macro)
        except LefError as error:
            print(f"FAIL lef-pins: {label} {path}: {error}")
            sys.exit(1)
        classify(macros[label], args.tolerance)

    failures, counts, area, aspect = compare(macros["reference"], macros["candidate"], args)
    for failure in failures:
        print(f"FAIL lef-pins: {failure}")
    if failures:
        sys.exit(1)

    width, height = macros["candidate"]["size"]
    edges = ", ".join(f"{edge} {counts[edge]}" for edge in EDGES)
    supplies = [pin for pin in macros["reference"]["pins"].values() if pin["straps"]]
    layers = " and ".join(sorted({strap[0] for pin in supplies for strap in pin["straps"]}))
    outline = f"{width:g} by {height:g} um, {area:.1f} um2 (at most {args.max_area:g}), aspect {aspect:.3f}"
    if args.aspect:
        outline += f" ({args.aspect[0]:g} to {args.aspect[1]:g})"
    print(f"PASS lef-pins: {sum(counts.values())} pins on {edges}, and {len(supplies)} supply pins on {layers} "
          f"straps, as in {args.reference}; {args.candidate} outline {outline}")


if __name__ == "__main__":
    main()
