#!/usr/bin/env python3
# ============================================================================
# collect.py : hand-off views gathered with their manifest
# ============================================================================
"""Copy the hand-off views into one folder and write its MANIFEST.

Usage: collect.py --out DIR [--view DEST KIND SOURCE]... [--level LEVEL TOP
       DEF SPEF SIGNOFF]... [--flat DIR] [--optional DEST KIND SOURCE]...
       [--note TEXT]...
"""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

FLAT_SESSIONS = ["slow_func", "slow_shift", "fast_func", "fast_shift"]
SIGNOFF_CORNERS = ["SS", "TT", "FF"]


def fail(message):
    sys.exit(f"handoff: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


class Collection:
    def __init__(self, out):
        self.out = out
        self.entries = []
        self.notes = []

    def take(self, dest, kind, source, origin):
        source = Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            fail(f"{source} is missing or empty")
        target = self.out / dest
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        self.entries.append((dest, kind, origin))


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def signoff_match(signoff, def_path):
    """Reason why the sign-off run does not serve this DEF, or None."""
    report = Path(signoff) / "report.json"
    if not report.is_file():
        return f"{report} is missing"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except ValueError as error:
        return f"{report} is unreadable ({error})"
    recorded = inputs.get(def_path)
    if recorded is None:
        return f"{report} lists no {def_path}"
    current = sha256(def_path)
    if recorded != current:
        return f"it was made from another {def_path} (sha256 {recorded[:12]}, now {current[:12]})"
    for corner in SIGNOFF_CORNERS:
        spef = Path(signoff) / "parasitics" / f"{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            return f"{spef} is missing"
    return None


def take_parasitics(collection, top, def_path, spef, signoff):
    reason = signoff_match(signoff, def_path) if signoff else "no sign-off folder was given"
    if reason is None:
        for corner in SIGNOFF_CORNERS:
            source = Path(signoff) / "parasitics" / f"{corner}.spef"
            collection.take(f"spef/{top}_{corner}.spef", "spef", source, f"signoff:{source}")
        collection.notes.append(f"spef/{top}_*.spef come from the sign-off run in {signoff}, "
                                f"one file for each corner, extracted from {def_path}.")
    else:
        collection.take(f"spef/{top}.spef", "spef", spef, f"flow:{spef}")
        collection.notes.append(f"spef/{top}.spef is the flow's extraction, one set for every "
                                f"corner. The sign-off run in {signoff} was not taken, because {reason}.")


# ----------------------------------------------------------------------------
# Flat timing report
# ----------------------------------------------------------------------------

def flat_fresh(flat, level, def_path, signoff):
    """Reason why the flat timing data of a level is not this layout, or None."""
    data = Path(flat) / "data" / level
    if not data.is_dir():
        return f"{data} does not exist"
    layout = data / "layout.def"
    if layout.is_file():
        if sha256(layout) != sha256(def_path):
            return f"{layout} differs from {def_path}"
        return None
    netlist = data / "netlist.v"
    if netlist.is_symlink() and signoff and Path(netlist.resolve()).is_relative_to(Path(signoff).resolve()):
        return signoff_match(signoff, def_path)
    return f"{data} holds neither a layout copy nor sign-off data"


def take_flat(collection, flat, levels):
    flat = Path(flat)
    for level, _, def_path, _, signoff in levels:
        reason = flat_fresh(flat, level, def_path, signoff)
        if reason:
            fail(f"flat timing did not run on the present layout of {level}: {reason}")

    verdicts = []
    for session in FLAT_SESSIONS:
        folder = flat / session
        log = flat / f"{session}.log"
        if not (folder / "summary.txt").is_file() or not log.is_file():
            fail(f"flat timing has not run in session {session} ({folder})")
        collection.take(f"timing/{session}/summary.txt", "report", folder / "summary.txt",
                        f"check:{folder / 'summary.txt'}")
        reports = sorted(folder.glob("worst_*.rpt"))
        if not reports:
            fail(f"flat timing left no worst-path report in {folder}")
        for report in reports:
            collection.take(f"timing/{session}/{report.name}", "report", report, f"check:{report}")
        lines = [line.strip() for line in log.read_text().splitlines() if line.startswith("FLAT TIMING")]
        verdicts.append(lines[-1] if lines else f"no verdict in {log}")
    collection.notes.append("The flat timing check gave: " + "; ".join(verdicts) + ".")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def write_manifest(collection, commit, tree):
    rows = [(dest, kind, origin, commit, tree, sha256(collection.out / dest))
            for dest, kind, origin in sorted(collection.entries)]
    widths = [max(len(row[i]) for row in rows + [("path", "kind", "source", "commit", "tree", "")])
              for i in range(5)]
    lines = ["# MANIFEST : hand-off views of Shendi-VXU",
             f"# Taken at commit {commit}, working tree {tree}. The manifest lists every other",
             "# file of this folder, with its sha256.",
             "#",
             "# " + "  ".join(f"{name:<{width}}" for name, width in
                              zip(("path", "kind", "source", "commit", "tree"), widths)) + "  sha256"]
    for row in rows:
        lines.append("  " + "  ".join(f"{value:<{width}}" for value, width in zip(row, widths))
                     + "  " + row[5])
    lines.append("#")
    lines.append("# Notes")
    for note in collection.notes:
        lines += textwrap.wrap(note, 78, initial_indent="# - ", subsequent_indent="#   ")
    (collection.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("DEST", "KIND", "SOURCE"))
    parser.add_argument("--optional", nargs=3, action="append", default=[], metavar=("DEST", "KIND", "SOURCE"))
    parser.add_argument("--level", nargs=5, action="append", default=[],
                        metavar=("LEVEL", "TOP", "DEF", "SPEF", "SIGNOFF"))
    parser.add_argument("--flat")
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    commit = git("rev-parse", "--short", "HEAD")
    tree = "clean" if git("status", "--porcelain") == "" else "modified"

    if args.out.exists():
        fail(f"{args.out} exists already")
    collection = Collection(args.out)
    collection.notes.extend(args.note)
    try:
        collect(collection, args)
    except SystemExit:
        shutil.rmtree(args.out, ignore_errors=True)
        raise

    count = write_manifest(collection, commit, tree)
    print(f"handoff: {count} views in {args.out} at commit {commit}, working tree {tree}")


def collect(collection, args):
    if args.flat:
        take_flat(collection, args.flat, args.level)
    for dest, kind, source in args.view:
        collection.take(dest, kind, source, f"flow:{source}" if source.startswith("build/") else f"repo:{source}")
    for _, top, def_path, spef, signoff in args.level:
        take_parasitics(collection, top, def_path, spef, signoff)
    for dest, kind, source in args.optional:
        if Path(source).is_file():
            collection.take(dest, kind, source, f"repo:{source}")
        else:
            collection.notes.append(f"{dest} is left out, because {source} does not exist.")


if __name__ == "__main__":
    main()
