#!/usr/bin/env python3
"""Hold buffers of a routed layout by the endpoint that they serve, and what makes up the need.

The inputs are the tables of flow/hold_buffers.tcl: the chains, and the hold check of each
endpoint on the routed extraction with the buffers in and on placement estimates with the
buffers taken out. The need of an endpoint is the delay that the repair has to add for the
flow's margin, margin minus the slack without buffers.
"""
import argparse
import collections
import json
import pathlib
import re
import statistics
import sys

from cell_areas import read_sizes

PS = 1e12
# The constraints' derates on cell and net delays, early and late
EARLY, LATE = 0.95, 1.05

UNITS = [
    (r"g_bank\[\d+\]\.", "accumulator_bank"),
    (r"g_plane\[\d+\]\.u_ingest\.", "hit_ingest"),
    (r"g_plane\[\d+\]\.u_buffer\.", "hit_buffer"),
    (r"g_plane\[\d+\]\.[^.]+$", "top"),
    (r"u_scheduler\.g_lane\[\d+\]\.", "pair_lane"),
    (r"u_scheduler\.", "pair_scheduler"),
    (r"u_crossbar\.", "vote_crossbar"),
    (r"u_readout\.", "peak_readout"),
    (r"u_register_file\.", "register_file"),
    (r"u_register_port\.", "register_port"),
    (r"u_sequencer\.", "window_sequencer"),
    (r"u_mbist\.", "mbist_controller"),
    (r"u_(core|reg|port)_reset\.", "reset_sync"),
    (r"clockgate\$", "clock gates of the top"),
    (r"[^./]+\$", "top"),
    (r"[^/]+$", "ports"),
]
MACRO_PINS = {"addr_in": "address", "wd_in": "write data", "we_in": "write enable", "ce_in": "chip enable"}


def fail(message):
    sys.exit(f"hold buffers: FAIL, {message}")


def unit_of(pin):
    for pattern, unit in UNITS:
        if re.match(pattern, pin):
            return unit
    fail(f"no unit for {pin}")


def kind_of(check):
    end, start = check["endpoint"], check["startpoint"]
    if "/" not in end:
        return "output port"
    instance, pin = end.rsplit("/", 1)
    pin = re.sub(r"\[\d+\]$", "", pin)
    if instance.endswith(".u_macro"):
        if pin not in MACRO_PINS:
            fail(f"no kind for the macro pin {end}")
        kind = f"macro {MACRO_PINS[pin]}"
    elif pin == "ENA":
        kind = "clock gate enable"
    elif pin == "SI":
        kind = "scan input"
    elif pin == "SE":
        kind = "scan enable"
    elif pin == "D":
        kind = "functional D"
    else:
        fail(f"no kind for the endpoint {end}")
    if "/" not in start:
        return f"{kind} from a port"
    if check["source_clock"] != check["target_clock"]:
        return f"{kind} across clocks"
    return kind


def branch_of(clock_path, startpoint):
    if "/" not in startpoint:
        return "port"
    for point in clock_path:
        instance = point["pin"].split("/")[0]
        if instance.endswith(".u_clock_gate.u_icg"):
            return "SRAM gate"
        if instance.startswith("clockgate$"):
            return "RTL gate"
    return "ungated"


def components(check, margin):
    launch_path, capture_path = check["source_clock_path"], check["target_clock_path"]
    if not launch_path or not capture_path:
        fail(f"no clock path to {check['endpoint']}")
    launch = launch_path[-1]["arrival"] * PS
    capture = capture_path[-1]["arrival"] * PS
    hold = -check["margin"] * PS
    crpr = check["crpr"] * PS
    required = check["required_time"] * PS
    arrival = check["data_arrival_time"] * PS

    # The clock paths part where the pins differ; the delay below that point, taken back to
    # no derate, is the tree's own skew, and the rest of capture - launch + CRPR is the derates'.
    common = 0
    while (common < min(len(launch_path), len(capture_path))
           and launch_path[common]["pin"] == capture_path[common]["pin"]):
        common += 1
    launch_base = launch_path[common - 1]["arrival"] * PS if common else 0.0
    capture_base = capture_path[common - 1]["arrival"] * PS if common else 0.0
    tree_skew = (capture - capture_base) / LATE - (launch - launch_base) / EARLY
    skew = capture - launch + crpr
    return {
        "launch": launch,
        "capture": capture,
        "skew": skew,
        "tree skew": tree_skew,
        "derates": skew - tree_skew,
        "hold": hold,
        "uncertainty": required - capture - crpr - hold,
        "data": arrival - launch,
        "slack": check["slack"] * PS,
        "need": margin - check["slack"] * PS,
    }


def chain_delay(check, buffer_pattern):
    # Delay from the input of the first hold buffer on the path to the pin after the last one
    points = check["source_path"]
    total = 0.0
    start = None
    for index, point in enumerate(points):
        on_chain = re.match(buffer_pattern, point["pin"].split("/")[0]) is not None
        if on_chain and start is None:
            start = point["arrival"] if point["pin"].endswith("/A") else points[index - 1]["arrival"]
        elif not on_chain and start is not None:
            total += points[index - 1]["arrival"] - start
            start = None
    return total * PS


def read_checks(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return {check["endpoint"]: check for check in json.loads(path.read_text())["checks"]}


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="HOLD_DIR of flow/hold_buffers.tcl")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, once a file")
    parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin, ps")
    parser.add_argument("--buffers", default=r"hold\d+$", help="names of the hold buffers")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    sizes, _ = read_sizes(arguments.lef)
    chain_file = arguments.folder / "chains.tsv"
    if not chain_file.is_file():
        fail(f"{chain_file} is missing")
    lines = chain_file.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["root", "buffers", "masters", "sinks", "worst_endpoint"]:
        fail(f"{chain_file} has no header")
    routed = read_checks(arguments.folder / "checks_routed.json")
    unbuffered = read_checks(arguments.folder / "checks_unbuffered.json")

    buffers = collections.Counter()
    area = collections.Counter()
    chains = collections.Counter()
    masters = collections.Counter()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[1].isdigit():
            fail(f"line {number} of {chain_file} could not be read")
        root, count, names, _, endpoint = fields
        if endpoint not in routed or endpoint not in unbuffered:
            fail(f"no hold check of {endpoint}, which chain {root} serves")
        for master in names.split(","):
            full = next((name for name in (f"{master}_ASAP7_75t_R", f"{master}_ASAP7_75t_L",
                                           f"{master}_ASAP7_75t_SL") if name in sizes), None)
            if full is None:
                fail(f"no size for {master}")
            area[endpoint] += sizes[full][0] * sizes[full][1]
            masters[master] += 1
        buffers[endpoint] += int(count)
        chains[endpoint] += 1

    rows = []
    for endpoint in buffers:
        check = unbuffered[endpoint]
        values = components(check, arguments.margin)
        routed_need = arguments.margin - routed[endpoint]["slack"] * PS + chain_delay(routed[endpoint], arguments.buffers)
        rows.append({
            "endpoint": endpoint,
            "kind": kind_of(check),
            "unit": unit_of(endpoint),
            "branches": f"{branch_of(check['source_clock_path'], check['startpoint'])} to "
                        f"{branch_of(check['target_clock_path'], endpoint)}",
            "buffers": buffers[endpoint],
            "area": area[endpoint],
            "chains": chains[endpoint],
            "routed need": routed_need,
            **values,
        })

    total_buffers = sum(buffers.values())
    out = []
    if arguments.title:
        out += [arguments.title, ""]
    out.append(f"{total_buffers:,} hold buffers ({', '.join(f'{count:,} {name}' for name, count in masters.most_common())}, "
               f"{sum(area.values()):,.1f} um2) in {sum(chains.values()):,} chains serve {len(rows):,} endpoints. "
               f"The need is {arguments.margin:g} ps minus the slack at the fast corner, with the buffers taken out "
               f"(placement estimates) or with their delay taken off the routed path.")

    def table(key, title):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[row[key]].append(row)
        out.extend(["", f"| {title} | endpoints | chains | buffers | area (um2) | need > 0 | buffers there "
                        f"| need > 0, routed | median need (ps) |",
                    "| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |"])
        for name, members in sorted(groups.items(), key=lambda item: -sum(row["buffers"] for row in item[1])):
            needed = [row for row in members if row["need"] > 0]
            out.append(f"| {name} | {len(members):,} | {sum(row['chains'] for row in members):,} "
                       f"| {sum(row['buffers'] for row in members):,} | {sum(row['area'] for row in members):.1f} "
                       f"| {len(needed):,} | {sum(row['buffers'] for row in needed):,} "
                       f"| {sum(row['routed need'] > 0 for row in members):,} "
                       f"| {median([row['need'] for row in members]):.1f} |")

    table("kind", "endpoint")
    table("unit", "unit")
    table("branches", "launch to capture branch")

    # Make-up of the need where there is one
    fields = ["launch", "capture", "tree skew", "derates", "hold", "uncertainty", "data", "need"]
    groups = collections.defaultdict(list)
    for row in rows:
        if row["need"] > 0:
            groups[row["kind"]].append(row)
    out.extend(["", "Medians over the endpoints with a need (ps). Skew is the tree's own, below the point where "
                    "the two clock paths part, and the derates add their spread on top; CRPR is taken off both.", "",
                "| endpoint | endpoints | " + " | ".join(fields) + " |",
                "| --- | ---: | " + " | ".join("---:" for _ in fields) + " |"])
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        out.append(f"| {name} | {len(members):,} | "
                   + " | ".join(f"{median([row[field] for row in members]):.1f}" for field in fields) + " |")

    # Share of the need that the skew makes up: without it, how much need is left
    out.extend(["", "Sum of the need over the endpoints with one, and what is left of it without the clock skew "
                    "(tree and derates) and without the hold time of the pin (ps).", "",
                "| endpoint | need | left without skew | left without hold time | endpoints with no need left "
                "without skew | buffers there |",
                "| --- | ---: | ---: | ---: | ---: | ---: |"])
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        need = sum(row["need"] for row in members)
        no_skew = [max(0.0, row["need"] - max(0.0, row["skew"])) for row in members]
        no_hold = sum(max(0.0, row["need"] - max(0.0, row["hold"])) for row in members)
        cleared = [row for row, left in zip(members, no_skew) if left == 0]
        out.append(f"| {name} | {need:,.0f} | {sum(no_skew):,.0f} | {no_hold:,.0f} | {len(cleared):,} "
                   f"| {sum(row['buffers'] for row in cleared):,} |")

    print("\n".join(out))
    table_file = arguments.folder / "endpoints.tsv"
    keys = ["endpoint", "kind", "unit", "branches", "buffers", "area", "chains", "need", "routed need"] + fields[:-1] + ["slack"]
    with open(table_file, "w") as handle:
        handle.write("\t".join(keys) + "\n")
        for row in sorted(rows, key=lambda row: -row["need"]):
            handle.write("\t".join(f"{row[key]:.2f}" if isinstance(row[key], float) else str(row[key]) for key in keys) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
