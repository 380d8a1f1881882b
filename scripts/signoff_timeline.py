#!/usr/bin/env python3
"""Usage: signoff_timeline.py RESULTS

Prints the timeline of one make signoff run as a reStructuredText table, from the files that
scripts/signoff_run.sh leaves in RESULTS: every stage and item with its start after the run's start
and its duration (``stages``), the memory in use at its peak within each of them (``memory``), and
the run's own line (``run``). It stops on a missing file or on a line that it can't read, so a
table is printed only when every line was read.
"""
import os
import re
import sys


def fail(message):
    print(f"signoff_timeline: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def clock(seconds):
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}"


def main():
    if len(sys.argv) != 2:
        fail("usage: signoff_timeline.py RESULTS")
    results = sys.argv[1]

    memory = []
    for line in read_lines(os.path.join(results, "memory")):
        match = re.fullmatch(r"(\d+) (\d+)", line)
        if not match:
            fail(f"unread memory line: {line!r}")
        memory.append((int(match.group(1)), int(match.group(2))))
    start = memory[0][0]

    stages = []
    for line in read_lines(os.path.join(results, "stages")):
        match = re.fullmatch(r"(\S+) (\d+) (\d+)", line)
        if not match or int(match.group(3)) < int(match.group(2)):
            fail(f"unread stage line: {line!r}")
        stages.append((match.group(1), int(match.group(2)), int(match.group(3))))
    stages.sort(key=lambda stage: (stage[1], stage[0]))

    run = read_lines(os.path.join(results, "run"))
    if len(run) != 3 or not run[0].startswith("commit ") or not run[1].startswith("started "):
        fail("unread run file")

    rows = []
    for name, begin, end in stages:
        inside = [used for time, used in memory if begin <= time <= end]
        peak = f"{max(inside) / 1024:.1f}" if inside else "\\-"
        rows.append((name, clock(begin - start), f"{(end - begin) / 60:.1f}", peak))

    header = ("stage or item", "start (h:mm)", "minutes", "peak GB in use")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    for line in run:
        print(line)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
