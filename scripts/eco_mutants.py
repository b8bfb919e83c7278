#!/usr/bin/env python3
"""Mutants of an ECO's new logic against the testbench: every one must make some run fail.

Each line of the mutant list is FILE|ORIGINAL|REPLACEMENT|NAME, with FILE relative to the
patched sources and ORIGINAL found exactly once in it.
"""
import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--design", type=pathlib.Path, required=True, help="design.json of the patched design")
parser.add_argument("--source", type=pathlib.Path, required=True, help="folder of the patched sources")
parser.add_argument("--mutants", type=pathlib.Path, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--runs", nargs="*", help="plusargs entries to run, by default all of design.json")
parser.add_argument("--add-runs", nargs="*", default=[], help="plusargs entries run besides those")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--build-threads", type=int, default=4)
parser.add_argument("--run-seconds", type=int, default=120)
parser.add_argument("--config", type=pathlib.Path, action="append", default=[],
                    help="TOML file whose [[extra_bench]] entries run too: those of the same top add their runs")
parser.add_argument("--design-bench-last", action="store_true",
                    help="try the other benches, which are short, before the design's own")
arguments = parser.parse_args()

design = json.loads(arguments.design.read_text())
bench = design["bench"]
runs = (arguments.runs or bench["plusargs"]) + arguments.add_runs
period = design["clocks"][0]["period_ns"]
source = arguments.source.resolve()

# Benches in the order they are tried: the design's own, then other tops of the configuration,
# whose files follow the design's so that they can import its packages
benches = [{"top": bench["top"], "files": bench["files"] + design["files"], "runs": runs,
            "timescale": bench.get("timescale", "1ns/1ps")}]
for path in arguments.config:
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for entry in config.get("extra_bench", []):
        if entry["top"] == bench["top"]:
            runs.extend(entry["plusargs"])
        else:
            benches.append({"top": entry["top"], "files": design["files"] + entry["files"],
                            "runs": entry["plusargs"], "timescale": entry.get("timescale", "1ns/1ps")})
design_bench = benches[0]
if arguments.design_bench_last:
    benches = benches[1:] + benches[:1]


def fail(message):
    print(f"eco_mutants: FAIL, {message}")
    sys.exit(1)


if not arguments.mutants.is_file():
    fail(f"no mutant list {arguments.mutants}")
mutants = []
for number, line in enumerate(arguments.mutants.read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("|")
    if len(fields) != 4:
        fail(f"{arguments.mutants}:{number}: expected FILE|ORIGINAL|REPLACEMENT|NAME")
    path, original, replacement, name = fields
    text = (source / path).read_text()
    if text.count(original) != 1:
        fail(f"{name}: its original text occurs {text.count(original)} times in {path}")
    mutants.append((name, path, original, replacement))
if not mutants:
    fail(f"no mutant in {arguments.mutants}")

# the sources that each bench names, mapped into a copy of the patched tree
prefix = str(arguments.source).rstrip("/") + "/"
extras = sorted(str(p) for p in pathlib.Path("tb/macros").glob("*.sv")) + \
    sorted(str(p) for p in pathlib.Path("tb/cells").glob("*.sv"))


def inside(tree, path):
    """The copy of a source that lies under --source, named by its full or relative path."""
    if path.startswith(prefix):
        return str(tree / path[len(prefix):])
    if not os.path.isabs(path) and (source / path).is_file():
        return str(tree / path)
    return path


def build(tree, folder, bench):
    mapped = [inside(tree, f) for f in bench["files"]] + extras
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", bench["timescale"],
               "--top-module", bench["top"], "-j", str(arguments.build_threads), "--Mdir", str(folder), "-o", "tb",
               # the runs are short, so an unoptimized build pays off
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    result = subprocess.run(command + mapped, capture_output=True, text=True)
    (folder.parent / f"build_{bench['top']}.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0


def run_all(binary, folder, bench):
    failed = []
    for entry in bench["runs"]:
        name = entry.split()[0].lstrip("+").replace("=", "_")
        log = folder / f"{bench['top']}_{name}.log"
        try:
            result = subprocess.run([str(binary)] + entry.split() + [f"+period_ns={period}"],
                                    capture_output=True, text=True, timeout=arguments.run_seconds)
            output = result.stdout + result.stderr
            # the simulator's own closing report follows the bench's last line
            lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
            passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" \
                and "BENCH FAIL" not in output
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
                else (expired.stdout or "")
            output += "\n(timed out)"
            passed = False
        log.write_text(output)
        if not passed:
            failed.append(entry if bench is design_bench else f"{bench['top']}:{entry}")
    return failed


def attempt(name, path, original, replacement, every_bench=False):
    """Runs the benches in turn until one fails; None if a bench does not build."""
    folder = arguments.out / name
    shutil.rmtree(folder, ignore_errors=True)
    tree = folder / "src"
    shutil.copytree(source, tree)
    if path:
        target = tree / path
        target.write_text(target.read_text().replace(original, replacement))
    (folder / "runs").mkdir(parents=True)
    failed = []
    for bench in benches:
        if not build(tree, folder / f"obj_{bench['top']}", bench):
            return name, None
        failed += run_all(folder / f"obj_{bench['top']}" / "tb", folder / "runs", bench)
        if failed and not every_bench:
            break
    return name, failed


arguments.out.mkdir(parents=True, exist_ok=True)
reference_name, reference_failed = attempt("reference", "", "", "", every_bench=True)
if reference_failed is None:
    fail(f"the unchanged design does not build (logs {arguments.out}/reference/build_*.log)")
if reference_failed:
    fail(f"the unchanged design fails {', '.join(reference_failed)}")

results = {}
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    for name, failed in pool.map(lambda mutant: attempt(*mutant), mutants):
        results[name] = failed

lines = []
survivors = []
for name, *_ in mutants:
    failed = results[name]
    if failed is None:
        lines.append(f"{name}\tdoes not build")
        survivors.append(name)
    elif failed:
        lines.append(f"{name}\tcaught by {' '.join(entry.split()[0] for entry in failed)}")
    else:
        lines.append(f"{name}\tsurvives")
        survivors.append(name)
(arguments.out / "results.tsv").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
caught = len(mutants) - len(survivors)
if survivors:
    fail(f"{caught} of {len(mutants)} caught; survivors {', '.join(survivors)} ({arguments.out}/results.tsv)")
print(f"eco_mutants: PASS, {caught} of {len(mutants)} caught by {sum(len(b['runs']) for b in benches)} runs"
      f" of {len(benches)} benches")
