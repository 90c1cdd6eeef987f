#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power of one level by group, unit, cell role and net
# ============================================================================
#
# Reads what flow/common/power.tcl wrote for one stage of a level (power.rpt,
# instances.tsv, nets.tsv, pins.tsv) and the workload's activity file, and
# prints reStructuredText tables:
#   groups     the timer's groups, internal against switching
#   units      each unit of the RTL hierarchy; a cell without a hierarchical
#              name takes the unit that most of the cells it drives belong
#              to, followed through unnamed logic to the registers, macros
#              and ports; a cell that drives nothing takes that of the cells
#              that drive it
#   roles      clock tree buffers, clock gates, flops, hold repair buffers,
#              timing and design repair buffers, macros and the rest
#   nets       the nets of most switching power, with the wire share of their
#              load, and the named buses traced through their buffers
#   gating     the share of flops behind a clock gate and each gate's enable
#              duty and clock share
# A line it cannot read stops it with an error; it guesses nothing.

import argparse
import collections
import re
import sys

SUPPLY_V = 0.7  # typical corner supply of the kit, volts

LANE_UNITS = [
    ("u_select.", "select and queues"),
    ("u_scoreboard.", "scoreboard"),
    ("u_pipe.u_mul.", "multiplier"),
    ("u_pipe.u_rf_", "register file macros and their gates"),
    ("u_pipe.", "pipe: operands, bypass, ALU, mask merge, write-back"),
    ("u_reorder.", "reorder"),
    ("u_load_buffer.", "load buffer"),
]
LANE_OTHER = "port registers"

VXU_UNITS = [
    ("u_dispatch_buffer.", "dispatch buffer"),
    ("u_steering.", "steering"),
    ("u_mask_unit.", "mask unit"),
    ("u_completion_merge.", "completion merge"),
    ("u_axi_clock_gate.", "AXI4-Lite registers"),
    ("u_axi.", "AXI4-Lite registers"),
    ("u_port", "port blocks"),
    ("u_load_path.", "load path"),
    ("u_store_path.", "store path"),
    ("u_rst_sync.", "reset"),
    ("u_reset_pipeline.", "reset"),
    ("u_lane", "lane pins (the lanes' power is their own runs')"),
]
VXU_OTHER = "top registers"


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_tsv(path, columns):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unread activity line {line.strip()}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_groups(path):
    groups = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                if len(fields) < 5:
                    fail(f"{path}: unread group line {line.strip()}")
                groups[fields[0]] = [float(x) * 1e3 for x in fields[1:5]]
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if name not in groups:
            fail(f"{path}: no {name} line")
    return groups


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeregfile") or cell == "vxu_lane"


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def unit_of(name, units, other):
    for prefix, unit in units:
        if name.startswith(prefix):
            return unit
    return other


def role_of(name, cell, clocked):
    if cell.startswith("DECAP"):
        return "decap fill"
    if is_macro(cell):
        return "macros and partitions"
    if is_gate(cell):
        return "clock gates"
    if is_flop(cell):
        return "flops"
    if clocked == "1" or name.startswith(("clkbuf", "clkload")):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold repair buffers"
    if name.startswith(("rebuffer", "split", "input", "output", "load_slew", "max_length",
                        "max_cap", "wire", "repair")) and is_buffer(cell):
        return "timing and design repair buffers"
    return "remaining logic"


def table(headers, rows, widths=None):
    cells = [headers] + [[str(x) for x in row] for row in rows]
    widths = [max(len(r[i]) for r in cells) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="folder written by power.tcl")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--level", required=True, choices=["lane", "vxu"])
    parser.add_argument("--top-nets", type=int, default=12)
    args = parser.parse_args()

    units, other = (LANE_UNITS, LANE_OTHER) if args.level == "lane" else (VXU_UNITS, VXU_OTHER)
    groups = read_groups(f"{args.power}/power.rpt")
    instances = read_tsv(f"{args.power}/instances.tsv",
                         ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_net", "area_um2"])
    nets = read_tsv(f"{args.power}/nets.tsv",
                    ["net", "driver", "driver_cell", "switching_w", "pin_f", "wire_f", "toggle_per_s", "fanout"])
    pins = read_tsv(f"{args.power}/pins.tsv", ["instance", "pin", "direction", "net"])
    activity = read_activity(args.activity)

    info = {r["instance"]: r for r in instances}
    cell_of = {r["instance"]: r["cell"] for r in instances}
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for p in pins:
        # The database escapes brackets in names, the timer does not.
        p["instance"] = p["instance"].replace("\\", "")
        p["net"] = p["net"].replace("\\", "")
        inst = p["instance"]
        if inst not in cell_of:
            continue
        if p["direction"] == "output":
            driver[p["net"]] = (inst, p["pin"])
            outputs[inst].append(p["net"])
        elif p["direction"] == "input":
            loads[p["net"]].append((inst, p["pin"]))
            inputs[inst].append((p["pin"], p["net"]))
        else:
            fail(f"pins.tsv: direction {p['direction']} of {inst}/{p['pin']}")

    def is_state(inst):
        cell = cell_of[inst]
        return is_flop(cell) or is_gate(cell) or is_macro(cell)

    # ------------------------------------------------------------------
    # Units: named cells by name, others by the registers they reach
    # ------------------------------------------------------------------
    named = {}
    for inst in cell_of:
        if is_state(inst) or "." in inst:
            named[inst] = unit_of(inst, units, other)
            if cell_of[inst].startswith("fakeregfile") and args.level == "vxu":
                named[inst] += " macros"

    def label(inst, forward, memo):
        # Iterative walk through unnamed logic: a cell takes the unit that
        # most of its next cells have, a named cell its own.
        stack = [(inst, False)]
        while stack:
            node, done = stack.pop()
            if node in memo:
                continue
            if forward:
                nexts = [l for n in outputs[node] for l, _ in loads[n]]
            else:
                nexts = [driver[n][0] for _, n in inputs[node] if n in driver]
            if not done:
                memo_open.add(node)
                stack.append((node, True))
                for nxt in nexts:
                    if nxt not in named and nxt not in memo and nxt not in memo_open:
                        stack.append((nxt, False))
                continue
            votes = collections.Counter()
            for nxt in nexts:
                if nxt in named:
                    votes[named[nxt]] += 1
                elif memo.get(nxt):
                    votes[memo[nxt]] += 1
            memo[node] = sorted(votes.items(), key=lambda kv: (-kv[1], kv[0]))[0][0] if votes else None
        return memo[inst]

    memo_open = set()
    sinks, sources = {}, {}
    unit = {}
    for inst in cell_of:
        if inst in named:
            unit[inst] = named[inst]
            continue
        if info[inst]["clock_net"] == "1" or inst.startswith(("clkbuf", "clkload")):
            unit[inst] = "clock tree"
            continue
        if cell_of[inst].startswith("DECAP"):
            unit[inst] = "decap fill"
            continue
        unit[inst] = label(inst, True, sinks) or label(inst, False, sources) or "unconnected"

    def power(inst):
        r = info[inst]
        return float(r["internal_w"]) * 1e3, float(r["switching_w"]) * 1e3, float(r["leakage_w"]) * 1e3

    out = []
    total = groups["Total"][3]
    out.append("Power by group (mW)\n")
    rows = []
    for name in ("Clock", "Sequential", "Combinational", "Macro", "Total"):
        i, s, l, t = groups[name]
        rows.append([name.lower(), f"{i:.3f}", f"{s:.3f}", f"{l:.3f}", f"{t:.3f}", f"{100 * t / total:.1f}%"])
    out.append(table(["group", "internal", "switching", "leakage", "total", "share"], rows))
    logic = total - groups["Macro"][3]
    out.append(f"\nNon-macro power (total less the macro group): {logic:.3f} mW.\n")

    # ------------------------------------------------------------------
    out.append("Power by unit (mW)\n")
    per_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for inst in cell_of:
        i, s, l = power(inst)
        entry = per_unit[unit[inst]]
        entry[0] += 1
        entry[1] += i
        entry[2] += s
        entry[3] += l
        entry[4] += i + s + l
        entry[5] += float(info[inst]["area_um2"])
    rows = []
    for name, e in sorted(per_unit.items(), key=lambda kv: -kv[1][4]):
        rows.append([name, e[0], f"{e[5]:.1f}", f"{e[1]:.3f}", f"{e[2]:.3f}", f"{e[3]:.3f}", f"{e[4]:.3f}"])
    out.append(table(["unit", "cells", "area um2", "internal", "switching", "leakage", "total"], rows))

    # ------------------------------------------------------------------
    out.append("\nPower by cell role (mW)\n")
    per_role = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst in cell_of:
        i, s, l = power(inst)
        entry = per_role[role_of(inst, cell_of[inst], info[inst]["clock_net"])]
        entry[0] += 1
        entry[1] += float(info[inst]["area_um2"])
        entry[2] += i
        entry[3] += s
        entry[4] += i + s + l
    rows = []
    for name, e in sorted(per_role.items(), key=lambda kv: -kv[1][4]):
        rows.append([name, e[0], f"{e[1]:.1f}", f"{e[2]:.3f}", f"{e[3]:.3f}", f"{e[4]:.3f}"])
    out.append(table(["role", "cells", "area um2", "internal", "switching", "total"], rows))

    # ------------------------------------------------------------------
    # Nets: switching power 1/2 C V^2 f of each net, from its capacitance
    # and toggle rate
    # ------------------------------------------------------------------
    net_rows = {}
    for n in nets:
        c = float(n["pin_f"]) + float(n["wire_f"])
        rate = float(n["toggle_per_s"])
        p_mw = 0.5 * c * 1e-15 * SUPPLY_V ** 2 * rate * 1e3
        net_rows[n["net"]] = (p_mw, float(n["pin_f"]), float(n["wire_f"]), rate, n)
    clock_nets = {n["net"] for n in nets if info.get(n["driver"], {}).get("clock_net") == "1"
                  or is_gate(n["driver_cell"])}
    out.append("\nNets of most switching power (clock nets apart)\n")
    def source_of(inst):
        # First cell before a chain of buffers and inverters
        seen = 0
        while is_buffer(cell_of[inst]) and seen < 50:
            nets_in = [n for _, n in inputs[inst] if n in driver]
            if not nets_in:
                return "port " + ([n for _, n in inputs[inst]] or ["?"])[0]
            inst = driver[nets_in[0]][0]
            seen += 1
        return inst

    def load_group(net):
        names = collections.Counter(unit[l] for l, _ in loads[net])
        name, count = names.most_common(1)[0]
        return name if count == len(loads[net]) else f"{name} and {len(loads[net]) - count} more"

    rows = []
    data = sorted((v for k, v in net_rows.items() if k not in clock_nets), key=lambda v: -v[0])
    for p_mw, pin_f, wire_f, rate, n in data[: args.top_nets]:
        rows.append([n["net"], n["driver"] + " (" + n["driver_cell"].split("_ASAP7")[0] + ")",
                     source_of(n["driver"]), load_group(n["net"]), n["fanout"],
                     f"{pin_f + wire_f:.2f}", f"{100 * wire_f / max(pin_f + wire_f, 1e-9):.0f}%",
                     f"{rate / 1e6:.0f}", f"{p_mw * 1e3:.2f}"])
    out.append(table(["net", "driver", "source", "loads in", "loads", "load fF", "wire", "toggles/us", "uW"],
                     rows))
    clock_total = sum(net_rows[k][0] for k in clock_nets if k in net_rows)
    clock_wire = sum(net_rows[k][2] for k in clock_nets if k in net_rows)
    clock_cap = sum(net_rows[k][1] + net_rows[k][2] for k in clock_nets if k in net_rows)
    data_total = sum(v[0] for k, v in net_rows.items() if k not in clock_nets)
    data_wire = sum(v[2] for k, v in net_rows.items() if k not in clock_nets)
    data_cap = sum(v[1] + v[2] for k, v in net_rows.items() if k not in clock_nets)
    out.append(f"\nAll clock nets: {len(clock_nets)} nets, {clock_total:.3f} mW switching, "
               f"wire {100 * clock_wire / max(clock_cap, 1e-9):.0f}% of their load. "
               f"All other nets: {data_total:.3f} mW, wire {100 * data_wire / max(data_cap, 1e-9):.0f}% "
               f"of their load.\n")

    # Named buses: every net from the bus's source cells through buffers and
    # inverters to the named sink pins.
    def bus(sink_match):
        sink_nets = {p["net"] for p in pins if sink_match(p) and p["direction"] == "input"}
        tree = set()
        frontier = list(sink_nets)
        while frontier:
            net = frontier.pop()
            if net in tree:
                continue
            tree.add(net)
            if net in driver:
                inst = driver[net][0]
                if is_buffer(cell_of[inst]) and not inst.startswith("clk"):
                    frontier.extend(n for _, n in inputs[inst])
        p_mw = sum(net_rows[n][0] for n in tree if n in net_rows)
        pin_f = sum(net_rows[n][1] for n in tree if n in net_rows)
        wire_f = sum(net_rows[n][2] for n in tree if n in net_rows)
        buffers = {driver[n][0] for n in tree if n in driver and is_buffer(cell_of[driver[n][0]])}
        cell_mw = sum(sum(power(b)) for b in buffers)
        return len(sink_nets), len(tree), len(buffers), p_mw, pin_f, wire_f, cell_mw

    if args.level == "lane":
        buses = [("write-back broadcast to the three register file macros",
                  lambda p: p["instance"].startswith("u_pipe.u_rf_") and p["pin"].startswith("wdata_in"))]
    else:
        buses = [("256-bit load data into the four lanes",
                  lambda p: p["instance"].startswith("u_lane") and p["pin"].startswith("ldw_data")),
                 ("dispatch fan-out: micro-op pins of the four lanes",
                  lambda p: p["instance"].startswith("u_lane") and p["pin"].startswith("uop_"))]
    rows = []
    for name, match in buses:
        sinks_n, tree_n, buf_n, p_mw, pin_f, wire_f, cell_mw = bus(match)
        if sinks_n == 0:
            fail(f"bus '{name}' has no sink pins")
        rows.append([name, sinks_n, tree_n, buf_n, f"{pin_f + wire_f:.0f}",
                     f"{100 * wire_f / max(pin_f + wire_f, 1e-9):.0f}%", f"{p_mw:.3f}", f"{cell_mw:.3f}"])
    out.append("Named buses, traced from their sink pins through buffers and inverters\n")
    out.append(table(["bus", "sink nets", "nets", "buffers", "load fF", "wire", "net mW", "buffer cells mW"], rows))

    # ------------------------------------------------------------------
    # Clock gating: each flop's clock net is followed back through the
    # tree's buffers to a clock gate or the root.
    # ------------------------------------------------------------------
    def gate_of(inst):
        for pin, net in inputs[inst]:
            if pin in ("CLK", "clk", "rclk", "wclk"):
                while net in driver:
                    src = driver[net][0]
                    if is_gate(cell_of[src]):
                        return src
                    if not is_buffer(cell_of[src]):
                        return None
                    net = inputs[src][0][1]
                return None
        return None

    flops = [i for i in cell_of if is_flop(cell_of[i])]
    gated = collections.Counter()
    for f in flops:
        g = gate_of(f)
        if g:
            gated[g] += 1
    macros_gated = collections.Counter()
    for m in (i for i in cell_of if cell_of[i].startswith("fakeregfile")):
        g = gate_of(m)
        if g:
            macros_gated[g] += 1
    total_gated = sum(gated.values())
    out.append(f"\nClock gating: {total_gated} of {len(flops)} flops "
               f"({100 * total_gated / max(len(flops), 1):.1f}%) sit behind one of "
               f"{sum(1 for i in cell_of if is_gate(cell_of[i]))} clock gates.\n")
    groups_g = collections.defaultdict(list)
    clk_rate = activity.get("clk", (0, 0))[0]
    for g in (i for i in cell_of if is_gate(cell_of[i])):
        key = re.sub(r"\[\d+\]", "[*]", g)
        ena = activity.get(g.replace("/", ".") + ".ENA")
        gclk = activity.get(g.replace("/", ".") + ".GCLK")
        if ena is None or gclk is None:
            fail(f"no activity for the pins of clock gate {g}")
        groups_g[key].append((gated[g], ena[1], gclk[0] / clk_rate if clk_rate else 0.0, macros_gated[g]))
    rows = []
    for key, vals in sorted(groups_g.items()):
        duties = [v[1] for v in vals]
        shares = [v[2] for v in vals]
        rows.append([key, len(vals), sum(v[0] for v in vals), sum(v[3] for v in vals),
                     f"{min(duties):.3f} to {max(duties):.3f}" if len(vals) > 1 else f"{duties[0]:.3f}",
                     f"{100 * sum(shares) / len(shares):.1f}%"])
    out.append(table(["gate", "gates", "flops", "macros", "enable duty", "clock runs"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
