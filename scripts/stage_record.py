#!/usr/bin/env python3
# ==========================================================================
# stage_record.py : per-stage figures of one flow build
# ==========================================================================

"""Usage: scripts/stage_record.py BUILD [BUILD2]

With one build folder, prints each stage's database sum, timing before and
after repair, overflow, antenna rounds, ECO figures and cells by kind, then
the cells that each stage moved or released among those fixed before it, and
fails if there is any. With two, prints the first stage whose database
differs.
"""

import hashlib
import os
import pathlib
import re
import subprocess
import sys
import tempfile

STAGES = ["synth", "floorplan", "scan", "pdn", "spare", "global_place", "stitch", "place", "cts",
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
    re.compile(r"^Nets without a wire"),
    re.compile(r"^Hold endpoints padded"),
    re.compile(r"^Violations:"),
    re.compile(r"^Figures missed"),
    re.compile(r"^  (setup|hold) (slow|fast) +-?\d"),
    re.compile(r"^  (electrical|fanout|antenna) +\d+ +\d+$"),
]


FIXED = {"FIRM", "LOCKED", "COVER"}

# Name, status, location and orientation of every cell, one database after
# another in a single session
PLACEMENT_DUMP = """
set out [open $::env(RECORD_OUT) w]
set index 0
foreach path [split $::env(RECORD_DATABASES) \\n] {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    foreach inst [[[$db getChip] getBlock] getInsts] {
        lassign [$inst getLocation] x y
        puts $out [join [list $index [$inst getName] [$inst getPlacementStatus] $x $y [$inst getOrient]] \\t]
    }
    odb::dbDatabase_destroy $db
    incr index
}
close $out
"""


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


def placements(databases):
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "dump.tcl"
        dump = pathlib.Path(folder) / "cells.tsv"
        script.write_text(PLACEMENT_DUMP)
        environment = dict(os.environ, RECORD_OUT=str(dump),
                           RECORD_DATABASES="\n".join(str(path) for path in databases))
        try:
            run = subprocess.run(["openroad", "-threads", "1", "-no_splash", "-exit", str(script)],
                                 env=environment, capture_output=True, text=True)
        except OSError as error:
            sys.exit(f"stage_record: openroad: {error}")
        if run.returncode != 0 or not dump.exists():
            sys.exit(f"stage_record: cell dump failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        cells = [{} for _ in databases]
        with open(dump) as table:
            for line in table:
                index, name, status, x, y, orient = line.rstrip("\n").split("\t")
                cells[int(index)][name] = (status, x, y, orient)
    for path, found in zip(databases, cells):
        if not found:
            sys.exit(f"stage_record: no cell read from {path}")
    return cells


# A stage must leave every cell that was fixed before it where it was, with
# the same status.
def fixed_changes(before, after):
    fixed = moved = status = removed = 0
    for name, (old_status, *old_place) in before.items():
        if old_status not in FIXED:
            continue
        fixed += 1
        if name not in after:
            removed += 1
            continue
        new_status, *new_place = after[name]
        moved += new_place != old_place
        status += new_status != old_status
    return fixed, moved, status, removed


def record(build):
    print(f"# Generated by scripts/stage_record.py from {build}")
    found = stages(build)
    for stage, database, log in found:
        print(f"{stage:<15} {database_sum(database)}")
        for line in stage_lines(log):
            print(f"    {line}")

    cells = placements([database for _, database, _ in found])
    print()
    print("Cells fixed in the stage before (FIRM, LOCKED or COVER), and those moved, given another status or removed")
    print(f"  {'stage':<15} {'fixed':>8} {'moved':>8} {'status':>8} {'removed':>8}")
    failed = []
    for (stage, _, _), before, after in zip(found[1:], cells, cells[1:]):
        counts = fixed_changes(before, after)
        print(f"  {stage:<15} {counts[0]:>8} {counts[1]:>8} {counts[2]:>8} {counts[3]:>8}")
        if any(counts[1:]):
            failed.append(f"{stage} ({counts[1]} moved, {counts[2]} with another status, {counts[3]} removed)")
    if failed:
        print(f"stage_record: fixed cells changed in {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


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
        return record(builds[0])
    return compare(*builds)


if __name__ == "__main__":
    sys.exit(main())
