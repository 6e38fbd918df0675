#!/usr/bin/env python3
"""Writes the stage times that scripts/make_signoff.sh leaves in
build/signoff/stage_times.tsv as a reStructuredText grid table, for the release records
in runs/ (their stage time tables are this script's output).

    python3 scripts/stage_table.py build/signoff/stage_times.tsv > table.rst

Each line of the file is: stage, threads, start, end, seconds, status (tab-separated).
A line that does not have six fields, or whose seconds or status is not a number, stops
the script with status 1 rather than leaving the stage out.
"""
import sys

HEADER = ["stage", "threads", "start", "end", "seconds", "status"]


def main(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if fields == HEADER:
                continue
            if len(fields) != 6 or not fields[4].isdigit() or not fields[5].lstrip("-").isdigit():
                sys.exit(f"stage_table: line {number} of {path} is not a stage time: {line!r}")
            rows.append(fields)
    if not rows:
        sys.exit(f"stage_table: no stage in {path}")
    widths = [max(len(row[i]) for row in rows + [HEADER]) for i in range(6)]
    rule = "+" + "+".join("-" * (w + 2) for w in widths) + "+"
    head_rule = "+" + "+".join("=" * (w + 2) for w in widths) + "+"

    def line(fields):
        return "| " + " | ".join(f.ljust(w) for f, w in zip(fields, widths)) + " |"

    out = [rule, line(HEADER), head_rule]
    for row in rows:
        out += [line(row), rule]
    print("\n".join(out))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: stage_table.py STAGE_TIMES_TSV")
    main(sys.argv[1])
