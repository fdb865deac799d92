#!/usr/bin/env python3
"""Placed layout with a hole in the spare grid"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import check_floorplan  # noqa: E402


def log(message):
    print(f"spare_hole: {message}", flush=True)


def widest_hole(design):
    clusters = check_floorplan.spare_clusters(design)
    centres = check_floorplan.cluster_centres(design, clusters)
    general = [cluster for cluster in clusters if check_floorplan.is_general(cluster)]
    if len(centres) < 2 or not general:
        return None, 0.0

    # Rank the centres once per register
    worst = {cluster: 0.0 for cluster in centres}
    for point in check_floorplan.registers(design).values():
        (first, nearest), (second, _) = check_floorplan.nearest_two(point, centres)
        for cluster in worst:
            distance = second if cluster == nearest else first
            worst[cluster] = max(worst[cluster], distance)
    cluster = max(general, key=lambda name: worst[name])
    return cluster, worst[cluster]


def copy_without(source, target, cluster):
    def gone(name):
        return check_floorplan.spare_cluster(check_floorplan.unescape(name)) == cluster

    removed = {"COMPONENTS": 0, "NETS": 0}
    kept = {"COMPONENTS": [], "NETS": []}
    section = None
    statement = []
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                header = line
                continue
            if section is None:
                copy.write(line)
                continue
            if words[:2] == ["END", section]:
                count = len(kept[section])
                copy.write(re.sub(r"\d+", str(count), header, count=1))
                copy.writelines(kept[section])
                copy.write(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1] if text.lstrip().startswith("-") else None

            # Drop the cluster's cells and the nets that only reach them
            if section == "COMPONENTS" and name and gone(name):
                removed[section] += 1
                continue
            if section == "NETS" and name:
                connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
                if connections and all(gone(component) for component, _ in connections):
                    removed[section] += 1
                    continue
                if any(gone(component) for component, _ in connections):
                    raise SystemExit(f"spare_hole: net {name} joins {cluster} to other cells")
            kept[section].append(text)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF with spare cells")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--cluster", help="general cluster to take out (gNN), by default the widest hole")
    args = parser.parse_args()

    # Choose the cluster
    design = check_floorplan.read_def(args.def_file)
    clusters = check_floorplan.spare_clusters(design)
    if args.cluster:
        cluster = args.cluster
        if cluster not in clusters:
            raise SystemExit(f"spare_hole: no spare cluster {cluster} in {args.def_file}")
        log(f"cluster {cluster} named")
    else:
        cluster, distance = widest_hole(design)
        if cluster is None:
            raise SystemExit(f"spare_hole: {args.def_file} has too few spare clusters for a hole")
        log(f"cluster {cluster} leaves the farthest register {distance:.1f} um from a cluster centre")

    # Write the copy
    removed = copy_without(args.def_file, args.output, cluster)
    log(f"{removed['COMPONENTS']} cells and {removed['NETS']} nets of {cluster} left out of {args.output}")
    if removed["COMPONENTS"] != len(clusters[cluster]):
        raise SystemExit(f"spare_hole: {len(clusters[cluster])} cells in {cluster}, {removed['COMPONENTS']} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
