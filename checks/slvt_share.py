#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ============================================================================

import argparse
import re

import netlist

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    """Masters of the components of a DEF."""
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    netlist.fail("%s: unparsed component line: %s" % (path, line.strip()))
                masters.append(words[2])
    if declared is None:
        netlist.fail("%s has no COMPONENTS section" % path)
    if declared != len(masters):
        netlist.fail("%s declares %d components and lists %d" % (path, declared, len(masters)))
    return masters


def verilog_masters(path):
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        netlist.fail("%s: %s" % (path, error))
    return [inst.cell for module in modules.values() for inst in module.instances]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="netlists (.v) or DEF files")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    args = parser.parse_args()

    # Tap, fill and decap cells are not logic, and the fill of each gap takes
    # the threshold voltage of its neighbours, so they stay out of the count.
    failed = False
    for path in args.layouts:
        try:
            masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
        except OSError as error:
            netlist.fail(str(error))
        cells = [master for master in masters
                 if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
        if not cells:
            netlist.fail("%s holds no standard cells" % path)
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        share = 100.0 * slvt / len(cells)
        verdict = "pass" if share <= args.limit else "FAIL"
        failed = failed or share > args.limit
        print("%-48s %7d cells %7d SLVT %6.2f %%  limit %.1f %%  %s"
              % (path, len(cells), slvt, share, args.limit, verdict))
    if failed:
        netlist.fail("SLVT share over %.1f %%" % args.limit)


if __name__ == "__main__":
    main()
