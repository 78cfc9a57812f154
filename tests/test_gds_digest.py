#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_gds_digest.py : date-free GDS digest on small written streams
# ---------------------------------------------------------------------------

import struct
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "gds_digest.py"


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def stream(date, width):
    dates = struct.pack(">12H", *([date] * 12))
    return (record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\0")
            + record(0x0502, dates) + record(0x0606, b"TOP\0")
            + record(0x0800) + record(0x0D02, struct.pack(">H", 1)) + record(0x0E02, struct.pack(">H", 0))
            + record(0x1003, struct.pack(">10i", 0, 0, width, 0, width, 5, 0, 5, 0, 0))
            + record(0x1100) + record(0x0700) + record(0x0400))


def digest(data, folder, name):
    path = Path(folder) / name
    path.write_bytes(data)
    run = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    return run.returncode, run.stdout.split()[0] if run.returncode == 0 else run.stderr.strip()


with tempfile.TemporaryDirectory() as folder:
    first = digest(stream(2025, 10), folder, "first.gds")
    later = digest(stream(2026, 10), folder, "later.gds")
    wider = digest(stream(2025, 11), folder, "wider.gds")
    cut = digest(stream(2025, 10)[:-6], folder, "cut.gds")
    checks = [
        ("same layout, other dates", first[0] == 0 and first == later),
        ("other layout", wider[0] == 0 and wider[1] != first[1]),
        ("cut-off stream fails", cut[0] != 0),
    ]
    for name, passed in checks:
        print(f"{name:28s} {'pass' if passed else 'FAIL'}")
    if not all(passed for _, passed in checks):
        sys.exit(1)
print("PASS gds digest tests")
