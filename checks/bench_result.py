#!/usr/bin/env python3
# ============================================================================
# bench_result.py : verdict and one figure of a testbench log
# ============================================================================

import argparse
import re

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--figure", required=True)
    parser.add_argument("--max", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            text = handle.read()
    except OSError as error:
        netlist.fail(str(error))

    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b.*$", text, re.M)
    figures = re.findall(r"^FIGURE %s (\S+)\s*$" % re.escape(args.figure), text, re.M)
    for line in re.findall(r"^(?:ERROR|BENCH FAIL).*$", text, re.M)[:5]:
        print(line)
    if len(figures) != 1:
        netlist.fail("%s: %d lines of FIGURE %s" % (args.log, len(figures), args.figure))
    try:
        value = float(figures[0])
    except ValueError:
        netlist.fail("%s: FIGURE %s %s is no number" % (args.log, args.figure, figures[0]))
    print("FIGURE %s %s, limit %g" % (args.figure, figures[0], args.max))
    if verdicts != ["PASS"]:
        netlist.fail("%s: the bench did not end with BENCH PASS" % args.log)
    if value > args.max:
        netlist.fail("%s: %s is %g, over %g" % (args.log, args.figure, value, args.max))
    print("BENCH PASS, figure within its limit")


if __name__ == "__main__":
    main()
