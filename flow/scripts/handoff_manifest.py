#!/usr/bin/env python3
"""Write MANIFEST.txt into a hand-off folder.

usage: handoff_manifest.py FOLDER TITLE DATABASE VIEWS RUN

The manifest gives the database, the lane views and the sign-off run that the folder came
from, the commit and whether the working tree had changes, then every file in the folder
with its size and sha256.
"""

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    # Without optional locks, git status leaves the index alone while others work in the tree.
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def shown(path):
    path = os.path.abspath(path)
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def main():
    if len(sys.argv) != 6:
        fail("usage: handoff_manifest.py FOLDER TITLE DATABASE VIEWS RUN")
    folder, title, database, views, run = Path(sys.argv[1]), *sys.argv[2:6]

    for path in (database, views, run):
        if not Path(path).exists():
            fail(f"{path} is missing")
    try:
        verdict = json.loads((Path(run) / "report.json").read_text())["verdict"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"can't read the verdict of {run}: {error}")

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    tree = "clean" if not changes else f"{len(changes)} paths changed or untracked"

    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST.txt")
    if not files:
        fail(f"{folder} holds no files")
    width = max(len(path.name) for path in files)

    lines = [
        f"# {title}",
        f"database        {shown(database)}",
        f"database sha256 {sha256(database)}",
        f"lane views      {shown(views)}",
        f"sign-off run    {shown(run)} ({verdict})",
        f"commit          {commit}",
        f"working tree    {tree}",
        "",
        f"{'file':<{width}}  {'bytes':>12}  sha256",
    ]
    for path in files:
        lines.append(f"{path.name:<{width}}  {path.stat().st_size:>12}  {sha256(path)}")

    partial = folder / "MANIFEST.txt.partial"
    partial.write_text("\n".join(lines) + "\n")
    os.replace(partial, folder / "MANIFEST.txt")
    print(f"handoff_manifest: {len(files)} files in {folder}")


main()
