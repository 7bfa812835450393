#!/usr/bin/env python3
# ===========================================================================
# check_masters_only.py : two DEFs that differ in cell masters only
# ===========================================================================
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+)(\s.*)?$")
FLAVOR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"check_masters_only: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="file for the list of swaps")
    args = parser.parse_args()

    before = read_lines(args.before)
    after = read_lines(args.after)
    failures = []
    swaps = []
    if len(before) != len(after):
        failures.append(f"line count {len(before)} against {len(after)}")

    in_components = False
    for number, (old, new) in enumerate(zip(before, after), start=1):
        if old.startswith("COMPONENTS "):
            in_components = True
        elif old.startswith("END COMPONENTS"):
            in_components = False
        if old == new:
            continue

        # Only a component's master may differ, and only in its flavor
        old_match = COMPONENT.match(old) if in_components else None
        new_match = COMPONENT.match(new) if in_components else None
        if not old_match or not new_match:
            failures.append(f"line {number} differs: {old.strip()[:80]} | {new.strip()[:80]}")
            continue
        if old_match.group(1) != new_match.group(1) or old_match.group(3) != new_match.group(3):
            failures.append(f"line {number}: name or placement differs: {new.strip()[:100]}")
            continue
        old_flavor = FLAVOR.match(old_match.group(2))
        new_flavor = FLAVOR.match(new_match.group(2))
        if not old_flavor or not new_flavor or old_flavor.group(1) != new_flavor.group(1):
            failures.append(f"line {number}: {old_match.group(2)} is not the same cell as {new_match.group(2)}")
            continue
        instance = old_match.group(1).split()[1]
        swaps.append((instance, old_match.group(2), new_match.group(2)))

    counts = collections.Counter(
        f"{FLAVOR.match(old).group(2)} to {FLAVOR.match(new).group(2)}" for _, old, new in swaps)
    if args.report:
        with open(args.report, "w") as handle:
            for instance, old, new in swaps:
                handle.write(f"{instance}\t{old}\t{new}\n")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    summary = ", ".join(f"{key} {value}" for key, value in sorted(counts.items())) or "none"
    verdict = "FAIL" if failures else "PASS"
    print(f"check_masters_only: {verdict}, {len(failures)} other differences, "
          f"{len(swaps)} masters swapped ({summary})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
