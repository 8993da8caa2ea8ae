#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : cell name, source DEF and hashes of the views
# ============================================================================
"""Checks that every hand-off view names the expected cell and that every
generated table names the final DEF's hash, then writes the manifest."""
import argparse
import hashlib
import os
import re
import struct
import sys

HASH_DIGITS = 16


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Cell names by view
# ----------------------------------------------------------------------------
def gds_top_cells(path):
    """Structures that no other structure places."""
    defined, placed = set(), set()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        kind = record >> 8
        if kind in (0x06, 0x12):
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")
            (defined if kind == 0x06 else placed).add(name)
        offset += length
    return sorted(defined - placed)


PATTERNS = {
    ".lef": re.compile(r"^MACRO (\S+)", re.M),
    ".lib": re.compile(r"^\s*cell \(\"?([^\")]+)\"?\)", re.M),
    ".v": re.compile(r"^module (\S+?)\s*\(", re.M),
    ".spef": re.compile(r"^\*DESIGN \"([^\"]+)\"", re.M),
    ".sdc": re.compile(r"^current_design (\S+)", re.M),
}


def cells_of(path):
    extension = os.path.splitext(path)[1]
    if extension == ".gds":
        return gds_top_cells(path)
    if extension in PATTERNS:
        return sorted(set(PATTERNS[extension].findall(open(path).read())))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="hand-off files")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the views come from")
    parser.add_argument("--cell", required=True, help="cell name that every view must carry")
    parser.add_argument("--tables", nargs="*", default=[], help="generated tables, whose heading names the DEF's hash")
    parser.add_argument("--def-hash", help="hash of the DEF taken before the views were written")
    parser.add_argument("--output", help="manifest to write")
    args = parser.parse_args()

    def_hash = sha256(args.def_file)
    faults = []
    if args.def_hash and args.def_hash != def_hash:
        faults.append(f"{args.def_file} changed while the views were written")

    for path in args.views:
        cells = cells_of(path)
        if cells is None:
            continue
        if cells != [args.cell]:
            faults.append(f"{path} names {', '.join(cells) or 'no cell'}, expected {args.cell}")

    for path in args.tables:
        heading = open(path).read(2000)
        if f"sha256 {def_hash[:HASH_DIGITS]}" not in heading:
            found = re.search(r"sha256 ([0-9a-f]+)", heading)
            faults.append(f"{path} names DEF {found.group(1) if found else 'none'}, "
                          f"the final DEF is {def_hash[:HASH_DIGITS]}")

    for fault in faults:
        print(f"MANIFEST FAIL: {fault}")
    if faults:
        return 1

    files = sorted(set(args.views) | set(args.tables))
    if args.output:
        with open(args.output, "w") as out:
            out.write(f"# cell {args.cell}\n")
            out.write(f"# final DEF {args.def_file} sha256 {def_hash}\n")
            out.write("# file, bytes, sha256\n")
            for path in files:
                out.write(f"{os.path.basename(path)} {os.path.getsize(path)} {sha256(path)}\n")
    print(f"MANIFEST PASSED: {len(files)} files of cell {args.cell} from final DEF {def_hash[:HASH_DIGITS]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, UnicodeDecodeError, struct.error) as error:
        print(f"MANIFEST ERROR: {error}")
        sys.exit(2)
