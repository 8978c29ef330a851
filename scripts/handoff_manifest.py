#!/usr/bin/env python3
"""Manifest of a hand-off folder: size, sha256, run folders and commit of every file."""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--sources", required=True, help="lines of path, run folders and commit, tab-separated")
    parser.add_argument("--commit", required=True, help="commit of the checkout that wrote the hand-off")
    args = parser.parse_args()

    entries = []
    for line in open(args.sources):
        path, runs, commit = line.rstrip("\n").split("\t")
        full = os.path.join(args.folder, path)
        if not os.path.isfile(full):
            continue
        digest = hashlib.sha256()
        with open(full, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 24), b""):
                digest.update(chunk)
        entries.append({"path": path, "size": os.path.getsize(full), "sha256": digest.hexdigest(),
                        "run": runs.split(), "commit": commit})
    if not entries:
        sys.exit(f"{args.sources}: no file to list")

    manifest = {"design": "idf_top", "commit": args.commit, "files": sorted(entries, key=lambda entry: entry["path"])}
    with open(os.path.join(args.folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print(f"{args.folder}/manifest.json: {len(entries)} files")


if __name__ == "__main__":
    main()
