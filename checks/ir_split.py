#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static IR drop of both levels against the split
# ============================================================================

import argparse
import json

import netlist


def drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        netlist.fail("%s: %s" % (path, error))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool):
        netlist.fail("%s has no figure ir_drop_pct (%r)" % (path, figure))
    return float(figure), report.get("verdict", "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off report of the lane")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    args = parser.parse_args()

    # The unit's 3% of static drop is shared out as 1% in the lane and 2% in
    # the top, and a lane's drop adds to the top's at its supply pins.
    shares = (("lane", args.lane, 1.0), ("top", args.top, 2.0))
    total_limit = 3.0

    total = 0.0
    failures = []
    for level, path, limit in shares:
        value, verdict = drop(path)
        total += value
        print("%-6s %6.3f %%  limit %.1f %%  (%s, verdict %s)" % (level, value, limit, path, verdict))
        if value > limit:
            failures.append("%s drop %.3f %% over %.1f %%" % (level, value, limit))
    print("%-6s %6.3f %%  limit %.1f %%" % ("sum", total, total_limit))
    if total > total_limit:
        failures.append("sum %.3f %% over %.1f %%" % (total, total_limit))
    if failures:
        netlist.fail("; ".join(failures))
    print("IR PASS")


if __name__ == "__main__":
    main()
