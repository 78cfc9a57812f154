#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# write_patch.py : unified diff of edited sources against the tree
# ---------------------------------------------------------------------------
import argparse
import difflib
import os
import sys


def files_below(root, folder):
    found = set()
    for path, _, names in os.walk(os.path.join(root, folder)):
        for name in names:
            found.add(os.path.relpath(os.path.join(path, name), root))
    return found


def lines_of(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return handle.readlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    for folder in args.folders:
        if not os.path.isdir(os.path.join(args.work, folder)):
            raise SystemExit(f"missing {os.path.join(args.work, folder)}")
    changed = 0
    for folder in args.folders:
        for name in sorted(files_below(args.base, folder) | files_below(args.work, folder)):
            before = lines_of(os.path.join(args.base, name))
            after = lines_of(os.path.join(args.work, name))
            if before == after:
                continue
            for text in before + after:
                if not text.endswith("\n"):
                    raise SystemExit(f"{name}: last line has no newline")
            old = f"a/{name}" if before else "/dev/null"
            new = f"b/{name}" if after else "/dev/null"
            sys.stdout.writelines(difflib.unified_diff(before, after, old, new, n=3))
            changed += 1
    if not changed:
        raise SystemExit("no file differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
