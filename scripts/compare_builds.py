#!/usr/bin/env python3
"""Compare the layout results of two builds, file by file.

Usage: compare_builds.py REFERENCE_BUILD NEW_BUILD PATH...

Each PATH is relative to both builds. A folder compares every DEF, LEF,
Liberty, Verilog, SDC, SPEF and GDS file that either build has in it (not
below it); other files, such as logs and pictures, are named in a note and
not compared. DEF, LEF, Liberty, Verilog and SDC files must be equal byte for
byte. A SPEF file must be equal but for its *DATE line, and
a GDS file but for the dates in its library and structure headers, which the
writers take from the clock. A file that is missing from either build, or a
GDS that cannot be read, fails. Prints one line a file and RESULT PASS or
RESULT FAIL, and exits 1 on any failure.
"""

import hashlib
import os
import sys

# The kinds of file that a folder's comparison takes
RESULT_SUFFIXES = (".def", ".lef", ".lib", ".v", ".sdc", ".spef", ".gds")

# GDSII record types whose body is a pair of dates
GDS_DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_digest(path):
    """Digest of a GDS file with the dates of its library and structures zeroed."""
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    i = 0
    while i < len(data):
        if i + 4 > len(data):
            raise ValueError(f"record header cut short at byte {i}")
        length = int.from_bytes(data[i:i + 2], "big")
        kind = data[i + 2]
        if length < 4 or i + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {i}")
        record = data[i:i + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        i += length
    return digest.hexdigest()


def spef_digest(path):
    """Digest of a SPEF file without its *DATE line."""
    digest = hashlib.sha256()
    with open(path, "rb") as spef:
        for line in spef:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def compare(reference, new):
    """Return (equal, how) for two files of the same name."""
    if reference.endswith(".gds"):
        return gds_digest(reference) == gds_digest(new), "without header dates"
    if reference.endswith(".spef"):
        return spef_digest(reference) == spef_digest(new), "without *DATE"
    return file_digest(reference) == file_digest(new), "byte for byte"


def main(argv):
    if len(argv) < 4:
        print("compare_builds: FAIL usage: compare_builds.py REFERENCE_BUILD NEW_BUILD PATH...")
        return 1
    reference_build, new_build, paths = argv[1], argv[2], argv[3:]
    for build in (reference_build, new_build):
        if not build or not os.path.isdir(build):
            print(f"compare_builds: FAIL no build folder '{build}'")
            return 1
    failures = 0
    compared = 0
    for path in paths:
        ref_path = os.path.join(reference_build, path)
        new_path = os.path.join(new_build, path)
        if os.path.isdir(ref_path) or os.path.isdir(new_path):
            names = set()
            others = set()
            for folder in (ref_path, new_path):
                if os.path.isdir(folder):
                    for n in os.listdir(folder):
                        if os.path.isfile(os.path.join(folder, n)):
                            (names if n.endswith(RESULT_SUFFIXES) else others).add(n)
            if others:
                print(f"compare_builds: note {path}: {len(others)} other files not compared "
                      f"({', '.join(sorted(others)[:3])}{' and more' if len(others) > 3 else ''})")
            if not names:
                print(f"compare_builds: FAIL {path}: no result files in either build")
                failures += 1
            files = [os.path.join(path, n) for n in sorted(names)]
        else:
            files = [path]
        for name in files:
            a = os.path.join(reference_build, name)
            b = os.path.join(new_build, name)
            missing = [build for build, f in (("reference", a), ("new", b)) if not os.path.isfile(f)]
            if missing:
                print(f"compare_builds: FAIL {name}: missing from the {' and '.join(missing)} build")
                failures += 1
                continue
            try:
                equal, how = compare(a, b)
            except (OSError, ValueError) as err:
                print(f"compare_builds: FAIL {name}: cannot read: {err}")
                failures += 1
                continue
            compared += 1
            if equal:
                print(f"compare_builds: same {name} ({how})")
            else:
                print(f"compare_builds: FAIL {name} differs ({how})")
                failures += 1
    print(f"compare_builds: {compared} files compared, {failures} failures")
    print("compare_builds: RESULT " + ("PASS" if failures == 0 and compared > 0 else "FAIL"))
    return 0 if failures == 0 and compared > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
