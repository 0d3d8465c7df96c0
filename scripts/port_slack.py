#!/usr/bin/env python3
"""Worst slack of each port group, read from a sign-off run's timing tables.

Usage: port_slack.py SIGNOFF_OUT [MODE]

Reads SIGNOFF_OUT/timing/MODE/CORNER/sta.tsv (MODE func unless given) at the slow and fast corners,
whose 'slack' rows give the check, the slack in ns, the endpoint and the startpoint of each timed
path, and prints the worst slack of each group of ports that doc/integration.rst lists under
Measured figures. A missing table, an unreadable row or a group with no path fails.
"""
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Group, side, whether the port is the path's startpoint (input) or its endpoint (output), pattern
GROUPS = [
    ("vec_data, vec_valid", "setup", "start", r"vec_data\[\d+\]|vec_valid"),
    ("vec_data, vec_valid", "hold", "start", r"vec_data\[\d+\]|vec_valid"),
    ("vec_stall", "setup", "end", r"vec_stall"),
    ("vec_stall", "hold", "end", r"vec_stall"),
    ("ev*_data", "setup", "end", r"ev[01]_data\[\d+\]"),
    ("ev*_data", "hold", "end", r"ev[01]_data\[\d+\]"),
    ("spi_mosi", "setup", "start", r"spi_mosi"),
    ("spi_mosi", "hold", "start", r"spi_mosi"),
    ("spi_miso", "setup", "end", r"spi_miso"),
    ("spi_miso", "hold", "end", r"spi_miso"),
]
SIDES = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}


def read_slacks(table):
    if not table.is_file():
        sys.exit(f"port_slack: FAIL no timing table {table}")
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"port_slack: FAIL {table}:{number}: a slack row with {len(fields)} fields")
        try:
            value = float(fields[4])
        except ValueError:
            sys.exit(f"port_slack: FAIL {table}:{number}: slack '{fields[4]}' is not a number")
        rows.append((fields[2], value, fields[5], fields[6]))
    if not rows:
        sys.exit(f"port_slack: FAIL {table} has no slack rows")
    return rows


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) == 3 else "func"
    tables = {name: read_slacks(out / "timing" / mode / corner / "sta.tsv") for name, corner in CORNERS.items()}
    print(f"port slack in {mode}, from {out}/timing/{mode}/*/sta.tsv")
    for group, side, end, pattern in GROUPS:
        port = re.compile(rf"(?:{pattern})$")
        figures = []
        for name, rows in tables.items():
            found = [(value, endpoint, startpoint) for check, value, endpoint, startpoint in rows
                     if check in SIDES[side] and port.match(endpoint if end == "end" else startpoint)]
            if not found:
                sys.exit(f"port_slack: FAIL no {side} path of {group} at {name}")
            value, endpoint, startpoint = min(found)
            figures.append(f"{name} {value:+.3f} ns ({startpoint} to {endpoint})")
        print(f"{group:<20} {side:<6} " + "; ".join(figures))


if __name__ == "__main__":
    main()
