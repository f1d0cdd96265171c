#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys
import tempfile

DEFAULT_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}
NET_OPTIONS_SKIPPED = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"}
SHOWN_DIFFERENCES = 20


class DefError(Exception):
    pass


def def_from_database(database, work_dir):
    script = os.path.join(work_dir, "write_def.tcl")
    output = os.path.join(work_dir, os.path.basename(os.path.splitext(database)[0]) + ".def")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_def {{{output}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        raise DefError(f"openroad could not write a DEF of {database}:\n{result.stdout}{result.stderr}")
    return output


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).replace(";", " ").split()
            text = []
    if "".join(text).strip():
        raise DefError("statement without its closing semicolon")


def read_sections(path):
    units = None
    vias = {}
    nets = []
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("VIAS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "VIAS":
                    for statement in statements(body):
                        vias[statement[1]] = via_layers(statement)
                else:
                    nets = list(statements(body))
                    break
                section = None
                continue
            body.append(line)
    if units is None:
        raise DefError(f"{path} has no UNITS")
    if section != "SPECIALNETS" or not nets:
        raise DefError(f"{path} has no SPECIALNETS section")
    return units, vias, nets


def via_layers(statement):
    if "LAYERS" in statement:
        start = statement.index("LAYERS") + 1
        layers = tuple(statement[start:start + 3])
    else:
        layers = tuple(sorted({statement[index + 2] for index, word in enumerate(statement) if word == "RECT"}))
    if not layers:
        raise DefError(f"via {statement[1]} names no layer")
    return layers, " ".join(statement[2:])


def point(tokens, index, previous):
    if tokens[index] != "(":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 6])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"unreadable point '{' '.join(tokens[index:end + 1])}'")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else ""
    return (x, y, extension), end + 1


def segment_shapes(net, tokens, index, vias, shapes):
    layer = tokens[index]
    width = int(tokens[index + 1])
    index += 2
    kind = ""
    while index < len(tokens) and tokens[index] == "+":
        option = tokens[index + 1]
        if option == "SHAPE":
            kind = tokens[index + 2]
        elif option not in ("STYLE", "MASK"):
            return index
        index += 3
    current = None
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            following, index = point(tokens, index, current or (0, 0))
            if current is not None:
                ends = tuple(sorted([current, following]))
                shapes.append(("wire", net, layer, width, kind, ends))
            current = following
        elif word in ("+", "NEW"):
            return index
        elif word == "VIRTUAL":
            raise DefError(f"net {net}: virtual wiring is not compared")
        else:
            if word not in vias:
                raise DefError(f"net {net}: via {word} has no definition in the VIAS section")
            if current is None:
                raise DefError(f"net {net}: via {word} without a point")
            index += 1
            repeat = ""
            if index < len(tokens) and tokens[index] == "DO":
                repeat = " ".join(tokens[index:index + 7])
                index += 7
            layers, definition = vias[word]
            shapes.append(("via", net, layers, definition, kind, (current[:2], repeat)))
    return index


def net_shapes(statement, vias):
    if statement[0] != "-":
        raise DefError(f"unreadable special net '{' '.join(statement[:6])}'")
    net = statement[1]
    shapes = []
    index = 2
    while index < len(statement) and statement[index] != "+":
        index += 1
    while index < len(statement):
        word = statement[index]
        if word == "+" and statement[index + 1] in ROUTE_STARTS:
            index = segment_shapes(net, statement, index + 2, vias, shapes)
        elif word == "NEW":
            index = segment_shapes(net, statement, index + 1, vias, shapes)
        elif word == "+" and statement[index + 1] == "RECT":
            layer = statement[index + 2]
            first, after = point(statement, index + 3, (0, 0))
            second, after = point(statement, after, first)
            shapes.append(("rect", net, layer, 0, "", (first[:2], second[:2])))
            index = after
        elif word == "+" and statement[index + 1] == "POLYGON":
            layer = statement[index + 2]
            index += 3
            corners = []
            previous = (0, 0)
            while index < len(statement) and statement[index] == "(":
                previous, index = point(statement, index, previous)
                corners.append(previous[:2])
            shapes.append(("polygon", net, layer, 0, "", tuple(corners)))
        elif word == "+" and statement[index + 1] in NET_OPTIONS_SKIPPED:
            index += 2
            while index < len(statement) and statement[index] not in ("+", "NEW"):
                index += 1
        else:
            raise DefError(f"net {net}: unread wiring '{' '.join(statement[index:index + 6])}'")
    return shapes


def on_layers(shape, layers):
    if shape[0] == "via":
        return bool(set(shape[2]) & layers)
    return shape[2] in layers


def supply_shapes(path, layers):
    units, vias, nets = read_sections(path)
    shapes = collections.Counter()
    for statement in nets:
        for shape in net_shapes(statement, vias):
            if on_layers(shape, layers):
                shapes[shape] += 1
    return units, shapes


def layer_counts(shapes, layers):
    counts = {}
    for layer in layers:
        counts[layer] = sum(number for shape, number in shapes.items()
                            if (layer in shape[2] if shape[0] == "via" else shape[2] == layer))
    return counts


def describe(shape):
    kind, net, layer, size, style, where = shape
    if kind == "via":
        (x, y), repeat = where
        return f"via {net} {'/'.join(layer)} at ({x} {y}) {repeat}".rstrip()
    if kind == "wire":
        corners = " ".join(f"({x} {y}{' ' + extension if extension else ''})" for x, y, extension in where)
        return f"wire {net} {layer} width {size} {style} {corners}"
    corners = " ".join(f"({x} {y})" for x, y in where)
    return f"{kind} {net} {layer} {corners}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="revision A's final database or DEF")
    parser.add_argument("candidate", help="the database or DEF compared with it")
    parser.add_argument("--layers", nargs="+", default=DEFAULT_LAYERS)
    arguments = parser.parse_args()
    layers = set(arguments.layers)

    results = []
    with tempfile.TemporaryDirectory() as work_dir:
        for path in (arguments.reference, arguments.candidate):
            if not os.path.exists(path):
                raise DefError(f"no file {path}")
            if path.endswith(".odb"):
                path = def_from_database(path, work_dir)
            results.append(supply_shapes(path, layers))

    (reference_units, reference), (candidate_units, candidate) = results
    if reference_units != candidate_units:
        raise DefError(f"database units differ: {reference_units} and {candidate_units}")

    failed = False
    reference_counts = layer_counts(reference, arguments.layers)
    candidate_counts = layer_counts(candidate, arguments.layers)
    for layer in arguments.layers:
        print(f"{layer}: {reference_counts[layer]} supply shapes and vias in the reference, "
              f"{candidate_counts[layer]} in the candidate")
        if reference_counts[layer] == 0:
            print(f"FAIL: the reference has no supply shape on {layer}")
            failed = True

    missing = reference - candidate
    added = candidate - reference
    for title, difference in (("only in the reference", missing), ("only in the candidate", added)):
        total = sum(difference.values())
        if total:
            failed = True
            print(f"FAIL: {total} supply shapes {title}")
            for shape in sorted(difference, key=describe)[:SHOWN_DIFFERENCES]:
                print(f"  {describe(shape)}")

    print(f"check_supply_shapes: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        print("check_supply_shapes: FAIL")
        sys.exit(1)
