#!/usr/bin/env python3
"""Mutants of an ECO's new logic against the testbench: every one must make some run fail.

Each line of the mutant list is FILE|ORIGINAL|REPLACEMENT|NAME, with FILE relative to the
patched sources and ORIGINAL found exactly once in it.
"""
import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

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
arguments = parser.parse_args()

design = json.loads(arguments.design.read_text())
bench = design["bench"]
runs = (arguments.runs or bench["plusargs"]) + arguments.add_runs
period = design["clocks"][0]["period_ns"]
source = arguments.source.resolve()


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

# the sources that the bench names, mapped into a copy of the patched tree
files = bench["files"] + design["files"]
prefix = str(arguments.source).rstrip("/") + "/"
extras = sorted(str(p) for p in pathlib.Path("tb/macros").glob("*.sv")) + \
    sorted(str(p) for p in pathlib.Path("tb/cells").glob("*.sv"))


def build(tree, folder):
    mapped = [str(tree / f[len(prefix):]) if f.startswith(prefix) else f for f in files] + extras
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "-j", str(arguments.build_threads), "--Mdir", str(folder), "-o", "tb",
               # the runs are short, so an unoptimized build pays off
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    result = subprocess.run(command + mapped, capture_output=True, text=True)
    (folder.parent / "build.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0


def run_all(binary, folder):
    failed = []
    for entry in runs:
        name = entry.split()[0].lstrip("+").replace("=", "_")
        log = folder / f"{name}.log"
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
            failed.append(entry)
    return failed


def attempt(name, path, original, replacement):
    folder = arguments.out / name
    shutil.rmtree(folder, ignore_errors=True)
    tree = folder / "src"
    shutil.copytree(source, tree)
    if path:
        target = tree / path
        target.write_text(target.read_text().replace(original, replacement))
    (folder / "runs").mkdir(parents=True)
    if not build(tree, folder / "obj"):
        return name, None
    return name, run_all(folder / "obj" / "tb", folder / "runs")


arguments.out.mkdir(parents=True, exist_ok=True)
reference_name, reference_failed = attempt("reference", "", "", "")
if reference_failed is None:
    fail(f"the unchanged design does not build (log {arguments.out}/reference/build.log)")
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
print(f"eco_mutants: PASS, {caught} of {len(mutants)} caught by {len(runs)} runs")
