#!/usr/bin/env python3
# ============================================================================
# mutate.py : broken copies of a source for failure demonstrations
# ============================================================================

import argparse
import re
import sys

import netlist


def drop_line(args):
    """Copy a file without the first line that matches a pattern."""
    with open(args.source) as handle:
        lines = handle.readlines()
    pattern = re.compile(args.pattern)
    for index, line in enumerate(lines):
        if pattern.search(line):
            print("%s: dropped line %d: %s" % (args.source, index + 1, line.strip()))
            del lines[index]
            with open(args.out, "w") as handle:
                handle.writelines(lines)
            return
    netlist.fail("%s: no line matches %s" % (args.source, args.pattern))


def skip_flop(args):
    """Copy a netlist with one scan flop taken out of its chain: the SI pin of
    its successor is moved onto its own SI net."""
    with open(args.source) as handle:
        text = handle.read()
    flops = list(re.finditer(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M))
    by_output = {}
    for flop in flops:
        output = re.search(r"\.QN\(([^()]*?)\)", flop.group(3))
        if output:
            by_output[netlist.normal(output.group(1))] = flop
    for flop in flops[args.index:]:
        scan_in = re.search(r"\.SI\(([^()]*?)\)", flop.group(3))
        if not scan_in:
            continue
        previous = by_output.get(netlist.normal(scan_in.group(1)))
        if previous is None:
            continue
        skipped = re.search(r"\.SI\(([^()]*?)\)", previous.group(3)).group(1)
        start = flop.start(3) + scan_in.start(1)
        end = flop.start(3) + scan_in.end(1)
        with open(args.out, "w") as handle:
            handle.write(text[:start] + skipped + text[end:])
        print("%s: SI of %s moved from %s to %s, past %s"
              % (args.source, netlist.normal(flop.group(2)), netlist.normal(scan_in.group(1)),
                 netlist.normal(skipped), netlist.normal(previous.group(2))))
        return
    netlist.fail("%s: no scan flop fed by another one after flop %d" % (args.source, args.index))


def tie_pin(args):
    """Copy a netlist with one pin of one instance tied to a constant."""
    with open(args.source) as handle:
        text = handle.read()
    name = re.escape(args.instance)
    match = re.search(r"^\s*\w+\s+%s\s*\((.*?)\);" % name, text, re.S | re.M)
    if not match:
        netlist.fail("%s: no instance %s" % (args.source, args.instance))
    pin = re.search(r"\.%s\s*\(([^()]*?)\)" % re.escape(args.pin), match.group(1))
    if not pin:
        netlist.fail("%s: %s has no pin %s" % (args.source, args.instance, args.pin))
    start = match.start(1) + pin.start(1)
    end = match.start(1) + pin.end(1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + args.value + text[end:])
    print("%s: %s/%s tied to %s, was %s" % (args.source, args.instance, args.pin, args.value,
                                            pin.group(1).strip()))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("drop-line")
    command.add_argument("source")
    command.add_argument("pattern")
    command.add_argument("out")
    command.set_defaults(run=drop_line)
    command = commands.add_parser("skip-flop")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--index", type=int, default=1000)
    command.set_defaults(run=skip_flop)
    command = commands.add_parser("tie-pin")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("instance", help="instance name as written, escaped names with their backslash")
    command.add_argument("pin")
    command.add_argument("value", help="Verilog constant, such as 1'b0")
    command.set_defaults(run=tie_pin)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
