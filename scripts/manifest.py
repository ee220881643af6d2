#!/usr/bin/env python3
"""Hand-off folder and its manifest.

usage: manifest.py FOLDER LIST

LIST holds one line per file ('#' starts a comment): its path inside FOLDER,
the build file to copy there, and a note, separated by tabs. A $NAME in a
build file's path stands for the environment variable NAME. The files are
copied, and the manifest (FOLDER/MANIFEST.tsv) gives each file's size,
SHA-256, source, note, the commit of the working tree (with "+changes" where
tracked files differ from it), the release named by the environment
variable RELEASE, the base that built it (BASE, the first line of the
base's proof) and the run named by RUN. A base that is not a release makes
the release a rehearsal. A source that is missing or empty, a file in
FOLDER that is not listed, a variable that is not set, a missing RELEASE,
BASE or RUN, or a base release that RELEASE cannot be built on fails with
MANIFEST-FAIL.
"""
import hashlib
import os
import re
import shutil
import subprocess
import sys


# The base release that each release is built on
BASE_OF = {"1.0.1": "1.0.1", "1.1": "1.0.1"}


def fail(message):
    print(f"MANIFEST-FAIL {message}")
    sys.exit(1)


def setting(name, listing, number):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{listing} line {number} names ${name}, which is not set")
    return value


def main(argv):
    if len(argv) != 3:
        fail("usage: manifest.py FOLDER LIST")
    folder, listing = argv[1:]
    run = os.environ.get("RUN", "")
    if not run:
        fail("RUN names no run")
    release = os.environ.get("RELEASE", "")
    if not release:
        fail("RELEASE names no release")
    base = os.environ.get("BASE", "")
    if not base.startswith("base: "):
        fail(f"BASE names no base: '{base}'")
    base = base[len("base: "):]
    named = re.match(r"release ([0-9.]+),", base)
    if named and named.group(1) != BASE_OF.get(release):
        fail(f"release {release} is not built on release {named.group(1)}")
    if not named:
        release = f"{release} rehearsal, not a release"
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git could not name the commit: {error}")
    if dirty:
        commit += "+changes"
    entries = []
    for number, line in enumerate(open(listing).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{listing} line {number} has {len(fields)} fields, not 3")
        fields[1] = re.sub(r"\$(\w+)", lambda match: setting(match.group(1), listing, number), fields[1])
        entries.append(fields)
    for path, source, _ in entries:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            fail(f"{source} is missing or empty")
        os.makedirs(os.path.dirname(os.path.join(folder, path)) or folder, exist_ok=True)
        shutil.copyfile(source, os.path.join(folder, path))
    listed = {entry[0] for entry in entries}
    for root, _, files in os.walk(folder):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != "MANIFEST.tsv" and path not in listed:
                fail(f"{path} is in the folder but not in the list")
    rows = []
    for path, source, note in entries:
        full = os.path.join(folder, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            fail(f"{path} is missing or empty")
        digest = hashlib.sha256(open(full, "rb").read()).hexdigest()
        rows.append([path, str(os.path.getsize(full)), digest, source, release, base, run, commit, note])
    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as handle:
        handle.write("\t".join(["file", "bytes", "sha256", "source", "release", "base", "run", "commit", "note"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    estimates = sum(1 for row in rows if row[-1].startswith("estimate"))
    print(f"manifest: release {release}, {len(rows)} files, {estimates} marked as estimates, run {run}, commit {commit}")


if __name__ == "__main__":
    main(sys.argv)
