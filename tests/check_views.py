#!/usr/bin/env python3
"""Compares the Liberty views of one revision at the slow, typical and fast corners.

Each view must be its own corner's: the same pins and arcs in all three, and every delay of the block (clock-tree
insertion at the clock ports, clock-to-output at the outputs) longer at the slow corner than at the typical one, and
longer at the typical than at the fast one. A view written with several corners loaded in one session gets the slow
corner's delays at the fast corner, which would hide hold misses at the chip's level; this check fails on it.

Usage: check_views.py SLOW.lib TYP.lib FAST.lib
"""
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)
DELAY_TABLES = ("cell_rise", "cell_fall")
CORNERS = ("slow", "typ", "fast")


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
            return result
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        result.append(string if string is not None else punctuation if punctuation is not None else word)


def parse(text):
    """Returns the top group as (name, arguments, attributes, subgroups)."""
    items = tokens(text)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(items) or items[index] != value:
            found = items[index] if index < len(items) else "the end"
            raise ParseError(f"expected {value!r}, found {found!r} at token {index}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while items[index] != ")":
            if items[index] != ",":
                values.append(items[index].strip('"'))
            index += 1
        index += 1
        return values

    def group(name):
        nonlocal index
        group_arguments = arguments()
        expect("{")
        attributes = {}
        subgroups = []
        while items[index] != "}":
            key = items[index]
            index += 1
            if items[index] == ":":
                index += 1
                value = items[index].strip('"')
                index += 1
                # the writer leaves the semicolon off some simple attributes, as Liberty allows at a line's end
                if items[index] == ";":
                    index += 1
                attributes[key] = value
            elif items[index] == "(":
                start = index
                values = arguments()
                if index < len(items) and items[index] == "{":
                    index = start
                    subgroups.append(group(key))
                else:
                    if index < len(items) and items[index] == ";":
                        index += 1
                    attributes.setdefault(key, []).append(values)
            else:
                raise ParseError(f"unexpected {items[index]!r} after {key!r} at token {index}")
        index += 1
        return (name, group_arguments, attributes, subgroups)

    if not items:
        raise ParseError("empty file")
    name = items[index]
    index += 1
    top = group(name)
    if index != len(items):
        raise ParseError(f"text after the library group at token {index}")
    return top


def numbers(values):
    result = []
    for entry in values:
        for field in entry:
            for number in field.split(","):
                result.append(float(number))
    return result


def arcs(library):
    """Returns {(pin, related pin, timing type, sense, table): [values]} of the view's only cell."""
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells, expected the block alone")
    result = {}
    pins = [group for group in cells[0][3] if group[0] == "pin"]
    for bus in cells[0][3]:
        if bus[0] == "bus":
            pins += [group for group in bus[3] if group[0] == "pin"]
    for pin in pins:
        pin_name = pin[1][0]
        count = {}
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            attributes = timing[2]
            key = (pin_name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""))
            count[key] = count.get(key, 0) + 1
            for table in timing[3]:
                values = table[2].get("values")
                if values is None:
                    raise ParseError(f"{pin_name}: table {table[0]} without values")
                result[key + (count[key], table[0])] = numbers(values)
    return result


def check(paths):
    libraries = {}
    for corner, path in zip(CORNERS, paths):
        with open(path) as handle:
            libraries[corner] = parse(handle.read())
    views = {corner: arcs(library) for corner, library in libraries.items()}
    failures = []
    for corner, library in libraries.items():
        if library[0] != "library" or library[1] != [f"vendace_{corner}"]:
            failures.append(f"{paths[CORNERS.index(corner)]}: library {library[1]}, expected vendace_{corner}")
    keys = set(views["slow"])
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            failures.append(f"the {corner} view's arcs differ from the slow view's: "
                            f"{sorted(set(views[corner]) ^ keys)[:4]}")
    delay_keys = [key for key in sorted(keys) if key[-1] in DELAY_TABLES and all(key in views[c] for c in CORNERS)]
    if not delay_keys:
        failures.append("no delay table in the views")
    compared = 0
    for key in delay_keys:
        slow, typ, fast = (views[corner][key] for corner in CORNERS)
        if not len(slow) == len(typ) == len(fast):
            failures.append(f"{key}: tables of {len(slow)}, {len(typ)} and {len(fast)} values")
            continue
        for index, (s, t, f) in enumerate(zip(slow, typ, fast)):
            compared += 1
            if not s > t > f:
                failures.append(f"pin {key[0]} ({key[2]}, {key[-1]}) value {index}: slow {s}, typical {t}, fast {f}")
    pins = sorted({key[0] for key in delay_keys})
    print(f"check_views: {len(keys)} tables in each view; {compared} delays in {len(delay_keys)} tables of "
          f"{len(pins)} pins compared across slow, typical and fast")
    return failures


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        failures = check(sys.argv[1:])
    except (OSError, ParseError, ValueError) as error:
        print(f"check_views: FAIL: {error}")
        return 1
    except IndexError:
        print("check_views: FAIL: a view ends inside a group")
        return 1
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    print(f"check_views: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
