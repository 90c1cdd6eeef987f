#!/usr/bin/env python3
# ============================================================================
# budget_view.py : the lane's timing view as the top's flow sees it
# ============================================================================
#
# The top's flow places, repairs and routes against this view in place of the
# lane's own. It is the lane's view of one corner with every data arc set to
# the lane's port budgets (specification, section 12.2), so the top holds its
# side of each lane port to the budget that the lane was closed against, and
# not to whatever the lane's inside leaves:
#
#   input setup     T - I_late - max budget - top setup uncertainty
#   input hold      I_early + min budget - top hold uncertainty
#   output, late    I_late + T - lane setup uncertainty - max budget
#   output, early   I_early + lane hold uncertainty - min budget
#
# T is the period and I the mean clock arrival at the lane's registers,
# counted from its clock pin (the views step writes it for each corner).
#
# With ideal clocks, before the top's tree stands, the top's registers and the
# lane's registers stand at the same ideal edge, so the budgets count from 0.
# The router's timer then places the lane's clock pin early by the view's
# tree latency at zero slew: by its maximum for a late launch and an early
# capture, and by its minimum for an early launch and a late capture (seen
# at the placed top: -199.1 and -166.1 ps at SS). The ideal view undoes that
# shift:
#
#   input setup     T - max budget - top setup uncertainty - L_min
#   input hold      min budget - top hold uncertainty + L_max
#   output, late    T - lane setup uncertainty - max budget + L_max
#   output, early   lane hold uncertainty - min budget + L_min
#
# The pin capacitances, the
# output slews and the clock pin's groups (tree latency, pulse width) are the
# lane's own. With --input-slew every budgeted input pin also takes that slew
# limit where its own is looser, so that the top's repair holds the wires
# into the lanes to it and no other net of the top. The top's constraints derate every cell arc, the lane's
# included, so each output arc is stored divided by the top's derate of its
# side, and the top then times it at the figure above. Sign-off, flat timing
# and the hand-off keep the lane's own views.
#
# Each output pin of the view has two clock-to-output groups: the early
# times in the one with an sdf_cond, the late times in the other. The script
# fails unless it finds both, and setup and hold groups for each input pin
# with arcs.
#
# The output is a generated file; its first line names this script.

import argparse
import fnmatch
import os
import re
import sys


def fail(message):
    sys.exit(f"budget_view: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def sdc_number(sdc, pattern, what, path):
    match = re.search(pattern, sdc)
    if not match:
        fail(f"{what} not found in {path}")
    return float(match.group(1))


def grade_period(sdc, path):
    """Period of clk in the speed grade that VXU_GRADE names, as the
    constraints choose it: the release's when the variable is unset."""
    match = re.search(r"(?m)^set grade_periods \{([^}]*)\}$", sdc)
    if not match:
        fail(f"grade periods not found in {path}")
    fields = match.group(1).split()
    if len(fields) % 2:
        fail(f"grade periods not understood in {path}: {match.group(1)}")
    periods = dict(zip(fields[0::2], fields[1::2]))
    grade = os.environ.get("VXU_GRADE", "900mhz")
    if grade not in periods:
        fail(f"unknown speed grade '{grade}' in VXU_GRADE for {path}")
    return float(periods[grade])


def budget_table(sdc, name, path):
    """Interface, port patterns, max and min budget of each table line."""
    match = re.search(r"set %s \{(.*?)\n\}" % name, sdc, re.S)
    if not match:
        fail(f"{name} not found in {path}")
    table = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        found = re.fullmatch(r"(\S+)\s+\{([^}]*)\}\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?", line)
        if not found:
            fail(f"budget line not understood in {path}: {line}")
        minimum = float(found.group(4)) if found.group(4) is not None else 0.0
        table.append((found.group(1), found.group(2).split(), float(found.group(3)), minimum))
    if not table:
        fail(f"{name} in {path} is empty")
    return table


def port_budget(port, table):
    for interface, patterns, maximum, minimum in table:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return interface, maximum, minimum
    return None


def read_clock(path):
    values = {}
    for line in read(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            fail(f"line not understood in {path}: {line}")
        values[fields[0]] = float(fields[1])
    for key in ("late", "early"):
        if key not in values:
            fail(f"no {key} arrival in {path}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the lane's own view of one corner")
    parser.add_argument("--clock", required=True, help="mean clock arrival file of that corner")
    parser.add_argument("--lane-sdc", required=True, help="lane constraints with the budgets")
    parser.add_argument("--top-sdc", required=True, help="top constraints, for its uncertainty")
    parser.add_argument("--clocks", choices=("ideal", "propagated"), required=True)
    parser.add_argument("--input-slew", type=float,
                        help="slew limit in ps set on every budgeted input pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane_sdc = read(args.lane_sdc)
    top_sdc = read(args.top_sdc)
    period = grade_period(lane_sdc, args.lane_sdc)
    top_period = grade_period(top_sdc, args.top_sdc)
    if period != top_period:
        fail(f"lane period {period} differs from the top's {top_period}")
    lane_setup_u = sdc_number(lane_sdc, r"set_clock_uncertainty -setup ([\d.]+) \[get_clocks clk\]",
                              "setup uncertainty", args.lane_sdc)
    lane_hold_u = sdc_number(lane_sdc, r"set_clock_uncertainty -hold ([\d.]+) \[get_clocks clk\]",
                             "hold uncertainty", args.lane_sdc)
    top_setup_u = sdc_number(top_sdc, r"set_clock_uncertainty -setup ([\d.]+) \[get_clocks clk\]",
                             "setup uncertainty", args.top_sdc)
    top_hold_u = sdc_number(top_sdc, r"set_clock_uncertainty -hold ([\d.]+) \[get_clocks clk\]",
                            "hold uncertainty", args.top_sdc)
    derate_late = sdc_number(top_sdc, r"(?m)^set_timing_derate -late\s+([\d.]+) -cell_delay$",
                             "late cell derate", args.top_sdc)
    derate_early = sdc_number(top_sdc, r"(?m)^set_timing_derate -early\s+([\d.]+) -cell_delay$",
                              "early cell derate", args.top_sdc)
    budgets = {"input": budget_table(lane_sdc, "input_budgets", args.lane_sdc),
               "output": budget_table(lane_sdc, "output_budgets", args.lane_sdc)}

    text = read(args.view)
    clock = read_clock(args.clock)
    # Shift of the lane's clock against the top's registers: for a setup
    # capture, a hold capture, a late launch and an early launch
    if args.clocks == "propagated":
        late, early = clock["late"], clock["early"]
        setup_shift, hold_shift, late_shift, early_shift = late, early, late, early
    else:
        tree = {}
        for side in ("min", "max"):
            found = re.search(r'timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^",]+)'
                              % side, text)
            if not found:
                fail(f"no {side}_clock_tree_path table in {args.view}")
            tree[side] = float(found.group(1))
        setup_shift, hold_shift = tree["min"], tree["max"]
        late_shift, early_shift = tree["max"], tree["min"]

    lines = text.splitlines()

    # Walk the view line by line, keeping the pin, its direction, the
    # current timing group and its type, and set every value of the tables
    # that the budgets decide.
    out = []
    pin = None
    direction = None
    budget = None
    group = None         # dict of the current timing group, or None
    table_value = None   # constant for the table being read, or None
    in_values = False
    changed = {"setup": 0, "hold": 0, "late": 0, "early": 0}
    pins_done = {}
    slews_set = set()
    inputs_seen = set()
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if number == 2 and not stripped.startswith("library ("):
            fail(f"{args.view}: line 2 is not the library header")
        if stripped.startswith("library ("):
            name = re.fullmatch(r"library \((\w+)\) \{", stripped)
            if not name:
                fail(f"{args.view}:{number}: library header not understood")
            line = line.replace(name.group(1), name.group(1).replace("vxu_lane_", "vxu_lane_budget_"))
        found = re.fullmatch(r'pin\("([^"]+)"\) \{', stripped)
        if found:
            pin = found.group(1)
            direction = None
            budget = None
            group = None
        elif re.match(r'(bus|cell)\(', stripped):
            pin = None
            direction = None
            budget = None
            group = None
        if pin is not None and stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
            if pin != "clk":
                if direction not in ("input", "output"):
                    fail(f"{args.view}:{number}: pin {pin} has direction {direction}")
                base = re.sub(r"\[\d+\]$", "", pin)
                budget = port_budget(base, budgets[direction])
                if budget is None:
                    fail(f"lane pin {pin} has no {direction} budget in {args.lane_sdc}")
                pins_done.setdefault(pin, set())
        if budget is not None and direction == "input":
            inputs_seen.add(pin)
            if args.input_slew is not None and stripped.startswith("max_transition :"):
                limit = float(stripped.split(":")[1].strip(" ;"))
                line = line.replace(stripped, f"max_transition : {min(limit, args.input_slew):.5f};")
                slews_set.add(pin)
        if stripped == "timing() {":
            group = {"type": None, "early": False}
        elif group is not None and stripped.startswith("timing_type :"):
            group["type"] = stripped.split(":")[1].strip(" ;")
        elif group is not None and stripped.startswith("sdf_cond :"):
            group["early"] = True
        found = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", stripped)
        if found and group is not None and budget is not None:
            _, maximum, minimum = budget
            kind = group["type"]
            if direction == "input" and kind == "setup_rising":
                table_value, key = period - setup_shift - maximum - top_setup_u, "setup"
            elif direction == "input" and kind == "hold_rising":
                table_value, key = hold_shift + minimum - top_hold_u, "hold"
            elif direction == "output" and kind == "rising_edge" and not group["early"]:
                table_value = (late_shift + period - lane_setup_u - maximum) / derate_late
                key = "late"
            elif direction == "output" and kind == "rising_edge" and group["early"]:
                table_value = (early_shift + lane_hold_u - minimum) / derate_early
                key = "early"
            else:
                fail(f"{args.view}:{number}: pin {pin} has a {kind} group that no budget decides")
            changed[key] += 1
            pins_done[pin].add(key)
        if stripped.startswith("values(") and table_value is not None:
            in_values = True
        if in_values:
            line = re.sub(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                          lambda m: f"{table_value:.2f}", line)
            if stripped.endswith(");"):
                in_values = False
                table_value = None
        out.append(line)

    # Every budgeted pin must have had its checks or its arcs replaced
    for pin_name, kinds in sorted(pins_done.items()):
        if not kinds:
            continue
        wanted = {"setup", "hold"} if kinds & {"setup", "hold"} else {"late", "early"}
        if kinds != wanted:
            fail(f"lane pin {pin_name}: groups {sorted(kinds)} found, {sorted(wanted)} wanted")
    if min(changed.values()) == 0:
        fail(f"a kind of table was never found: {changed}")
    if args.input_slew is not None and slews_set != inputs_seen:
        fail(f"input pins without a slew limit line: {sorted(inputs_seen - slews_set)[:5]}")

    header = (f"/* Generated by flow/lane/budget_view.py from {args.view.split('/')[-1]}, "
              f"{args.clocks} clocks: shifts {setup_shift:.2f} (setup capture), {hold_shift:.2f} (hold capture), "
              f"{late_shift:.2f} (late launch), {early_shift:.2f} (early launch) ps, "
              f"period {period:g} ps, output arcs over derates {derate_late:g} and {derate_early:g}, "
              f"input slew limit {args.input_slew if args.input_slew is not None else 'as the view'}. "
              f"Tables set: {changed}. */")
    with open(args.out, "w") as handle:
        handle.write(header + "\n" + "\n".join(out) + "\n")
    print(f"budget view {args.out}: {args.clocks} clocks, "
          f"shifts {setup_shift:.2f} {hold_shift:.2f} {late_shift:.2f} {early_shift:.2f} ps, tables {changed}, "
          f"{sum(1 for kinds in pins_done.values() if kinds)} pins")


if __name__ == "__main__":
    main()
