#!/usr/bin/env python3
# ============================================================================
# verify_manifest.py : hand-off files against their manifest checksums
# ============================================================================

import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    folder = Path(sys.argv[1])
    manifest = folder / "MANIFEST"
    if not manifest.is_file():
        sys.exit(f"handoff manifest FAIL: {manifest} is missing")

    listed = {}
    for line in manifest.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"handoff manifest FAIL: line not understood: {line.strip()}")
        listed[fields[0]] = fields[5]

    present = {str(path.relative_to(folder)) for path in folder.rglob("*")
               if path.is_file() and path != manifest}
    faults = []
    for name in sorted(set(listed) - present):
        faults.append(f"{name} is missing")
    for name in sorted(present - set(listed)):
        faults.append(f"{name} is not listed")
    for name in sorted(set(listed) & present):
        if sha256(folder / name) != listed[name]:
            faults.append(f"{name} has another sha256")

    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"handoff manifest FAIL: {len(faults)} of {len(listed)} files differ from the manifest, "
                 f"first {faults[0]}")
    print(f"handoff manifest PASS: {len(listed)} files match their sha256, none unlisted")


if __name__ == "__main__":
    main()
