#!/usr/bin/env python3
"""Manifest of the hand-off files."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("folders", nargs="+", help="folders under the root to list")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root)

    # Name the commit, and mark it dirty where tracked files changed
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if not line.startswith("??")]
    state = "dirty" if changed else "clean"

    # List every file with its size and checksum
    files = []
    for folder in arguments.folders:
        path = root / folder
        if not path.is_dir():
            print(f"handoff_manifest: no folder {path}")
            return 1
        files.extend(sorted(item for item in path.rglob("*") if item.is_file()))
    if not files:
        print(f"handoff_manifest: no files under {root}")
        return 1
    lines = [f"# commit {commit} {state}", "# path size sha256"]
    for path in files:
        relative = path.relative_to(root).as_posix()
        lines.append(f"{relative} {path.stat().st_size} {sha256(path)}")
        print(f"handoff_manifest: {relative}", flush=True)
    temporary = pathlib.Path(arguments.output + ".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(arguments.output)
    print(f"handoff_manifest: {len(files)} files from commit {commit} ({state}) in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
