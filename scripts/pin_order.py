#!/usr/bin/env python3
"""Cluster pin orders of the top, read from its final DEF.

For each cluster N (0 to 3), writes OUT_DIR/pin_order_cN.csv with every
cluster pin in the cluster's pin order (flow/cluster_pins.txt, "N" standing
for the cluster), its layer and its centre in um, and checks the order
against the one the floorplan used: cluster 0 and 1 on the north edge,
2 and 3 on the south edge, clusters 0 and 2 in rising x, 1 and 3 in falling
x, each pin strictly after the one before it. Prints one PIN-ORDER-FAIL line
for each fault and exits 1 if there is any; a missing file, a pin without a
placement or an unparsed PINS entry is a fault too.

usage: pin_order.py DEF PIN_ORDER OUT_DIR [--swap NAME NAME]
--swap exchanges the placements of two pins after reading, for the bad case.
"""
import csv
import os
import re
import sys


def fail(message):
    print(f"PIN-ORDER-FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]
    pins = {}
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"PINS declares {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not placed:
            fail(f"pin {name} has no layer shape or placement")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x, y = (int(value) for value in placed.groups()[:2])
        pins[name.replace("\\", "")] = {
            "layer": layer.group(1),
            "x": (x + (x0 + x1) / 2) / dbu,
            "y": (y + (y0 + y1) / 2) / dbu,
        }
    return pins, die_box


def cluster_order(path, cluster):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return [line.strip().replace("N", str(cluster)) for line in lines
            if line.strip() and not line.strip().startswith("#")]


def main(argv):
    swap = None
    if "--swap" in argv:
        at = argv.index("--swap")
        swap = argv[at + 1:at + 3]
        argv = argv[:at] + argv[at + 3:]
    if len(argv) != 4 or (swap is not None and len(swap) != 2):
        fail(__doc__.strip().splitlines()[-2])
    def_path, order_path, out_dir = argv[1:]
    pins, (die_x0, die_y0, die_x1, die_y1) = read_def(def_path)
    if swap:
        first, second = swap
        if first not in pins or second not in pins:
            fail(f"cannot swap {first} and {second}: not both are pins")
        for key in ("x", "y"):
            pins[first][key], pins[second][key] = pins[second][key], pins[first][key]
        print(f"pin order: bad case, {first} and {second} swapped")

    os.makedirs(out_dir, exist_ok=True)
    faults = []
    for cluster in range(4):
        names = cluster_order(order_path, cluster)
        edge = "north" if cluster < 2 else "south"
        edge_y = die_y1 if cluster < 2 else die_y0
        rising = cluster % 2 == 0
        rows = []
        previous = None
        for index, name in enumerate(names):
            if name not in pins:
                faults.append(f"cluster {cluster}: {name} is not a pin of the DEF")
                continue
            pin = pins[name]
            if abs(pin["y"] - edge_y) > 0.2:
                faults.append(f"cluster {cluster}: {name} at y {pin['y']:.3f} um is not on the {edge} edge")
            if previous is not None:
                step = pin["x"] - previous[1]
                if (step <= 0) if rising else (step >= 0):
                    faults.append(f"cluster {cluster}: {name} at x {pin['x']:.3f} um does not follow "
                                  f"{previous[0]} at x {previous[1]:.3f} um in the pin order")
            previous = (name, pin["x"])
            rows.append([index, name, pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}", edge])
        with open(os.path.join(out_dir, f"pin_order_c{cluster}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["order", "pin", "layer", "x_um", "y_um", "edge"])
            writer.writerows(rows)
        print(f"pin order: cluster {cluster}, {len(rows)} pins on the {edge} edge, "
              f"{'rising' if rising else 'falling'} x")
    for fault in faults[:20]:
        print(f"PIN-ORDER-FAIL {fault}")
    if faults:
        print(f"PIN-ORDER-FAIL {len(faults)} faults")
        sys.exit(1)
    print("pin order: all clusters in the floorplan's order")


if __name__ == "__main__":
    main(sys.argv)
