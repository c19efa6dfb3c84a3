#!/usr/bin/env python3
"""DEF steps of the spare ECO's detailed route.

rects:  list the RECT patches of every net that the ECO did not touch, for the scratch session that
        holds those nets as special wiring (odb's wire path iterator does not return patches).
splice: put the touched nets' wiring from the scratch session's DEF into the patched DEF, with any
        via definition that the router added, and nothing else from the scratch DEF.
Every line that is not understood stops the step with a non-zero exit.
"""
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco_spare_splice: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A DEF name without its escapes, as the database prints it."""
    return name.replace("\\", "")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, keyword):
    """Start and end line indices of a DEF section, and its declared count."""
    start = end = None
    count = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [keyword] and len(words) >= 2:
            start, count = index, int(words[1])
        elif start is not None and words[:2] == ["END", keyword]:
            end = index
            break
    if start is None or end is None:
        fail(f"no {keyword} section")
    return start, end, count


def entries(lines, start, end):
    """Entries of a section from '- NAME' to the line that ends in ';', as (name, first, last)."""
    found = []
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed line {index + 1}: {lines[index]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"entry {words[1]} at line {first + 1} does not end")
        found.append((words[1], first, index))
        index += 1
    return found


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
                "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "MUSTJOIN"}


def patches(name, text, line):
    """RECT patches of one net entry as (layer, x1, y1, x2, y2) in DBU."""
    found = []
    words = tokens(text)
    layer = None
    point = None
    routing = False
    index = 0

    def group(at):
        if words[at] != "(":
            fail(f"net {name} near line {line}: expected '(' at '{words[at]}'")
        close = words.index(")", at)
        return words[at + 1:close], close + 1

    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword in ROUTE_START:
                routing = True
                layer = words[index + 2]
                point = None
                index += 3
                continue
            if keyword not in NET_KEYWORDS:
                fail(f"net {name} near line {line}: unknown statement + {keyword}")
            routing = False
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer = words[index + 1]
            point = None
            index += 2
        elif word == "(":
            values, index = group(index)
            if len(values) not in (2, 3):
                fail(f"net {name} near line {line}: a point of {len(values)} values")
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            point = (x, y)
        elif word == "RECT":
            values, index = group(index + 1)
            if len(values) != 4 or point is None or layer is None:
                fail(f"net {name} near line {line}: a RECT without a point or of {len(values)} values")
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            found.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
        elif word == "VIRTUAL":
            values, index = group(index + 1)
            point = (int(values[0]), int(values[1]))
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == ";":
            index += 1
        else:
            # a via name or TAPER, at the last point
            index += 1
    return found


def read_touched(path):
    with open(path) as handle:
        names = [plain(line.strip()) for line in handle if line.strip()]
    if not names:
        fail(f"{path} names no net")
    return set(names)


def command_rects(args):
    lines = read_lines(args.patched)
    touched = read_touched(args.touched)
    start, end, count = section(lines, "NETS")
    nets = entries(lines, start, end)
    if len(nets) != count:
        fail(f"NETS declares {count} nets and holds {len(nets)}")
    total = 0
    seen = set()
    with open(args.out, "w") as out:
        for name, first, last in nets:
            seen.add(plain(name))
            if plain(name) in touched:
                continue
            for layer, x1, y1, x2, y2 in patches(name, " ".join(lines[first:last + 1]), first + 1):
                out.write(f"{{{name}}} {layer} {x1} {y1} {x2} {y2}\n")
                total += 1
    missing = touched - seen
    if missing:
        fail(f"touched nets not in the patched DEF: {', '.join(sorted(missing))}")
    print(f"eco_spare_splice: {total} patches of {len(nets) - len(touched)} untouched nets")


def connections(lines, first, last):
    text = " ".join(lines[first:last + 1])
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def command_splice(args):
    patched = read_lines(args.patched)
    scratch = read_lines(args.scratch)
    touched = read_touched(args.touched)

    start, end, count = section(scratch, "NETS")
    # The scratch DEF lists the held nets too, without wiring, since their wires are special there
    routed = {}
    for name, first, last in entries(scratch, start, end):
        if plain(name) in touched:
            routed[plain(name)] = (first, last)
        elif re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", " ".join(scratch[first:last + 1])):
            fail(f"the scratch session routed net {name}, which the ECO did not touch")
    if set(routed) != touched:
        fail(f"touched nets missing from the scratch DEF: {sorted(touched - set(routed))[:5]}")

    start, end, count = section(patched, "NETS")
    nets = entries(patched, start, end)
    replace = {}
    for name, first, last in nets:
        if plain(name) not in touched:
            continue
        new_first, new_last = routed[plain(name)]
        if connections(patched, first, last) != connections(scratch, new_first, new_last):
            fail(f"net {name} connects other pins in the scratch DEF")
        replace[first] = (last, scratch[new_first:new_last + 1])
    if len(replace) != len(touched):
        fail(f"{len(touched) - len(replace)} touched nets not found in the patched DEF")

    # Via definitions that the router made in the scratch session
    via_start, via_end, via_count = section(patched, "VIAS")
    known = {plain(name) for name, _, _ in entries(patched, via_start, via_end)}
    added = []
    scratch_start, scratch_end, _ = section(scratch, "VIAS")
    for name, first, last in entries(scratch, scratch_start, scratch_end):
        if plain(name) not in known:
            added.extend(scratch[first:last + 1])
            known.add(plain(name))
    added_count = sum(1 for line in added if line.split()[:1] == ["-"])

    result = []
    index = 0
    while index < len(patched):
        line = patched[index]
        if index == via_start:
            result.append(f"VIAS {via_count + added_count} ;")
        elif index == via_end:
            result.extend(added)
            result.append(line)
        elif index in replace:
            last, text = replace[index]
            result.extend(text)
            index = last
        else:
            result.append(line)
        index += 1
    with open(args.out, "w") as out:
        out.write("\n".join(result))
    print(f"eco_spare_splice: {len(replace)} touched nets spliced, {added_count} via definitions added")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    rects = commands.add_parser("rects")
    rects.add_argument("--patched", required=True)
    rects.add_argument("--touched", required=True)
    rects.add_argument("--out", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--scratch", required=True)
    splice.add_argument("--touched", required=True)
    splice.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    {"rects": command_rects, "splice": command_splice}[args.command](args)


if __name__ == "__main__":
    main()
