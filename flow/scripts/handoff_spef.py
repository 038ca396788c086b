#!/usr/bin/env python3
"""Copy a sign-off run's SPEF files into a hand-off folder.

usage: handoff_spef.py RUN DATABASE DESIGN FOLDER

The run must have read DATABASE (by its sha256 in the run's report.json) and must hold
parasitics/SS.spef, TT.spef and FF.spef. Every parasitics/*.spef is copied to
FOLDER/DESIGN_CORNER.spef, through a temporary name so that no partial file is left.
"""

import hashlib
import json
import os
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"handoff_spef: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 5:
        fail("usage: handoff_spef.py RUN DATABASE DESIGN FOLDER")
    run, database, design, folder = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])

    if not run.is_dir():
        fail(f"no sign-off run at {run}; make it with 'signoff run signoff/{run.name}.toml --out {run}'")
    report = run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing, so the sign-off run at {run} did not finish")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"can't read the inputs of {report}: {error}")

    key = os.path.relpath(os.path.abspath(database))
    if key not in inputs:
        fail(f"the sign-off run at {run} did not read {key}")
    if inputs[key] != sha256(database):
        fail(f"the sign-off run at {run} read another version of {key}; run sign-off again")

    parasitics = run / "parasitics"
    missing = [corner for corner in CORNERS if not (parasitics / f"{corner}.spef").is_file()]
    if missing:
        fail(f"{parasitics} has no SPEF for {', '.join(missing)}; the run must include its parasitics check")
    for spef in sorted(parasitics.glob("*.spef")):
        if spef.stat().st_size == 0:
            fail(f"{spef} is empty")
        target = folder / f"{design}_{spef.stem}.spef"
        partial = folder / f"{target.name}.partial"
        shutil.copyfile(spef, partial)
        os.replace(partial, target)
        print(f"handoff_spef: {spef} -> {target}")


main()
