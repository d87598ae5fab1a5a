#!/usr/bin/env python3
"""Copy the hand-off files from the build, and write the manifest of the hand-off folder."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

PORT_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?")


class Item:

    def __init__(self, text):
        fields = text.split(":")
        if len(fields) != 5:
            sys.exit(f"handoff_files.py: an item needs FILE:SOURCE:TARGET:KIND:LAYOUT, not {text}")
        self.file, self.source, self.target, self.kind, self.layout = fields
        if self.kind not in ("view", "report", "excerpt"):
            sys.exit(f"handoff_files.py: unknown kind {self.kind} in {text}")


def problems_of(item, path):
    if not os.path.isfile(path):
        return [f"missing: {path} (make {item.target})"]
    if item.kind == "view" and os.path.getsize(path) == 0:
        return [f"empty view: {path} (make {item.target})"]
    if item.layout != "-" and os.path.isfile(item.layout) and os.path.getmtime(path) < os.path.getmtime(item.layout):
        return [f"older than its layout {item.layout}: {path} (make {item.target})"]
    return []


def port_rows(source, destination):
    """Rows of the sign-off's path table that start or end at a port of the level."""
    with open(source) as handle, open(destination, "w") as out:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7 \
                    and (PORT_NAME.fullmatch(fields[5]) or PORT_NAME.fullmatch(fields[6])):
                out.write(line)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def verdict(path):
    if path.endswith(".json"):
        try:
            with open(path) as handle:
                return f"verdict {json.load(handle).get('verdict')}"
        except (OSError, ValueError):
            return ""
    if not path.endswith((".log", ".txt")):
        return ""
    last = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if re.match(r"(PASS|FAIL)\b|BENCH (PASS|FAIL)", line):
                last = line.strip()
    return last


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


# COPY
def copy(arguments, items):
    problems = []
    for item in items:
        if item.source != "-":
            problems.extend(problems_of(item, item.source))
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"FAIL  {len(problems)} hand-off inputs are missing or out of date")
        return 1
    for item in items:
        if item.source == "-":
            continue
        destination = os.path.join(arguments.out, item.file)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        if item.kind == "excerpt":
            port_rows(item.source, destination)
        else:
            shutil.copy2(item.source, destination)
    print(f"copied {sum(item.source != '-' for item in items)} files into {arguments.out}")
    return 0


# MANIFEST
def manifest(arguments, items):
    problems = []
    for item in items:
        path = os.path.join(arguments.out, item.file)
        if not os.path.isfile(path):
            problems.append(f"missing: {path} (make {item.target})")
        elif item.kind == "view" and os.path.getsize(path) == 0:
            problems.append(f"empty view: {path} (make {item.target})")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = f"{commit[:12]}-dirty" if changed else commit[:12]
    header = [f"# commit {commit}" + (" dirty" if changed else "")]
    if changed:
        header.append(f"# uncommitted: {' '.join(changed)}")

    # SIGN-OFF INPUTS CHANGED SINCE THEIR RUN
    for pair in arguments.signoff:
        level, report = pair.split("=", 1)
        with open(report) as handle:
            judged = json.load(handle).get("inputs", {})
        differing = [path for path, digest in judged.items() if not os.path.isfile(path) or sha256(path) != digest]
        header.append(f"# sign-off of {level}: {len(judged)} inputs, "
                      + (f"changed since: {' '.join(differing)}" if differing else "none changed since"))
    header.extend(f"# {note}" for note in arguments.note)

    rows = []
    for item in items:
        path = os.path.join(arguments.out, item.file)
        size = os.path.getsize(path)
        note = "empty" if size == 0 else verdict(path)
        source = os.path.relpath(item.source) if os.path.isabs(item.source) else item.source
        rows.append([item.file, str(size), sha256(path), item.target, source, state, note])
    with open(os.path.join(arguments.out, "MANIFEST.tsv"), "w") as out:
        out.write("\n".join(header) + "\n")
        out.write("\t".join(["file", "bytes", "sha256", "target", "source", "commit", "note"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"PASS  {len(rows)} files in {arguments.out}/MANIFEST.tsv, commit {state}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["copy", "manifest"])
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a sign-off report.json whose inputs are compared with the tree")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's header")
    parser.add_argument("items", nargs="+", help="FILE:SOURCE:TARGET:KIND:LAYOUT, SOURCE - for a file made in place")
    arguments = parser.parse_args()
    items = [Item(text) for text in arguments.items]
    if arguments.action == "copy":
        return copy(arguments, items)
    return manifest(arguments, items)


if __name__ == "__main__":
    sys.exit(main())
