#!/usr/bin/env python3
# ===========================================================================
# signoff_verdict.py : one verdict over the steps of make signoff
# ===========================================================================

"""Give make signoff's last line from the steps that failed.

PASS when nothing failed, OPEN (exit 0) when every failed step is a row of
the pending list or a sign-off run that gave SIGNOFF OPEN itself, and FAIL
(exit 1) otherwise.
"""

import argparse
import sys


def pending_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#"):
                rows.append(text.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True, help="the pending list")
    parser.add_argument("--open", action="append", default=[],
                        help="a sign-off run that ended SIGNOFF OPEN, as NAME:CHECK,CHECK")
    parser.add_argument("failed", nargs="*", help="failed steps, by the key of their pending row")
    options = parser.parse_args()

    rows = pending_rows(options.pending)
    unlisted = [step for step in options.failed if step not in rows]
    listed = [step for step in options.failed if step in rows]

    # A run that ended SIGNOFF OPEN is named by the rows of its open checks
    opened = []
    for run in options.open:
        name, _, checks = run.partition(":")
        for check in filter(None, checks.split(",")):
            matching = [row for row in rows if row == f"{name}:{check}" or row.startswith(f"{name}:{check}:")]
            if not matching:
                unlisted.append(f"{name}:{check}")
            opened.extend(matching)
    options.open = opened
    if unlisted:
        print("make signoff: FAIL, not in signoff/pending: " + ", ".join(unlisted)
              + ("; open: " + ", ".join(listed + options.open) if listed or options.open else ""))
        return 1
    if listed or options.open:
        print("make signoff: OPEN, pending: " + ", ".join(listed + options.open))
        return 0
    print("make signoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
