#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py : checksums, commit and verdicts of the hand-off
# ------------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

FIGURE = re.compile(r"-?\d+\.\d+ ns")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def pending_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        name, _, reason = text.partition(" ")
        rows[name] = reason.strip()
    return rows


# ==============================================================================
# Verdicts
# ==============================================================================

# A report passes on its PASS line. A FAIL line passes only under a pending
# row keyed by the report's name whose reason states the failing figure.
def verdict(path, rows):
    if not path.is_file():
        return False, "FAIL, missing"
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("FAIL")]
    if not failures:
        if lines and lines[-1] == "PASS":
            return True, "PASS"
        return False, "FAIL, no verdict"

    prefix = re.sub(r"_(ss|ff)$", "", path.stem).replace("_", "-") + "-"
    held = []
    for failure in failures:
        figures = FIGURE.findall(failure)
        matches = [name for name, reason in rows.items()
                   if name.startswith(prefix) and figures and figures[0] in reason]
        if not matches:
            return False, f"{failure} (no pending row)"
        held.append(matches[0])
    return True, f"FAIL, pending {', '.join(sorted(set(held)))}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--exclude", action="append", default=[])
    parser.add_argument("--layout", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--verdicts", nargs="+", default=[], type=pathlib.Path)
    arguments = parser.parse_args()

    folder = arguments.folder
    manifest = folder / "MANIFEST.txt"
    if not arguments.layout.is_file():
        sys.exit(f"handoff_manifest: {arguments.layout} is missing")
    rows = pending_rows(arguments.pending)

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    tree = "clean" if not changed else f"dirty, {len(changed)} tracked files differ: {', '.join(changed)}"

    # Files
    files = sorted(path for path in folder.rglob("*")
                   if path.is_file() and path != manifest
                   and path.relative_to(folder).parts[0] not in arguments.exclude)
    if not files:
        sys.exit(f"handoff_manifest: {folder} holds no files")

    lines = [
        "Hand-off manifest",
        "",
        f"commit        {commit}",
        f"work tree     {tree}",
        f"layout        {arguments.layout.name}, sha256 {sha256(arguments.layout)}",
        f"written       {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        "Verdicts",
        "",
    ]
    failed = 0
    for path in arguments.verdicts:
        passed, text = verdict(path, rows)
        failed += not passed
        lines.append(f"{str(path.relative_to(folder)):34} {text}")

    lines += ["", "Files", "", f"{'bytes':>13}  {'sha256':64}  file"]
    for path in files:
        lines.append(f"{path.stat().st_size:13,d}  {sha256(path)}  {path.relative_to(folder)}")

    manifest.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Files")]))
    if failed:
        print(f"handoff: {failed} verdicts failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
