#!/usr/bin/env python3
"""Partition scan inputs back on the top's ports"""

import argparse
import re
import sys


def rejoin(text, instances, per_partition):
    """Tie scan_in of partition p to the top's scan_in[per*p + per-1 : per*p], as in the RTL"""
    for index, instance in enumerate(instances):
        start = re.search(rf"\bnnp_partition\s+\\?{re.escape(instance)}\s*\(", text)
        if not start:
            raise ValueError(f"no partition instance {instance}")
        pin = re.compile(r"\.scan_in\s*\((\{[^}]*\}|[^()]*)\)")
        match = pin.search(text, start.end())
        if not match:
            raise ValueError(f"{instance} has no scan_in connection")
        bits = ", ".join(f"scan_in[{per_partition * index + bit}]" for bit in reversed(range(per_partition)))
        text = text[:match.start()] + f".scan_in({{{bits}}})" + text[match.end():]
        print(f"rejoin_scan_inputs: {instance} scan_in on scan_in[{per_partition * index + per_partition - 1}:{per_partition * index}]")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instances", nargs="+", required=True, help="partition instances, in the order of their chains")
    parser.add_argument("--per-partition", type=int, default=4, help="scan inputs of each partition")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    try:
        text = rejoin(text, args.instances, args.per_partition)
    except ValueError as problem:
        print(f"rejoin_scan_inputs: FAIL, {problem}")
        return 1
    with open(args.out, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
