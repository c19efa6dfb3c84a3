#!/usr/bin/env python3
"""List every cell that the block's GDS references and fail on one without a layout."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# The kit ships no layout for its register file, so the chip must merge its own in its place
EMPTY_ALLOWED = {"fakeregfile_128x64"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="tre_engine")
    parser.add_argument("--report", help="also write the list here")
    args = parser.parse_args()

    path = Path(args.gds)
    if not path.is_file():
        sys.exit(f"gds_cells: {path} not found")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_cells: no cell {args.top} in {path}")

    # Instances of each cell under the top, counted through the hierarchy
    counts = {}
    for index in top.each_child_cell():
        counts[layout.cell(index).name] = 0
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    called = set()
    for index in top.called_cells():
        called.add(layout.cell(index).name)

    lines = [f"{'cell':<34} {'placed':>8} {'shapes':>10}  layout"]
    missing = []
    fill = []
    for name in sorted(called):
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        empty = cell.bbox().empty()
        state = "none" if empty else "yes"
        if empty and name in EMPTY_ALLOWED:
            fill.append(name)
            state = "none, to be merged by the chip"
        elif empty:
            missing.append(name)
        lines.append(f"{name:<34} {counts.get(name, 0):>8} {shapes:>10}  {state}")
    lines.append(f"{len(called)} cells referenced by {args.top}")
    for name in fill:
        lines.append(f"the chip must fill {name} ({counts.get(name, 0)} placed) with its own layout")
    if missing:
        lines.append(f"GDS CELLS FAIL: {len(missing)} cells without layout, such as {missing[0]}")
    else:
        lines.append("GDS CELLS PASS: every referenced cell has a layout" + (f" except {', '.join(fill)}" if fill else ""))

    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
