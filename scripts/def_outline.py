#!/usr/bin/env python3
"""Reduce a released DEF to its outline, rows, fixed cells and pins, as the
start of sign-off's frozen check for a later base-layer release."""

import argparse
import hashlib
import os
import re
import sys

HEADER = {
    "VERSION": re.compile(r"VERSION \S+ ;"),
    "DIVIDERCHAR": re.compile(r'DIVIDERCHAR "\S" ;'),
    "BUSBITCHARS": re.compile(r'BUSBITCHARS "\S\S" ;'),
    "DESIGN": re.compile(r"DESIGN \S+ ;"),
    "UNITS": re.compile(r"UNITS DISTANCE MICRONS \d+ ;"),
}
POINT = r"\( -?\d+ -?\d+ \)"
DIEAREA = re.compile(rf"DIEAREA {POINT}(?: {POINT})+ ;")
ROW = re.compile(rf"ROW \S+ \S+ -?\d+ -?\d+ (?:N|S|E|W|FN|FS|FE|FW)(?: DO \d+ BY \d+(?: STEP \d+ \d+)?)? ;")
CHECKSUM = re.compile(r"([0-9a-f]{64}) [ *](\S+)")

# dropped whole: statements, and sections up to their END line
DROPPED = {"TRACKS", "GCELLGRID", "TECHNOLOGY"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}


class DefError(Exception):
    pass


def read_checksum(path):
    with open(path) as source:
        entries = [line.rstrip("\n") for line in source if line.strip()]
    if len(entries) != 1:
        raise DefError(f"{path}: {len(entries)} entries, expected exactly one")
    match = CHECKSUM.fullmatch(entries[0])
    if not match:
        raise DefError(f"{path}: entry not understood: {entries[0]}")
    return match.group(1), match.group(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Tokens:
    def __init__(self, text, where):
        self.items = text.replace("(", " ( ").replace(")", " ) ").split()
        self.position = 0
        self.where = where

    def fail(self, what):
        raise DefError(f"{self.where}: {what}")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, what="a token"):
        token = self.peek()
        if token is None:
            self.fail(f"ends where {what} was expected")
        self.position += 1
        return token

    def number(self):
        token = self.take("a number")
        if not re.fullmatch(r"-?\d+", token):
            self.fail(f"'{token}' is not a whole number")
        return int(token)

    def point(self):
        if self.take("a point") != "(":
            self.fail("a point does not start with '('")
        point = (self.number(), self.number())
        if self.take("')'") != ")":
            self.fail("a point does not end with ')'")
        return point

    def rule_options(self):
        if self.peek() == "MASK":
            self.take()
            self.number()
        if self.peek() in ("SPACING", "DESIGNRULEWIDTH"):
            self.take()
            self.number()


def check_pin(text, where):
    """One entry of PINS, read to its end; returns the pin's name."""
    tokens = Tokens(text, where)
    if tokens.take() != "-":
        tokens.fail("a pin entry does not start with '-'")
    name = tokens.take("the pin's name")
    net = None
    shapes = 0
    places = 0
    while True:
        token = tokens.take("'+' or ';'")
        if token == ";":
            break
        if token != "+":
            tokens.fail(f"pin {name}: '{token}' where '+' or ';' was expected")
        keyword = tokens.take("a keyword")
        if keyword == "NET":
            net = tokens.take("the net's name")
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "DIRECTION":
            if tokens.take("a direction") not in DIRECTIONS:
                tokens.fail(f"pin {name}: unknown direction")
        elif keyword == "USE":
            if tokens.take("a use") not in USES:
                tokens.fail(f"pin {name}: unknown use")
        elif keyword == "LAYER":
            tokens.take("a layer")
            tokens.rule_options()
            tokens.point()
            tokens.point()
            shapes += 1
        elif keyword == "POLYGON":
            tokens.take("a layer")
            tokens.rule_options()
            corners = 0
            while tokens.peek() == "(":
                tokens.point()
                corners += 1
            if corners < 3:
                tokens.fail(f"pin {name}: a polygon of {corners} points")
            shapes += 1
        elif keyword == "VIA":
            tokens.take("a via")
            if tokens.peek() == "MASK":
                tokens.take()
                tokens.number()
            tokens.point()
            shapes += 1
        elif keyword in ("PLACED", "FIXED", "COVER"):
            tokens.point()
            if tokens.take("an orientation") not in ORIENTS:
                tokens.fail(f"pin {name}: unknown orientation")
            places += 1
        else:
            tokens.fail(f"pin {name}: '+ {keyword}' is not understood")
    if tokens.peek() is not None:
        tokens.fail(f"pin {name}: text after the closing ';'")
    if net is None:
        tokens.fail(f"pin {name} names no net")
    if shapes == 0 or places == 0:
        tokens.fail(f"pin {name} has {shapes} shapes and {places} placements")
    return name


def check_component(text, where):
    """One entry of COMPONENTS; returns whether it is placed FIXED."""
    tokens = Tokens(text, where)
    if tokens.take() != "-":
        tokens.fail("a component entry does not start with '-'")
    name = tokens.take("the component's name")
    tokens.take("the component's master")
    fixed = False
    while True:
        token = tokens.take("'+' or ';'")
        if token == ";":
            break
        if token != "+":
            tokens.fail(f"component {name}: '{token}' where '+' or ';' was expected")
        keyword = tokens.take("a keyword")
        if keyword == "SOURCE":
            if tokens.take("a source") not in SOURCES:
                tokens.fail(f"component {name}: unknown source")
        elif keyword == "WEIGHT":
            tokens.number()
        elif keyword in ("PLACED", "FIXED", "COVER"):
            tokens.point()
            if tokens.take("an orientation") not in ORIENTS:
                tokens.fail(f"component {name}: unknown orientation")
            fixed = keyword == "FIXED"
        elif keyword == "UNPLACED":
            pass
        else:
            tokens.fail(f"component {name}: '+ {keyword}' is not understood")
    if tokens.peek() is not None:
        tokens.fail(f"component {name}: text after the closing ';'")
    return fixed


def read_section(lines, path, number, keyword, declared):
    """Entries of a section from its first line, each as its lines and the
    number of its first; returns them and the number of the END line."""
    entries = []
    entry = []
    while number < len(lines):
        number += 1
        line = lines[number - 1]
        text = line.strip()
        if not entry:
            if text == f"END {keyword}":
                if len(entries) != declared:
                    raise DefError(f"{path}:{number}: {keyword} declares {declared} entries and holds {len(entries)}")
                return entries, number
            if not text.startswith("- "):
                raise DefError(f"{path}:{number}: cannot parse, not an entry of {keyword}: {text}")
            start = number
        entry.append(line)
        if text.endswith(";"):
            entries.append((entry, start))
            entry = []
    raise DefError(f"{path}: {keyword} section not closed by END {keyword}")


def entry_text(entry):
    return " ".join(line.strip() for line in entry)


def reduce_def(path):
    with open(path) as source:
        lines = source.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    kept = []
    seen = set()
    rows = 0
    fixed = None
    pins = None
    ended = False
    number = 0
    while number < len(lines):
        number += 1
        line = lines[number - 1]
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if ended:
            raise DefError(f"{path}:{number}: text after END DESIGN: {text}")
        keyword = text.split()[0]
        if keyword in HEADER or keyword == "DIEAREA":
            pattern = HEADER.get(keyword, DIEAREA)
            if not pattern.fullmatch(text):
                raise DefError(f"{path}:{number}: cannot parse: {text}")
            if keyword in seen:
                raise DefError(f"{path}:{number}: second {keyword} line")
            seen.add(keyword)
            kept.append(line)
        elif keyword == "ROW":
            if not ROW.fullmatch(text):
                raise DefError(f"{path}:{number}: cannot parse: {text}")
            rows += 1
            kept.append(line)
        elif keyword in ("COMPONENTS", "PINS"):
            match = re.fullmatch(rf"{keyword} (\d+) ;", text)
            if not match:
                raise DefError(f"{path}:{number}: cannot parse: {text}")
            if keyword in seen:
                raise DefError(f"{path}:{number}: second {keyword} section")
            seen.add(keyword)
            entries, end = read_section(lines, path, number, keyword, int(match.group(1)))
            if keyword == "PINS":
                names = set()
                for entry, start in entries:
                    name = check_pin(entry_text(entry), f"{path}:{start}")
                    if name in names:
                        raise DefError(f"{path}:{start}: pin {name} appears twice")
                    names.add(name)
                pins = len(entries)
                kept.extend(lines[number - 1:end])
            else:
                # Sign-off's frozen check refuses a start without cells, so
                # the fixed ones (the macros) stay with the outline.
                fixed = [entry for entry, start in entries if check_component(entry_text(entry), f"{path}:{start}")]
                kept.append(f"COMPONENTS {len(fixed)} ;")
                kept.extend(line for entry in fixed for line in entry)
                kept.append("END COMPONENTS")
            number = end
        elif keyword in DROPPED and text.endswith(";"):
            pass
        elif keyword in SECTIONS:
            if not re.fullmatch(rf"{keyword}(?: \d+ ;)?", text):
                raise DefError(f"{path}:{number}: cannot parse: {text}")
            start = number
            while number < len(lines) and lines[number].strip() != f"END {keyword}":
                number += 1
            if number == len(lines):
                raise DefError(f"{path}:{start}: {keyword} section not closed by END {keyword}")
            number += 1
        elif text == "END DESIGN":
            ended = True
        else:
            raise DefError(f"{path}:{number}: cannot parse: {text}")

    missing = [keyword for keyword in [*HEADER, "DIEAREA"] if keyword not in seen]
    if rows == 0:
        missing.append("ROW")
    if fixed is None:
        missing.append("COMPONENTS section")
    elif not fixed:
        missing.append("FIXED component")
    if pins is None:
        missing.append("PINS section")
    if not ended:
        missing.append("END DESIGN")
    if missing:
        raise DefError(f"{path}: no {', no '.join(missing)}")
    return kept, rows, len(fixed), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--checksum", required=True, help="the release's checksum file, '<sha256>  <name>'")
    parser.add_argument("--release", required=True, help="the release that the checksum names")
    parser.add_argument("full", help="the release's full DEF")
    parser.add_argument("out", help="the reduced DEF to write")
    args = parser.parse_args()

    try:
        expected, name = read_checksum(args.checksum)
        actual = sha256(args.full)
        if actual != expected:
            raise DefError(f"{args.full} has SHA-256 {actual}, not release {args.release}'s {expected} "
                           f"of {args.checksum}")
        kept, rows, fixed, pins = reduce_def(args.full)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"FAIL def_outline: {error}")
        return 1

    header = [
        "# Generated by scripts/def_outline.py (make outline-start); do not edit.",
        f"# Outline, rows, fixed cells and pins of release {args.release}'s routed DEF ({name}),",
        f"# SHA-256 {actual}.",
    ]
    part = args.out + ".part"
    with open(part, "w") as out:
        out.write("\n".join(header + kept + ["END DESIGN"]) + "\n")
    os.replace(part, args.out)
    print(f"def_outline: {args.out}: {rows} rows, {fixed} fixed cells, {pins} pins, from release {args.release}'s {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
