#!/usr/bin/env python3
"""Checkout dates by content"""

import argparse
import hashlib
import json
import os
import sys

SKIP_DIRS = {".git", "build", "__pycache__", "obj_dir"}


def files_of(root):
    for folder, dirs, names in os.walk(root):
        dirs[:] = sorted(d for d in dirs if d not in SKIP_DIRS
                         and not os.path.islink(os.path.join(folder, d)))
        for name in sorted(names):
            path = os.path.join(folder, name)
            if os.path.isfile(path) and not os.path.islink(path) and not name.endswith(".pyc"):
                yield os.path.relpath(path, root)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--manifest", required=True)
    args = parser.parse_args()

    # Read the manifest of the build folder
    # It holds each file's content hash and the date at which that content was
    # first seen. A new checkout dates every file afresh, and make would then
    # build a kept build folder again from the start.
    manifest = {}
    if os.path.exists(args.manifest):
        with open(args.manifest) as handle:
            manifest = json.load(handle)
        if not isinstance(manifest, dict):
            raise ValueError(f"{args.manifest}: not a manifest")

    # Give back the date of a known content, and enter a new one
    # The manifest keeps one entry a file, for its latest content, so a file
    # that returns to an earlier content counts as changed.
    restored = 0
    entered = 0
    for rel in files_of(args.root):
        path = os.path.join(args.root, rel)
        sha = digest(path)
        entry = manifest.get(rel)
        if entry and entry["sha256"] == sha:
            stat = os.stat(path)
            if stat.st_mtime_ns != entry["mtime_ns"]:
                os.utime(path, ns=(stat.st_atime_ns, entry["mtime_ns"]))
                restored += 1
        else:
            manifest[rel] = {"sha256": sha, "mtime_ns": os.stat(path).st_mtime_ns}
            entered += 1

    # Write the manifest
    if entered:
        os.makedirs(os.path.dirname(os.path.abspath(args.manifest)), exist_ok=True)
        temporary = f"{args.manifest}.{os.getpid()}"
        with open(temporary, "w") as handle:
            json.dump(manifest, handle, indent=0, sort_keys=True)
        os.replace(temporary, args.manifest)
    if os.environ.get("INPUT_DATES_VERBOSE"):
        print(f"input dates: {restored} restored, {entered} entered", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # any failure stops make: dates left unsure are no pass
        print(f"input_dates.py failed: {error}")
        sys.exit(1)
