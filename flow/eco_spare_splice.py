#!/usr/bin/env python3
"""DEF step of the spare ECO's detailed route.

splice: put the touched nets' wiring from the scratch session's DEF into the patched DEF, with any
        via definition that the router added, and the wiring of each held net (--held) that the
        router changed; nothing else from the scratch DEF.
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


def read_touched(path):
    with open(path) as handle:
        names = [plain(line.strip()) for line in handle if line.strip()]
    if not names:
        fail(f"{path} names no net")
    return set(names)


def connections(lines, first, last):
    text = " ".join(lines[first:last + 1])
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def command_splice(args):
    patched = read_lines(args.patched)
    scratch = read_lines(args.scratch)
    touched = read_touched(args.touched)
    held = read_touched(args.held) if args.held else set()
    if touched & held:
        fail(f"nets both touched and held: {sorted(touched & held)[:5]}")

    start, end, count = section(scratch, "NETS")
    # The scratch DEF lists the nets that it left out too, as special nets without wiring; the held
    # nets keep their wiring there, which the router may have changed
    routed = {}
    kept = {}
    for name, first, last in entries(scratch, start, end):
        if plain(name) in touched:
            routed[plain(name)] = (first, last)
        elif plain(name) in held:
            kept[plain(name)] = (first, last)
        elif re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", " ".join(scratch[first:last + 1])):
            fail(f"the scratch session routed net {name}, which the ECO did not touch")
    if set(routed) != touched:
        fail(f"touched nets missing from the scratch DEF: {sorted(touched - set(routed))[:5]}")
    if set(kept) != held:
        fail(f"held nets missing from the scratch DEF: {sorted(held - set(kept))[:5]}")

    start, end, count = section(patched, "NETS")
    nets = entries(patched, start, end)
    replace = {}
    changed = []
    for name, first, last in nets:
        if plain(name) in touched:
            new_first, new_last = routed[plain(name)]
        elif plain(name) in held:
            new_first, new_last = kept[plain(name)]
            if [line.strip() for line in patched[first:last + 1]] == \
                    [line.strip() for line in scratch[new_first:new_last + 1]]:
                continue
            if not re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", " ".join(scratch[new_first:new_last + 1])):
                fail(f"held net {name} has no wiring in the scratch DEF")
            changed.append(plain(name))
        else:
            continue
        if connections(patched, first, last) != connections(scratch, new_first, new_last):
            fail(f"net {name} connects other pins in the scratch DEF")
        replace[first] = (last, scratch[new_first:new_last + 1])
    if len(replace) != len(touched) + len(changed):
        fail(f"{len(touched) + len(changed) - len(replace)} touched nets not found in the patched DEF")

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
    if args.rerouted:
        with open(args.rerouted, "w") as out:
            out.write("\n".join(sorted(touched | set(changed))) + "\n")
    print(f"eco_spare_splice: {len(replace) - len(changed)} touched nets spliced, {len(changed)} held nets changed "
          f"by the router spliced{': ' + ', '.join(sorted(changed)) if changed else ''}, "
          f"{added_count} via definitions added")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--scratch", required=True)
    splice.add_argument("--touched", required=True)
    splice.add_argument("--held", help="nets held with their wiring in the scratch session, taken if it changed them")
    splice.add_argument("--rerouted", help="file for the names of the touched nets and of the held nets changed")
    splice.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    {"splice": command_splice}[args.command](args)


if __name__ == "__main__":
    main()
