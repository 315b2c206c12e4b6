#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import argparse
import hashlib
import os
import pathlib
import sys


def list_entries(path):
    """Return the source files that a file list names."""
    entries = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0]
        for word in line.split():
            if not word.startswith("+") and not word.startswith("-"):
                entries.append(word)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--filelist", action="append", default=[])
    parser.add_argument("--text", action="append", default=[])
    args = parser.parse_intermixed_args()

    files = list(args.files)
    for filelist in args.filelist:
        files.append(filelist)
        files.extend(list_entries(filelist))

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        # Name each file by its path in the project, so that a checkout
        # elsewhere gets the same stamp for the same content.
        label = os.path.relpath(os.path.abspath(name))
        if label.startswith(".."):
            label = os.path.abspath(name)
        digest.update(b"file\0" + label.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    value = digest.hexdigest() + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
