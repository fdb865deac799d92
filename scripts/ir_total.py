#!/usr/bin/env python3
"""Static IR drop summed over the levels"""

import argparse
import json
import re
import sys

DROP = re.compile(r"^([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


def level_drops(path):
    """Drop of each supply net of one level, in percent of the supply"""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: no ir check in the report (not run: {'ir' in report.get('not_run', [])})")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP.match(item.get("text", ""))
        if item["status"] == "error" or not match:
            raise ValueError(f"{path}: no drop measured on {net}: {item.get('text', '')}")
        drops[net] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check measured no supply net ({check.get('status')})")

    # The worst net must agree with the level's figure
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        raise ValueError(f"{path}: figure ir_drop_pct missing")
    if abs(float(figure) - max(drops.values())) > 1e-3 * max(1.0, float(figure)):
        raise ValueError(f"{path}: ir_drop_pct {figure} is not the worst net's drop {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level, the partition's first")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, all levels together")
    args = parser.parse_args()

    # Read each level's drop per rail
    levels = []
    errors = []
    for path in args.reports:
        print(f"ir: reading {path}")
        try:
            drops = level_drops(path)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            errors.append(str(error))
            print(f"ir: error: {error}")
            continue
        for net, value in sorted(drops.items()):
            print(f"ir:   {net:8s} {value:6.3f} %")
        levels.append((path, drops))

    # Add the levels rail by rail
    if len(levels) == len(args.reports):
        rails = sorted(set().union(*(drops.keys() for _, drops in levels)))
        for rail in rails:
            missing = [path for path, drops in levels if rail not in drops]
            if missing:
                errors.append(f"{rail} has no drop in {', '.join(missing)}")
                continue
            total = sum(drops[rail] for _, drops in levels)
            parts = " + ".join(f"{drops[rail]:.3f}" for _, drops in levels)
            verdict = "ok" if total <= args.limit else "over"
            print(f"ir: {rail:8s} {parts} = {total:.3f} % (at most {args.limit:g}) {verdict}")
            if total > args.limit:
                errors.append(f"{rail} drops {total:.3f} % over the levels, limit {args.limit:g} %")

    if errors:
        print(f"ir: FAIL {'; '.join(errors)}")
        return 1
    print(f"ir: PASS every rail within {args.limit:g} % over {len(levels)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
