#!/usr/bin/env python3
"""Hold the routed design's slack and router violations to the pending list.

Each figure below its bar passes only while signoff/pending lists its key, and a listed key
whose figure meets the bar fails too, so the list never goes stale. Keys: routed_setup,
routed_hold, route_drc.
"""
import argparse
import re
import sys


def figure(path, pattern, what, last=False):
    found = None
    with open(path) as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = float(match.group(1))
                if not last:
                    break
    if found is None:
        raise SystemExit(f"FAIL flow_status: no {what} in {path}")
    return found


def pending_keys(path):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="stage timing report with worst slack max/min lines")
    parser.add_argument("--route-log", required=True, help="detailed routing log")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    figures = {
        "routed_setup": figure(args.timing, r"^worst slack max\s+(-?[0-9.]+)", "setup slack"),
        "routed_hold": figure(args.timing, r"^worst slack min\s+(-?[0-9.]+)", "hold slack"),
        "route_drc": -figure(args.route_log, r"Number of violations = (\d+)", "violation count", last=True),
    }
    units = {"routed_setup": "ps", "routed_hold": "ps", "route_drc": "violations"}
    listed = pending_keys(args.pending)
    failed = False
    for key, value in figures.items():
        shown = f"{abs(value):.0f} {units[key]}" if key == "route_drc" else f"{value:.1f} {units[key]}"
        if value < 0 and key not in listed:
            print(f"FAIL {key}: {shown}, not in the pending list")
            failed = True
        elif value >= 0 and key in listed:
            print(f"FAIL {key}: {shown} meets its bar, remove its pending row")
            failed = True
        else:
            print(f"{'OPEN (listed)' if value < 0 else 'PASS'} {key}: {shown}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
