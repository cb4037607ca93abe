#!/usr/bin/env python3
"""Compares the wiring and placement of two DEF files of the block, such as
the routed database before and after a repair, and lists every net whose
pins or wires differ and every cell that was added, removed, moved or
resized. Fillers are left out, since fill is placed again after each repair.

Usage: scripts/eco_compare.py BEFORE.def AFTER.def [--nets FILE]
[--cells FILE]. FILE lists one name a line of the nets (or cells) that may
change. Without --nets no net may differ; without --cells cell changes are
listed only. The exit status is 0 when nothing else differs, 1 when it does
and 2 when a file cannot be read or parsed. --self-test runs the comparison
on small DEF files of its own and checks each verdict.
"""
import argparse
import contextlib
import hashlib
import io
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")
SECTION_START = re.compile(r"(COMPONENTS|SPECIALNETS|NETS)\s+(\d+)\s*;")
SECTION_END = re.compile(r"END\s+(COMPONENTS|SPECIALNETS|NETS)\b")
TOKEN = re.compile(r'"[^"]*"|\S+')
INTEGER = re.compile(r"-?\d+")
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PROPERTY": 2,
               "FIXEDBUMP": 0, "VOLTAGE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
ROUTE_OPTIONS = {"SHAPE", "MASK", "STYLE"}
FILLER = re.compile(r"FILLER")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def statements(path):
    """Yields (section, tokens, line) for each statement of the three sections,
    and checks each section's count."""
    section = None
    count = 0
    expected = 0
    tokens = []
    start = 0
    seen = set()
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        raise ParseError(f"{path} cannot be read ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                opened = SECTION_START.match(text)
                if opened:
                    section = opened.group(1)
                    expected = int(opened.group(2))
                    count = 0
                    seen.add(section)
                continue
            if SECTION_END.match(text):
                if SECTION_END.match(text).group(1) != section or tokens:
                    raise ParseError(f"{path}:{number}: section {section} ends inside a statement")
                if count != expected:
                    raise ParseError(f"{path}: {section} declares {expected} entries, {count} found")
                section = None
                continue
            for token in TOKEN.findall(text):
                if not tokens:
                    if token != "-":
                        raise ParseError(f"{path}:{number}: '{token}' where a statement should start")
                    start = number
                if token == ";":
                    yield section, tokens, start
                    count += 1
                    tokens = []
                elif token.endswith(";") and not token.startswith('"'):
                    raise ParseError(f"{path}:{number}: '{token}' has no space before ';'")
                else:
                    tokens.append(token)
    if section is not None:
        raise ParseError(f"{path}: ends inside {section}")
    missing = [name for name in SECTIONS if name not in seen]
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)} section")


def point(tokens, index, previous, where):
    """Reads '( x y [ext] )' at index, with '*' repeating the previous value."""
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[index + 1:end]
    if end == len(tokens) or len(values) not in (2, 3):
        raise ParseError(f"{where}: malformed point {' '.join(tokens[index:end + 1])}")
    coordinates = []
    for axis, value in enumerate(values):
        if value == "*" and axis < 2 and previous is not None:
            coordinates.append(previous[axis])
        elif INTEGER.fullmatch(value):
            coordinates.append(int(value))
        else:
            raise ParseError(f"{where}: bad coordinate '{value}'")
    return coordinates, end + 1


def route_paths(tokens, where, special):
    """Splits wiring into paths and writes each path as one canonical string."""
    paths = []
    status = None
    index = 0
    current = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_STATUS or token == "NEW":
            if token != "NEW":
                status = token
            elif status is None:
                raise ParseError(f"{where}: NEW before any wiring")
            if index + 1 >= len(tokens):
                raise ParseError(f"{where}: path without a layer")
            current = [status, tokens[index + 1]]
            paths.append(current)
            previous = None
            index += 2
            if special and index < len(tokens) and INTEGER.fullmatch(tokens[index]):
                current.append(tokens[index])
                index += 1
            continue
        if current is None:
            raise ParseError(f"{where}: '{token}' outside any path")
        if token == "(":
            previous, index = point(tokens, index, previous, where)
            current.append("(" + " ".join(map(str, previous)) + ")")
        elif token == "RECT":
            if index + 1 >= len(tokens) or tokens[index + 1] != "(":
                raise ParseError(f"{where}: RECT without a box")
            box, index = rect(tokens, index + 1, where)
            current.append("RECT(" + " ".join(map(str, box)) + ")")
        elif token == "+" and special and index + 1 < len(tokens) and tokens[index + 1] in ROUTE_OPTIONS:
            current.extend(tokens[index + 1:index + 3])
            index += 3
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            current.extend(tokens[index:index + 2])
            index += 2
        elif token == "VIRTUAL":
            raise ParseError(f"{where}: VIRTUAL is not handled")
        elif token == "+" or token == ")":
            raise ParseError(f"{where}: unexpected '{token}' in wiring")
        else:
            current.append(token)
            index += 1
    return paths


def rect(tokens, index, where):
    if index + 5 >= len(tokens) or tokens[index + 5] != ")":
        raise ParseError(f"{where}: malformed RECT")
    values = tokens[index + 1:index + 5]
    if not all(INTEGER.fullmatch(value) for value in values):
        raise ParseError(f"{where}: malformed RECT")
    return [int(value) for value in values], index + 6


def parse_net(tokens, where, special):
    name = tokens[1] if len(tokens) > 1 else None
    if name is None:
        raise ParseError(f"{where}: net without a name")
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = index + 1
        while end < len(tokens) and tokens[end] not in ("(", ")"):
            end += 1
        if end == len(tokens) or tokens[end] != ")" or end - index < 3:
            raise ParseError(f"{where}: malformed connection in {name}")
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    attributes = []
    wiring = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise ParseError(f"{where}: unexpected '{tokens[index]}' in {name}")
        keyword = tokens[index + 1]
        if keyword in WIRE_STATUS or (special and keyword in SPECIAL_SHAPES):
            end = index + 1
            while end < len(tokens):
                if tokens[end] == "+" and end + 1 < len(tokens) and tokens[end + 1] in NET_OPTIONS:
                    break
                end += 1
            wiring.extend(tokens[index + 1:end])
            index = end
        elif keyword in NET_OPTIONS:
            width = NET_OPTIONS[keyword]
            attributes.append(" ".join(tokens[index + 1:index + 2 + width]))
            index += 2 + width
        else:
            raise ParseError(f"{where}: unknown net option '{keyword}' in {name}")
    if special:
        paths = special_paths(wiring, f"{where} ({name})")
    else:
        paths = route_paths(wiring, f"{where} ({name})", False)
    digest = hashlib.sha1("\n".join(sorted(" ".join(path) for path in paths)).encode()).hexdigest()
    return plain(name), (Counter(pins), tuple(sorted(attributes)), digest, len(paths))


def special_paths(tokens, where):
    """Special wiring: paths as for nets, and the RECT, POLYGON and VIA shapes."""
    paths = []
    index = 0
    while index < len(tokens):
        if tokens[index] in SPECIAL_SHAPES:
            end = index + 1
            while end < len(tokens) and tokens[end] not in WIRE_STATUS and tokens[end] not in SPECIAL_SHAPES:
                end += 1
            paths.append(["SHAPE"] + tokens[index:end])
            index = end
            continue
        end = index + 1
        while end < len(tokens) and tokens[end] not in SPECIAL_SHAPES:
            end += 1
        paths.extend(route_paths(tokens[index:end], where, True))
        index = end
    return paths


def parse_component(tokens, where):
    if len(tokens) < 3:
        raise ParseError(f"{where}: malformed component")
    name, master = tokens[1], tokens[2]
    placement = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise ParseError(f"{where}: unexpected '{tokens[index]}' in component {name}")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            coordinates, end = point(tokens, index + 2, None, where)
            if end >= len(tokens):
                raise ParseError(f"{where}: no orientation for {name}")
            placement = (keyword, tuple(coordinates), tokens[end])
            index = end + 1
        elif keyword == "UNPLACED":
            placement = ("UNPLACED",)
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            index = end
        else:
            raise ParseError(f"{where}: unknown component option '{keyword}' in {name}")
    return plain(name), (master, placement)


def read_def(path):
    nets = {}
    special = {}
    cells = {}
    for section, tokens, line in statements(path):
        where = f"{path}:{line}"
        if section == "COMPONENTS":
            name, record = parse_component(tokens, where)
            if not FILLER.match(record[0]):
                cells[name] = record
        else:
            name, record = parse_net(tokens, where, section == "SPECIALNETS")
            (special if section == "SPECIALNETS" else nets)[name] = record
    return nets, special, cells


def compare_nets(before, after):
    changes = {}
    for name in before.keys() | after.keys():
        if name not in after:
            changes[name] = "removed"
        elif name not in before:
            changes[name] = "added"
        else:
            kinds = [kind for kind, index in (("pins", 0), ("options", 1), ("wires", 2))
                     if before[name][index] != after[name][index]]
            if kinds:
                changes[name] = ", ".join(kinds)
    return changes


def compare_cells(before, after):
    changes = {}
    for name in before.keys() | after.keys():
        if name not in after:
            changes[name] = "removed"
        elif name not in before:
            changes[name] = f"added as {after[name][0]}"
        elif before[name][0] != after[name][0]:
            changes[name] = f"resized {before[name][0]} -> {after[name][0]}"
        elif before[name][1] != after[name][1]:
            changes[name] = "moved"
    return changes


def read_names(path):
    try:
        with open(path, encoding="ascii") as handle:
            return {plain(line.strip()) for line in handle if line.strip()}
    except OSError as error:
        raise ParseError(f"{path} cannot be read ({error.strerror})")


def compare(options):
    try:
        allowed_nets = read_names(options.nets) if options.nets else set()
        allowed_cells = read_names(options.cells) if options.cells else None
        before = read_def(options.before)
        after = read_def(options.after)
    except ParseError as error:
        print(f"ERROR {error}")
        return 2

    unexpected = 0
    print(f"nets: {len(before[0])} before, {len(after[0])} after; "
          f"cells without fillers: {len(before[2])} before, {len(after[2])} after")
    for label, changes, allowed in (
            ("special net", compare_nets(before[1], after[1]), set()),
            ("net", compare_nets(before[0], after[0]), allowed_nets),
            ("cell", compare_cells(before[2], after[2]), allowed_cells)):
        listed = sum(1 for name in changes if allowed is None or name in allowed)
        print(f"{label}s changed: {len(changes)} ({listed} listed)")
        for name in sorted(changes):
            verdict = "ok  " if allowed is None or name in allowed else "FAIL"
            if verdict == "FAIL":
                unexpected += 1
            print(f"  {verdict} {label} {name}: {changes[name]}")
    untouched = sorted(name for name in allowed_nets if name not in before[0] and name not in after[0])
    for name in untouched:
        print(f"  note: listed net {name} is in neither file")
    print(f"{'PASS' if unexpected == 0 else 'FAIL'} eco_compare: {unexpected} unexpected changes")
    return 0 if unexpected == 0 else 1


BEFORE = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 3000 * ) ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 50 ) ( 1100 * )
      NEW M1 ( 100 50 ) VIA12
      NEW M2 ( 1100 50 ) RECT ( -23 -9 0 9 ) ;
    - b ( u2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

CASES = (
    # name, after, nets allowed, cells allowed, expected exit status
    ("identical", BEFORE, None, None, 0),
    ("paths reordered", BEFORE.replace(
        "+ ROUTED M2 ( 100 50 ) ( 1100 * )\n      NEW M1 ( 100 50 ) VIA12",
        "+ ROUTED M1 ( 100 50 ) VIA12\n      NEW M2 ( 100 50 ) ( 1100 * )"), None, None, 0),
    ("fill moved", BEFORE.replace("( 2000 0 )", "( 2500 0 )"), None, None, 0),
    ("buffer listed", BEFORE.replace("NETS 2 ;", "NETS 3 ;").replace(
        "( u2 A ) + USE SIGNAL\n      + ROUTED M2 ( 100 50 ) ( 1100 * )",
        "( u3 A ) + USE SIGNAL\n      + ROUTED M2 ( 100 50 ) ( 600 * )").replace(
        "    - b (", "    - c ( u3 Y ) ( u2 A ) + USE SIGNAL ;\n    - b (").replace(
        "COMPONENTS 3 ;", "COMPONENTS 4 ;\n    - u3 BUFx2_ASAP7_75t_R + PLACED ( 500 0 ) N ;"),
     "a\nc\n", "u3\n", 0),
    ("buffer not listed", None, None, None, 1),
    ("wire moved", BEFORE.replace("( 1100 * )", "( 1200 * )"), "b\n", None, 1),
    ("cell moved", BEFORE.replace("( 1000 0 )", "( 1200 0 )"), None, "u3\n", 1),
    ("count wrong", BEFORE.replace("NETS 2 ;", "NETS 3 ;"), None, None, 2),
    ("truncated", BEFORE[:BEFORE.index("    - b (")], None, None, 2),
    ("bad point", BEFORE.replace("( 1100 * )", "( 1100 )"), None, None, 2),
)


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "before.def").write_text(BEFORE)
        previous = None
        for name, after, nets, cells, expected in CASES:
            after = previous if after is None else after
            previous = after
            (folder / "after.def").write_text(after)
            options = argparse.Namespace(before=str(folder / "before.def"), after=str(folder / "after.def"),
                                         nets=None, cells=None)
            for key, text in (("nets", nets), ("cells", cells)):
                if text is not None:
                    (folder / key).write_text(text)
                    setattr(options, key, str(folder / key))
            with contextlib.redirect_stdout(io.StringIO()) as output:
                status = compare(options)
            verdict = "PASS" if status == expected else "FAIL"
            failures += status != expected
            last = output.getvalue().strip().splitlines()[-1]
            print(f"{verdict}  {name:<18} exit {status}, expected {expected}: {last}")
    print(f"{'PASS' if failures == 0 else 'FAIL'} self-test: {failures} of {len(CASES)} cases wrong")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", nargs="?")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--nets", help="nets that may differ, one a line")
    parser.add_argument("--cells", help="cells that may change, one a line")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if options.before is None or options.after is None:
        parser.error("BEFORE and AFTER are needed")
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
