#!/usr/bin/env python3
"""Decide whether a failed clock report misses only what signoff/pending lists.

Usage: listed_miss.py ITEM VARIANT LOG [--pending FILE]

The pending row whose first word is ITEM names, before its first colon, the databases that it excuses, and after
it the SRAM instances whose lead misses it excuses. The report in LOG is excused (exit 0) only if it ran to its
end, VARIANT is among the row's databases, and every failed check in it is the SRAM lead of an instance that the
row names. Anything else exits 1: no row, another database, a failed check of any other kind, a report that
stopped early, or a failure count that does not match the failed lines.
"""

import argparse
import re
import sys

FAILED_LINE = re.compile(r"^clock_report: FAIL  (.*)$")
SUMMARY_LINE = re.compile(r"^clock_report: FAIL \((\d+)\)$")
LEAD_MISS = re.compile(r"^(\S+) lead -?[0-9.]+ ps \([0-9.]+ \+- [0-9.]+ at (slow|fast)\)$")


def pending_row(path, item):
    """The text of the row that ITEM opens, or None."""
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2 and words[0] == item:
                return words[1].strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("item")
    parser.add_argument("variant")
    parser.add_argument("log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    row = pending_row(args.pending, args.item)
    if row is None or ":" not in row:
        print(f"listed_miss: no row {args.item} with a colon in {args.pending}")
        return 1
    databases, reason = row.split(":", 1)
    if args.variant not in databases.replace(",", " ").split():
        print(f"listed_miss: row {args.item} does not name {args.variant}")
        return 1

    with open(args.log, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    failed = []
    summary = None
    for line in lines:
        match = FAILED_LINE.match(line)
        if match:
            failed.append(match.group(1))
            continue
        match = SUMMARY_LINE.match(line)
        if match:
            summary = int(match.group(1))
            continue
        if line.startswith("clock_report: FAIL") or line.startswith("clock_report: PASS"):
            print(f"listed_miss: unexpected line: {line}")
            return 1
    if summary is None:
        print("listed_miss: the report has no failure count, so it did not run to its end")
        return 1
    if summary != len(failed) or not failed:
        print(f"listed_miss: the report counts {summary} failures and shows {len(failed)}")
        return 1

    status = 0
    for check in failed:
        match = LEAD_MISS.match(check)
        if not match:
            print(f"listed_miss: not a lead miss: {check}")
            status = 1
        elif not re.search(r"(^|[\s(,'])" + re.escape(match.group(1)) + r"($|[\s),.;'])", reason):
            print(f"listed_miss: {match.group(1)} is not named in row {args.item}: {check}")
            status = 1
        else:
            print(f"listed_miss: listed in {args.pending} as {args.item}: {check}")
    return status


if __name__ == "__main__":
    sys.exit(main())
