#!/usr/bin/env python3
# ============================================================================
# view_corners.py : clock-to-output order of each level's corner views
# ============================================================================

import re
import sys

CORNERS = ("slow", "typ", "fast")

PIN_RE = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TIMING_RE = re.compile(r'\btiming\s*\(\s*\)\s*\{')
DELAY_RE = re.compile(r'\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{')
VALUES_RE = re.compile(r'values\s*\(([^;]*)\)\s*;')
BRACE_RE = re.compile(r"[{}]")


class ViewError(Exception):
    pass


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    for match in BRACE_RE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ViewError("a group is not closed")


def groups(pattern, text):
    for match in pattern.finditer(text):
        yield match, text[match.end():group_end(text, match.end())]


def numbers(body):
    figures = []
    for values in VALUES_RE.findall(body):
        for item in re.split(r'[",\\\s]+', values):
            if item:
                figures.append(float(item))
    if not figures:
        raise ViewError("a delay table has no values")
    return figures


def clock_to_output(path):
    """Latest and earliest clock-to-output delay of each output pin."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    library = re.match(r"\s*library\s*\([^)]*\)\s*\{", text)
    if not library:
        raise ViewError("no library group at the start")
    if text[group_end(text, library.end()):].strip():
        raise ViewError("text after the library group")
    arcs = {}
    for pin, body in groups(PIN_RE, text):
        name = pin.group(1)
        for _, timing in groups(TIMING_RE, body):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            early = "sdf_cond" in timing
            delays = [value for _, table in groups(DELAY_RE, timing) for value in numbers(table)]
            if not delays:
                raise ViewError(f"pin {name}: a clock arc without a delay table")
            latest, earliest = arcs.get(name, (None, None))
            if early:
                earliest = min(delays) if earliest is None else min(earliest, min(delays))
            else:
                latest = max(delays) if latest is None else max(latest, max(delays))
            arcs[name] = (latest, earliest)
    return arcs


# A view written with another corner's delays breaks the order SS > TT > FF
# of an output's clock-to-output delay.
def check_level(folder, level):
    faults = []
    views = {}
    for corner in CORNERS:
        path = f"{folder}/lib/{level}_{corner}.lib"
        try:
            views[corner] = clock_to_output(path)
        except (OSError, ViewError, ValueError) as error:
            faults.append(f"{level}_{corner}.lib: {error}")
    if faults:
        return faults, 0
    pins = set(views["slow"])
    for corner in CORNERS[1:]:
        if set(views[corner]) != pins:
            faults.append(f"{level}: the clock arcs of {corner} and slow differ in their pins")
    if not pins:
        faults.append(f"{level}: no clock-to-output arc found")
    for pin in sorted(pins):
        for side, label in ((0, "latest"), (1, "earliest")):
            figures = [views[corner].get(pin, (None, None))[side] for corner in CORNERS]
            if None in figures:
                faults.append(f"{level} {pin}: no {label} arc in every corner")
            elif not figures[0] > figures[1] > figures[2]:
                faults.append(f"{level} {pin}: {label} clock to output "
                              f"{figures[0]:.1f}, {figures[1]:.1f}, {figures[2]:.1f} ps at SS, TT, FF")
    ratio = max(views["fast"][pin][0] / views["slow"][pin][0] for pin in pins) if pins else 0
    print(f"{level:10} {len(pins):4d} outputs, fast over slow at most {ratio:.2f} (latest arc)")
    return faults, len(pins)


def main():
    if len(sys.argv) < 3:
        print("handoff corners FAIL: give the hand-off folder and one or more levels")
        return 1
    folder = sys.argv[1]
    faults = []
    outputs = 0
    for level in sys.argv[2:]:
        level_faults, count = check_level(folder, level)
        faults += level_faults
        outputs += count
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"handoff corners FAIL: {len(faults)} faults, first: {faults[0]}")
        return 1
    print(f"handoff corners PASS: {outputs} outputs of {len(sys.argv) - 2} levels in order SS > TT > FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
