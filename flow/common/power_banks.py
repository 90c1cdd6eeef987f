#!/usr/bin/env python3
# ============================================================================
# power_banks.py : power of the register banks of one level
# ============================================================================
#
# Reads instances.tsv of one stage of a level, as flow/common/power.tcl wrote
# it, and prints a table of the flops of each register bank of the level
# that the RTL power measures name: flops, internal and switching power in
# mW, and the internal power of one flop in uW. A bank that matches no flop
# stops it with an error.

import argparse
import re
import sys

LANE_BANKS = [
    ("multiplier byte products", r"u_pipe\.u_mul\.product_q"),
    ("multiplier hold register", r"u_pipe\.u_mul\.hold_q"),
    ("multiplier result register", r"u_pipe\.u_mul\.result_q"),
    ("M1 ride-along registers", r"u_pipe\.m1_(wide|vd|seq|byte_enable|old)_q"),
    ("M2 ride-along registers", r"u_pipe\.m2_(wide|vd|seq|byte_enable|old)_q"),
    ("M3 ride-along registers", r"u_pipe\.m3_(vd|seq|byte_enable|old)_q"),
    ("mask slices", r"u_pipe\.mask_slice_q"),
    ("store data output", r"u_pipe\.std_data\["),
    ("EX operand registers", r"u_pipe\.operand_[abc]_q"),
    ("micro-op port registers", r"uop_(queue|op|width|vd|vs1|vs2|use_scalar|masked|vm|md|vo|scalar)_q"),
    ("load-write port registers", r"ldw_(preg|data)_q"),
    ("mask port registers", r"msk_(tag|bits)_q"),
    ("queue entry fields", r"u_select\.g_entry\[\d+\]\.(alu|mul|cmp|load|store|none|op|width|vd|vs1|vs2|use_scalar|masked|vm|md|src3|mask_tag|scalar|seq|store_num)_q"),
    ("load buffer entries", r"u_load_buffer\.g_entry\["),
]

VXU_BANKS = [
    ("port block load-write registers", r"u_port\d\.ldw_(preg|data)_q"),
    ("port block store FIFO", r"u_port\d\.(head|body)_q"),
    ("port block store data from the lane", r"u_port\d\.std_data_q"),
    ("port block micro-op registers", r"u_port\d\.uop_(word|scalar)_q"),
    ("mask unit mask registers", r"u_mask_unit\.g_tag\[\d\]\.mask_q"),
    ("mask unit input width and bits", r"u_mask_unit\.in_(byte|half|bits)_q"),
    ("dispatch buffer write registers", r"u_dispatch_buffer\.(uop|scalar)_q"),
]


def fail(message):
    sys.exit("power_banks: " + message)


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="folder written by power.tcl")
    parser.add_argument("--level", required=True, choices=["lane", "vxu"])
    args = parser.parse_args()

    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_net", "area_um2"]
    rows = []
    path = f"{args.power}/instances.tsv"
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))

    flops = [r for r in rows if is_flop(r["cell"])]
    banks = LANE_BANKS if args.level == "lane" else VXU_BANKS
    print("=" * 40 + "  =====  ========  =========  ==========")
    print(f"{'bank':40}  {'flops':>5}  {'internal':>8}  {'switching':>9}  {'uW a flop':>10}")
    print("=" * 40 + "  =====  ========  =========  ==========")
    for label, pattern in banks:
        match = re.compile(pattern)
        members = [r for r in flops if match.search(r["instance"].replace("\\", ""))]
        if not members:
            fail(f"bank {label}: no flop matches {pattern}")
        internal = sum(float(r["internal_w"]) for r in members) * 1e3
        switching = sum(float(r["switching_w"]) for r in members) * 1e3
        print(f"{label:40}  {len(members):5d}  {internal:8.3f}  {switching:9.3f}  "
              f"{internal * 1e3 / len(members):10.2f}")
    print("=" * 40 + "  =====  ========  =========  ==========")


if __name__ == "__main__":
    main()
