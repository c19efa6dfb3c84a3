#!/usr/bin/env python3
"""Split an ECO's touched nets into the south and north halves of the die for two scratch routes.

Each net goes to the half that holds the centre of its guides' bounding box. Writes, in the ECO's
folder, part_south/ and part_north/ with the touched list and guides of their nets.
"""
import argparse
import sys
from pathlib import Path


def fail(message):
    print(f"eco_route_parts: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_guides(path):
    guides = {}
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
            guides[name] = []
        elif words in (["("], [")"]):
            continue
        elif len(words) == 5 and name is not None:
            guides[name].append(line)
        else:
            fail(f"unparsed line {number} of {path}: {line}")
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--split-y", type=int, required=True, help="border between the halves, DBU")
    args = parser.parse_args()
    folder = Path(args.folder)
    touched = [line.strip() for line in (folder / "eco_spare_touched.txt").read_text().splitlines() if line.strip()]
    guides = read_guides(folder / "eco_spare_touched.guide")
    if not touched:
        fail("no touched nets")

    parts = {"south": [], "north": []}
    for name in touched:
        boxes = [list(map(int, line.split()[:4])) for line in guides.get(name.replace("\\", ""), guides.get(name, []))]
        if not boxes:
            # a net without guides has no wire to route; it stays with the south part's list
            parts["south"].append(name)
            continue
        centre = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        parts["south" if centre < args.split_y else "north"].append(name)

    for part, names in parts.items():
        out = folder / f"part_{part}"
        out.mkdir(exist_ok=True)
        (out / "eco_spare_touched.txt").write_text("\n".join(names) + "\n")
        with open(out / "eco_spare_touched.guide", "w") as handle:
            for name in names:
                key = name if name in guides else name.replace("\\", "")
                if not guides.get(key):
                    continue
                handle.write(f"{key}\n(\n" + "\n".join(guides[key]) + "\n)\n")
        print(f"eco_route_parts: {part}: {len(names)} nets")
    if not parts["south"] or not parts["north"]:
        fail("one half has no nets; route in one part instead")


if __name__ == "__main__":
    main()
