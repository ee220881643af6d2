#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path

USAGE = ("usage: release_proof.py record|check RECORD [BUILD]\n"
         "       release_proof.py proof RECORD BUILD OUT release|rehearsal RELEASE")

# STAGES IN BUILD ORDER
# Logs whose name ends in _again are the repeat of an ECO session, which
# make runs only after a stop, and the functional ECO's later rounds run
# only after a round that mended something, so they are optional.
ECO_ROUNDS = 4
STAGES = {
    "opn_port": ["floorplan", "scan", "cts", "hold", "route", "final"],
    "maradi_opn": ["floorplan", "scan", "cts", "hold", "grid", "route", "eco_shift", "eco_shift_again",
                   "eco_func", "eco_func_again"]
                  + [f"eco_func_round{round}{again}" for round in range(2, ECO_ROUNDS + 1) for again in ("", "_again")]
                  + ["final"],
}
OPTIONAL = ("_again", "_round")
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
            if any(mark in stage for mark in OPTIONAL):
                continue
            fail(f"{level}: {log} is missing")
        lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if FIGURE.match(line.rstrip())]
        if not lines and not any(mark in stage for mark in OPTIONAL):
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


def record_lines(build):
    lines = ["# Written by scripts/release_proof.py from the build of one make run.",
             "# def LEVEL SHA-256 of the final DEF; stage LEVEL STAGE summary line of the stage's log."]
    for level in STAGES:
        lines.append(f"def {level} {def_hash(build, level)}")
        for stage, figures in stage_figures(build, level).items():
            lines += [f"stage {level} {stage} {figure}" for figure in figures]
    return lines


def record(path, build):
    path.write_text("\n".join(record_lines(build)) + "\n")
    print(f"release proof: recorded {path}")


# Each level whose final DEF differs from the record, with the first stage
# whose figures differ and both figures.
def differences(path, build):
    hashes, recorded, notes = read_record(path)
    found = []
    for level in STAGES:
        if level not in hashes:
            fail(f"{path} has no DEF hash for {level}")
        rebuilt = def_hash(build, level)
        if same_hash(rebuilt, hashes[level]):
            print(f"release proof: {level} final DEF {rebuilt[:8]}...{rebuilt[-4:]} equals the recorded one")
            continue
        lines = [f"{level}: final DEF {rebuilt}, the record's {hashes[level]}"]
        figures = stage_figures(build, level)
        for stage in STAGES[level]:
            old = recorded.get(level, {}).get(stage, [])
            new = figures.get(stage, [])
            if old != new:
                lines.append(f"{level}: first differing stage {stage}")
                lines += [f"  recorded: {line}" for line in old if line not in new]
                lines += [f"  rebuilt:  {line}" for line in new if line not in old]
                break
        else:
            lines.append(f"{level}: every stage's figures equal the recorded ones")
        lines += [f"  note: {note}" for note in notes.get(level, [])]
        found.append(lines)
    return found


def proof(path, build, out, mode, release):
    if mode not in ("release", "rehearsal"):
        print(USAGE)
        sys.exit(2)
    out.mkdir(parents=True, exist_ok=True)
    (out / "base.figures").write_text("\n".join(record_lines(build)) + "\n")
    if not path.is_file():
        if mode == "release":
            state = f"release {release}, recorded by this run in {out / 'base.figures'}, since no record is committed"
        else:
            state = f"rehearsal, not a release: no record of release {release} is committed, and this run has no --release"
        lines = [f"base: {state}"]
    else:
        found = differences(path, build)
        if not found:
            # The stage figures are compared only where a DEF differs.
            lines = [f"base: release {release}, both final DEFs equal those of {path}"]
        elif mode == "release":
            for level in found:
                print(f"RELEASE-FAIL {level[0]}")
                for line in level[1:]:
                    print(line if line.startswith("  ") else f"RELEASE-FAIL {line}")
            print(f"RELEASE-FAIL the base differs from release {release}'s record, so the ECO does not start")
            (out / "base.txt").write_text(f"base: differs from release {release}'s record, stopped\n")
            sys.exit(1)
        else:
            lines = [f"base: rehearsal, not a release: the base differs from {path}"]
            for level in found:
                lines += level
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (out / "base.txt").write_text(text)


def check(path, build):
    if not path.is_file():
        fail(f"{path} is missing")
    for level in differences(path, build):
        for line in level:
            print(line if line.startswith("  ") else f"RELEASE-FAIL {line}")
        sys.exit(1)
    print("release proof: passed")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "proof":
        proof(Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4]), sys.argv[5], sys.argv[6])
        sys.exit(0)
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("record", "check"):
        print(USAGE)
        sys.exit(2)
    build = Path(sys.argv[3] if len(sys.argv) == 4 else "build")
    (record if sys.argv[1] == "record" else check)(Path(sys.argv[2]), build)
