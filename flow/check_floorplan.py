#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import math
import os
import re
import sys

# The specification's utilization is a floorplan figure: standard-cell area
# over the core less the macros, on the placed design before the clock tree,
# since that figure sized the outline. The routed figure is only reported.
UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 0.5
MAX_CHANNEL_UM = 12.0
BUFFER_CHANNEL_UM = (25.0, 35.0)
RESERVE_FILL_PCT = 20.0
MAX_SPARE_DISTANCE_UM = 25.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTATIONS = {"N": "R0", "FN": "MY"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass: " if ok else "FAIL: ") + text)
        if not ok:
            self.items.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and words == ["END", pin]:
                    pin = None
    return pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "layer_blockages": [], "rows": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient, status)
    elif section == "PINS":
        name = unescape(text.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        name = unescape(text.split()[1])
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", text)]
    elif section == "BLOCKAGES" and text.startswith("- LAYER"):
        layer = text.split()[2]
        numbers = [int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
        design["layer_blockages"].append((layer, tuple(numbers[:4])))
    elif section == "BLOCKAGES":
        match = re.search(r"PLACEMENT (\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["blockages"].append((bool(match.group(1)),) + tuple(int(v) for v in match.groups()[1:]))


def macro_boxes(design, sizes):
    boxes = {}
    dbu = design["dbu"]
    for name, (master, x, y, orient, status) in design["components"].items():
        if master in sizes and is_macro(master):
            width, height = sizes[master]
            boxes[name] = (master, x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient)
    return boxes


def is_macro(master):
    return master.startswith("fake") or master == "nnp_partition"


def utilization(design, sizes):
    dbu = design["dbu"]
    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in design["components"].values():
        width, height = sizes[master]
        if is_macro(master):
            macro_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    xs = [row[0] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    right = max(row[0] + row[2] * row[3] for row in design["rows"])
    top = max(ys) + 270 * dbu // 1000
    core_area = (right - min(xs)) * (top - min(ys)) / dbu / dbu
    return 100.0 * cell_area / (core_area - macro_area)


def trace_chains(design, failures, expected):
    loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            loads.setdefault(net, []).append((component, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def next_scan_pins(net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = design["components"][component][0]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((component, pin))
                elif master == "nnp_partition" and pin.startswith("scan_in"):
                    found.append((component, pin))
                elif re.match(r"(CK)?(BUF|INV)|HB", master) and pin == "A":
                    queue.append(pin_net.get((component, "Y")))
        return found

    chains = 0
    visited = set()
    inputs = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=bit_index)
    for port in inputs:
        net = next((n for n, c in design["nets"].items() if ("PIN", port) in c), None)
        length = 0
        while net is not None:
            targets = next_scan_pins(net)
            if len(targets) != 1:
                failures.check(False, f"chain from {port} branches or stops after {length} flops")
                break
            component, pin = targets[0]
            if component == "PIN":
                chains += 1
                print(f"  chain {port} -> {pin}: {length} flops")
                break
            if design["components"][component][0] == "nnp_partition":
                net = pin_net.get((component, pin.replace("scan_in", "scan_out")))
                continue
            if component in visited:
                failures.check(False, f"flop {component} sits on two chains")
                break
            visited.add(component)
            length += 1
            net = pin_net.get((component, "QN"))
    flops = sum(1 for name, (master, *_) in design["components"].items()
                if master.startswith("SDFH") and not spare_cluster(name))
    failures.check(chains == expected, f"{chains} scan chains stitched, {expected} wanted")
    failures.check(len(visited) == flops, f"{len(visited)} of {flops} scan flops on chains")


def bit_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


def flow_layers(script):
    with open(script) as text:
        match = re.search(r"set_routing_layers -signal (M\d)-(M\d)", text.read())
    return match.groups() if match else (None, None)


def check_layers(design, failures, script, top_layer):
    low, high = flow_layers(script)
    failures.check(high is not None, f"routing layers set in {os.path.basename(script)}: {low}-{high}")
    if high is None:
        return
    failures.check(LAYERS.index(high) <= LAYERS.index(top_layer), f"signal routing stops at {high}, at most {top_layer}")
    pin_layers = {pin["layer"] for pin in design["pins"].values()}
    failures.check(all(layer in LAYERS[:LAYERS.index(top_layer) + 1] for layer in pin_layers),
                   f"pin layers {sorted(pin_layers)} within {top_layer}")


def check_partition(design, sizes, pins, failures, place_script, routed=None):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]

    # Utilization
    value = utilization(design, sizes)
    failures.check(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization {value:.1f}% at placement within {UTILIZATION:.1f} +- {UTILIZATION_TOLERANCE:.1f}%")
    if routed:
        print(f"  utilization after routing {utilization(routed, sizes):.1f}% (reported, not judged)")

    # Macros
    boxes = macro_boxes(design, sizes)
    for name, (master, x0, y0, x1, y1, orient) in sorted(boxes.items()):
        failures.check(orient in ORIENTATIONS, f"{name} placed {ORIENTATIONS.get(orient, orient)}")
    banks = [box for box in boxes.values() if box[0] == "fakeram_256x64"]
    buffers = [box for box in boxes.values() if box[0] == "fakeram7_64x256"]
    failures.check(len(banks) == 4 and len(buffers) == 4, f"{len(banks)} table banks and {len(buffers)} buffer macros")
    if len(banks) != 4 or len(buffers) != 4:
        return
    for label, group in (("table banks", banks), ("neighbor buffer", buffers)):
        columns = sorted({round(box[1], 3) for box in group})
        failures.check(len(columns) == 2, f"{label} in two columns")
        if len(columns) != 2:
            continue
        west = [box for box in group if round(box[1], 3) == columns[0]]
        east = [box for box in group if round(box[1], 3) == columns[1]]
        facing = all(box[5] == "FN" for box in west) and all(box[5] == "N" for box in east)
        failures.check(facing, f"{label}: west column MY and east column R0, pin edges face each other")
        gap = east[0][1] - west[0][3]
        print(f"  {label} channel {gap:.1f} um")
        if label == "neighbor buffer":
            failures.check(BUFFER_CHANNEL_UM[0] <= gap <= BUFFER_CHANNEL_UM[1], f"buffer channel {gap:.1f} um")
    bank_x = max(box[3] for box in banks)
    buffer_x = min(box[1] for box in buffers)
    failures.check(buffer_x - die[0] < 5.0, "neighbor buffer at the west edge")
    failures.check(die[2] - bank_x < 0.25 * (die[2] - die[0]), "table cluster near the east edge")

    # Pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    east = [name for name, pin in signal_pins.items() if pin["place"] and abs(pin["place"][0] / dbu - die[2]) < 0.5]
    failures.check(len(east) == len(signal_pins), f"{len(east)} of {len(signal_pins)} signal pins on the east edge")
    bank_low = min(box[2] for box in banks)
    bank_high = max(box[4] for box in banks)

    def pin_y(name):
        return signal_pins[name]["place"][1] / dbu

    near_banks = [n for n in signal_pins if n.startswith(("nbr_", "cfg_"))]
    failures.check(all(bank_low - 5 <= pin_y(n) <= bank_high + 5 for n in near_banks),
                   "nbr_ and cfg_ pins beside the table cluster")
    lower = [n for n in signal_pins if n.startswith(("desc_", "grad_", "pair_"))]
    failures.check(max(pin_y(n) for n in lower) < min(pin_y(n) for n in near_banks),
                   "desc_, grad_ and pair_ pins below the nbr_ and cfg_ pins")
    middle = (die[1] + die[3]) / 2
    failures.check(abs(pin_y("core_clk") - middle) < 0.1 * (die[3] - die[1]), "core_clk near the middle of the edge")

    # Reserve beside the bank arbiter
    soft = [b for b in design["blockages"] if b[0]]
    failures.check(len(soft) == 1, f"{len(soft)} reserved area beside the bank arbiter")
    if soft:
        _, x0, y0, x1, y1 = soft[0]
        inside = channel_between(banks, x0 / dbu, x1 / dbu)
        failures.check(inside, "reserved area lies in the crossbar channel")
        filled = 0.0
        for name, (master, x, y, *_) in design["components"].items():
            if is_macro(master) or master.startswith("TAPCELL") or spare_cluster(name):
                continue
            width, height = sizes[master]
            overlap_x = max(0.0, min(x / dbu + width, x1 / dbu) - max(x / dbu, x0 / dbu))
            overlap_y = max(0.0, min(y / dbu + height, y1 / dbu) - max(y / dbu, y0 / dbu))
            filled += overlap_x * overlap_y
        share = 100.0 * filled / ((x1 - x0) * (y1 - y0) / dbu / dbu)
        failures.check(share <= RESERVE_FILL_PCT,
                       f"reserved area {share:.0f}% filled without spare cells, at most {RESERVE_FILL_PCT:.0f}%")

    # Spare cells
    check_spares(design, pins, failures)

    # Routing layers and scan
    check_layers(design, failures, place_script, "M5")
    trace_chains(design, failures, 4)


def check_engine(design, sizes, pins, failures, place_script):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    boxes = macro_boxes(design, sizes)

    # Partitions and macros
    parts = {name: box for name, box in boxes.items() if box[0] == "nnp_partition"}
    failures.check(len(parts) == 4, f"{len(parts)} partitions")
    if len(parts) != 4:
        return
    for name, (master, x0, y0, x1, y1, orient) in sorted(boxes.items()):
        failures.check(orient in ORIENTATIONS, f"{name} placed {ORIENTATIONS.get(orient, orient)}")
    expected = {"u_part0": ("N", "the spine"), "u_part1": ("FN", "the spine"), "u_part2": ("N", "the spine"),
                "u_part3": ("N", "the corner region")}
    for name, (orient, side) in expected.items():
        failures.check(name in parts and parts[name][5] == orient,
                       f"{name} placed {ORIENTATIONS[orient]}, pin edge on {side}")
    if any(name not in parts for name in expected):
        return
    p0, p1, p2, p3 = (parts[name] for name in ("u_part0", "u_part1", "u_part2", "u_part3"))
    spine_north = p1[1] - p0[3]
    spine_south = p3[1] - p2[3]
    channel_west = p0[2] - p2[4]
    channel_east = p1[2] - p3[4]
    for label, width in (("spine beside u_part0 and u_part1", spine_north), ("spine beside u_part2 and u_part3", spine_south),
                         ("channel between u_part0 and u_part2", channel_west), ("channel between u_part1 and u_part3", channel_east)):
        failures.check(-0.001 <= width <= MAX_CHANNEL_UM, f"{label} {width:.3f} um, at most {MAX_CHANNEL_UM:.0f}")

    # Notch over the north-east, blocked for placement and on every routing layer
    notch = (p1[3], p1[2], die[2], die[3])
    hard = [b for b in design["blockages"] if not b[0]]
    covered = any(b[1] / dbu <= notch[0] + 0.01 and b[2] / dbu <= notch[1] + 0.01 and
                  b[3] / dbu >= notch[2] - 0.01 and b[4] / dbu >= notch[3] - 0.01 for b in hard)
    failures.check(covered, f"notch {notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um blocked for placement")
    layers = {layer for layer, box in design["layer_blockages"]
              if box[0] / dbu <= notch[0] + 0.01 and box[1] / dbu <= notch[1] + 0.01 and
              box[2] / dbu >= notch[2] - 0.01 and box[3] / dbu >= notch[3] - 0.01}
    failures.check(set(LAYERS) <= layers, f"notch blocked on {len(layers & set(LAYERS))} of {len(LAYERS)} routing layers")
    inside = [name for name, (master, x, y, *_) in design["components"].items()
              if notch[0] < x / dbu < notch[2] and notch[1] < y / dbu < notch[3]]
    failures.check(not inside, f"{len(inside)} cells in the notch")

    # Pins
    corner = (notch[0], notch[1])

    def place(name):
        return tuple(value / dbu for value in design["pins"][name]["place"])

    def group(prefix):
        return [name for name, pin in design["pins"].items() if name.startswith(prefix) and pin["use"] == "SIGNAL"]

    nbr = group("nbr_")
    force = group("force_")
    ahb = group("ahb_")
    failures.check(all(abs(place(n)[1] - corner[1]) < 1.0 and corner[0] < place(n)[0] < corner[0] + 60 for n in nbr),
                   f"{len(nbr)} nbr_ pins on the notch's south edge beside the inner corner")
    failures.check(all(abs(place(n)[0] - corner[0]) < 1.0 and corner[1] < place(n)[1] < corner[1] + 60 for n in force),
                   f"{len(force)} force_ pins on the notch's west edge beside the inner corner")
    failures.check(all(place(n)[0] < die[0] + 0.5 and p2[2] <= place(n)[1] <= p2[4] for n in ahb + ["fab_clk"]),
                   f"{len(ahb)} ahb_ pins and fab_clk on the west edge beside u_part2")
    clock = place("core_clk")
    failures.check(abs(clock[0] - corner[0]) + abs(clock[1] - corner[1]) < 10.0, "core_clk at the inner corner")

    # Spare cells, in the spine or the corner region
    corner_x = max(p1[3], p3[3])
    centres = check_spares(design, pins, failures,
                           lambda x, y: p0[3] <= x <= p1[1] or (x >= corner_x and y <= p1[2]))
    outside = [cluster for cluster, (x, y) in sorted(centres.items())
               if not (p0[3] <= x <= p1[1] or (x >= corner_x and y <= p1[2]))]
    failures.check(centres and not outside,
                   f"{len(centres) - len(outside)} of {len(centres)} spare clusters centred in the spine or the corner region"
                   + (f" (not {', '.join(outside[:5])})" if outside else ""))

    # Routing layers and scan
    check_layers(design, failures, place_script, "M7")
    trace_chains(design, failures, 17)


def spare_cluster(name):
    match = re.fullmatch(r"spare_([A-Za-z0-9]+)_(\d+|tie)", name)
    return match.group(1) if match else None


def is_general(cluster):
    return re.fullmatch(r"g\d+", cluster) is not None


def spare_clusters(design):
    clusters = {}
    for name in design["components"]:
        cluster = spare_cluster(name)
        if cluster:
            clusters.setdefault(cluster, []).append(name)
    return clusters


def cluster_centres(design, clusters):
    dbu = design["dbu"]
    centres = {}
    for cluster, names in clusters.items():
        points = [design["components"][name][1:3] for name in names]
        centres[cluster] = (sum(p[0] for p in points) / len(points) / dbu, sum(p[1] for p in points) / len(points) / dbu)
    return centres


def registers(design):
    dbu = design["dbu"]
    return {name: (x / dbu, y / dbu) for name, (master, x, y, *_) in design["components"].items()
            if master.startswith(("SDFH", "DFF")) and not name.startswith("spare_")}


def nearest_two(point, centres):
    """Nearest and second nearest cluster centres as (distance, cluster)"""
    ranked = sorted((math.dist(point, centre), cluster) for cluster, centre in centres.items())
    return ranked[:2]


def farthest_register(flops, centres):
    worst = (0.0, None, None)
    for name, point in flops.items():
        distance, cluster = nearest_two(point, centres)[0]
        if distance > worst[0]:
            worst = (distance, name, cluster)
    return worst


def check_spare_pins(design, pins, clusters, failures):
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    flops_tied = gates_tied = 0
    wrong = []
    for cluster, names in sorted(clusters.items()):
        tie = f"spare_{cluster}_tie"
        tie_master = design["components"][tie][0] if tie in design["components"] else None
        tie_outputs = [pin for pin, direction in pins.get(tie_master, {}).items() if direction == "OUTPUT"]
        tie_net = next((pin_net[(tie, pin)] for pin in tie_outputs if (tie, pin) in pin_net), None)
        if tie_net is None:
            wrong.append(f"{tie} drives no net")
        else:
            strangers = [component for component, _ in design["nets"][tie_net] if spare_cluster(component) != cluster]
            if strangers:
                wrong.append(f"{tie_net} also reaches {strangers[0]}")
        for name in names:
            if name == tie:
                continue
            master = design["components"][name][0]
            faults = []
            for pin, direction in pins.get(master, {}).items():
                net = pin_net.get((name, pin))
                if direction == "OUTPUT" and net is not None:
                    faults.append(f"{pin} on {net}")
                elif direction == "INPUT" and (net is None or net != tie_net):
                    faults.append(f"{pin} on {net or 'no net'}")
            if not pins.get(master):
                faults.append(f"no pins known for {master}")
            if faults:
                wrong.append(f"{name} {', '.join(faults)}")
            elif master.startswith("SDFH"):
                flops_tied += 1
            else:
                gates_tied += 1
    print(f"  spare flops with SI and SE on the tie net and QN open: {flops_tied}")
    print(f"  spare gates with inputs on the tie net and outputs open: {gates_tied}")
    failures.check(not wrong, f"{len(wrong)} spare cells or tie nets connected otherwise"
                   + (f" (first: {wrong[0]})" if wrong else ""))


def check_spares(design, pins, failures, judged=None):
    clusters = spare_clusters(design)
    spares = [name for names in clusters.values() for name in names]
    cells = [name for name, (master, *_) in design["components"].items()
             if not is_macro(master) and not master.startswith(("FILLER", "DECAP", "TAPCELL"))]

    # Counts by type and cluster
    types = {}
    for name in spares:
        master = design["components"][name][0]
        types[master] = types.get(master, 0) + 1
    for master, count in sorted(types.items()):
        print(f"  spare {master}: {count}")
    general = [cluster for cluster in clusters if is_general(cluster)]
    targeted = sorted(cluster for cluster in clusters if not is_general(cluster))
    print(f"  spare cells: {len(spares)} in {len(general)} general and {len(targeted)} targeted clusters"
          + (f" ({', '.join(targeted)})" if targeted else ""))
    share = 100.0 * len(spares) / len(cells) if cells else 0.0
    print(f"  spare share: {len(spares)} of {len(cells)} placed standard cells, {share:.2f}%"
          " (tie cells counted, fill, tap cells and macros not)")
    failures.check(bool(general), f"{len(general)} general spare clusters placed")
    if not clusters:
        return {}

    # Distance from the registers
    centres = cluster_centres(design, clusters)
    flops = registers(design)
    if judged is not None:
        # At the top, spares stand only in the spine and the corner region,
        # so registers elsewhere (the AHB-Lite bridge in the west strip) are
        # reported and not judged
        others = {key: point for key, point in flops.items() if not judged(*point)}
        flops = {key: point for key, point in flops.items() if judged(*point)}
        far, far_name, far_cluster = farthest_register(others, centres)
        print(f"  {len(others)} registers outside the spine and the corner region, the farthest"
              f" {far:.1f} um from a spare cluster centre ({far_name}), reported, not judged")
    distance, name, cluster = farthest_register(flops, centres)
    failures.check(name is not None and distance <= MAX_SPARE_DISTANCE_UM,
                   f"register {name} lies {distance:.1f} um (straight line) from the nearest spare cluster centre ({cluster}),"
                   f" at most {MAX_SPARE_DISTANCE_UM:.0f} over {len(flops)} registers")

    # Spares unused
    check_spare_pins(design, pins, clusters, failures)
    return centres


def channel_between(banks, x0, x1):
    west = max(box[3] for box in banks if box[5] == "FN")
    east = min(box[1] for box in banks if box[5] == "N")
    return west <= x0 and x1 <= east


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "engine"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="macro or abstract LEF")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--routed", help="routed DEF of the same level, whose utilization is reported")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + args.lef
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
    print(f"check: {args.level} {args.def_file}")
    failures = Failures()
    if not os.path.isfile(args.def_file):
        failures.check(False, f"{args.def_file} exists")
        return 1
    sizes = read_lef_sizes(lefs)
    pins = read_lef_pins(lefs)
    design = read_def(args.def_file)
    missing = {master for master, *_ in design["components"].values() if master not in sizes}
    failures.check(not missing, f"every master has a LEF size ({len(missing)} missing)")
    if missing:
        return 1
    routed = None
    if args.routed:
        if os.path.isfile(args.routed):
            routed = read_def(args.routed)
        else:
            print(f"  no routed layout at {args.routed}, so no routed utilization")
    if args.level == "partition":
        check_partition(design, sizes, pins, failures, os.path.join(args.flow, "partition", "place.tcl"), routed)
    else:
        check_engine(design, sizes, pins, failures, os.path.join(args.flow, "engine", "place.tcl"))
    print(f"check: {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
