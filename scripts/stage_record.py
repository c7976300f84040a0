#!/usr/bin/env python3
# ==========================================================================
# stage_record.py : per-stage figures of one flow build
# ==========================================================================

"""Usage: scripts/stage_record.py BUILD [BUILD2]

With one build folder, prints each stage's database sum, timing before and
after repair, overflow, antenna rounds, ECO figures and cells by kind. With
two, prints the first stage whose database differs.
"""

import hashlib
import pathlib
import re
import sys

STAGES = ["synth", "floorplan", "scan", "pdn", "global_place", "stitch", "place", "cts",
          "global_route", "detailed_route", "eco", "final"]

# Log lines carried into the record as they stand
KEPT = [
    re.compile(r"^Overflow markers"),
    re.compile(r"^Antenna round \d+"),
    re.compile(r"^  nets routed again from scratch"),
    re.compile(r"^Nets left by the diode rounds"),
    re.compile(r"^  \S+ +split at"),
    re.compile(r"^Antenna check"),
    re.compile(r"^Weak drivers buffered"),
    re.compile(r"^Nets to route again"),
    re.compile(r"^Violations:"),
    re.compile(r"^Figures missed"),
    re.compile(r"^  (setup|hold) (slow|fast) +-?\d"),
    re.compile(r"^  (electrical|fanout|antenna) +\d+ +\d+$"),
]


def database_sum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_lines(log):
    lines = log.read_text(errors="replace").splitlines()
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Timing after "):
            out.append(line)
            rows = lines[index + 2:index + 4]
            for row in rows:
                if not re.match(r"^  (slow|fast|typ) +-?\d", row):
                    sys.exit(f"stage_record: {log}: timing table without corner rows after '{line}'")
                out.append(row)
            index += 4
            continue
        if line.startswith("Cells by kind"):
            kinds = []
            index += 2
            while index < len(lines) and re.match(r"^  \S+ +\d+ +\d+$", lines[index]):
                kind, count, _ = lines[index].split()
                kinds.append(f"{kind} {count}")
                index += 1
            if not kinds:
                sys.exit(f"stage_record: {log}: empty cell table")
            out.append("Cells: " + ", ".join(kinds))
            continue
        if any(pattern.match(line) for pattern in KEPT):
            out.append(line.rstrip())
        index += 1
    return out


def stages(build):
    found = []
    for stage in STAGES:
        database = build / f"{stage}.odb"
        if not database.exists():
            continue
        log = build / "logs" / f"{stage}.log"
        if not log.exists():
            sys.exit(f"stage_record: {database} has no log {log}")
        found.append((stage, database, log))
    if not found:
        sys.exit(f"stage_record: no stage database in {build}")
    return found


def record(build):
    for stage, database, log in stages(build):
        print(f"{stage:<15} {database_sum(database)}")
        for line in stage_lines(log):
            print(f"    {line}")


def compare(first, second):
    left = {stage: database for stage, database, _ in stages(first)}
    right = {stage: database for stage, database, _ in stages(second)}
    for stage in STAGES:
        if stage not in left or stage not in right:
            continue
        a, b = database_sum(left[stage]), database_sum(right[stage])
        print(f"{stage:<15} {a} {b} {'same' if a == b else 'DIFFERENT'}")
        if a != b:
            return 1
    return 0


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    builds = [pathlib.Path(argument) for argument in sys.argv[1:]]
    for build in builds:
        if not build.is_dir():
            sys.exit(f"stage_record: no build folder {build}")
    if len(builds) == 1:
        record(builds[0])
        return 0
    return compare(*builds)


if __name__ == "__main__":
    sys.exit(main())
