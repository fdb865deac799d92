#!/usr/bin/env python3
"""ECO cell and net count"""

import argparse
import hashlib
import re
import sys
import time

# Fillers are laid anew after every change and count as no cell
IGNORED = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    """Cells as {name: (master, status, x, y, orientation)} and a hash of each net's wiring"""
    cells = {}
    wiring = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None or not stripped:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", text)
                if not match:
                    raise ValueError(f"{path}: cannot read component {text[:80]!r}")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                if place:
                    status, x, y, orientation = place.groups()
                    cells[name] = (master, status, int(x), int(y), orientation)
                else:
                    cells[name] = (master, "UNPLACED", None, None, None)
            else:
                match = re.match(r"-\s+(\S+)(.*);", text)
                if not match:
                    raise ValueError(f"{path}: cannot read net {text[:80]!r}")
                name, rest = match.groups()
                routed = rest.find("+ ROUTED")
                wires = rest[routed:] if routed >= 0 else ""
                wiring[name] = hashlib.sha1(wires.encode()).hexdigest()
    if not cells:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not wiring:
        raise ValueError(f"{path}: no NETS section")
    return cells, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout before the change")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--limit", type=int, required=True, help="most cells that may be added or moved")
    parser.add_argument("--table", help="file for the figures")
    args = parser.parse_args()

    began = time.time()
    try:
        start_cells, start_wiring = read_def(args.start)
        print(f"eco_cells: {args.start}: {len(start_cells)} cells, {len(start_wiring)} nets", flush=True)
        final_cells, final_wiring = read_def(args.final)
        print(f"eco_cells: {args.final}: {len(final_cells)} cells, {len(final_wiring)} nets", flush=True)
    except (OSError, ValueError) as problem:
        print(f"eco_cells: FAIL, {problem}")
        return 1

    start_names = {name for name, cell in start_cells.items() if not IGNORED.match(cell[0])}
    final_names = {name for name, cell in final_cells.items() if not IGNORED.match(cell[0])}
    added = sorted(final_names - start_names)
    removed = sorted(start_names - final_names)
    kept = start_names & final_names
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][2:] != final_cells[name][2:])
    rerouted = sorted(name for name in start_wiring.keys() & final_wiring.keys()
                      if start_wiring[name] != final_wiring[name])
    new_nets = sorted(final_wiring.keys() - start_wiring.keys())
    gone_nets = sorted(start_wiring.keys() - final_wiring.keys())

    figures = [
        ("cells_added", len(added)),
        ("cells_removed", len(removed)),
        ("cells_resized", len(resized)),
        ("cells_moved", len(moved)),
        ("nets_rerouted", len(rerouted)),
        ("nets_added", len(new_nets)),
        ("nets_removed", len(gone_nets)),
    ]
    lines = [f"{name} {value}" for name, value in figures]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines += [f"{label} {name} {final_cells.get(name, start_cells.get(name))[0]}" for name in names]
    if args.table:
        with open(args.table, "w") as table:
            table.write("\n".join(lines) + "\n")
    for name, value in figures:
        print(f"eco_cells: {name} {value}")

    changed = len(added) + len(moved)
    print(f"eco_cells: {changed} cells added or moved, limit {args.limit}, in {time.time() - began:.0f} s")
    if changed > args.limit:
        print(f"eco_cells: FAIL, {changed} cells added or moved, over the limit of {args.limit}")
        return 1
    print("eco_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
