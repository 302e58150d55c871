#!/usr/bin/env python3
"""File list of the bench with further files bound in"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the design file whose RTL and bench are listed")
    parser.add_argument("extra", nargs="*", help="files between the RTL and the bench: models, bound modules")
    parser.add_argument("--prefix", required=True, help="the caller's name in messages")
    parser.add_argument("--source-root", help="the root of the design file's sources")
    parser.add_argument("--copy-root", help="a copy of those sources that takes their place")
    args = parser.parse_args()

    # Move the design file's sources into the copy, when one is given
    old = (args.source_root or "").rstrip("/") + "/"
    new = (args.copy_root or "").rstrip("/") + "/"
    if bool(args.source_root) != bool(args.copy_root):
        sys.exit(f"{args.prefix}: FAIL give both --source-root and --copy-root, or neither")

    def moved(path):
        return new + path[len(old):] if args.copy_root and path.startswith(old) else path

    try:
        design = json.load(open(args.design))
        files = [moved(path) for path in design["files"]] + args.extra
        files += [moved(path) for path in design["bench"]["files"]]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{args.prefix}: FAIL cannot read the file list of {args.design}: {error}")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.prefix}: FAIL missing files: {' '.join(missing)}")
    print("\n".join(files))


if __name__ == "__main__":
    main()
