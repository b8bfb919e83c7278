#!/usr/bin/env python3
"""Every mutant line must name an original text that occurs exactly once in its file."""
import sys
from pathlib import Path

failed = 0
for listing in sys.argv[1:] or ["tests/power_mutants.txt", "tests/grade_mutants.txt"]:
    for number, line in enumerate(Path(listing).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        path, original, _, name = line.split("|")
        found = Path(path).read_text().count(original)
        if found != 1:
            print(f"{listing}:{number} {name}: found {found} times in {path}")
            failed += 1
print(f"mutant lists: {failed} lines do not match exactly once")
sys.exit(1 if failed else 0)
