#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_manifest.py : list of the hand-off files and their digests
# ---------------------------------------------------------------------------
import argparse
import hashlib
import os
import subprocess
import sys

# File name after the top's name, the step or source that made it, its corner, mode and
# speed grade. The layout, the netlist and the views serve both grades, and the
# constraints come one file a grade and mode.
VIEWS = [
    (".odb",            "make finish",           "-",      "-",     "both"),
    (".def",            "make finish",           "-",      "-",     "both"),
    (".v",              "make finish",           "-",      "-",     "both"),
    (".gds",            "make gds",              "-",      "-",     "both"),
    (".lef",            "make handoff",          "SS",     "-",     "both"),
    ("_ss.lib",         "make handoff",          "SS",     "func",  "both"),
    ("_tt.lib",         "make handoff",          "TT",     "func",  "both"),
    ("_ff.lib",         "make handoff",          "FF",     "func",  "both"),
    ("_ss.spef",        "make handoff",          "SS",     "-",     "both"),
    ("_tt.spef",        "make handoff",          "TT",     "-",     "both"),
    ("_ff.spef",        "make handoff",          "FF",     "-",     "both"),
    ("_clock.rpt",      "make clock-report",     "SS, FF", "func",  "both"),
]

# Make's own files and the work folder are no part of the hand-off
SKIPPED = {"MANIFEST.txt", "MANIFEST.txt.new", "handoff.sha", "work"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--grades", nargs="+", default=["1410", "1500"])
    parser.add_argument("--constraints", default="constraints")
    arguments = parser.parse_args()

    # Constraints one file a grade and mode, ahead of the clock report
    label = "both" if len(arguments.grades) > 1 else arguments.grades[0]
    views = [(suffix, step, corner, mode, label if grade == "both" else grade)
             for suffix, step, corner, mode, grade in VIEWS[:-1]]
    for grade in arguments.grades:
        for mode in ("func", "shift"):
            views.append((f"_{mode}_{grade}.sdc", f"{arguments.constraints}/{mode}.sdc", "-", mode, grade))
    views.append(VIEWS[-1][:4] + (label,))

    names = [arguments.top + suffix for suffix, *_ in views]
    missing = [name for name in names if not os.path.isfile(os.path.join(arguments.folder, name))]
    unknown = sorted(set(os.listdir(arguments.folder)) - set(names) - SKIPPED)
    if missing or unknown:
        for name in missing:
            print(f"manifest: {name} is missing", file=sys.stderr)
        for name in unknown:
            print(f"manifest: {name} is not a hand-off view", file=sys.stderr)
        return 1

    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain").splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: no commit: {error}", file=sys.stderr)
        return 1
    state = f"dirty, {len(changed)} files changed or untracked" if changed else "clean"

    print(f"# {arguments.top} hand-off")
    print(f"commit {commit} ({state})")
    print()
    print(f"{'file':<26} {'step':<22} {'corner':<7} {'mode':<6} {'grade':<6} sha256")
    for name, (suffix, step, corner, mode, grade) in zip(names, views):
        path = os.path.join(arguments.folder, name)
        print(f"{name:<26} {step:<22} {corner:<7} {mode:<6} {grade:<6} {digest(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
