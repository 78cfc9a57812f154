#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# simulate.py : simulator command line for the project's scripts
# ---------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Compiles and runs one simulation without timing checks.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Specify blocks off: netlists run on the cell models' own delays
    command = ["poppy", "sim", *args.files, "--top", args.top, "-nospecify", "--threads", str(args.threads)]
    try:
        run = subprocess.run(command, timeout=args.timeout)
    except FileNotFoundError:
        print("simulate: poppy is not installed", file=sys.stderr)
        return 2
    except subprocess.TimeoutExpired:
        print(f"simulate: no end after {args.timeout} s", file=sys.stderr)
        return 2
    return run.returncode


if __name__ == "__main__":
    sys.exit(main())
