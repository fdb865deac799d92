#!/usr/bin/env python3
"""Cell types barred from synthesis when it maps onto spare cells"""

import argparse
import gzip
import re
import sys


def cell_names(path):
    opener = gzip.open if path.endswith(".gz") else open
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    with opener(path, "rt") as source:
        for line in source:
            match = pattern.match(line)
            if match:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keep", required=True, help="cell types that synthesis may use, separated by commas")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    names = set()
    for path in args.liberty:
        names.update(cell_names(path))
    missing = sorted(set(args.keep.split(",")) - names)
    if missing:
        sys.exit(f"spare_types: not in the libraries: {' '.join(missing)}")
    print(" ".join(sorted(names - set(args.keep.split(",")))))


if __name__ == "__main__":
    main()
