#!/usr/bin/env python3
# ============================================================================
# power_compare.py : two power breakdowns side by side
# ============================================================================
#
# Reads two breakdown.rst files that flow/common/power_breakdown.py wrote,
# an earlier and a later one, and prints their unit and cell role tables
# side by side: cells and total power of each row in both. A table that is
# missing from either file stops it with an error.

import argparse
import re
import sys


def table(path, title):
    text = open(path).read()
    start = text.find(title)
    if start < 0:
        sys.exit(f"power_compare: {path}: no table '{title}'")
    rules = 0
    rows = []
    for line in text[start:].splitlines()[1:]:
        if line.startswith("="):
            rules += 1
            if rules == 3:
                break
            continue
        if rules >= 1 and line.strip():
            rows.append(re.split(r"\s{2,}", line.strip()))
    if rules < 3 or len(rows) < 2:
        sys.exit(f"power_compare: {path}: table '{title}' unread")
    header, body = rows[0], rows[1:]
    return header, {row[0]: row for row in body}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    for title in ("Power by unit (mW)", "Power by cell role (mW)"):
        header, old = table(args.before, title)
        _, new = table(args.after, title)
        cells = header.index("cells")
        total = header.index("total")
        names = list(new) + [name for name in old if name not in new]
        width = max(len(name) for name in names + [header[0]])
        rule = "=" * width + "  " + "  ".join(["=========="] * 4)
        heads = [f"{args.labels[0]} cells", f"{args.labels[0]} mW",
                 f"{args.labels[1]} cells", f"{args.labels[1]} mW"]
        print(title)
        print()
        print(rule)
        print(header[0].ljust(width) + "  " + "  ".join(f"{h:>10}" for h in heads))
        print(rule)
        for name in names:
            values = []
            for rows in (old, new):
                row = rows.get(name)
                values += [row[cells], row[total]] if row else ["", ""]
            print(name.ljust(width) + "  " + "  ".join(f"{v:>10}" for v in values))
        print(rule)
        print()


if __name__ == "__main__":
    main()
