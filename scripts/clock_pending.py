#!/usr/bin/env python3
"""Judges the clock report's target rows against the pending list.

Usage: scripts/clock_pending.py REPORT [PENDING], where REPORT is a clock
report written by scripts/clock_report.tcl and PENDING is the sign-off
pending list (default signoff/pending). A missed target passes only with a
row keyed clock_report_NAME, NAME being the target's words joined by
underscores, and a row whose target is met fails, as sign-off treats its
own rows.
"""
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TARGET = re.compile(r"target (.+?)\s+(-?\d+\.\d)\s+(within|<=)\s+(\d+\.\d)\s+(PASS|MISS)(?:\s+(.*))?$")
SUMMARY = re.compile(r"summary targets missed (\d+), problems (\d+)$")
PREFIX = "clock_report_"


def fail(message):
    print(f"clock pending: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: scripts/clock_pending.py REPORT [PENDING]")
    report = read(sys.argv[1])
    pending_path = sys.argv[2] if len(sys.argv) == 3 else PROJECT / "signoff" / "pending"

    # target rows and the summary
    targets = {}
    summary = None
    for line in report:
        if line.startswith("target "):
            found = TARGET.match(line)
            if not found:
                fail(f"unparsed target line '{line}'")
            key = "_".join(found.group(1).split())
            if key in targets:
                fail(f"target {key} is reported twice")
            targets[key] = (found.group(5) == "MISS", line)
        elif line.startswith("summary targets"):
            found = SUMMARY.match(line)
            if not found:
                fail(f"unparsed summary line '{line}'")
            summary = (int(found.group(1)), int(found.group(2)))
    if summary is None:
        fail(f"{sys.argv[1]} has no summary of its targets")
    if not targets:
        fail(f"{sys.argv[1]} has no target rows")
    missed = [key for key, (miss, _) in targets.items() if miss]
    if summary[0] != len(missed):
        fail(f"the summary counts {summary[0]} misses and the rows {len(missed)}")
    if summary[1] != 0:
        fail(f"the report counts {summary[1]} problems")

    # the project's own rows of the pending list
    rows = {}
    for line in read(pending_path):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith(PREFIX):
            continue
        rows[words[0][len(PREFIX):]] = words[1].strip() if len(words) > 1 else ""

    errors = 0
    for key, (miss, line) in targets.items():
        if miss and key in rows:
            print(f"PENDING {line}\n        {rows[key]}")
        elif miss:
            print(f"FAIL    {line}\n        no row {PREFIX}{key} in the pending list")
            errors += 1
    for key in rows:
        if key not in targets:
            print(f"FAIL    pending row {PREFIX}{key} names no target of the report")
            errors += 1
        elif not targets[key][0]:
            print(f"FAIL    pending row {PREFIX}{key} is met, remove the row")
            errors += 1
        elif not rows[key]:
            print(f"FAIL    pending row {PREFIX}{key} gives no reason")
            errors += 1

    listed = len(missed) - sum(1 for key in missed if key not in rows)
    if errors:
        fail(f"{errors} errors, {len(targets)} targets, {len(missed)} missed, {listed} of them listed")
    print(f"clock pending: PASS, {len(targets)} targets, {len(missed)} missed and listed as pending")


if __name__ == "__main__":
    main()
