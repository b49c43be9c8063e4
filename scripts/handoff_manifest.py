#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its size and sha256, the source databases and the commit."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$", re.M)
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip() or 'failed'}")
    return result.stdout


def sourced_files(sdc, listed, errors):
    """Files that an SDC sources: beside it in the hand-off, or outside it at an absolute path."""
    outside = []
    with open(sdc) as handle:
        text = handle.read()
    for target in SOURCE.findall(text):
        beside = BESIDE.match(target)
        if beside:
            path = os.path.join(os.path.dirname(sdc), beside.group(1))
            if os.path.normpath(path) not in listed:
                errors.append(f"{sdc} sources {beside.group(1)}, which is not in the hand-off")
        elif os.path.isabs(target) and not re.search(r"[\[\]$]", target):
            if os.path.isfile(target):
                outside.append(target)
            else:
                errors.append(f"{sdc} sources {target}, which is not there")
        else:
            errors.append(f"{sdc} sources '{target}', which is neither beside it nor an absolute path")
    return outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--repo", default=".")
    parser.add_argument("--source", action="append", default=[], metavar="LEVEL=DATABASE=STAGE",
                        help="the database that a level's files come from")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    errors = []
    root = os.path.normpath(args.root)
    listed = {os.path.normpath(path) for path in args.files}
    for path in sorted(listed):
        if os.path.relpath(path, root).startswith(".."):
            errors.append(f"{path} lies outside {root}")
        elif not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{path} is missing or empty")
    out = os.path.normpath(args.out)
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.normpath(os.path.join(folder, name))
            if path not in listed and path != out and not path.startswith(out):
                errors.append(f"{path} was not made by this hand-off")

    outside = []
    for path in sorted(listed):
        if path.endswith(".sdc") and os.path.isfile(path):
            for target in sourced_files(path, listed, errors):
                if target not in outside:
                    outside.append(target)

    sources = []
    for entry in args.source:
        parts = entry.split("=")
        if len(parts) != 3:
            errors.append(f"--source {entry}: LEVEL=DATABASE=STAGE expected")
            continue
        level, database, stage = parts
        if not os.path.isfile(database):
            errors.append(f"source database {database} of {level} is missing")
            continue
        sources.append((level, database, stage))

    try:
        commit = git(args.repo, "rev-parse", "HEAD").strip()
        changed = len(git(args.repo, "status", "--porcelain").splitlines())
    except (OSError, RuntimeError) as error:
        errors.append(str(error))

    if errors:
        for error in errors:
            print(f"handoff manifest: {error}", file=sys.stderr)
        print("handoff manifest: FAIL", file=sys.stderr)
        return 1

    lines = ["# hand-off of Sharjah-MDA, written by scripts/handoff_manifest.py (make handoff)"]
    state = "clean" if changed == 0 else f"{changed} files changed or new in the working tree"
    lines.append(f"commit  {commit}, {state}")
    for level, database, stage in sources:
        lines.append(f"source  {level} {stage}: {database}, {os.path.getsize(database)} bytes, sha256 {sha256(database)}")
    for target in outside:
        lines.append(f"sourced by the SDC and not in the hand-off: {target}, sha256 {sha256(target)}")
    lines.append(f"{'bytes':>12}  {'sha256':<64}  file")
    for path in sorted(listed):
        lines.append(f"{os.path.getsize(path):12d}  {sha256(path)}  {os.path.relpath(path, root)}")
    partial = out + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, out)
    print(f"handoff manifest: {len(listed)} files in {root}, commit {commit[:12]}, {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
