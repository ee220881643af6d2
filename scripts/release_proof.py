#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path

USAGE = "usage: release_proof.py record|check RECORD [BUILD]"

# STAGES IN BUILD ORDER
# Logs whose name ends in _again are the repeat of an ECO session, which
# make runs only after a stop, so they are optional.
STAGES = {
    "opn_port": ["floorplan", "scan", "cts", "hold", "route", "final"],
    "maradi_opn": ["floorplan", "scan", "cts", "hold", "grid", "route", "eco_shift", "eco_shift_again",
                   "eco_func", "eco_func_again", "final"],
}
OPTIONAL = ("_again",)
FIGURE = re.compile(r"^(outline: .*|scan chains: \d+ chains written.*|strap trim.*|hold shift (before|after): .*"
                    r"|[a-z-]+ (SS|TT|FF): setup wns .*|[a-z-]+ electrical: .*|[a-z-]+ cells \d+ .*"
                    r"|eco (shift|func)[ :].*|route violations.*)$")


def fail(message):
    print(f"RELEASE-FAIL {message}")
    sys.exit(1)


def def_hash(build, level):
    path = build / level / "final" / f"{level}.def"
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{level}: {path} is missing or empty")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def stage_figures(build, level):
    figures = {}
    for stage in STAGES[level]:
        log = build / level / f"{stage}.log"
        if not log.is_file():
            if stage.endswith(OPTIONAL):
                continue
            fail(f"{level}: {log} is missing")
        lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if FIGURE.match(line.rstrip())]
        if not lines and not stage.endswith(OPTIONAL):
            fail(f"{level}: {log} has no summary line")
        figures[stage] = lines
    return figures


# A hash kept only as its first eight and last four digits
# (9e6cc043...3304) is compared on those.
def same_hash(full, recorded):
    if "..." in recorded:
        head, tail = recorded.split("...")
        return full.startswith(head) and full.endswith(tail)
    return full == recorded


def read_record(path):
    hashes = {}
    figures = {}
    notes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ", 3)
        if fields[0] == "def" and len(fields) == 3:
            hashes[fields[1]] = fields[2]
        elif fields[0] == "stage" and len(fields) == 4:
            figures.setdefault(fields[1], {}).setdefault(fields[2], []).append(fields[3])
        elif fields[0] == "note" and len(fields) >= 3:
            notes.setdefault(fields[1], []).append(line.split(" ", 2)[2])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    return hashes, figures, notes


def record(path, build):
    lines = ["# Written by scripts/release_proof.py record from a build of the released commit.",
             "# def LEVEL SHA-256 of the final DEF; stage LEVEL STAGE summary line of the stage's log."]
    for level in STAGES:
        lines.append(f"def {level} {def_hash(build, level)}")
        for stage, figures in stage_figures(build, level).items():
            lines += [f"stage {level} {stage} {figure}" for figure in figures]
    path.write_text("\n".join(lines) + "\n")
    print(f"release proof: recorded {path}")


def check(path, build):
    if not path.is_file():
        fail(f"{path} is missing")
    hashes, recorded, notes = read_record(path)
    for level in STAGES:
        if level not in hashes:
            fail(f"{path} has no DEF hash for {level}")
        rebuilt = def_hash(build, level)
        if same_hash(rebuilt, hashes[level]):
            print(f"release proof: {level} final DEF {rebuilt[:8]}...{rebuilt[-4:]} equals the recorded one")
            continue
        print(f"RELEASE-FAIL {level}: final DEF {rebuilt[:8]}...{rebuilt[-4:]}, "
              f"the release's {hashes[level][:8]}...{hashes[level][-4:]}")
        figures = stage_figures(build, level)
        for stage in STAGES[level]:
            old = recorded.get(level, {}).get(stage, [])
            new = figures.get(stage, [])
            if old != new:
                print(f"RELEASE-FAIL {level}: first differing stage {stage}")
                for line in old:
                    if line not in new:
                        print(f"  recorded: {line}")
                for line in new:
                    if line not in old:
                        print(f"  rebuilt:  {line}")
                break
        else:
            print(f"RELEASE-FAIL {level}: every stage's figures equal the recorded ones")
        for note in notes.get(level, []):
            print(f"  note: {note}")
        sys.exit(1)
    print("release proof: passed")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("record", "check"):
        print(USAGE)
        sys.exit(2)
    build = Path(sys.argv[3] if len(sys.argv) == 4 else "build")
    (record if sys.argv[1] == "record" else check)(Path(sys.argv[2]), build)
