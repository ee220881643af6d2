#!/usr/bin/env python3
"""The base's input manifest.

usage: base_manifest.py write|check MANIFEST [ROOT]

The base is every file that the stages up to each level's sign-off read
or run: the make rules and thread pins of flow/base.mk, the stage scripts,
constraints, design lists and sign-off settings, and this script. write
lists their SHA-256 in MANIFEST; check compares the files under ROOT (the
project's folder unless given) with it and fails with BASE-FAIL on the
first file that differs, is missing, or is a base file that the manifest
does not list.
"""
import fnmatch
import hashlib
import sys
from pathlib import Path

BASE = [
    "flow/base.mk",
    "flow/cluster_pins.txt",
    "flow/lib/*",
    "flow/opn_port/*",
    "flow/maradi_opn/setup.tcl",
    "flow/maradi_opn/floorplan.tcl",
    "flow/maradi_opn/clock.tcl",
    "flow/maradi_opn/eco.tcl",
    "flow/maradi_opn/tree.tcl",
    "constraints/*.sdc",
    "designs/opn_port.json",
    "designs/maradi_opn.json",
    "rtl/*",
    "signoff/opn_port.toml",
    "signoff/maradi_opn.toml",
    "signoff/maradi_opn.common.toml",
    "signoff/*.limits.toml",
    "scripts/clock_report.tcl",
    "scripts/gate_enable_report.tcl",
    "scripts/release_proof.py",
    "scripts/closest_pins.py",
    "scripts/base_manifest.py",
]

# Read by the hand-off and the pictures only
NOT_BASE = [
    "flow/lib/handoff_sdc.tcl",
    "flow/lib/handoff_views.tcl",
    "flow/lib/image.tcl",
    "flow/lib/layout_image.tcl",
    "flow/lib/net_image.tcl",
]

HEADER = "# Written by scripts/base_manifest.py write: SHA-256 of each file of the base.\n"


def fail(message):
    print(f"BASE-FAIL {message}")
    sys.exit(1)


def base_files(root):
    files = set()
    for pattern in BASE:
        matches = [path for path in root.glob(pattern) if path.is_file()]
        if not matches:
            fail(f"{pattern} matches no file under {root}")
        files.update(path.relative_to(root).as_posix() for path in matches)
    return sorted(name for name in files if not any(fnmatch.fnmatch(name, skip) for skip in NOT_BASE))


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def write(manifest, root):
    lines = [f"{digest(root / name)}  {name}" for name in base_files(root)]
    manifest.write_text(HEADER + "\n".join(lines) + "\n")
    print(f"base manifest: {len(lines)} files written to {manifest}")


def check(manifest, root):
    if not manifest.is_file():
        fail(f"{manifest} is missing")
    listed = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            fail(f"{manifest}:{number}: unparsed line: {line}")
        listed[fields[1]] = fields[0]
    for name in base_files(root):
        if name not in listed:
            fail(f"{name} is a base file that {manifest} does not list")
    for name, expected in listed.items():
        path = root / name
        if not path.is_file():
            fail(f"{name} is missing")
        if digest(path) != expected:
            fail(f"{name} differs from {manifest}")
    print(f"base manifest: {len(listed)} files equal {manifest}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("write", "check"):
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    root = Path(sys.argv[3] if len(sys.argv) == 4 else ".")
    (write if sys.argv[1] == "write" else check)(Path(sys.argv[2]), root)
