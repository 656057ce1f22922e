#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its size and SHA-256, the commit and the run.

Usage: manifest.py FOLDER [--run NAME] [--name MANIFEST.csv]
"""

import argparse
import csv
import hashlib
import os
import subprocess
import sys


def commit():
    """The checked-out commit, marked -dirty where the work tree differs from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    name = head.stdout.strip()
    if not name:
        raise RuntimeError("git rev-parse HEAD printed nothing")
    return name + ("-dirty" if status.stdout.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--run", default="unnamed", help="name of the run that built the folder")
    parser.add_argument("--name", default="MANIFEST.csv", help="file name of the manifest")
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.folder):
        print(f"manifest: no folder {arguments.folder}", file=sys.stderr)
        return 1
    try:
        revision = commit()
    except (OSError, subprocess.CalledProcessError, RuntimeError) as error:
        print(f"manifest: the commit is unknown ({error})", file=sys.stderr)
        return 1

    output = os.path.join(arguments.folder, arguments.name)
    files = []
    for root, folders, names in os.walk(arguments.folder):
        folders.sort()
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, arguments.folder)
            if os.path.abspath(path) == os.path.abspath(output):
                continue
            if not os.path.isfile(path):
                print(f"manifest: {relative} is not a regular file", file=sys.stderr)
                return 1
            files.append((relative, path))

    rows = []
    empty = []
    for relative, path in files:
        size = os.path.getsize(path)
        if size == 0:
            empty.append(relative)
        rows.append([relative.replace(os.sep, "/"), size, digest(path), revision, arguments.run])
    for relative in empty:
        print(f"manifest: {os.path.join(arguments.folder, relative)} is empty", file=sys.stderr)
    if empty or not rows:
        if not rows:
            print(f"manifest: {arguments.folder} holds no files", file=sys.stderr)
        return 1

    with open(output, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "commit", "run"])
        writer.writerows(rows)
    total = sum(row[1] for row in rows)
    print(f"manifest: {len(rows)} files, {total} bytes, commit {revision}, run {arguments.run}, "
          f"written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
