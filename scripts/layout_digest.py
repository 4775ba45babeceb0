#!/usr/bin/env python3
"""Digest of a layout's final DEF, held against the one of the release that it must reproduce."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sha256", required=True, help="the release's digest")
    parser.add_argument("--release", required=True, help="the release whose final DEF the digest is")
    options = parser.parse_args()

    if not options.sha256:
        sys.exit(f"base check: FAIL, no final DEF digest of release {options.release} is recorded")

    if not os.path.isfile(options.def_file):
        sys.exit(f"base check: FAIL, {options.def_file} is missing")
    digest = hashlib.sha256()
    with open(options.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    found = digest.hexdigest()
    if found != options.sha256:
        sys.exit(f"base check: FAIL, {options.def_file} has sha256 {found}, so it is not release {options.release}'s ({options.sha256})")
    print(f"base check: PASS, {options.def_file} has release {options.release}'s sha256 {found}")


if __name__ == "__main__":
    main()
