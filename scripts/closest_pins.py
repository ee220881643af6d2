#!/usr/bin/env python3
"""The pin closest to each slew and capacitance limit, from a sign-off report.

usage: closest_pins.py REPORT_JSON

Reads the electrical check's items of signoff's report.json and prints, for
each limit, mode and corner, the pins over it and the worst pin with its
value, limit and the share of the limit left. An item that is missing or
cannot be read fails with CLOSEST-FAIL.
"""
import json
import re
import sys

ITEM = re.compile(r"^(\d+) pins over; worst (\S+) ([0-9.]+) (ns|fF) \(at most ([0-9.]+)\)$")


def fail(message):
    print(f"CLOSEST-FAIL {message}")
    sys.exit(1)


def main(argv):
    if len(argv) != 2:
        fail("usage: closest_pins.py REPORT_JSON")
    try:
        report = json.load(open(argv[1]))
        items = report["checks"]["electrical"]["items"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{argv[1]}: no electrical items ({error})")
    rows = []
    for item in items:
        name = item.get("name", "")
        if not name.startswith(("slew/", "capacitance/")):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            fail(f"{name}: unparsed item text '{item.get('text', '')}'")
        over, pin, value, unit, limit = match.groups()
        left = 100.0 * (1.0 - float(value) / float(limit))
        rows.append((*name.split("/"), over, pin, f"{value} {unit}", f"{limit} {unit}", f"{left:.1f}%"))
    if not rows:
        fail(f"{argv[1]}: no slew or capacitance items")
    header = ("limit", "mode", "corner", "over", "closest pin", "value", "limit", "left")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main(sys.argv)
